.. ============================================================================
.. design_review.rst : review findings and their coverage
.. ============================================================================

===========================
Onagadori-DSP Design Review
===========================

1 Findings
==========

The plan was reviewed against the requirements by reviewers who had no part
in it, working concrete cases through it. Each fault that they could show is
one row below, with its fix and the test or run that covers it. Bench runs
are named by their plusargs (``test=NAME``), and unit benches by their file
in ``tb/unit``. The status of each test is kept in section 5.

====== ======== ============================================== ============================================== ======================================
ID     Severity Failing case                                   Fix                                            Test or run
====== ======== ============================================== ============================================== ======================================
DR-01  high     Two window MACs of one pair read six vector    Six read ports on the vector file; the pair    ``test=fir`` (figure
                registers; with four ports the filter loop     check counts ports                             ``fir_macs_per_cycle``),
                halves its rate                                                                               ``test=pairing``
DR-02  high     A taken branch in a loop body resolves in E1   Fetch-side stack decremented in F1, committed  ``test=loops``
                after F1 has counted later passes              stack in E1, copied on every redirect
DR-03  medium   ``loop`` pushed in E1 arrives after F1 passed  ``loop`` predecoded in F3 pushes the           ``test=loops`` (nested loop,
                a short body's end                             fetch-side stack; a register count holds the   ``mcycle``)
                                                               first loop-back
DR-04  medium   Two loads of one audio FIFO in one pair pop it The I/O region is a ninth crossbar target with ``test=conflicts``, ``test=audio``
                twice in one cycle                             the age-ordered conflict stall
DR-05  medium   A vector at halfword 0x0102 spans three banks  A vector spans floor(LANES/2) + 1 banks        ``test=addressing``, ``tb_dsp_lsu``
DR-06  high     Paired loads on one bank: the second read      Bank register loads only after a read of its   ``test=conflicts``, ``tb_dsp_lsu``
                overwrites the bank register before E4         bank; return stage holds each word to E4;
                                                               older first
DR-07  high     A reset of one domain changes the other's      The other domain sees a reset only through a   ``tb_dsp_reset_control`` (assertion
                outputs between its clock edges                synchronizer, at assertion and release         swept in 0.5 ns steps),
                                                                                                              ``test=core_reset``,
                                                                                                              ``test=host_reset``, sign-off
                                                                                                              crossings
DR-08  high     A reset in mid-payload leaves the packet       Both engines return to a packet boundary;      ``test=core_reset``,
                engines out of frame                           RESYNC; a cut transmit packet is dropped       ``test=host_reset``,
                                                               whole; STATUS after a core reset               ``tb_dsp_host_link``
DR-09  high     The kit update bans cells that no allowed cell Swap table, free site beside each banned cell, ECO run and its own checks
                can replace one for one                        early SRAM clock keeps delay gates few
DR-10  medium   ``scan_en`` tree and reset bypass timed in no  ``shift`` holds only ``test_mode`` and times   shift-mode timing in sign-off
                mode                                           ``scan_en``
DR-11  high     Turned SRAMs' supply stripes run parallel to   TopMetal1 straps with via stacks over the      power grid run, sign-off grid and IR
                the Metal5 straps and stay unconnected         column macros
DR-12  high     Columns of three turned macros do not fit the  Corner macros moved to the south corners,      floorplan check in CI
                core                                           columns of two
DR-13  medium   SRAM address pins miss hold by 0.33 ns         SRAM clock pins 0.34 to 0.90 ns ahead of the   target check of the SRAM clock lead
                                                               mean register clock (specification, 7.1)       on extracted parasitics
DR-14  medium   A one-stage 32 x 32 multiply needs 7.5 ns      Two-stage integer multiply                     placed timing at the slow corner
====== ======== ============================================== ============================================== ======================================

2 Second review
===============

A second reading of the plan gave the cases below. Each was settled in the
specification, and each has its test.

====== ======== ============================================== ============================================== ======================================
ID     Severity Failing case                                   Fix                                            Test or run
====== ======== ============================================== ============================================== ======================================
R2-1   high     An asynchronous core reset clears the flops    Reset assertion synchronized to ``clk``; SRAM  ``test=core_reset``,
                that drive the SRAM pins inside the write's    enables off a cycle before the core logic is   ``tb_dsp_reset_control``
                hold window                                    reset; direct reset only in ``test_mode``
R2-2   high     A core reset during a transmitted reply leaves The host side completes the cut packet with    ``test=core_reset``,
                the host misframed                             zero words and sends VOID before the core's    ``tb_dsp_host_link``
                                                               STATUS
R2-3   high     ``host_rx_ready`` accepts words after a core   Full request and acknowledge handshake; both   ``test=core_reset``,
                reset began; a short reset leaves stale FIFO   FIFO sides cleared and confirmed before either ``tb_dsp_reset_control``
                pointers                                       reopens
R2-4   medium   A vector load across the end of a circular     Settled: lanes are consecutive halfwords and   ``test=addressing`` (every offset near
                buffer has two meanings                        never wrap in the buffer (instruction set,     the end)
                                                               section 4.1)
R2-5   medium   A short loop's end passes F1 before F3 pushes  F3 discards younger fetches and restarts F1    ``test=loops`` (one-pair body, count
                ``loop``                                       from a snapshot                                64)
R2-6   medium   Registered ready inputs present an output word ``aud_out*_ready`` and ``host_tx_ready`` act   ``test=audio``, ``test=host``
                twice                                          on the output registers in the same cycle,
                                                               timed within the input budget
====== ======== ============================================== ============================================== ======================================

3 Review of the changed floorplan
=================================

At ``LANES`` = 2 the planned north row of four banks did not fit, and the
floorplan was changed (specification, section 9). The change was reviewed
in the same way, by a reviewer who had only the requirements and the
specification. The faults shown are below. The reviewer's other checks
(outline, placeable area, orientations against the LEF, SRAM pin access,
channel and pocket routing, SRAM capture and hold, slot-select and ready
paths, TopMetal1 straps over the turned banks, static IR drop of the cell
rails) found no fault.

====== ======== ============================================== ============================================== ======================================
ID     Severity Failing case                                   Fix                                            Test or run
====== ======== ============================================== ============================================== ======================================
FR-1   medium   The changed floorplan states a pin window of   The window, bank positions and the 30 um       floorplan check in CI (pin sides and
                935 um, but the south banks leave 975.4 um; a  clearance of the placed pins are stated in the order)
                pin script or check built on either number     specification, section 9.2
                misses the other
FR-2   low      The bank of u_dm_x0 is 1.74 to 1.94 mm from    Budget restated as 1.9 mm and about 3.7 ns of  placed and routed timing, class
                the MAC operand registers, beyond the 1.5 mm   7.3 ns                                         sram_read
                of the timing budget
FR-3   low      The planned arrangement fits from 1.53 mm2 of  Number corrected; the conclusion for LANES 2   none needed
                cells, not 1.55 mm2                            is unchanged
====== ======== ============================================== ============================================== ======================================

4 Four-lane derivative
======================

The derivative ``onagadori_dsp_l4`` (specification, section 13) brings the
items below. Each was worked through against the derivative's plan, and
each has the test or run that covers it.

====== ======== ============================================== ============================================== ======================================
ID     Severity Case                                           Fix                                            Test or run
====== ======== ============================================== ============================================== ======================================
L4-1   medium   The slot-select (steer) registers of the pair  None needed while the paths meet timing; a     ``make DESIGN=l4 steer-paths`` on the
                check drive twice as many MAC lane operand     miss is fixed in the RTL under ``LANES``, not  routed design; placed timing at the
                muxes at ``LANES`` = 4 as at 2                 by a looser constraint                         slow corner
L4-2   medium   A 64-bit load must reach its paired MAC four   The load path of section 3 of the              ``tb_dsp_core`` program
                cycles after issue at ``LANES`` = 4, or the    specification at every ``LANES``               ``load_mac_loop.S`` at ``LANES`` 2 and
                filter loop stalls                                                                            4, with a bad input that reads one
                                                                                                              cycle early; ``test=fir`` at 4
L4-3   high     The flow's extraction differs from sign-off's, Flow extraction and its corner scaling set     ``make DESIGN=l4 rc-correlation`` on
                so the flow closes timing that sign-off does   from a measurement on the first routed         the first routed database
                not see, or carries margins it does not need   database, with a stated bound
L4-4   medium   The SRAM outlines hold no fill, which keeps    The SRAMs' datasheets give their metal as up   density run of the derivative's
                Metal5 below its global minimum, though the    to Metal4, so the derivative fills Metal5 and  filled GDS
                SRAMs use metal only up to Metal4              TopMetal1 over them
L4-5   medium   Release 1.2's whole run needed more memory     The two whole sign-offs of ``make signoff``    the next whole run of ``make
                than the machine has (a swap file was added)   run one after the other, estimated at 36.5 GB  signoff``, with its memory logged
                                                               at most from release 1.2's per-part figures
====== ======== ============================================== ============================================== ======================================

5 Status
========

The status of each row is given below, from the testbench runs, the unit
benches, the ``make signoff`` run from a clean checkout of commit
``0019ddf`` (``runs/clean_signoff.txt``), the run of release 1.0, ``make
signoff SIGNOFF_OPTIONS=--release`` from a clean checkout of commit
``346a1c4`` (``runs/release_signoff.txt``), which rebuilt the same layouts,
and the runs of release 1.1 from a clean checkout of commit ``f9c11b6``
(``runs/release11_signoff.txt``), which rebuilt the same frozen layout and
the ECO with its new repair.

============ =========== ================================================================================
ID           Status      Evidence
============ =========== ================================================================================
DR-01        passes      test=fir: 3.9948 MACs per cycle at LANES 2 (0.9987 of 2 x LANES); test=pairing
                         passes
DR-02        passes      test=loops; tb_dsp_core loop programs
DR-03        passes      test=loops; tb_dsp_core checks mcycle of a nested loop against the schedule
DR-04        passes      test=conflicts, test=audio
DR-05        passes      test=addressing; tb_dsp_lsu at every halfword offset
DR-06        passes      test=conflicts; tb_dsp_lsu directed DR-06 cases
DR-07        passes      tb_dsp_reset_control sweep; test=core_reset (25 resets) and test=host_reset
                         (16); sign-off crossings 10 of 10
DR-08        passes      test=core_reset, test=host_reset, tb_dsp_host_link
DR-09        passes      ECO of the release 1.1 run: no banned cell, 4.37% of the other cells changed,
                         SRAMs in place; whole ECO sign-off SIGNOFF PASS with --record, 30 checks (runs/eco.rst, section 7,
                         runs/release11_signoff.txt); release 1.0's ECO passed with 9.61%
DR-10        passes      sign-off constrained and slack in shift: no unconstrained endpoint, shift setup
                         +17.2 ns
DR-11        passes      sign-off grid 7 of 7 and IR drop 0.081% (via stacks two cuts across)
DR-12        passes      floorplan check, 117 items, frozen outline included; superseded by the changed
                         floorplan of section 3
DR-13        passes      SRAM clocks lead the mean register clock by 0.58 to 0.62 ns (own target check,
                         extracted, slow corner) in the window of 0.34 to 0.90 ns derived in the
                         specification, section 7.1; sign-off hold +0.026 ns
DR-14        passes      sign-off setup +0.109 ns at the slow corner in func
R2-1 to R2-3 passes      test=core_reset, tb_dsp_reset_control, tb_dsp_host_link
R2-4         passes      test=addressing at every offset near a buffer end
R2-5         passes      test=loops (one-pair body, count 64); tb_dsp_core; four-state runs 12 of 12
R2-6         passes      test=audio, test=host; bench assertion that each word transfers once
FR-1 to FR-3 fixed       specification, sections 7 and 9.2; floorplan check
L4-1         passes      routed derivative (flow's extraction): the vector steer reaches 386 endpoints,
                         worst setup +0.724 ns, against 194 and +1.158 ns at LANES 2; placed setup
                         +0.172 ns; sign-off's setup of the filled design +0.416 ns in the whole
                         run of a727806's build (runs/derivative_l4.rst, sections 4 and 8)
L4-2         passes      load_mac_loop.S: 122 and 98 cycles, no stall, at LANES 2 and 4; one stall a
                         pass (146 cycles) with the bad input; test=fir 7.9896 MACs per cycle at LANES 4
L4-3         passes      flow extracts with sign-off's settings; hold within 8 ps and setup 0 to 104 ps
                         below sign-off's extraction at every endpoint near failing (runs/derivative_l4.rst,
                         section 5); the ECO's 80 ps hold margin is not carried over
L4-4         passes      the derivative fills Metal5 and TopMetal1 over its SRAMs (60.1% and 21.7% of
                         their area); its density run passes every rule but TopMetal2's minimum,
                         Metal5 at 46.99% of the die (runs/density_onagadori_dsp_l4.txt)
L4-5         open        arrangement made; no whole run has measured it yet (runs/signoff_memory.rst)
============ =========== ================================================================================
