.. ============================================================================
.. design_review.rst : review findings and their coverage
.. ============================================================================

==========================
Onagadori-DSP Design Review
==========================

1 Findings
==========

The plan was reviewed against the requirements by reviewers who had no part
in it, working concrete cases through it. Each fault that they could show is
one row below, with its fix and the test or run that covers it. Bench runs
are named by their plusargs (``test=NAME``), and unit benches by their file
in ``tb/unit``. The status of each test is kept in section 3.

====== ======== ========================================================= ============================================================ ==============================================
ID     Severity Failing case                                              Fix                                                          Test or run
====== ======== ========================================================= ============================================================ ==============================================
DR-01  high     Two window MACs of one pair read six vector registers;    Six read ports on the vector file; the pair check counts      ``test=fir`` (figure ``fir_macs_per_cycle``),
                with four ports the filter loop halves its rate           ports                                                        ``test=pairing``
DR-02  high     A taken branch in a loop body resolves in E1 after F1     Fetch-side stack decremented in F1, committed stack in E1,    ``test=loops``
                has counted later passes                                  copied on every redirect
DR-03  medium   ``loop`` pushed in E1 arrives after F1 passed a short     ``loop`` predecoded in F3 pushes the fetch-side stack; a      ``test=loops`` (nested loop, ``mcycle``)
                body's end                                                register count holds the first loop-back
DR-04  medium   Two loads of one audio FIFO in one pair pop it twice      The I/O region is a ninth crossbar target with the age-       ``test=conflicts``, ``test=audio``
                in one cycle                                              ordered conflict stall
DR-05  medium   A vector at halfword 0x0102 spans three banks             A vector spans floor(LANES/2) + 1 banks                       ``test=addressing``, ``tb_dsp_lsu``
DR-06  high     Paired loads on one bank: the second read overwrites      Bank register loads only after a read of its bank; return    ``test=conflicts``, ``tb_dsp_lsu``
                the bank register before E4                               stage holds each word to E4; older first
DR-07  high     A reset of one domain changes the other's outputs         The other domain sees a reset only through a synchronizer,   ``tb_dsp_reset_control`` (assertion swept in
                between its clock edges                                   at assertion and release                                     0.5 ns steps), ``test=core_reset``,
                                                                                                                                       ``test=host_reset``, sign-off crossings
DR-08  high     A reset in mid-payload leaves the packet engines out of   Both engines return to a packet boundary; RESYNC; a cut      ``test=core_reset``, ``test=host_reset``,
                frame                                                     transmit packet is dropped whole; STATUS after a core reset   ``tb_dsp_host_link``
DR-09  high     The kit update bans cells that no allowed cell can        Swap table, free site beside each banned cell, early SRAM    ECO run (not yet built)
                replace one for one                                       clock keeps delay gates few
DR-10  medium   ``scan_en`` tree and reset bypass timed in no mode        ``shift`` holds only ``test_mode`` and times ``scan_en``      shift-mode timing in sign-off
DR-11  high     Turned SRAMs' supply stripes run parallel to the Metal5   TopMetal1 straps with via stacks over the column macros      power grid run, sign-off grid and IR
                straps and stay unconnected
DR-12  high     Columns of three turned macros do not fit the core        Corner macros moved to the south corners, columns of two     floorplan check in CI
DR-13  medium   SRAM address pins miss hold by 0.33 ns                    SRAM clock pins 0.5 ns ahead of the mean register clock      minimum-delay report after the clock tree
                                                                                                                                       (not yet built)
DR-14  medium   A one-stage 32 x 32 multiply needs 7.5 ns                 Two-stage integer multiply                                   placed timing at the slow corner
====== ======== ========================================================= ============================================================ ==============================================

2 Second review
===============

A second reading of the plan gave the cases below. Each was settled in the
specification, and each has its test.

====== ======== ========================================================= ============================================================ ==============================================
ID     Severity Failing case                                              Fix                                                          Test or run
====== ======== ========================================================= ============================================================ ==============================================
R2-1   high     An asynchronous core reset clears the flops that drive    Reset assertion synchronized to ``clk``; SRAM enables off a  ``test=core_reset``, ``tb_dsp_reset_control``
                the SRAM pins inside the write's hold window              cycle before the core logic is reset; direct reset only in
                                                                          ``test_mode``
R2-2   high     A core reset during a transmitted reply leaves the host   The host side completes the cut packet with zero words and   ``test=core_reset``, ``tb_dsp_host_link``
                misframed                                                 sends VOID before the core's STATUS
R2-3   high     ``host_rx_ready`` accepts words after a core reset began; Full request and acknowledge handshake; both FIFO sides       ``test=core_reset``, ``tb_dsp_reset_control``
                a short reset leaves stale FIFO pointers                  cleared and confirmed before either reopens
R2-4   medium   A vector load across the end of a circular buffer has     Settled: lanes are consecutive halfwords and never wrap in   ``test=addressing`` (every offset near the end)
                two meanings                                              the buffer (instruction set, section 4.1)
R2-5   medium   A short loop's end passes F1 before F3 pushes ``loop``    F3 discards younger fetches and restarts F1 from a snapshot  ``test=loops`` (one-pair body, count 64)
R2-6   medium   Registered ready inputs present an output word twice      ``aud_out*_ready`` and ``host_tx_ready`` act on the output   ``test=audio``, ``test=host``
                                                                          registers in the same cycle, timed within the input budget
====== ======== ========================================================= ============================================================ ==============================================

3 Status
========

The status of each test is given in the project README's table of results
and in ``runs/``.
