.. ============================================================================
.. eco.rst : kit-update ECO on the frozen routed design
.. ============================================================================

==========================================
Run Record: Kit-Update ECO
==========================================

Sections 1 to 5 record the ECO of release 1.0, and section 6 a trial of
its repair that was not landed. Section 7 records the repair of release
1.1, which replaces the repair of section 4, and its results.

1 Run
=====

The ECO figures below come from ``make signoff`` run from a clean checkout
of commit ``0019ddf`` with an empty build folder (``runs/clean_signoff.txt``).
The run of release 1.0, ``make signoff SIGNOFF_OPTIONS=--release`` from a
clean checkout of commit ``346a1c4`` (``runs/release_signoff.txt``), built
the same ECO again: its DEF, netlists and views are equal byte for byte to
those of the first run, and its GDS differs only in the time stamps of its
structures.
It built the frozen design, then the ECO on its routed database with
``make eco-gds views-eco`` on 8 threads: the swap stage, four repair rounds
and the final stage, each round with its own incremental detailed route
and extraction. The frozen design of that run keeps room beside each
banned cell (``runs/eco_room.rst``).

2 Kit update
============

``eco/kit.py`` builds the updated kit into ``build/eco/kit`` from the
installed one at build time. It fails where a Liberty cell of a banned
class is missing from ``eco/banned_cells.txt``, where a listed cell is
missing from a Liberty, and where a row of ``eco/swap_table.txt`` does not
give an allowed cell of the same function with its extra inputs tied low.
The banned cells and the classes that the script finds for them are given
below.

======================== ==========================
Cell                     Class
======================== ==========================
``sg13g2_inv_1``         drive-1 inverter
``sg13g2_buf_1``         drive-1 buffer
``sg13g2_dlygate4sd1_1`` delay gate
``sg13g2_dlygate4sd2_1`` delay gate
``sg13g2_dlygate4sd3_1`` delay gate
``sg13g2_a22oi_1``       four-input AND-OR-invert
======================== ==========================

The capacitance per unit length is raised by 15% on Metal1 to Metal5 and
by 10% on TopMetal1, and resistance is left as it was. The table gives
where the raise is applied.

=============================== ============================================
Kit file                        Change
=============================== ============================================
technology LEF (copy)           CPERSQDIST and EDGECAPACITANCE of the six
                                layers, also set in the ECO's database
layer RC of the estimates       set_layer_rc of Metal1 to Metal5, both
                                set_wire_rc averages and a new TopMetal1
                                value
extraction rules                both capacitance columns of every table of
                                the six layers (1,158 rows)
slow and fast rules             copies with every capacitance scaled by the
                                flow's corner factors, 1.12 and 0.88
=============================== ============================================

The platform's RC file gives TopMetal1 no value, and the estimator then
times TopMetal1 wire as free. The kit adds one from the raised LEF's
sheet values (12.8 ohm/mm, 0.122 fF/um). Sign-off takes a corner's rules
as given, so the slow and fast corners of ``signoff/onagadori_dsp_eco.toml``
get the scaled copies. With one set of rules for every corner, a trial
run of sign-off read hold in ``shift`` at the fast corner 46 ps worse than
the flow.

3 Swaps and ties
================

The frozen design held 44,628 banned cells. Each was replaced under its
own name, place and orientation as the table below gives, and the
replacements were then legalized with every other cell locked, so no
other cell moved.

========================= ======== ====================================
Banned cell               Cells    Replacement
========================= ======== ====================================
``sg13g2_a22oi_1``        19,160   ``sg13g2_a221oi_1``, C1 tied low
``sg13g2_inv_1``          15,829   ``sg13g2_inv_2``
``sg13g2_buf_1``          9,586    ``sg13g2_buf_2``
``sg13g2_dlygate4sd3_1``  48       ``sg13g2_buf_2`` and a hold chain
``sg13g2_dlygate4sd2_1``  4        ``sg13g2_buf_2`` and a hold chain
``sg13g2_dlygate4sd1_1``  1        ``sg13g2_buf_2`` and a hold chain
========================= ======== ====================================

The 19,160 C1 inputs are tied low eight to a tie cell, the kit's fanout
limit. A frozen tie cell with loads to spare took the nearest inputs within
25 um (293). The others were taken in bands 30 um high in turning x order,
and each run of eight got a new tie cell at its centre (2,359). The wires
of the 69,186 nets on changed cells were taken up and routed again from
incremental global routes, with the frozen design's layer adjustments.
Detailed routing ended with no violation and no antenna.

4 Repair
========

After the swaps the extracted design missed setup by 0.812 ns in ``func``
at the slow corner and hold by 0.357 ns. The ``sg13g2_a221oi_1`` has three
p-channel devices in series. Its rise delay in the slow Liberty lies 0.06
to 0.09 ns above that of ``sg13g2_a22oi_1`` at 10 fF, and on the late paths
it took 0.24 to 0.74 ns. Each repair round (``eco/repair.tcl``) works on
the extracted wires of the round before, as follows.

- Hold chains. Each former delay gate, now an ``sg13g2_buf_2``, gets
  ``sg13g2_buf_2`` cells chained behind it while its loads miss hold by
  0.06 ns in some mode and corner, 12 at most (63 buffers behind 53
  gates).
- Split AND-OR-inverts. A replacement ``sg13g2_a221oi_1`` whose output
  misses setup by the 0.03 ns aim becomes an ``sg13g2_a21oi_1`` under its
  own name, fed by the later input pair, and an ``sg13g2_and2_1`` that
  forms the other pair, and loses its tie input (2,079 cells over the
  rounds).
- The layout tool's repair of slew, capacitance and fanout, of setup with
  a 0.03 ns margin and of hold with a 0.06 ns margin, with the nets into
  the SRAMs held out of hold repair. Hold is aimed 60 ps past 0 because a
  trial ECO read +34 ps of hold in ``shift`` at the fast corner where
  sign-off read -12 ps. It added 1,677 hold buffers over the four rounds.
- Late paths left. On each path below 0.1 ns the slowest stages are tried
  at the next drive of their cell, with a buffer behind a stage whose slew
  is over 0.15 ns, or with the input pairs of a split cell swapped. A
  change stays only where its endpoint gains and the worst slack does not
  drop.

The rounds gave the changes below (``eco:`` lines of the stage logs).

========= =============================================================
Round     Changes
========= =============================================================
swap      44,628 swaps, 2,359 tie cells; setup -0.812 ns, hold -0.357 ns
1         63 chain buffers, 2,070 splits, 1,155 hold buffers, 2 resized
          and 9 buffers on late paths
2         388 hold buffers, 1 pair swapped, 6 resized and 8 buffers on
          late paths
3         108 hold buffers, 9 splits, 2 resized
4         26 hold buffers, 3 resized
========= =============================================================

The flow's own timing of the final extraction reads setup +0.054 ns in
``func`` at the slow corner and hold +0.098 ns at the fast corner.

5 Results
=========

The ECO's own checks (``make eco-checks``) pass in the same run. No banned
cell is left in the netlist or the DEF, all ten SRAMs stand at their frozen
place and orientation, and the changed cells are counted by class below
against the 64,244 other standard cells of the frozen design.

========================== ==========
Class                      Cells
========================== ==========
added ``sg13g2_tielo``     2,313
added ``sg13g2_and2``      2,079
added ``sg13g2_buf``       1,757
added ``sg13g2_antennanp`` 1
resized                    22
moved, replaced, removed   0
total                      6,172 (9.61%, limit 10%)
========================== ==========

The equivalence check of ``eco_final_func.v`` against the RTL (``make
eco-equiv``, ``scan_en`` held low) ended equivalent. The bad cases of
``eco-checks-selftest`` (4) and ``eco-kit-selftest`` (3) each failed their
check.

The ECO's whole sign-off run of ``make signoff`` from the clean checkout of
commit ``0019ddf`` was stopped before its design rule decks ended, because
they could not end before that landing; every other check was run then on
the same build with ``--only`` and ``--record``, and its figures stand in
``runs/signoff.csv``. The run of release 1.0 then ran the ECO's whole
sign-off with the release bars: SIGNOFF PASS, 31 checks passed, with
rebuilt, levels and faults not applicable, and the record check found
every figure within 2% of ``runs/signoff.csv`` (they were equal). Its
figures are given below.

=================================== ======================================
Figure                              Value
=================================== ======================================
setup, ``func``, slow               +0.029 ns
setup, ``shift``, slow              +17.5 ns
hold, fast                          +0.077 ns
port register skew                  0.122 ns
frozen ports, pins, pin order,      4 of 4 pass
outline
LVS                                 11 of 11
DRC                                 0 violations (3 of 3), kit's extra
                                    rules left out by the release bars
static IR drop                      0.085%
power, test=fir                     41.2 mW
standard-cell area                  1.71 mm2 (frozen 1.55 mm2)
=================================== ======================================

Because the release bars leave out the kit's extra rule decks on a design
of over 10,000 cells, sign-off's DRC was also run alone on the ECO of the
release build without them (``signoff run signoff/onagadori_dsp_eco.toml
--only drc``, started beside the release run, 17:10 to 18:52 UTC): PASS, 3
of 3 items and 0 violations with every deck, in 6,123 s; the excerpt ends
``runs/release_signoff.txt``. On the frozen design those decks ran in the
``--record`` run of commit ``0019ddf`` with 0 violations. Density was not
checked in either run (sign-off's note).

6 A repair without the tool's hold repair (trial, not landed)
=============================================================

A variant of ``eco/repair.tcl`` was tried on a copy of the same frozen
design (4 threads) and not landed, because the clean-checkout run had
started. It leaves out the layout tool's setup and hold repair, whose
setup repair checked its work on estimated wires, read paths into the
pointer file's gated registers 0.27 to 0.44 ns worse than extracted and
took every step back, and whose hold repair, with both corners loaded,
added buffers on paths that met hold at each corner alone. Its own loops
aim the hold chains at 0.12 ns and buffer only the endpoints below 0.06 ns.
It changed 4,546 other cells (7.08%: 2,313 tie cells, 2,079 AND gates, 142
buffers, 1 diode, 11 resized), and sign-off's timing, electrical,
placement, macros, grid, antenna, routing and frozen checks passed on it
(setup +0.036 ns, hold +0.047 ns in ``shift`` at the fast corner). DRC,
LVS and the simulations were not run on it. It would leave more room under
the limit of 10% and is the first change to make to the ECO.

7 Release 1.1: the repair at its causes
=======================================

7.1 Causes and changes
----------------------

Section 6 names the causes of the 1,677 hold buffers and of the steps
taken back in release 1.0's repair: the layout tool's setup repair judges
its work on estimated wires, and its hold repair, with both corners loaded
in one session, padded paths that meet hold at each corner alone (there
the fast corner's port budgets and SRAM clock took the slow corner's clock
arrival). The repair of release 1.1 (``eco/repair.tcl``, ``eco/judge.tcl``)
works at those causes. Each round is judged on the extracted wires of the
round before, each mode at each corner in a session of its own.

- Judges. Four sessions time each round's input, one for each of ``func``
  and ``shift`` at the slow and the fast corner, each with only that
  corner's views and wires and only that mode's constraints. Each writes
  the late endpoints, and for every former delay gate and every endpoint
  below the hold aim the buffers that it needed, added one at a time in
  that session, to meet the aim. The repair session adds for each chain
  and endpoint the most that any judge needed. Hold is aimed at 50 ps:
  on the ECO of the 7.08% trial, sign-off read setup 8 ps and hold 9 to
  14 ps below the judges. From ``host_clk`` to ``clk`` in ``shift`` the
  judges add 80 ps of hold uncertainty (section 7.4).
- No tool repair of setup or hold. The layout tool repairs only slew,
  capacitance and fanout, and only where a round has a violation (none
  had). An endpoint's hold buffers are taken back if its setup would fall
  below the aim (none was).
- Free input order. In the slow Liberty, B1 is the fastest of the four
  pair inputs of ``sg13g2_a221oi_1`` (rise 0.52 ns at 23 fF and 0.17 ns
  input slew, against 0.54 for A1 and B2 and 0.56 for A2, in the first
  table of each arc), where B2 was the fastest of the banned
  ``sg13g2_a22oi_1``; the swap kept the pins by name. The inputs of each
  late replacement are ordered by arrival, the latest on B1 and its
  partner on B2, and the order stays only where the cell's worst path
  gains. This changes no cell, since the replacement is a banned cell's.
- Splits path by path. On each late path, worst first, the slowest tied
  replacement is split (into ``sg13g2_a21oi_1`` and ``sg13g2_and2_1`` as
  in section 4) and the path is found again, until it meets the aim; in
  release 1.0 every replacement with a late output was split.
- The last late paths are mended by the loop of section 4 (next drive,
  buffer behind a slow stage, pair swap of a split cell), unchanged.

In every round of the run, the repair session, which loads both corners,
read setup within 1 ps of the slow-corner judges (-0.812, -0.027, +0.020
against +0.021, and +0.033 ns), so the setup work stays in that session.

7.2 Rounds
----------

The rounds of the release 1.1 run (``eco:`` and ``judge:`` lines of its
stage logs) gave the changes below. Setup is the judges' worst at the
slow corner and hold their worst at any corner, both before the round.

========= ============= ============= ====================================================
Round     Setup (ns)    Hold (ns)     Changes
========= ============= ============= ====================================================
1         -0.812        -0.437        128 chain buffers behind 35 former delay gates;
                                      inputs of 1,597 late replacements reordered (setup
                                      to -0.720 ns); 198 splits; 30 resized and 44
                                      buffers on late paths; 3 hold buffers at 3
                                      endpoints
2         -0.027        +0.055        10 splits; 30 resized and 14 buffers on late paths
3         +0.021        +0.055        2 splits; 5 resized and 2 buffers on late paths
4         +0.033        +0.055        nothing to repair
========= ============= ============= ====================================================

The hold of round 1 is that of the loads of the former delay gates, now
buffers; the judges counted 3 other endpoints below the aim. A resized
cell may be resized again in a later round and counts once below.

7.3 The classes, read
---------------------

The table gives the changed cells by class, as ``make eco-checks`` counts
them against the 64,244 other standard cells of the frozen design, in the
run of release 1.0 and in the run of release 1.1.

================================ ============== ==============
Class                            Release 1.0    Release 1.1
================================ ============== ==============
added ``sg13g2_tielo``           2,313          2,359
added ``sg13g2_and2``            2,079          210
added ``sg13g2_buf``             1,757          191
added ``sg13g2_antennanp``       1              1
resized                          22             46
moved, replaced, removed         0              0
total                            6,172 (9.61%)  2,807 (4.37%)
================================ ============== ==============

- Tie cells. The 19,160 C1 inputs need a constant 0, and a tie cell may
  drive 8 of them: the Liberty's ``default_max_fanout`` and the
  constraints' ``set_max_fanout`` are 8, and sign-off checks fanout. The
  kit has no other cell of the banned cell's function without a spare
  input (``sg13g2_a221oi_1`` is its only other AND-OR-invert with two
  pairs). Frozen tie cells within 25 um took 293 inputs, so the swap
  needed (19,160 - 293) / 8 rounded up, 2,359 new tie cells, and made
  that many.
  A split frees its cell's tie input; in release 1.0 the 2,079 splits
  emptied 46 tie cells, in release 1.1 the 210 splits emptied none. Ties
  packed again after the splits would need 2,333, so the class could lose
  26 more cells (0.04% of the other cells); this was not done, since it
  routes about 200 tie nets again for that.
- AND gates. Each is one split. With setup judged on extracted wires and
  the inputs reordered first, 210 splits were needed where release 1.0
  made 2,079. In round 1 a split gained its endpoint 16 ps at the median
  and 0.644 ns at most; 21 gained under 1 ps when they were made, because
  another path held the endpoint, and may not all be needed. Taking them
  back was not tried.
- Buffers. 131 are hold buffers (128 in chains behind 35 former delay
  gates, 3 ahead of endpoints) where release 1.0 had 1,740 (63 in chains,
  1,677 from the tool's hold repair); 60 are on late paths. Most of the
  chain buffers serve the host FIFO words in ``shift`` (section 7.4).
- Resized cells rose from 22 to 46, since the late-path loop now mends
  what the tool's setup repair mended before.

The ECO's standard-cell area and power fell with the cells; the figures
are those of section 7.5.

7.4 Three attempts
------------------

The ECO's share of changed cells was taken down in three steps, each on
the same frozen design and swap stage.

============================================ ========= =========================================
Attempt                                      Changed   Result
============================================ ========= =========================================
Release 1.0: the tool's setup and hold       9.61%     SIGNOFF PASS (section 5)
repair with margins
Own hold loops in place of the tool's        7.08%     sign-off's timing and layout checks pass;
repair, both corners in one session                    not landed (section 6)
(section 6)
Judges per mode and corner, free input       4.27%     hold -0.022 ns in ``shift`` at the fast
order, splits path by path, 50 ps hold aim             corner on 5 host FIFO words
The same with 80 ps more hold uncertainty    4.37%     release 1.1 (section 7.5)
from ``host_clk`` to ``clk`` in ``shift``
============================================ ========= =========================================

In the third attempt sign-off read hold from ``host_rx_fifo`` storage
words to ``u_host.u_engine.word_q`` in ``shift`` 72 to 79 ps below the
judges (for example -0.022 ns against +0.052 ns on bit 28): its extraction
gives the top of the ``clk`` tree more delay than the project's own, so
its capture clock comes later, while the launching ``host_clk`` tree is
short. Only paths between the two clocks see this, and only ``shift`` times
them for hold. The judges of the final attempt time that hold with 80 ps
more uncertainty, which read 1 to 8 ps below sign-off on the same five
paths; it cost 67 more chain buffers.

7.5 Results
-----------

The release 1.1 run (``runs/release11_signoff.txt``) built the ECO from
the frozen database of the same run with ``make eco-gds views-eco`` on 8
threads, ran its own checks and then its whole sign-off with
``--record``; ``make release`` on that build then ran it with the release
bars. ``make eco-checks`` found no banned cell, 2,807 of 64,244 other
standard cells changed (4.37%, limit 10%) and 10 of 10 SRAMs in place;
the ECO netlist was proved equal to the RTL, and the bad cases of
``eco-checks-selftest`` (4) and ``eco-kit-selftest`` (3) each failed their
check. The ECO's routed DEF equals that of the trial build on which the
density rules were run (``runs/density.rst``) byte for byte. Sign-off's
figures are given below against those of release 1.0.

=================================== ===================== =====================
Figure                              Release 1.0           Release 1.1
=================================== ===================== =====================
other cells changed                 6,172 (9.61%)         2,807 (4.37%)
setup, ``func``, slow               +0.029 ns             +0.026 ns
setup, ``shift``, slow              +17.463 ns            +17.466 ns
hold, fast (both modes)             +0.077 ns             +0.039 ns
hold, typical                       +0.169 ns             +0.096 ns
hold, slow                          +0.315 ns             +0.187 ns
port register skew                  0.122 ns              0.124 ns
frozen ports, pins, pin order,      4 of 4                4 of 4
outline
LVS                                 11 of 11              11 of 11
DRC, with the kit's extra rules     0 violations, DRC     0 violations, 862
                                    alone (section 5)     rules, 5,977 s
static IR drop                      0.085%                0.083%
power, test=fir                     41.2 mW               41.1 mW
standard-cell area                  1.71 mm2              1.69 mm2
wire length                         6.34 m                6.31 m
verdict with ``--record``           --, not run whole     SIGNOFF PASS, 30
                                    (section 5)           passed
verdict with the release bars       SIGNOFF PASS, 31      SIGNOFF PASS, 31
                                    passed                passed
=================================== ===================== =====================

Release 1.0's figures are those of its run (``runs/release_signoff.txt``)
and, for the hold at the slow and typical corners, of the earlier run of
commit ``0019ddf``, which built the same ECO byte for byte
(``runs/clean_signoff.txt``).

7.6 Slacks that moved
---------------------

Against release 1.0, setup moved by 4 ps or less in every mode and corner.
Hold moved by more than 20 ps in both modes at every corner, as below; in
each case the worst path of release 1.1 is the audio input
``aud_in1_data[13]`` into its capture register ``u_io.u_in1.data_q[13]``.

====== ============================ ============================ ======================================
Corner Release 1.0                  Release 1.1                  Reason
====== ============================ ============================ ======================================
fast   +0.077 ns, ``aud_in1_data``  +0.039 ns, ``aud_in1_data``  release 1.0's hold repair put a buffer
       ``[0]`` to ``data_q[0]``     ``[13]`` to ``data_q[13]``   (``hold40082``) on this input; the
                                                                 judges of release 1.1 read the path at
                                                                 50 ps or more and add none
slow   +0.315 ns, ``host_rx_data``  +0.187 ns, the same path     the same buffer; at the slow corner it
       ``[30]`` to                                               held the audio inputs above the host
       ``rx_data_q[30]``                                         input that was worst in release 1.0
typ    +0.169 ns, ``aud_in1_data``  +0.096 ns, the same path     the same buffer
       ``[0]`` to ``data_q[0]``
====== ============================ ============================ ======================================

The path is the input buffer alone, against the specification's 0 ns
minimum input delay counted from the register nearest the mean clock
arrival; its capture clock comes 71 ps after that register's at the fast
corner. In the frozen design the same kind of path reads +0.026 ns
(``runs/worst_paths.rst``).
