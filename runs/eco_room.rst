.. ============================================================================
.. eco_room.rst : room for the kit update's cells in the frozen placement
.. ============================================================================

=========================================
Run Record: Room for the ECO
=========================================

1 Trial
=======

The ECO must replace every banned cell and change at most 10% of the other
standard-cell instances. Before the closing run, the banned cells of the
routed frozen design were counted, and on a copy of the routed database
every swap was made in place and legalized (``eco/room.tcl``, ``make
eco-room``): once with every cell free to move, once with every other cell
locked. The tie-low cells that the ``sg13g2_a221oi_1`` inputs need were
counted at eight loads each.

2 Counts
========

The first trial read the routed design of commit ``ed4e7d7``, rebuilt,
whose placement held no room for the wider cells. The second read the
rebuild of commit ``23a3212``, which keeps one free site to the right of
every ``sg13g2_inv_1`` and ``sg13g2_buf_1`` and two to the right of every
``sg13g2_a22oi_1`` (block specification, section 10).

==================================== =============== ===============
Figure                               ``ed4e7d7``     ``23a3212``
==================================== =============== ===============
``sg13g2_inv_1``                     14,450          15,829
``sg13g2_buf_1``                     9,121           9,586
``sg13g2_a22oi_1``                   18,811          19,160
delay gates (``dlygate4sd1/2/3_1``)  33              53
other standard cells                 64,975          64,244
every cell free: others moved        5,278 (8.12%)   13 (0.02%)
every cell free: swapped cells       5,932           923
moved over 5 um
others locked: others moved          0               0
others locked: swapped cells moved   8,529           6
over 5 um (farthest)                 (28.7 um)       (9.1 um)
tie-low cells at eight loads each    2,352 (3.62%)   2,395 (3.73%)
==================================== =============== ===============

The swaps alone moved 8.1% of the other cells without the room, above the
5% at which the plan reserves it, so the room was added and the frozen
design rebuilt. With it the swaps move 13 other cells. The placed design
area (cells and SRAMs) is 2,439,933 um2 against 2,434,931 um2 before, 68%
of the core in both, and the rebuilt design met timing at every stage
(run table).

3 Note
======

The tie cells are new instances and count against the 10% limit, as do
the cells that the repair at the raised capacitance adds or resizes. The
ECO's own check prints that count by class (``runs/eco.rst``).
