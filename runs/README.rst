.. ============================================================================
.. README.rst : table of implementation runs
.. ============================================================================

==========================
Onagadori-DSP Run Table
==========================

Each run that decided something is listed below with the commit it was
built from, and has a record in this folder. Slacks are in ns at the slow
corner in ``func`` (hold at the fast corner), and the area is the
standard-cell area. From the first layout on, slacks are sign-off's, and
the overflow is the global router's count of tracks over its adjusted
capacity. A release is named by its commit. The two layouts of commit ``9431ff0`` were built with the layout
stages of their record, before these were committed. The layout of commit
``23a3212`` was built from its files before they were committed; CI and the
clean-checkout run of later commits rebuilt the same design.

========== ========= =================== ======= ========= ======= ========= ===== ============ =============================
Commit     LANES     Stage reached       WNS     TNS       Hold    Overflow  DRC   Area (mm2)   Record
========== ========= =================== ======= ========= ======= ========= ===== ============ =============================
00ed0ca    4, 3, 2   synthesis           --      --        --      --        --    1.60 (L=4)   ``lanes_sizing.rst``
9431ff0    2         GDS, sign-off       -0.235  -0.243    +0.065  149       0     1.54         ``first_pass.rst``
9431ff0    2         GDS, sign-off       +0.292  0         +0.058  96        0     1.55         ``first_pass.rst``
ed4e7d7    2         GDS, sign-off       +0.292  0         +0.058  96        0     1.55         ``record_run_signoff.txt``
23a3212    2         GDS, sign-off but   +0.109  0         +0.026  2         0     1.55         ``groute_overflow.rst``,
                     bench                                                                      ``sram_clock_lead.rst``,
                                                                                                ``eco_room.rst``
bd0a8ea    2         CI, routed          +0.146  0         +0.033  2         0     1.55         ``ci_time.rst`` (flow's slacks)
0019ddf    2         clean checkout,     +0.109  0         +0.026  2         0     1.55         ``clean_signoff.txt``
                     GDS, sign-off
0019ddf    2 (ECO)   ECO, sign-off but   +0.029  0         +0.077  --        --    1.71         ``eco.rst``
                     DRC
346a1c4    2         release 1.0: clean  +0.109  0         +0.026  2         0     1.55         ``release_signoff.txt``
                     checkout, GDS,
                     sign-off, release
346a1c4    2 (ECO)   release 1.0: ECO,   +0.029  0         +0.077  --        0     1.71         ``release_signoff.txt``,
                     sign-off, release                                                          ``eco.rst``
f9c11b6    2         release 1.1: clean  +0.109  0         +0.026  2         0     1.55         ``release11_signoff.txt``,
                     checkout, GDS,                                                             ``worst_paths.rst``,
                     sign-off, record,                                                          ``density.rst``
                     release
f9c11b6    2 (ECO)   release 1.1: ECO,   +0.026  0         +0.039  --        0     1.69         ``release11_signoff.txt``,
                     sign-off, record,                                                          ``eco.rst`` (section 7),
                     release                                                                    ``worst_paths.rst``
c4dfc75    2         release 1.2: clean  +0.109  0         +0.026  2         0     1.55         ``release12_signoff.txt``
                     checkout, filled                                                           (section 3)
                     GDS, sign-off,
                     record
c4dfc75    2 (ECO)   release 1.2: ECO,   --      --        --      --        --    1.69         ``release12_signoff.txt``
                     filled GDS; whole                                                          (section 3)
                     run killed (out of
                     memory)
8b3e628    2         release 1.2: clean  +0.109  0         +0.026  2         0     1.55         ``release12_signoff.txt``,
                     checkout, filled                                                           ``fill.rst``,
                     GDS, sign-off,                                                             ``density.rst`` (section 5),
                     record, release                                                            ``signoff_memory.rst``
8b3e628    2 (ECO)   release 1.2: ECO,   +0.026  0         +0.039  --        0     1.69         ``release12_signoff.txt``,
                     filled GDS,                                                                ``fill.rst``,
                     sign-off, record,                                                          ``fill_cause_onagadori_dsp_eco.txt``
                     release
40f4d68    4 (L4)    derivative: first   +0.250  0         +0.065  0         0     --           ``derivative_l4.rst``
                     routing, no fill;                                                          (sections 4, 5)
                     sign-off slack
a727806    4 (L4)    derivative: filled  +0.416  0         +0.065  0         0     2.09         ``derivative_l4.rst``
                     before repair,                                                             (sections 6, 8),
                     GDS, sign-off,                                                             ``l4_signoff.txt``
                     record (working
                     build)
c6c5c4f    2         port fault mends:   +0.417  0         +0.049  2         0     1.56         ``port_faults.rst``,
                     GDS, sign-off,                                                             ``port_faults_signoff.txt``
                     record (working
                     build)
1467eea    2 (ECO)   port fault mends:   +0.062  0         +0.044  --        0     1.68         ``port_faults.rst``,
                     ECO, fill over the                                                         ``port_faults_signoff.txt``
                     SRAMs, sign-off,
                     record (working
                     build)
c6c5c4f    4 (L4)    port fault mends:   +0.430  0         +0.076  0         0     2.08         ``port_faults.rst``
                     derivative,                                                                (sections 5, 6)
                     sign-off, record;
                     density misses two
                     rules (working
                     build)
33deed3    4 (L4)    derivative fill     +0.428  0         +0.076  0         0     2.08         ``port_faults.rst``
                     keep-outs: clean                                                           (sections 6, 8),
                     checkout, filled                                                           ``port_faults_signoff.txt``
                     GDS, sign-off,                                                             (sections 5, 6)
                     record, density,
                     release bars
33deed3    2         block: clean        +0.417  0         +0.049  2         0     1.56         ``port_faults.rst``
                     checkout, filled                                                           (section 9),
                     GDS, sign-off,                                                             ``port_faults_signoff.txt``
                     record, density;                                                           (sections 7, 8),
                     memory measured;                                                           ``signoff_memory.rst``
                     release bars
33deed3    2 (ECO)   ECO of the same     +0.062  0         +0.044  --        0     1.68         the same
                     run
========== ========= =================== ======= ========= ======= ========= ===== ============ =============================
