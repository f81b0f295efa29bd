.. ============================================================================
.. port_faults.rst : five faults at the ports, mended and laid out again
.. ============================================================================

============================================
Run Record: Port Faults and the New Layouts
============================================

1 Faults
========

Five faults of the RTL of release 1.2 were seen at the ports of
``onagadori_dsp`` at ``LANES`` 2 and of ``onagadori_dsp_l4``. Each broke a
rule of the interface or instruction set specification. They were mended
in commit ``c6c5c4f``, and the table gives each cause and its mend.

===== ========================= ================================================ ================================================
Fault Rule                      Cause                                            Mend
===== ========================= ================================================ ================================================
1     STATUS bits 7:4 hold the  the run control cleared the cause at each start  the new cause waits in a register of its own
      last halt's cause while   and wrote the new one when the drain began, so   during the drain and is written in the cycle
      running (interface,       a read showed cause 0, or right behind a start   that the core becomes halted
      section 5.4)              the cause of a halt still to come
2     HALT_PC after a stop is   when both instructions of a pair completed, the  the younger's redirect is taken as the older's
      the first instruction     next index took the younger's sequential or      already was
      not completed             loop-start index and ignored its redirect (jal,
      (interface, section 3)    jalr, taken branch or skipping loop in slot 0)
3     a loop with count c runs  a restore of the fetch-side loop stack kept a    a one-bit register notes a decrement in the
      c times (instruction set, decrement that a discarded fetch had made on a   cycle before a restore, and the restore gives
      section 5)                level whose register count arrived from E1       it back on a level that had no count in the
                                after the snapshot                               snapshot
4     no legal sequence of      a MAILBOX word that found MBOX_IN full waited    the word waits only while the core runs, for at
      packets stops the link    for ever, so a halted core, or one that never    most 65,536 ``clk`` cycles; otherwise it is
      for ever                  read MBOX_IN, deadlocked the link                discarded with the rest of its packet and a
                                                                                 STATUS packet with bit 9 follows (interface,
                                                                                 section 4.3)
5     a PROGRAM packet while    the engine saw the core halted in the cycle      a start in flight counts as running wherever
      not halted is refused     after the CONTROL word, took the header, and     the engine decides on ``halted``
      with STATUS bit 9         fetch then dropped every word
===== ========================= ================================================ ================================================

Fault 1 covers two symptoms (cause 0 while running, and a cause not yet
reached right behind a start), so the five sections hold six faults. The
mends add 4 flops to the run control, 17 to the packet engine and one to
the loop stack, and a 16-bit incrementer to each of the last two.

2 Tests
=======

Each fault has a step in the top-level testbench, written from the
specifications. The bench keeps its twelve runs, because sign-off allows
no more: the four host steps follow the host case in run ``host`` and the
loop step follows the loop case in run ``loops``, each from a core reset
that keeps both memories.

=================== ========= ===================================================================
Step                Run       What it checks
=================== ========= ===================================================================
``status_cause``    host      STATUS and ``sts_run``/``sts_err`` while running after halts with
                              causes 3, 2, 4, 6 and 1, the STATUS of a PROGRAM refused while
                              running, and four reads right behind each start of 0 to 19
                              instructions
``stop_resume``     host      72 stops each of a loop that calls a routine of two or three
                              instructions, with a skipped count-0 loop and a taken branch;
                              HALT_PC must be the first instruction not completed, and each
                              stopped run resumed from HALT_PC must end as a run without a stop
``nested_loops``    loops     the outer register-counted loop holding a ``loopi`` and a second
                              loop, at 24 fetch alignments and pairing phases, with and without a
                              ``loopi 1`` behind it, and with an outer count of 3
``mailbox_wait``    host      9 and 12 MAILBOX words to a halted core followed by a start and a
                              STATUS read, a word left waiting when a program halts, and a
                              program that never reads MBOX_IN stopped behind 9 words
``program_refusal`` host      a PROGRAM packet right behind the start, 48 times at 16 clock
                              phases with and without gaps on the link
=================== ========= ===================================================================

Two existing checks filled MBOX_IN with the core halted and relied on the
old wait. The ``core_reset`` run now starts the echo program without audio
input before that step, and the host link unit bench starts its model
core before its mailbox step and resets it after, so both still check
that back-pressure reaches ``host_rx_ready``. With a copy of the RTL whose
engine never back-pressures, both failed ("host_rx_ready did not fall with
MBOX_IN full" and "watchdog expired").

``make bench-faults-selftest`` puts each fault back into a copy of the
mended RTL by a patch in ``tests/cases/faults`` and runs its bench run.
Each run failed on its own step, at ``LANES`` 2 and 4 (commit ``c6c5c4f``,
``build/bench/faults`` and ``build/bench_l4/faults``):

=========================== ======== =====================================================================
Patch                       Run      First failing line (LANES 2; LANES 4 shows 0da54 in place of 0da52)
=========================== ======== =====================================================================
``fault1_status_cause``     host     STATUS read while running after a halt with cause 3 is 0da52001,
                                     expected 0da52031
``fault2_halt_pc``          host     routine of 2, stop 0 host_clk cycles after the start: HALT_PC 108 is
                                     not the first instruction not completed; x5 1, x7 0, x26 108 allow
                                     only 128
``fault3_loop_restore``     loops    outer count 2, 0 nops ahead: x1 is 3, expected 6 (the outer body
                                     runs 2 times)
``fault4_mailbox_wait``     host     9 MAILBOX words to a halted core: no STATUS with bit 9 in 50000 ns
``fault5_program_refusal``  host     try 0, PROGRAM right behind the CONTROL write that starts a run:
                                     first reply a8010002 0da52012, expected a STATUS with bit 9
=========================== ======== =====================================================================

On the unmended RTL, with failures made non-fatal in a copy of the bench,
every failing check was one of the faults' own symptoms: 49 of 72 stops
were wrong with the two-instruction routine and 67 of 72 with the
three-instruction one, 24 of 52 loop trials were wrong (14 of them halting
with cause 5), and 23 of 48 PROGRAM packets were not refused. The selftest
itself failed when its table paired the HALT_PC patch with the loops run
("the check passed on its bad input").

With the mends, all twelve runs pass in the four-state simulator at
``LANES`` 2 and 4 (``make bench-4state``, ``make DESIGN=l4 bench-4state``),
and so do the unit benches at both.

3 Function Checks
=================

Sign-off's function checks (``make ci-bench``, ``make DESIGN=l4 ci-bench``,
lock, design, bench, coverage and mutants) passed on commit ``c6c5c4f``.

============ ======================================= =======================================
Check        Block (``LANES`` 2)                     Derivative (``LANES`` 4)
============ ======================================= =======================================
bench        16 of 16; 3.9948 MACs per cycle          16 of 16; 7.9896 MACs per cycle
coverage     98.69% of lines, 96.84% of branches      98.69% of lines, 96.84% of branches
mutants      28 of 30, control 18 of 20               28 of 30, control 18 of 20
survivors    3, 27, 102, 110                          3, 28, 102, 111
============ ======================================= =======================================

The survivors are release 1.2's four under new numbers
(``runs/surviving_mutants.rst``).

4 Layouts
=========

The mends touch five modules and add flops in three, so an ECO on the
frozen database would have needed new logic placed and routed by hand in
the run control, the packet engine and the loop stack. Each level was
laid out again instead, with the committed flow and no change of
constraints or settings: the block inside its frozen outline, pins and
SRAM places, the kit-update ECO on that new routed design, and the
derivative on the updated kit from synthesis. Each build took under ten
minutes on 8 threads (4 for the ECO).

The table gives the build of each level on commit ``c6c5c4f`` (the
flow's own figures; sign-off's follow in section 5).

====================== ============== ============ ============ ======================================
Level                  Synthesis      Flow setup   Flow hold    Other
====================== ============== ============ ============ ======================================
``onagadori_dsp``      94,153 cells   +0.449 ns    +0.052 ns    global route 2 tracks over on two
                                                                gcell edges; router 0 markers
``onagadori_dsp_eco``  --             +0.043 ns    +0.051 ns    2,537 of 66,338 other cells changed
                                                                (3.82%), 0 banned cells, 10 SRAMs in
                                                                place; netlist proved equal to the RTL
``onagadori_dsp_l4``   117,896 cells  +0.354 ns    +0.074 ns    global route 0 over after repair;
                                                                router 0 markers; 0 banned cells
====================== ============== ============ ============ ======================================

Synthesis counts its cells with buffers and ties; sign-off's count of the
same netlist is 94,143 for the block.

Every own check of the three layouts passed (``make signoff-checks``,
``make signoff-eco-checks``, ``make DESIGN=l4 signoff-design-checks``),
each with its bad input, and so did CI's remaining parts for both designs
(unit benches, early runs, flow and scan selftests, the derived top).
``fill-timing-selftest`` had to be made independent of the layout: its
bad inputs lowered the first setup row of the frozen design's fill table
by 20 ps and its worst sign-off path to 1 ps, which failed the check
only because release 1.2's worst endpoints were near their limit and
lost time to the fill. The new layout's are not, so the bad table now
leaves that row at most 0.25 ns and every listed sign-off path gets 1 ps.

Fill timing passes for the frozen design (every slack positive with the
fill; no endpoint within 0.3 ns of failing loses more than 10 ps, and
1,132 further from it lose up to 199 ps) and for the derivative. The ECO
still misses it: 309 setup endpoints of ``func`` at the slow corner lose
more than 10 ps and keep less than 0.3 ns, up to 157 ps, with at least
0.077 ns left (listed, ``fill_timing_eco``).

5 Sign-Off
==========

The whole sign-offs ran one at a time with ``--record``, each with its
design's density run beside it, on the working build of the layouts
above. ``runs/port_faults_signoff.txt`` holds the excerpts of make's
output.

``onagadori_dsp``: SIGNOFF PASS, 29 passed, in 3,301 s with its density
run (17:46 to 18:41 UTC on 2026-12-22). The figures below replace release
1.2's in ``runs/signoff.csv``.

=================== ================ ================
Figure              Release 1.2      Commit c6c5c4f
=================== ================ ================
setup (func, slow)  +0.109 ns        +0.417 ns
hold (fast)         +0.026 ns        +0.049 ns
shift setup         +17.2 ns         +16.1 ns
synthesized cells   94,732           94,143
cell area           1.554 mm2        1.558 mm2
wire length         6.06 m           6.13 m
IR drop (VDD)       0.081%           0.065%
power (fir)         40.4 mW          40.6 mW
DRC, LVS            0, 11 of 11      0, 11 of 11
=================== ================ ================

The worst setup paths are now the program SRAM's read into the fetch
registers (``runs/worst_paths_onagadori_dsp.txt``), and the worst hold
paths the ``aud_in1`` data inputs. The density run gave OPEN with the two
listed global minimums only: Metal5 at 32.58% and TopMetal2 at 0%
(``runs/density_onagadori_dsp.txt``).

``onagadori_dsp_l4``: SIGNOFF PASS, 29 passed, with every DRC deck and the
extra rules, in 4,283 s with its density run beside it (19:05 to 20:16
UTC). Its figures replace those of the first layout in
``runs/signoff.csv``.

=================== ================ ================
Figure              Build a727806    Commit c6c5c4f
=================== ================ ================
setup (func, slow)  +0.416 ns        +0.430 ns
hold (fast)         +0.065 ns        +0.076 ns
shift setup         --               +16.1 ns
synthesized cells   118,317          117,886
cell area           2.086 mm2        2.075 mm2
wire length         7.63 m           7.75 m
IR drop (VDD)       0.132%           0.109%
power (fir)         46.8 mW          47.0 mW
DRC, LVS            0, 11 of 11      0, 11 of 11
=================== ================ ================

The worst setup path of this run ran from the fetch's F3 register into
the loop stack's ranges, the path of the loop restore that the mend of
fault 3 lengthened, at +0.430 ns. ``runs/worst_paths_onagadori_dsp_l4.txt``
now holds the worst paths of the run of section 8.
The record rows of this run were reverted by mistake once and put back
from the run's own report (``build/signoff/onagadori_dsp_l4/report.json``),
figure for figure.

The derivative's density run failed two rules that its first layout met
(``runs/density_onagadori_dsp_l4.txt``): Metal3 global at 34.89% (first
layout 35.71%) and Metal5 with its fill at 24.84% in the 800 um window at
(1200, 800). Both stand in ``signoff/pending`` as unmet and open, and
section 6 gives the work on them.

``onagadori_dsp_eco``: a first whole sign-off was stopped after 1,310 s,
because the ECO's density run had failed the Metal5 window rule M5Fil.h
(24.9% beside the program SRAMs) besides the listed global minimums. The
ECO now fills Metal5 and TopMetal1 over its SRAMs, as the derivative does
(commit ``1467eea``). Its density run then passed every rule but the
listed Metal2 (34.61%), Metal3 (34.43%) and TopMetal2 minimums, with
Metal5 at 47.42%, so the Metal5 row left the pending list. Its fill timing
did not change (309 endpoints, listed).

The ECO's second whole sign-off, on the new fill, gave SIGNOFF PASS, 30
passed, in 3,763 s (20:19 to 21:22 UTC), after its density run (19:12 to
19:40 UTC).

=================== ================ ================
Figure              Release 1.2      Commit c6c5c4f
=================== ================ ================
setup (func, slow)  +0.026 ns        +0.062 ns
hold (fast)         +0.039 ns        +0.044 ns
shift setup         +17.5 ns         +16.4 ns
cell area           1.69 mm2         1.68 mm2
IR drop (VDD)       0.083%           0.064%
power (fir)         41.1 mW          41.3 mW
DRC, LVS            0, 11 of 11      0, 11 of 11
=================== ================ ================

The density run of the ECO ended SIGNOFF FAIL only because the pending
list still held the Metal5 row that the new fill had made pass; with the
row removed, it and the derivative's density run with its two new rows
were run again on the same GDS files (section 7).

6 Derivative Fill
=================

The derivative kept its fill 1.02 um from every wire of a path near
failing and off the layers next to the nets of setup paths within 0.5 ns
(``FILL_KEEPOUT_L4`` up to commit ``0afe425``). The new layout has more
such nets in the MAC lanes, so Metal3 and the Metal5 window fell short.
Settings were tried on copies of the routed design, each through the
repair, the final fill and the GDS, in build folders of their own. A
setting gives the margin on the wire's own layer (beyond the fill's
0.42 um spacing) and the setup slack below which the layers next to a
net are kept clear: for all its nets, or, where two figures are given,
for its data nets (the second) and its clock branches (the first).

=========================== ============== ============== ================ ====================================
Setting                     Metal3 fill    Metal5 fill    Density          Fill timing
=========================== ============== ============== ================ ====================================
0.6 um, 0.5 ns (until       15.51%         29.78%         M3.j and M5Fil.h pass
``0afe425``)                                              missed
0.4 um, 0.35 ns             15.97%         30.35%         pass (Metal3     fails: 7 setup endpoints lose 90 to
                                                          35.34%)          149 ps and keep 0.280 to 0.298 ns
0.4 um, 0.5 ns              15.52%         29.83%         not run          pass
0.6 um, 0.45 ns             15.62%         29.89%         M3.j (34.998%)   pass
                                                          and M5Fil.h
                                                          (24.89%) missed
0.6 um, clock 0.35 ns,      15.83%         30.13%         pass (Metal3     pass
data 0.45 ns (committed,                                  35.20%)
``33deed3``)
0.4 um, clock 0.35 ns,      15.86%         30.21%         pass (Metal3     not run
data 0.45 ns                                              35.23%)
=========================== ============== ============== ================ ====================================

The fill columns give the metal fill in percent of the die. The layers
next to the near-critical nets decide the density, the distance on the
same layer hardly at all. The last row was built at 6 threads, the others
at 8.

The seven endpoints that the 0.35 ns setting failed were split into their
parts with ``flow/fill_cause.tcl`` and ``scripts/fill_cause.py`` on that
trial's build (2026-12-22, run by hand with the commands of ``make
fill-cause`` on the derivative's files). They lost 901.5 ps in all: the
data paths 931.1 ps, the launch clocks 236.1 ps, while the capture clocks
gave 256.7 ps back, so both clocks together gave 20.6 ps back. Five of
the seven start at ``u_core.e1_valid_q[0]`` and end in the MAC lanes. All
seven had 0.38 to 0.44 ns without the fill. So the data nets of setup
paths within 0.45 ns keep the layers next to them clear, as in the
0.45 ns trial that passed the fill timing, and the clock branches only
within 0.35 ns, as in the trial that passed the density run
(``scripts/fill_keepout.py --stack-setup 0.35 --stack-data-setup 0.45``).
In the final fill this keeps 1,711 of 3,811 near-critical nets off the
layers next to them (61,944 keep-out rectangles).

The committed setting was built in the working build folder at 8 threads
(23:03 UTC): fill timing passes, with the worst setup slack 0.3600 ns
without and 0.3482 ns with the fill, and 0 of the 3,402 endpoint checks
that lose more than 10 ps within 0.30 ns of setup or 0.10 ns of hold. The
density run passed every rule but TopMetal2's minimum; the pending list
named M3.j and M5Fil.h, which no longer failed, so ``drc`` failed on those
two rows, and they were removed (commit ``33deed3``). Section 8 gives the
derivative's whole sign-off on this setting.

7 Density Runs Again
====================

With the pending list of commit ``0afe425`` (the ECO's Metal5 row removed,
the derivative's two unmet rows added), both density runs were run again
on the same GDS files (21:26 to 21:56 UTC, ``build/recheck``). Each ended
OPEN with ``drc`` open on its listed rows only: Metal2, Metal3 and
TopMetal2 for the ECO, and Metal3, the Metal5 window and TopMetal2 for
the derivative.

8 Derivative Signed Off Again
=============================

The derivative was built and signed off from a clean checkout of commit
``33deed3`` (empty build folder, empty HOME, 8 threads), with ``make
signoff-l4``: its whole sign-off with ``--record``, its density run and
every own check of its final layout side by side, 2026-12-22 23:05 to
2026-12-23 00:27 UTC, 4,902 s, peak memory in use 34.0 GB
(``runs/port_faults_signoff.txt``, section 5). Its routed, final and
filled DEF files equal those of the working build of section 6 byte for
byte.

- Whole sign-off: SIGNOFF PASS, 28 passed. ``lock`` was not applicable,
  because the checkout stood where sign-off finds no locked limits to
  compare; the release-bar run below compared them.
- Density run: OPEN on TopMetal2's listed minimum only. Metal3 is at
  35.20%, and every window rule passes (``runs/density_onagadori_dsp_l4.txt``).
- Own checks: all pass, the fill timing among them (0 endpoints within
  0.30 ns of setup or 0.10 ns of hold lose more than 10 ps; worst setup
  with the fill +0.3482 ns by the flow's timer).
- Mutants: 28 of 30 and 18 of 20, the survivors of section 3.

=================== ================ ================
Figure              Commit c6c5c4f   Commit 33deed3
=================== ================ ================
setup (func, slow)  +0.430 ns        +0.428 ns
hold (fast)         +0.076 ns        +0.076 ns
shift setup         +16.1 ns         +16.1 ns
synthesized cells   117,886          117,886
cell area           2.075 mm2        2.075 mm2
wire length         7.75 m           7.75 m
IR drop (VDD)       0.109%           0.109%
power (fir)         47.0 mW          47.0 mW
DRC, LVS            0, 11 of 11      0, 11 of 11
=================== ================ ================

The release bars then ran on the same build (``make DESIGN=l4
signoff-design L4_OPTIONS=--release``, 2026-12-23 00:27 to 01:09 UTC,
with the views built again from the same database): SIGNOFF PASS, 30
passed, ``lock`` 2 of 2 and ``record`` 19 of 19 among them
(``runs/port_faults_signoff.txt``, section 6). The release bars leave out
the kit's extra DRC rules in a design of over 10,000 cells; the
``--record`` run above ran them with 0 violations.

Its figures replace those of section 5 in ``runs/signoff.csv``. The worst
setup path now runs from the issue register ``i_q`` into the E1 vector
operand register at +0.428 ns, and the worst hold path, +0.076 ns, between
two vector registers, as before (``runs/worst_paths_onagadori_dsp_l4.txt``).

9 Block and ECO from a Clean Checkout
=====================================

``make signoff`` ran from the same clean checkout of ``33deed3``, with
the block's and the ECO's build folders empty, an empty HOME and 8
threads, 2026-12-23 01:10 to 03:08 UTC, 7,090 s
(``runs/port_faults_signoff.txt``, section 7).

- ``onagadori_dsp``: SIGNOFF PASS, 29 passed, ``lock`` 2 of 2 among them;
  its density run OPEN on the listed Metal5 and TopMetal2 minimums.
- ``onagadori_dsp_eco``: SIGNOFF PASS, 30 passed, ``lock`` 1 of 1 among
  them; its density run OPEN on the listed Metal2, Metal3 and TopMetal2
  minimums.
- Own checks: every one passed but the ECO's fill timing, which is listed
  (``fill_timing_eco``: 309 endpoints, up to 157 ps lost, the least slack
  left +0.077 ns). It also makes the fill estimates exit 1; every
  estimate of sign-off's worst paths with the fill stays positive, the
  least +0.0535 ns in the ECO. ``make signoff`` therefore exited 1.
- The filled DEF files of both designs equal those of the working build
  byte for byte. The rows that the two runs wrote into ``runs/signoff.csv``
  equal those of section 5, and so do the worst-path and density tables.
- Memory in use peaked at 30,613 MB, with no swap
  (``runs/signoff_memory.rst``, section 7).

The frozen design's release bars then ran alone on the same build
(``make release-frozen``, 03:15 to 03:47 UTC): SIGNOFF PASS, 30 passed,
``lock`` 2 of 2 and ``record`` 19 of 19 among them
(``runs/port_faults_signoff.txt``, section 8). The ECO's release bars
(``make release-eco``, or both with ``make release``) were not run.

