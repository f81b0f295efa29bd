.. ============================================================================
.. lanes_sizing.rst : first synthesis and the choice of LANES
.. ============================================================================

==========================================
Run Record: First Synthesis and LANES
==========================================

1 Run
=====

The whole RTL (commit ``00ed0ca``) was synthesized flat at the slow corner
against the functional constraints, with registers kept under their RTL
names, once for each candidate value of ``LANES``. Cell counts include every
standard cell and the ten SRAMs. The area is cells plus SRAMs.

====== ========= ========= ================== ===================================
LANES  Cells     Registers Area (um2)         Distance from 100,000 cells
====== ========= ========= ================== ===================================
2      94,048    10,232    2,214,487          5,952 below
3      107,300   11,164    2,370,465          7,300 above
4      121,413   12,096    2,537,167          21,413 above
====== ========= ========= ================== ===================================

2 Decision
==========

``LANES`` is set to 2, the value nearest 100,000 cells. The MAC units then
perform four multiply-accumulates per cycle. The size grows by about 13,500
cells a lane, mostly in the two MAC units, the vector register file and its
bypass network.

At ``LANES`` = 2 a pass of the filter kernel's inner loop is two cycles, so
the kernel of the first specification (one shared load a pass, four cycles
ahead) cannot keep its loads four cycles ahead of their use. The kernel was
rewritten so that each MAC unit keeps its own rings of sample and coefficient
registers (instruction set specification, section 8).

3 Unchecked
===========

The counts are synthesis estimates before scan replacement, placement and
repair. The register count at ``LANES`` = 4 comes from the flow's own
synthesis run, the others from one-off runs with the parameter overridden.
