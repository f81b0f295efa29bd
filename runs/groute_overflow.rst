.. ============================================================================
.. groute_overflow.rst : global-route overflow under the supply straps
.. ============================================================================

=========================================
Run Record: Global-Route Overflow
=========================================

1 Finding
=========

The routed design of commit ``ed4e7d7`` left 146 tracks over the global
router's adjusted capacity at the first global route and 96 after the
repair on global routes. Detailed routing ended clean, but every round of
repair had to route through that congestion. The congestion reports of a
rebuild of the same commit (``build/flow/reports/groute_congestion*.rpt``)
were tabulated with ``scripts/congestion_table.py``, which sorts the
overflowing gcell edges by direction, 200 um region and by whether a
TopMetal1 supply strap crosses the gcell column.

The first global route is summarized below.

====================== ========= ======================================
Direction (layers)     Tracks    In gcell columns under a strap
====================== ========= ======================================
Vertical (Metal2, 4)   120       102
Horizontal (Metal3, 5) 26        20
====================== ========= ======================================

The worst gcell edges of the first global route are listed below (7.2 um
gcells, lower left and upper right corner in um).

================================ ========== ======== ======== ============
Gcell                            Direction  Capacity Usage    Under strap
================================ ========== ======== ======== ============
(1296.0, 784.8)-(1303.2, 792.0)  vertical   8        11       yes
(1144.8, 568.8)-(1152.0, 576.0)  vertical   8        11       yes
(1130.4, 576.0)-(1137.6, 583.2)  vertical   6        9        yes
(1130.4, 568.8)-(1137.6, 576.0)  vertical   6        9        yes
(1094.4, 568.8)-(1101.6, 576.0)  vertical   11       13       yes
(1375.2, 763.2)-(1382.4, 770.4)  vertical   8        10       yes
================================ ========== ======== ======== ============

The worst gcell edges had a vertical capacity of 6 to 8 tracks, against
about 15 to 20 elsewhere, and every one of them lay under a strap. The
regions with most overflow were x 1000 to 1200 um, y 400 to 600 um (46
tracks) and x 1200 to 1400 um, y 600 to 800 um (47), above the pin window
in the middle of the south edge, where the vertical traffic to the pins
meets the logic of the crossbar.

2 Cause
=======

Each Metal1 rail reaches the TopMetal1 straps through a via stack. The
power grid script let each stack fill the whole 4 um width of the strap,
with ten cuts across on Via1 to Via4 (``via1_2_4000_440_1_10_410_410`` and
its like, 9,971 stacks on each net). A stack stands on every row, 3.78 um
apart, so the eight or nine Metal2 and Metal4 tracks under each strap are
closed from the bottom of the core to the top. With a VDD and a VSS strap
every 32.8 um, that is about a quarter of both vertical layers. The other
candidates (the pin window between the south banks, the channels between
the columns and the south banks, and the bank registers) showed no
overflow apart from what lay under a strap.

3 Fix and result
================

The via stacks keep two cuts across (``add_pdn_connect -max_columns 2``),
which closes two tracks under each strap. The block draws about 37 mA, so
each of the 20,000 stacks carries a few microamperes, far below the
current limit of two cuts. The experiment was
judged at global route on the placed design of the rebuild, with only the
grid changed, and then with Metal3 held back 35% instead of 40%. Holding
back 30% left 1 track over but packed the middle of the core above what
detailed routing can fill (0.1% of the die), so 35% was kept. Holding
Metal5 and TopMetal1 back 10% instead of 15%, and one cut across instead
of two, each gained at most one track and were not taken.

The table gives the tracks over capacity.

=========================================== ============ ==============
Run                                         First route  After repair
=========================================== ============ ==============
commit ``ed4e7d7`` (rebuilt)                146          96
same placement, two cuts across             12           --
same placement, two cuts, Metal3 at 35%     4            --
full rebuild at commit ``23a3212``          3            2
=========================================== ============ ==============

The full rebuild also holds room for the ECO's wider cells (free sites
beside each cell that the kit update bans), and its detailed routing ended
with no violation. Two single tracks over capacity remain on horizontal
gcell edges near x 1310 um, y 680 um and x 995 um, y 435 um; both have
free tracks and the detailed router routes them. No further change was
made for them.
