.. ============================================================================
.. derivative_l4.rst : four-lane derivative, function to first routing
.. ============================================================================

==========================================
Run Record: Four-Lane Derivative
==========================================

1 Design and Runs
=================

``onagadori_dsp_l4`` is the block's RTL at ``LANES`` = 4 (specification,
section 13), built with ``make DESIGN=l4`` into ``build/l4`` on the
updated kit. This record covers its function checks, the first synthesis
that fixed its outline, and its first placement and routing, all run on
2026-12-21 with 4 to 8 threads. Sign-off runs are named by their output
folder.

====================================== =========== ===================================================
Run                                    Commit      What it gives
====================================== =========== ===================================================
sign-off lock, design, bench           ``32340f8`` 12 bench runs at ``LANES`` = 4
sign-off coverage and mutants          ``32340f8`` coverage and the mutant bars at ``LANES`` = 4
own checks at ``LANES`` = 4            ``e9d5c5c`` four-state bench, reset, unit benches, scan flush
first synthesis on the updated kit     ``4b92b04`` cell count and area, from which the outline follows
flow to the routed design              ``40f4d68`` placed, routed and repaired timing, check_flow
flow again, with sign-off's            ``865d841`` the same layout, extracted as sign-off extracts;
extraction settings                                the correlation of section 5
sign-off early run on the placed DEF   ``40f4d68`` constraints in every mode and corner
sign-off parasitics, slack, clocks     ``40f4d68`` sign-off's timing of the routed design without fill
and electrical (``signoff-l4-routed``)
====================================== =========== ===================================================

2 Function at Four Lanes
========================

The derivative's design file names its generated top and the cases in
``tests/cases_l4``, which ``model/build_cases.py --lanes 4`` builds from the
block's case sources. Sign-off's function checks gave the results below.

============ ====================================================================================
Check        Result
============ ====================================================================================
lock         2 of 2
design       14 of 14
bench        16 of 16 items, all 12 runs; ``fir_macs_per_cycle`` 7.9896, ``mac_lanes`` 4,
             ``mac_efficiency`` 0.9987 against 0.99; ``bench_cycles`` 30,373
coverage     lines 98.44% (1,700 of 1,727), branches 96.53% (750 of 777)
mutants      28 of 30 (93.3%, one more proved equivalent), control 19 of 20 (95%)
============ ====================================================================================

The three survivors are those of the block (``runs/surviving_mutants.rst``,
section 2): mutant 3 in the reply read counter, mutant 28 (the block's
draw numbers it 27) inverting the write clock of ``x13``, and mutant 101
in the remainder select of the divider. No output shows any of them, for
the reasons given there, which do not depend on ``LANES``.

The project's own checks ran at ``LANES`` = 4 as listed below. Each prints
the ``LANES`` that it saw and fails on any other, and each was seen to fail
on its bad input.

=================== =====================================================================================
Check               Result at ``LANES`` = 4
=================== =====================================================================================
four-state bench    12 of 12 runs, "STATUS reports LANES 4" in each (43.7 s); with the three random
                    program fills and the all-ones fill, 48 of 48
reset run           every control output known through and after reset, 2,362 samples;
                    ``RESET_X LANES 4``
unit benches        10 of 10; the shift/ALU, MAC unit, load/store unit, host link and core benches at
                    ``LANES`` 4, each printing it
load-to-MAC test    ``load_mac_loop.S`` in the core bench: 122 and 98 cycles for its two loops, no
                    stall, at ``LANES`` 2 and 4; 146 cycles with the bad input
scan flush          placed netlist: 10 chains, 12,097 flops, each on one clock and at most 1,308
                    long; ``LANES 4`` read off the netlist's MAC lane instances
=================== =====================================================================================

3 Testbench Changes Since Release 1.2
=====================================

The top-level testbench of release 1.0 is unchanged except in
``tb/onagadori_tb.sv``. No run, check or assertion was removed or
weakened, and the block's runs give the same results as before (sign-off's
bench 16 of 16, ``fir_macs_per_cycle`` 3.9948, ``mac_lanes`` 2). The
changed lines are listed below.

================== ===========================================================================
Change             Reason
================== ===========================================================================
DUT module         The instance ``dut`` takes its module from the bench define
                   ``ONAGADORI_DUT``, default ``onagadori_dsp``. The derivative's top has its
                   own name, which its design file sets.
case folder        ``case_file`` reads from ``CASES_FOLDER``, the bench define
                   ``ONAGADORI_CASES``, default ``"tests/cases/"``. The derivative's cases are
                   built at ``LANES`` = 4 into a folder of their own, and the manifest's check
                   of ``LANES`` stays.
LANES line         ``check_status`` prints "STATUS reports LANES N" once, when it first reads
                   the field, so that every run's log shows the ``LANES`` that the block
                   reports. The four-state runs check that line.
================== ===========================================================================

4 Synthesis, Placement and Routing
==================================

4.1 Outline
-----------

The first synthesis on the updated kit gave 118,327 cells (12,097
registers) and 2,685,590 um2 of cells and SRAMs, 1.748 mm2 of them
cells. Its estimate of the layout met the clock with 0.14 ns to spare. At
62% and 1.6:1 that gives 435 rows of 5,488 sites, a core of 2,634.24 x
1,644.30 um and a die of 2,654.40 x 1,666.98 um (4.425 mm2). The floorplan
script prints 62.0% for the same netlist, and the floorplan check passed
115 items, with 8 of 8 bad cases caught (``tests/cases/floorplan_mutations_l4.txt``).

4.2 Timing through routing
--------------------------

The flow's timing at each stage is given below, in ns at the slow corner
in ``func`` (hold at the fast corner). Placement is timed with ideal
clocks and estimated wires, the later stages with propagated clocks.

============================== ======== ======== =============================================
Stage                          Setup    Hold     Note
============================== ======== ======== =============================================
placement                      +0.172   -0.022   68.3% of the core used
global routing, before repair  -0.329   --       260 endpoints, mostly the pointer file
global routing, after repair   +0.323   +0.081   overflow 0 after the repair's reroute
detailed routing and repair    +0.252   +0.072   0 router markers, 0 antenna violations
sign-off (no fill)             +0.250   +0.065   ``signoff-l4-routed``: parasitics, slack,
                                                 clocks, electrical pass
flow again at ``865d841``      +0.228   +0.065   same placement and routes; extraction of
                                                 section 5, repair changed nothing
============================== ======== ======== =============================================

The placed setup of +0.172 ns is inside the 5% of the period (0.40 ns)
that the placed design may miss by. The routed design passed check_flow
(18 of 18), and its netlist was proved equal to the RTL with ``scan_en``
held low (63 s). Sign-off's early run on the placed DEF passed exceptions,
constrained and sdc (165 s). Sign-off's clock skew was 0.209 ns and its
latency 1.848 ns at the slow corner.

4.3 Slot select
---------------

The steer registers of the pair check select each slot's operands. At
``LANES`` = 4 the vector steer reaches twice as many lane operand
registers as at 2. ``make steer-paths`` gives the worst setup slack from
each register on the routed designs, each from its own flow's extraction
(the block's release 1.2 build, and the derivative's build of
``865d841``).

============== ====================== ======================
Register       Block (release 1.2)    Derivative
============== ====================== ======================
steer_integer  130 endpoints, +0.881  130 endpoints, +0.470
steer_vector   194 endpoints, +1.158  386 endpoints, +0.724
steer_control  251 endpoints, +2.097  251 endpoints, +2.087
============== ====================== ======================

The vector steer keeps 0.72 ns, so no change of the RTL is needed for it.

5 Extraction Correlation
========================

5.1 Before
----------

The flow extracted the first routed design of ``40f4d68`` with the layout
tool's own extraction and the updated kit's typical rules, and scaled
every capacitance by 1.12 and 0.88 for the slow and fast corners, as the
block's flow does. Sign-off's parasitics check extracted the same DEF with
each corner's own rules, the technology LEF's resistance for each cut,
couplings under 0.1 fF grounded and resistors merged up to 50 ohms. Both
were compared by ``scripts/rc_correlation.py``, which reads both SPEF files
and one timer's tables (``flow/fill_timing.tcl``, one corner a session)
from each.

Over the 106,216 nets of 1 fF or more at the slow corner, the flow's
capacitance stood 6.1% above sign-off's at the median and 30.7% above at
the 99th percentile, and its resistance at 17% of sign-off's at the
median, because its vias carried almost none. The timer gave the
differences below (flow's slack less the slack from sign-off's
extraction, on endpoints within 0.5 ns of failing setup or 0.2 ns of
failing hold).

============ ====== ========= ========= =========
Run          Check  Endpoints Least     Most
============ ====== ========= ========= =========
func, slow   setup  34        -75.3 ps  +23.8 ps
func, fast   hold   6,973     -28.4 ps  +37.7 ps
shift, fast  hold   6,991     -28.3 ps  +67.1 ps
============ ====== ========= ========= =========

The flow was optimistic by up to 67 ps on hold in ``shift``, on the host
transmit outputs and the scan inputs of the host FIFO words. That is the
gap for which the block's ECO aims its hold 80 ps higher from ``host_clk``
to ``clk`` in ``shift`` (``runs/eco.rst``, section 7.4).

5.2 Trials
----------

The extraction was repeated on the same database with one setting changed
at a time, each run by hand from a scratch script and compared in the same
way. The table gives the capacitance and resistance ratios over all nets
of 1 fF or more.

======================================== ========= ========= =========
Extraction                               C, p50    C, p99    R, p50
======================================== ========= ========= =========
flow as built                            1.061     1.307     0.174
slow rules in place of the 1.12 scale    1.061     1.307     0.174
and couplings under 0.1 fF grounded,     1.061     1.307     0.174
resistors up to 50 ohms
and the LEF's resistance for each cut    1.061     1.307     0.996
and resistance from the LEF for every    1.061     1.307     1.227
layer
cut resistance, context depth 1          1.042     1.286     0.996
cut resistance, older extraction engine  1.024     1.273     0.998
======================================== ========= ========= =========

The cut resistance brings resistance to sign-off's within 2.3% on every
net of the worst paths. Capacitance differs net by net between the two
extraction engines, so no one scale brings it into line: scaling the slow
corner's capacitance by 0.95 made the flow up to 201 ps optimistic on
setup. The flow therefore takes sign-off's settings (cut resistance,
coupling threshold, resistor merging and each corner's own rules) and
keeps the layout tool's capacitance, which is the higher of the two on
most nets.

5.3 After
---------

``flow/extract.tcl`` now extracts the derivative with sign-off's settings,
and the flow was run again from synthesis (``865d841``). Placement and
routes came out as before, and ``make DESIGN=l4 rc-correlation`` (10 min
33 s) gave the figures below. On the nets of the clock trees' top and of
the worst paths, resistance is within 2.3% of sign-off's. Capacitance
still differs by engine, from 0.96 to 2.26 times sign-off's on those nets,
the largest ratios on nets of under 1 fF.

============ ====== ========= ========= ========= ========= =========
Run          Check  Endpoints Least     Median    Most      Bounds
============ ====== ========= ========= ========= ========= =========
func, slow   setup  34        -103.7 ps -68.6 ps  -0.5 ps   -110/+10
func, fast   hold   6,973     -5.5 ps   +0.8 ps   +6.3 ps   -10/+10
shift, fast  hold   6,991     -7.8 ps   +0.8 ps   +6.3 ps   -10/+10
============ ====== ========= ========= ========= ========= =========

The bounds that the check holds are these: the flow's hold slack within
10 ps of the slack from sign-off's extraction, and its setup slack no more
than 10 ps above it and no more than 110 ps below it. Hold now agrees
within 8 ps at every endpoint, and setup is never optimistic. The flow's
setup carries up to 104 ps of margin that sign-off does not ask for, on
34 endpoints within 0.5 ns of failing, because of the layout tool's higher
capacitance. Its worst setup was +0.228 ns against sign-off's +0.250 ns
on the same layout, and its worst hold +0.065 ns against +0.065 ns.

The block's ECO aims hold 80 ps higher from ``host_clk`` to ``clk`` in
``shift`` to cover a gap of this kind. With the derivative's extraction the
flow is at most 6.3 ps optimistic on any hold endpoint in either mode, so
that margin is not carried over. The check is ``make DESIGN=l4
rc-correlation``, and ``rc-correlation-selftest`` shows it failing on a
clock net's resistance raised by a tenth and on one hold slack raised by
20 ps.

6 Fill
======

6.1 Order
---------

The derivative is filled before its last timing repair. Keep-outs are
drawn from the timing of the routed design without fill, as for the block
(``--same-layer 0.6 --stack-setup 0.5``: 180 endpoints, 1,743 nets, 41,631
rectangles). The routed design is filled (``8_fill``) and extracted with
the fill, and the repair times the routed design with that extraction. It
aims setup at 0.35 ns from failing, because with only a repair of what
fails, four setup endpoints kept 0.21 to 0.27 ns and lost 12.5 to 23.1 ps
to the fill, most of it on their clock branches. The repaired design is
filled again from its own keep-outs (``11_fill``), as the block is. All of
it ran at commit ``a727806``.

6.2 Fill over the SRAMs
-----------------------

The SRAMs' datasheets give their metal as up to Metal4 ("Metal usage is up
to M4"), their abstracts obstruct Metal1 to Metal4 and their layouts hold
no Metal5 or TopMetal1, and nothing in their documentation forbids metal
above them. The derivative therefore keeps fill 1 um off the SRAM outlines
on Metal1 to Metal4 only, and fills Metal5 and TopMetal1 over them as over
the rest of the die. The fill of ``11_fill`` is given below.

=========== ========== ================ ===================== ===================
Layer       Shapes     Area (um2)       Of the die            Over the SRAMs
=========== ========== ================ ===================== ===================
Metal1      77,998     652,786          14.75%                none
Metal2      155,901    927,094          20.95%                none
Metal3      99,598     711,465          16.08%                none
Metal4      113,048    1,034,060        23.37%                none
Metal5      126,477    1,509,508        34.11%                564,051 um2 (60.1%)
TopMetal1   17,537     861,300          19.47%                203,725 um2 (21.7%)
Activ       5,575      64,447           1.46%                 none
GatPoly     5,575      39,025           0.88%                 none
=========== ========== ================ ===================== ===================

6.3 Timing with the fill
------------------------

The repair resized 22 cells on the 7 endpoints below 0.35 ns, and the
router left no marker. ``make DESIGN=l4 fill-timing`` then passed: every
slack stays positive with the fill, and none of 44,258 endpoint checks
that keeps less than 0.3 ns of setup or 0.1 ns of hold loses more than
10 ps. 1,333 checks lose more, up to 229.1 ps, all with at least 0.19 ns
left.

======== ======== ========= ========= ========= ========= =========
Mode     Corner   Setup     Filled    Hold      Filled    Source
======== ======== ========= ========= ========= ========= =========
func     slow     +0.3611   +0.3564   +0.2175   +0.2133   flow
func     fast     +3.1840   +3.1471   +0.0650   +0.0640   flow
shift    slow     +16.7289  +16.5688  +0.2175   +0.2133   flow
shift    fast     +20.7476  +20.7068  +0.0650   +0.0640   flow
======== ======== ========= ========= ========= ========= =========

7 Base Designs
==============

The derivative shares the flow's scripts with the block, and several of
them changed for it (the synthesis script, the flow's set-up, floorplan,
extraction, repair and fill scripts, the GDS merge and the views). Each
change keeps the block's path as it was. To show that, the block and its
ECO were rebuilt with these scripts on the working build: ``make fill``
with 8 threads from synthesis (19:19 to 19:34 UTC, scripts of commit
``a727806``), then ``make gds eco-gds`` (18 min 50 s, commit ``1111110``,
the same scripts). ``make base-compare`` then compared the results with
release 1.2's, which ``runs/base_results_12.txt`` holds from the build of
``8b3e628``.

=================================== =====================================
Result                              Against release 1.2
=================================== =====================================
synthesized netlist                 equal, byte for byte
frozen design, routed DEF           equal, byte for byte
frozen design, filled DEF           equal, byte for byte
ECO, routed DEF                     equal, byte for byte
ECO, filled DEF                     equal, byte for byte
frozen design, GDS                  equal by content (16,790,873 records)
ECO, GDS                            equal by content (18,392,470 records)
=================================== =====================================

The GDS files are compared by ``scripts/gds_hash.py``, which hashes every
record with the time stamps of the library and structure headers set to
zero. ``tests/gds/gds_hash_check.py`` shows that two streams of one layout
written a second apart hash alike, and that a moved box or a stream cut
short do not. This rebuild is not the release's: the release commit must
be rebuilt and compared again.

8 Whole Sign-Off
================

``make signoff-l4 L4_OPTIONS=--record`` ran on the working build of commit
``a727806`` with 8 threads (19:16 to 22:11 UTC, 10,472 s, the views
included). Its three parts ran side by side, and ``runs/l4_signoff.txt``
holds their lines.

=================================== ==================================================
Part                                Result
=================================== ==================================================
whole sign-off with ``--record``    SIGNOFF PASS, 29 passed, every DRC deck with the
(``signoff/onagadori_dsp_l4.toml``) kit's extra rules; 17 figures written to
                                    ``runs/signoff.csv`` beside the block's unchanged rows
density run                         every density rule passes but TopMetal2's minimum
(``--only drc``)                    (``runs/density_onagadori_dsp_l4.txt``); exit 1,
                                    because that row was added to ``signoff/pending``
                                    after the run had started
own checks of the final layout      all pass: floorplan 115, check_flow 18, scan flush,
                                    reset, target checks 10, four-state bench 12 of 12,
                                    equivalence of the routed netlist, views 13, fill,
                                    fill timing, banned cells, each bad input caught
peak memory in use                  35.8 GB at 19:51, no swap
=================================== ==================================================

The main figures against the block's release 1.2 run are below
(``runs/compare_onagadori_dsp_l4.txt``). Sign-off's extraction leaves the
fill out, so its slacks hold none. Its worst setup, +0.416 ns, is above
the flow's +0.361 ns, as section 5 leads one to expect. The worst paths
were in ``runs/worst_paths_onagadori_dsp_l4.txt`` at that commit; the
file now holds those of the current layout (``runs/port_faults.rst``,
section 8).

=========================== ============== ==============
Figure                      Block          Derivative
=========================== ============== ==============
synthesized cells           94,732         118,317
placed cells                108,872        133,871
cell area (um2)             1,553,939      2,086,458
die area (um2)              3,664,449      4,424,832
utilization (%)             69.61          69.82
setup slack (ns)            +0.109         +0.416
hold slack (ns)             +0.026         +0.065
power at the workload (mW)  40.4           46.8
static IR drop (%)          0.081          0.132
wire length (um)            6,059,912      7,631,583
MACs per cycle              3.9948         7.9896
=========================== ============== ==============

This run is no release. It ran on the working build rather than from a
clean checkout, and the release bars have not run. Sign-off refuses
``--record`` together with ``--release``, so the release run must write
the record in one whole run and run the release bars on the same build
after it.

9 Open Items
============

- The release run: ``make signoff-l4`` from a clean checkout, then the
  release bars on that build (``make DESIGN=l4 signoff-design
  L4_OPTIONS=--release``). The first took about 3 h here, and the second
  comes after it.
- The base designs' rebuild at the release commit, compared with
  ``make base-compare``.
- The memory arrangement of ``make signoff`` for the base designs has not
  been measured by a run.
