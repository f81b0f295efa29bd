.. ============================================================================
.. sram_clock_lead.rst : SRAM clock lead against its derived window
.. ============================================================================

=========================================
Run Record: SRAM Clock Lead
=========================================

1 Finding
=========

The own target check held the SRAM clock lead to 0.5 +/- 0.1 ns, a figure
taken from the plan's hold estimate, and it failed on the routed design of
commit ``ed4e7d7``: the ten SRAM clock pins led the mean register clock by
0.62 to 0.65 ns on extracted parasitics at the slow corner. The clock tree
stage sets the lead on placement estimates, on which it read 0.50 to
0.57 ns; routing adds more wire to the register tree than to the SRAMs'
short trunk.

2 Window
========

The window now follows from the SRAM views, the register's timing, the
uncertainties, the 5% derate and the tree's skew bound (block
specification, section 7.1). Read data into its capture register needs at
least 0.19 ns of lead, and hold at the SRAM's data pins, with one buffer
stage of repair at most, 0.34 ns at the slow corner (0.47 ns at the fast
corner without repair). Setup at the SRAM's enable pins, with 6.0 ns of
request path, allows at most 0.90 ns. The window is therefore 0.34 to
0.90 ns, and the tree aims at about 0.62 ns once routed. The tree stage
keeps its setting of 0.50 +/- 0.10 ns on placement estimates, which the
extraction moved up by 0.05 to 0.09 ns in both builds below.

3 Result
========

The target check (``make target-checks`` with the final database and its
slow-corner SPEF) gives the figures below. The second build also carries
the narrowed supply via stacks and the room for the ECO, and its RTL parks
fetch behind jumps.

=============================== =============== =============== ==========
Build                           Placement       Extracted       Check
=============================== =============== =============== ==========
commit ``ed4e7d7`` (rebuilt)    0.566 ns        0.619-0.654 ns  pass
commit ``23a3212``              0.532 ns        0.583-0.617 ns  pass
=============================== =============== =============== ==========

The flow's final reports of the same builds give the slack on the SRAM
paths below (slow corner unless marked).

=============================== ========== ========== ============ ============
Build                           Read       Setup at   Hold at pins Hold at pins
                                data       SRAM pins  (slow)       (fast)
=============================== ========== ========== ============ ============
commit ``ed4e7d7`` (rebuilt)    +0.423     +0.677     +0.857       +0.253
commit ``23a3212``              +0.404     +0.826     +0.600       +0.207
=============================== ========== ========== ============ ============

The selftest of the target checks (a database whose SRAMs take the stock
tree, balanced with the registers) still fails the check. Sign-off's
slack on the same paths is given in the run table.
