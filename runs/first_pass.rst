.. ============================================================================
.. first_pass.rst : first layout to GDS and its whole sign-off run
.. ============================================================================

==========================================
Run Record: First Full Pass
==========================================

1 Run
=====

The block was built at ``LANES`` = 2 from the RTL of commit ``9431ff0``
through synthesis, floorplan, scan, power grid, placement, clock trees,
global and detailed routing, the routed repair stage and the GDS merge, on
8 threads. One whole sign-off run then read the final DEF and GDS. The
layout stages after placement were not yet committed, and the run is the
first of the flow that they form.

2 Floorplan
===========

At ``LANES`` = 2 the synthesized cells take 1.277 mm2 and the SRAMs
0.938 mm2. At 62% utilization and 1.6:1 the core is 2,391.36 x 1,496.88
um. The planned north row of two program banks and two data banks needs
2,522.2 um, so the floorplan stage stopped. The plan had foreseen this for
any cell area below 1.55 mm2.

The arrangement was changed as follows. The program banks stay in the
middle of the north edge. Each data memory is a column of three turned
banks (``u_dm_x0`` to ``u_dm_x2`` at R90, ``u_dm_y0`` to ``u_dm_y2`` at
R270), flush with its north corner, 3 x 416.64 + 2 x 40 = 1,329.9 um tall.
Its fourth bank (``u_dm_x3``, ``u_dm_y3``, MX) stands in the south row
beside the column's foot. The foot ends 167.0 um above the core's south
edge, below the south bank's top, so the lowest column bank's pin edge
faces that bank's end and the gap between them is the 100 um channel. The
ports stand 3.98 um apart in the 935 um between the halos of the two south
banks. The floorplan check gained the matching rule for side-by-side
macros.

3 Results
=========

The figures of the flow's own reports are given below. Slacks are at the
slow corner in ``func``, hold at the fast corner. Up to the routed repair
the flow timed every corner with the extraction's nominal capacitance.

============= ========= ======= ========= ============ ===== =============
Stage         WNS (ns)  TNS     Hold (ns) Overflow     DRC   Utilization
============= ========= ======= ========= ============ ===== =============
Placement     +0.030    0       +0.073    --           --    68%
Clock trees   +0.398    0       +0.025    --           --    69%
Global route  +0.724    0       +0.054    149 tracks   --    69%
Final         +0.281    0       +0.063    --           0     69%
============= ========= ======= ========= ============ ===== =============

The ten SRAM clock pins reached 0.497 ns ahead of the mean register clock
(1.552 ns) with one delay stage, and the register trees had 116 ps of skew.
Global routing left 149 tracks over the adjusted capacity (Metal2 0.5,
Metal3 0.4, the rest 0.15) on 135 gcell edges, every one with a free
track, and its tightest gcell at 101% of what detailed routing can fill.
Detailed routing ended with no violation and no antenna.

4 Sign-off
==========

The whole run failed. Its lines are kept in ``first_pass_signoff.txt``.

========================== ===================================================
Check                      Result
========================== ===================================================
slack                      setup/func/slow_1p08V_125C -0.235 ns at 2 of 21,426
                           endpoints (TNS -0.243 ns), every other item met
gatesim, power, ir         the bench fails on the final netlist: ``scan_out``
                           not zero while the core is in reset
crossings                  534 (func) and 532 (shift) crossings with no
                           ``[[crossing]]`` entry
mutants                    80% caught (24 of 30), at least 85% needed
record                     ``runs/signoff.csv`` has no row for the block
all others                 passed, DRC (3,917 s), LVS, routing, antenna and
                           goals (``mac_efficiency`` 0.9987) included
========================== ===================================================

5 Diagnosis and fixes
=====================

The failing setup path runs from ``u_core.i_q[165]`` to
``u_core.e1_int_a_q[9]`` through nets of 50 to 180 fF. Sign-off reads the
slow corner with the extraction's capacitance raised by 12% and the fast
corner with it lowered by 12%, while the flow had used the nominal value
at every corner. The flow's final slack of +0.281 ns became -0.235 ns. The
estimates now take the platform's layer values scaled by corner, and every
routed stage is extracted in a session of its own into one SPEF a corner,
scaled in the same way, which that corner's scenes read.

The chain outputs were driven by the last flop of each chain, which holds
any value while its domain is in reset, but the interface specification
keeps ``scan_out`` at 0 in functional mode. Each chain output now passes an
AND with ``test_mode``.

The global router's overflow sat in the two corners below the column feet,
where the placer had spread register file and MAC flops (169 and 63 cells),
and in the centre around the load/store unit. Both corners are now
placement blockages.

The equivalence proof of the routed netlist against the RTL ended without
an answer after 2,867 s, with 836 compare points open. Setup repair had
rebuilt 504 cones of logic at placement, 572 after the clock tree and 253
on global routes. Repair now keeps the synthesized logic and pin order
(``-skip_pin_swap``).

The crossings and the surviving mutants belong to the RTL, its bench and
the sign-off configuration, and were taken up there.

6 Second pass
=============

The flow was run again from synthesis with these fixes, on the same RTL.
At the routed stage the extracted design missed setup by 33 ps on one
recovery path from ``u_reset.core_reset_n_q``, and the routed repair stage
resized one cell and routed again. The figures of both passes are given
below. Slacks up to global routing are on estimates, the others on
extraction (the first pass at nominal capacitance, the second scaled by
corner).

================================= ============ ============
Figure                            First pass   Second pass
================================= ============ ============
Setup after the clock trees (ns)  +0.398       +0.306
Hold after the clock trees (ns)   +0.025       +0.012
SRAM clock lead (ns)              0.497        0.566
Global route overflow (tracks)    149          96
Tightest gcell                    101%         103%
Setup, routed (ns)                +0.281       -0.033
Setup, final (ns)                 +0.281       +0.287
Hold, final (ns)                  +0.063       +0.071
Delay cells                       55           33
Router violations                 0            0
Cells and SRAMs (um2)             2,475,675    2,484,397
Sign-off setup, slow (ns)         -0.235       +0.292
Sign-off hold, fast (ns)          +0.065       +0.058
================================= ============ ============

A whole sign-off run on the second pass passed 29 checks, DRC (3,708 s)
and LVS included, and failed only ``record``, because ``runs/signoff.csv``
does not exist yet (lines in ``second_pass_signoff.txt``). By then the
crossings were listed in the configuration and the bench caught enough
mutants. Sign-off's setup slack of +0.292 ns lies 5 ps from the flow's own.
The workload drew 40.0 mW, and the static drop was 0.024% with both
supplies fed over their 73 TopMetal1 pin shapes. The routed netlist was
proved equal to the RTL in 31 s with ``scan_en`` held at 0. ``make ci-flow`` rebuilt the second pass from an empty build folder
on 6 threads, held it to the flow check, proved its netlist and passed in
8 min 13 s.

Overflow is counted against the adjusted capacity (Metal2 0.5, Metal3 0.4,
the rest 0.15). Every gcell edge keeps a free track, and detailed routing
ends clean. With 0.35, 0.25 and 0.1 the count falls to 10 tracks, but the
tightest gcell rises to 108%. Padding the cells of the register files and
the load/store unit by a site on each side halved the count and cost
0.23 ns of setup on global routes, so it was not kept.

7 Unchecked
===========

The block is not signed off while ``record`` stays in ``signoff/pending``.
The global router's count of 96 tracks over the adjusted capacity remains,
although no gcell edge is short of tracks. The drop figure rests on supplies
fed over every TopMetal1 pin shape, not on the chip's own feed points.

The floorplan and scan check, run on the routed DEF of the second pass,
first failed twice on its own patterns. It took the 33 delay cells for
latches without scan twins, and it ended the ``scan_en`` tree at the input
buffer that hold repair had made a delay cell (``input23597``). Delay cells
now pass as buffers in both places, and the check passes all 115 items on
that DEF.
