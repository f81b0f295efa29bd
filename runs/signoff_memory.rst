.. ============================================================================
.. signoff_memory.rst : memory of make signoff and its parts
.. ============================================================================

==========================================
Run Record: Memory of the Whole Sign-Off
==========================================

1 Finding
=========

Release 1.2 was built and signed off by ``make signoff`` from a clean
checkout of commit ``8b3e628`` with 8 threads (2026-12-21, 12:09:27 to
16:14:45 UTC, ``runs/release12_signoff.txt``). Its two whole sign-offs ran
side by side, and at 13:35 they filled the machine. A swap file of 16 GB
had been added to the machine at 13:23, outside the project. That file is
gone, and the next release must fit the memory alone.

The figures below come from that run's build folder, make's output of the
run and a log of the machine's memory taken once a minute from 13:22:15 to
16:56:24 (used, available and swap). Memory is given in MB as ``free`` and
the tools print it, and a GB is 1,000 of those MB. The machine has 48,330
MB, and 700 MB are in use when it is idle (16:50 to 16:56). A figure "above
idle" is used plus swap less those 700 MB. These are the log's lines at the
peak:

::

    13:34:16 47165 1164 0
    13:35:16 47711 618 282
    13:36:16 39891 8438 366

Both whole sign-offs took 47.3 GB above idle at 13:35:16, and 618 MB stayed
available. Nothing else of the project ran then. The own checks had ended
by 12:48 and the density runs began at 15:01. The machine log counts every
process on the machine, and other work ran on it that afternoon, such as
trial fills of the ECO's database from 13:27 to 13:31, which had ended by
13:35.

2 Parts of the Run
==================

The table gives each part of ``make signoff`` with the time that it ran and
its peak. A peak that no log prints is estimated in sections 3 and 4 and
marked "est.". The own checks' times come from make's output, placed
between the lines that sign-off prints with their seconds, because the
build folder holds the logs of the same checks run again by hand at 15:15
to 15:24 and 16:15 to 16:21.

============================================ ==================== ================ ==========================================
Part                                         Ran (UTC)            Peak             Source
============================================ ==================== ================ ==========================================
frozen design's build, synthesis to filled   12:09:27 to 12:29:27 8.9 GB           layout tool's log (clock tree stage); the
GDS and views                                                                      front-end fill of 32 tiles, 8 KLayout
                                                                                   runs at once, prints none
ECO's build, kit to filled GDS and views     12:19:47 to 12:42:04 3.9 GB           layout tool's log (repair round); four
                                                                                   timing judges of 0.8 GB side by side
own checks of the frozen design              12:29:27 to 12:38    2.5 GB a step    layout tool's logs of the later run; the
(``signoff-checks``)                                                               equivalence checker and the simulators
                                                                                   print none
own checks of the ECO                        12:42:04 to 12:44    not printed      Python on both DEF files, equivalence
(``signoff-eco-checks``)                                                           checker
fill checks (``signoff-fill-checks``)        12:42:04 to 12:47    3.2 GB           24 timing sessions of 0.74 to 0.80 GB,
                                                                                   four at a time; the machine rose 3 to
                                                                                   5 GB when they ran again at 16:15
frozen design's whole sign-off, ``--record`` 12:29:27 to 15:00:53 22.8 GB est.     section 3, at 13:35; at most 27.4 GB
ECO's whole sign-off, ``--record``           12:42:04 to 15:13:10 24.5 GB est.     section 3, at 13:35; at most 28.6 GB
density run of the frozen design             15:01:10 to 16:11:25 8.0 GB est.      DRC decks of 1.45 and 3.54 GB at once,
                                                                                   its own process about 3 GB (section 4)
density run of the ECO                       15:01:10 to 16:12:42 7.9 GB est.      decks of 1.44 and 3.48 GB, about 3 GB
density tables and windows, worst paths,     16:12:42 to 16:14:45 not printed      Python on text reports
fill estimates
============================================ ==================== ================ ==========================================

3 Inside a Whole Sign-Off
=========================

Sign-off's logs print memory for KLayout (its resident size at each log
line), Yosys and Verilator. OpenROAD, Magic and sign-off's own process
print none. A step's command file can be written long before the step
starts (the DRC decks' first log lines came up to 30 minutes after theirs),
so a start is known only for the DRC decks. The steps without a figure
were measured from the drop in the machine log when they ended.

The steps of each whole sign-off are listed below.

============================ ============================ ============================ ==========================================
Step                         Frozen design                ECO                          Peak and how it was found
============================ ============================ ============================ ==========================================
sign-off's own process       whole run                    whole run                    9.6 and 13.5 GB, freed when the runs
                                                                                       ended (13.6 GB at 15:00:53 with the
                                                                                       last DRC deck, 9.7 GB at 16:29:27,
                                                                                       13.5 GB at 16:32:53)
DRC, nine decks (six of the  13:05:47 to 15:00:44         13:19:35 to 15:06:01         1.24 to 4.18 GB a deck, extra0 the
kit's extra rules)                                                                     largest (105 minutes); up to four at
                                                                                       once
LVS extraction (Magic)       queued 13:03:05, ended       queued 13:19:43, ended       1.9 and 2.6 GB freed when the release
                             13:50:44                     13:46:45                     runs' LVS ended (16:24:03, 16:26:21)
routing check, one tile at a 12:43:04 to 13:35:28,        12:56:51 to 13:35:37,        4.15 GB, from 8.3 GB freed when both
time on four threads         four tiles                   six tiles                    runs' last tiles ended
power                        queued 12:35:09, ended       queued 12:46:27, ended       about 2.5 GB, the remainder at 13:35
                             13:54:32                     13:42:15
parasitics, timing, IR       12:30:02 to 14:30:28         12:42:36 to 14:24:00         not printed
gate-level simulation, bench 12:29:27 to 14:48:47         12:42:04 to 15:01:59         0.6 to 1.0 GB a model build
                                                                                       (Verilator), 16 MB a run
mutants                      12:29:28 to 14:58:38         12:42:05 to 15:12:46         3.2 GB (Yosys, the mutated design)
============================ ============================ ============================ ==========================================

A run's own process holds its size until it ends. In the last minutes of
the release runs, with only mutant runs of 11 MB beside it, the ECO's run
still held 13.5 GB. In the first run of commit ``c4dfc75`` the kernel
killed the ECO's sign-off as python3 at 14.3 GB.

The peak at 13:35:16 splits as below. The extra rules' decks log their
size only at their start and end, so their size at 13:35 is interpolated
between the two. LVS is taken at the mean of the two release figures, and
power takes the remainder.

============================ ============================== ============================== ========
Step (GB)                    Frozen design (66 min in)      ECO (53 min in)                Both
============================ ============================== ============================== ========
own process                  9.60                           13.50                          23.10
routing check tile           4.15 (tile 46-1)               4.15 (tile 46-2)               8.30
DRC decks                    4.25 (extra0, extra2, extra4)  2.09 (extra0, extra1)          6.34
LVS extraction               2.30                           2.30                           4.60
power and the rest           2.47                           2.47                           4.94
sum above idle               22.77                          24.51                          47.28
============================ ============================== ============================== ========

Both routing checks ended at 13:35:28 and 13:35:37, and the machine fell
to 39.9 GB a minute later. Each run's upper figure in section 2 adds up
its own steps at their peaks, with the DRC decks at their end sizes, LVS
at 2.6 GB and IR taken as large as power. The ECO's is highest at 14:19,
with four DRC decks and IR.

4 The Second Peak
=================

Used memory was almost as high at 15:45:22 (47,174 MB, with 1,930 MB in
swap), but that was not ``make signoff`` alone. The two release-bar runs,
started by hand at 15:14:01, ran beside the two density runs. The release
runs were in their routing checks and macro checks, before their DRC, and
the density runs held their front and density decks (3.54, 3.48, 1.37 and
1.43 GB). The own checks of that hand run had ended at 15:24:29. At
16:00:23 used memory plus swap reached 51,052 MB, more than the machine
has. Both release runs were then in DRC, LVS, the routing check and IR,
and the density runs in their back decks. Swap held up to 6,036 MB from
16:01 to 16:06, and 2.6 and 2.7 GB of it were freed when the density runs
ended at 16:11:25 and 16:12:42.

From 15:06 to 15:13, with the ECO's whole sign-off in its last mutants
beside them, the machine held 17.8 to 20.0 GB above idle, which leaves 2.1
to 3.2 GB for each density run's own process. With the density runs taken
off (their decks' logged sizes and the swap that each freed), the two
release runs took at most 40.2 GB, at 16:00:23. They leave out the kit's
extra DRC rules, which a release skips above 10,000 cells.

5 Arrangement
=============

The two whole sign-offs cannot share the machine, because together they
took 47.3 GB against a budget of 44 GB, which leaves 4.3 GB of the
machine's 48.3 GB to the system and the file cache. A lower ``-j`` for
sign-off would not change the 23.1 GB of its own processes, and each run
would take longer, since the DRC decks alone need about 380 core-minutes a
run. The heavy part of each run, from its routing check to its last DRC
deck, lasts over two hours of its two and a half, and a stagger short of
that still overlaps it.

``make signoff`` now runs in three parts:

1. The frozen design is built, and its whole sign-off and density run start
   as soon as its GDS and views are built. The ECO's build and every own check
   run beside the first 20 minutes of the sign-off, as in release 1.2.
2. When the frozen design's run has ended, the ECO's whole sign-off and
   its density run start side by side.
3. The density tables and windows, the worst paths and the fill
   estimates follow, and each part's exit status and the wall time are
   printed.

Threads stay as they were (``-j 4`` for each whole sign-off, ``-j 2`` for
each density run, 2 for each own check), and no check or setting of
sign-off changed. The estimate by the figures of sections 2 and 3 is below.
Each sum adds the two parts' peaks as if they fell at the same minute.

==== ================================================= ================ ==================
Part Runs                                              Estimated peak   At most
==== ================================================= ================ ==================
1    frozen whole sign-off and its density run         30.8 GB          35.4 GB
2    ECO's whole sign-off and its density run          32.4 GB          36.5 GB
3    tables and reports                                small            small
==== ================================================= ================ ==================

The first 20 minutes of part 1 hold the same builds and checks as release
1.2 held then, with the density run's start in place of the ECO's
sign-off start, and nothing was killed then with no swap on the machine.

The table compares the two arrangements.

========================= ======================================= ========================================
Figure                    Release 1.2 (measured)                  New arrangement (estimated)
========================= ======================================= ========================================
whole sign-offs           side by side, ECO 12.6 minutes behind   one after the other
density runs              after the frozen run, beside the ECO's  each beside its own design's run
peak above idle           47.3 GB, 282 MB in swap                 32.4 GB, at most 36.5 GB
wall time                 4 h 05 min (14,718 s)                   about 5 h 25 min (19,475 s)
========================= ======================================= ========================================

The wall time adds the 1.2 run's build (20.0 minutes), both whole
sign-offs (10,286 s to the frozen run's end, and 9,066 s) and the final
tables (123 s). Each whole sign-off now shares the cores with a density
run alone, so it may end sooner. ``make release`` keeps both release runs
side by side with the own checks at their start, at an estimated 40.2 GB
at most (section 4), and must not run beside the density runs.

These peaks and the wall time were estimates from the release 1.2 run;
section 7 gives the first run of this arrangement that measured them.

6 Not Measured
==============

The figures above could not be measured directly, for these reasons:

- The machine log begins at 13:22:15, so the builds, the own checks and
  the first 53 and 40 minutes of the two whole sign-offs have no machine
  figure.
- Sign-off's own process, Magic, and the OpenROAD sessions of the routing
  check, parasitics, timing, power and IR print no memory. The own
  process, the routing check and LVS were taken from the drops when they
  ended, and power as the remainder at 13:35. Parasitics, timing and IR
  were not found separately.
- KLayout logs the extra rules' size at their start and end only, so the
  size between is interpolated.
- The equivalence checker, the simulators, the Python checks and the
  front-end fill print no memory.
- The build folder holds the own checks' logs of the hand run after
  ``make signoff``, not those of the run itself.
- The machine log includes work outside the project during the run, among
  it a fill cause report written into this build at 13:26 and the trial
  fills of 13:27 to 13:31.

7 Measured
==========

``make signoff`` ran from a clean checkout of commit ``33deed3`` (the
block's and the ECO's build folders empty, empty HOME, 8 threads) on
2026-12-23 from 01:10 to 03:08 UTC, 7,090 s, alone on the machine. A
shell loop beside it logged the used memory and swap of ``free -m``
every 30 s (``runs/port_faults_signoff.txt``, section 7). The layouts are
those of the RTL mends of commit ``c6c5c4f``, not release 1.2's.

==== ================================================= ================ ================ ==================
Part Runs                                              Estimated peak   At most          Measured peak
==== ================================================= ================ ================ ==================
1    frozen whole sign-off and its density run, with   30.8 GB          35.4 GB          28,386 MB at 01:27
     the ECO's build and the own checks at its start
2    ECO's whole sign-off and its density run          32.4 GB          36.5 GB          30,613 MB at 02:33
==== ================================================= ================ ================ ==================

The machine held 790 MB at the start. No swap was used, and nothing was
killed. The wall time was 1 h 58 min against the estimate of about 5 h
25 min, because the new layouts' runs are shorter than release 1.2's
(section 5 of ``runs/port_faults.rst`` gives 3,301 and 3,763 s for the
two whole sign-offs). The log holds only the machine's totals, so the
parts inside each run were not measured separately. ``make release`` was
not run in this arrangement, and its 40.2 GB stays an estimate.

