.. ============================================================================
.. eco.rst : kit-update ECO on the frozen routed design
.. ============================================================================

==========================================
Run Record: Kit-Update ECO
==========================================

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

6 A repair without the tool's hold repair
=========================================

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
