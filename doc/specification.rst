.. ============================================================================
.. specification.rst : Onagadori-DSP block specification
.. ============================================================================

=================================
Onagadori-DSP Block Specification
=================================

1 Design
========

Onagadori-DSP is the dual-issue audio DSP core of a handset voice
processor. It executes RV32IM and packed DSP operations (instruction set
specification) from 2,048 instructions of program memory, on 16 KB of X and
Y data memory. It is implemented as one flat level, ``onagadori_dsp``, on
IHP SG13G2 at 125 MHz at the slow corner (1.08 V, 125 C), with ten
single-port SRAMs. The kit's late update is taken as an ECO on the frozen
database (section 10).

One flat level was chosen because about 100,000 cells fit the flow and
sign-off in one run, no unit repeats often enough to pay for a hardened
copy, and the ECO needs a single database. The block's timing is therefore
flat, and the whole static IR-drop limit of 3% per rail belongs to this
level.

The parameter ``LANES`` sets the number of 16-bit lanes in each of the two
MAC units and the width of a vector (16 x ``LANES`` bits). The core performs
2 x ``LANES`` multiply-accumulates per cycle in the filter loop. ``LANES``
is 2 as built, set from the first synthesis to bring the synthesized cell
count nearest 100,000 (section 11).
The derivative ``onagadori_dsp_l4`` is the same RTL at ``LANES`` = 4,
implemented on the updated kit (section 13).

2 Block diagram and data flow
=============================

The units of the block and their instances are listed below.

=============================== ==================== ================================================
Unit                            Instance             Function
=============================== ==================== ================================================
reset controller                ``u_reset``          reset synchronizers and the core/host handshake
core pipeline                   ``u_core``           fetch, loop stacks, pair check, decode, register
                                                     files, bypass, ALUs, MAC units, multiply/divide
load/store unit                 ``u_core.u_lsu``     crossbar to eight banks and the I/O region
I/O region                      ``u_io``             audio FIFOs, mailbox, I/O registers
host link                       ``u_host``           asynchronous FIFOs, framer, packet engine
program memory                  ``u_pm0``, ``u_pm1`` even and odd 64-bit lines
X data memory                   ``u_dm_x0`` to ``3`` word-interleaved by word address modulo 4
Y data memory                   ``u_dm_y0`` to ``3`` interleaved the same way
=============================== ==================== ================================================

Fetch reads a 64-bit line from each program bank per cycle, four
instructions, into a banked fetch queue. The pair checker issues the two
oldest instructions into two slots. Slot 0 holds ALU 0, MAC unit 0,
address generator 0, the shifter/ALU, the multiply/divide unit and the
branch, loop and system operations. Slot 1 holds ALU 1, MAC unit 1 and
address generator 1. The two address generators reach the eight data
banks and the I/O region through the crossbar of the load/store unit.

3 Pipeline
==========

The nine stages are listed below with the timing point that sets each
one's depth.

====== ========================================================= ==============================================
Stage  Work                                                      Timing point
====== ========================================================= ==============================================
F1     next line address: sequential, loop start, redirect       loop-end hit registered one cycle ahead
F2     64-bit read from each program bank                        read data about 6.45 ns after the SRAM clock
F3     predecode, queue write, ``loop`` push with refetch        queue holds unit class, registers, memory use
D      pair check and steer, decode, scoreboard                  slot select registered once per consumer group
I      register file read, bypass, pointer read                  six vector reads, four integer reads
E1     ALU, branch, address generation, multiplier stage 1,      branch redirect registered before F1
       divide
E2     bank request through the crossbar, multiplier stage 2     conflicts resolved by age with a stall
E3     SRAM read data captured at the bank, accumulate, I/O      no logic in front of the bank register
E4     crossbar return, alignment, register write and bypass     load to MAC operand register in one cycle
====== ========================================================= ==============================================

A load issued in cycle *t* writes its result at the end of *t* + 4, and a
MAC issued in *t* + 4 takes it by a bypass into its E1 operand register
(DR-01). A ``loop`` instruction is predecoded in F3. It pushes the
fetch-side loop stack and discards the two younger fetch groups, and F1
restarts after it with the fetch-side stack restored from the snapshot
carried by that fetch. The committed loop stack is advanced in E1, and
every redirect copies it into the fetch-side stack (DR-02, DR-03).

4 Clocks, resets and modes
==========================

The clocks are given in the table below.

============ =========== ============ ============= ============== =============
Clock        Period      Setup        Hold          Period         Domain
             (func)      uncertainty  uncertainty   (shift)
============ =========== ============ ============= ============== =============
``clk``      8.0 ns      0.25 ns      0.05 ns       40.0 ns        core, memories, audio, status
``host_clk`` 12.5 ns     0.35 ns      0.05 ns       40.0 ns        host side of the host FIFOs
============ =========== ============ ============= ============== =============

``host_clk`` is asynchronous to ``clk``. The receive and transmit FIFOs (eight
32-bit words, Gray pointers through two-flop synchronizers) and the reset
request and acknowledge signals are the only crossings. Each crossing path
is bounded by a maximum delay of 8.0 ns, without clock latency, and has no
hold check.

Both resets are asserted and released through two-flop synchronizers in
their own domain, and the core reset waits for the host side's
acknowledgement before the core logic is reset (interface specification,
section 2). With ``test_mode`` at 1 the synchronizers are bypassed.

The two modes are given below.

====== ================================ ==============================================================
Mode   Case analysis                    What is timed
====== ================================ ==============================================================
func   ``test_mode`` 0, ``scan_en`` 0   both clocks at their functional periods, the port budgets
shift  ``test_mode`` 1                  both clocks at 40 ns from the tester, shift and capture paths,
                                        the reset bypass and the ``scan_en`` tree as an input at 16 ns
====== ================================ ==============================================================

5 Port budgets
==============

Port budgets count from the mean clock arrival at the block's registers.
The specification's budgets, drivers and loads are given below.

================= ====== ============== =============== ================= ==========
Ports             Mode   Input delay    Output delay    Driving cell      Load
================= ====== ============== =============== ================= ==========
``host_*``        func   6.0 of 12.5 ns 6.5 of 12.5 ns  ``sg13g2_buf_4``  20 fF
``aud_*``         func   3.2 of 8.0 ns  3.6 of 8.0 ns   ``sg13g2_buf_2``  10 fF
``sts_*``         func   --             4.0 of 8.0 ns   ``sg13g2_buf_4``  10 fF
every port        shift  16.0 of 40 ns  16.0 of 40 ns   as above          as above
``clk``,          all    --             --              ``sg13g2_buf_8``  --
``host_clk``
================= ====== ============== =============== ================= ==========

Every input goes to a flop placed at its pin, and every output comes from
one, except ``aud_out0_ready``, ``aud_out1_ready`` and ``host_tx_ready``.
These act on their output registers in the same cycle (interface
specification, section 1). Their path has 8.0 - 3.2 - 0.25 = 4.55 ns
(``aud``) and 12.5 - 6.0 - 0.35 = 6.15 ns (``host``) after the input delay
and uncertainty.

6 Memories
==========

The ten SRAMs are IHP's single-port macros behind wrappers.

======================= ===================================== ======================= ==================
Instances               Macro                                 Size                    Contents
======================= ===================================== ======================= ==================
``u_pm0``, ``u_pm1``    ``RM_IHPSG13_1P_512x64_c2_bm_bist``   784.48 x 191.34 um      even, odd lines
``u_dm_x0``-``x3``      ``RM_IHPSG13_1P_512x32_c2_bm_bist``   416.64 x 191.34 um      X memory
``u_dm_y0``-``y3``      ``RM_IHPSG13_1P_512x32_c2_bm_bist``   416.64 x 191.34 um      Y memory
======================= ===================================== ======================= ==================

The wrappers tie ``A_DLY`` to 1 and hold the BIST inputs inactive. A vector
of 16 x ``LANES`` bits at a halfword address spans at most floor(``LANES``
/ 2) + 1 consecutive banks of one memory, so an X access and a Y access
never meet on a bank (DR-05). Each bank's read data enters a register at the
bank, which loads only in the cycle after a read of that bank (DR-06).

7 Timing budget
===============

The period is 8.0 ns. With 0.25 ns of uncertainty and a 5% derate on cells
and nets, about 7.3 ns of derated path delay remains. The paths that the
design meets by construction are listed below.

========================================= ===========================================================
Path                                      Budget
========================================= ===========================================================
SRAM data out to its capture register     6.51 x 1.05 = 6.84 ns of access, 0.37 ns of setup and
                                          at most 0.6 ns of wire; met with the early SRAM clock
                                          of section 7.1
register to SRAM address, data and        at most 6.0 ns (6.3 ns derated) from the register's clock,
enable pins                               through the crossbar; hold up to 0.99 ns at the slow
                                          corner, met with the same early clock (DR-13)
queue head to slot-select registers       predecoded fields only, at most 8 gate levels
loop-end hit to program address           a registered select on a four-input mux
bank register to MAC operand register     up to 1.9 mm of buffered wire (``u_dm_x0`` to the centre),
                                          an 8-to-1 mux, alignment and the bypass mux, about 3.7 ns
MAC accumulate                            one 40-bit add with its feedback in one cycle
integer multiply                          two stages, because one needs about 7.5 ns (DR-14)
ports                                     flops at the pins, no logic in between
========================================= ===========================================================

7.1 SRAM clock lead
-------------------

The SRAM clock pins are clocked ahead of the registers, which moves part of
the period from the SRAM's inputs to its read data. The lead *L* is the mean
register clock arrival at ``clk``'s registers minus the arrival at an SRAM
clock pin, at the slow corner. Its window follows from the SRAM views
(``RM_IHPSG13_1P_512x64_c2_bm_bist`` and ``..._512x32_...``, 0.1 ns slews,
25 fF), the register ``sg13g2_sdfrbpq_1``, the uncertainties of section 4,
the 5% derate (x 1.05 late, x 0.95 early), and the tree's skew bound of 0.2
ns, so that a register may be clocked *s* = 0.1 ns before or after the
mean. The figures are given below.

=========================================== ============ ============
Figure                                      Slow corner  Fast corner
=========================================== ============ ============
SRAM access, A_CLK to A_DOUT                6.51 ns      2.46 ns
SRAM setup, A_MEN and A_WEN                 0.45 ns      0.21 ns
SRAM setup, A_ADDR, A_DIN and A_BM          -0.60 ns     -0.18 ns
SRAM hold, A_DIN and A_BM (A_ADDR 0.85 ns)  0.99 ns      0.38 ns
register clock to Q                         0.34 ns      0.16 ns
register setup                              0.37 ns      0.14 ns
=========================================== ============ ============

The three conditions are as follows.

1. Read data must reach its capture register in time. The SRAM launches at
   -*L*, and the latest register captures at 8.0 - *s*, so
   1.05 x (6.51 + 0.6) + 0.37 + 0.25 <= 8.0 - 0.1 + *L*, which needs
   *L* >= 0.19 ns.
2. Address, data and enable must meet setup at the SRAM pins. The latest
   register launches at +*s*, and the request path takes at most 6.3 ns
   derated, so 0.1 + 6.3 + 0.45 + 0.25 <= 8.0 - *L*, which needs
   *L* <= 0.90 ns. Address and data have negative setup and a further
   1.05 ns.
3. Hold at the SRAM pins must be met without more than one buffer stage of
   hold repair (0.4 ns) after the gate that every SRAM input path already
   passes (0.1 ns). The earliest register launches at -*s*, so
   -0.1 + 0.95 x (0.34 + 0.1 + 0.4) >= -*L* + 0.99 + 0.05, which needs
   *L* >= 0.34 ns. At the fast corner the lead shrinks with the buffers'
   delay to about half, and the same path holds with
   -0.05 + 0.95 x (0.16 + 0.1) >= -0.5 *L* + 0.38 + 0.05 from *L* >= 0.47
   ns without repair, and with one buffer stage at any lead in the window.

The SRAM clock lead must therefore lie between 0.34 and 0.90 ns on extracted
parasitics at the slow corner. The clock tree aims at the window's middle,
0.62 ns. The tree stage sees only placement estimates, on which the routed
register tree's extra wire is missing, so it sets the lead to 0.50 +/- 0.10
ns there; the routed design's lead is measured on extracted parasitics by the
target checks against the window.

8 Scan and clock gating
=======================

Every flop is replaced by its scan twin, and the SRAMs stay out of the
chains. There are ten chains of at most 2,000 flops. Chain 0 holds the
``host_clk`` flops and chains 1 to 9 the ``clk`` flops, so no chain mixes
clocks. The chains are stitched by placement after the first global
placement, no chain ends on the first stage of a synchronizer, and
``scan_en`` has its own buffer tree.

Clock gates are ``dsp_clock_gate`` around ``sg13g2_slgcp_1`` with the scan
enable tied to ``scan_en``. They gate the write clocks of the register files
and the pointer file, each MAC unit, the data banks' capture registers and
the FIFOs. The shifter/ALU and the multiply/divide unit have none.

9 Floorplan
===========

9.1 Outline
-----------

The outline is a rectangle of aspect 1.6:1 with its long edge south, sized
at 62% utilization of the synthesized cell area plus the SRAM area. At
``LANES`` = 2 the cells take 1.277 mm2 and the SRAMs 0.938 mm2, so the core
is 2,391.36 x 1,496.88 um inside a die of 2,411.52 x 1,519.56 um (run
record ``runs/first_pass.rst``). This outline, the macro placement below
and the pin order of ``flow/pin_order.txt`` are frozen with the RTL.

The floorplan script holds the frozen die and core as fixed figures (396
rows of 4,982 sites), so that a later synthesis cannot move an edge. The
floorplan check holds the outline to these figures, and the synthesized
cells and SRAMs to 62% of the frozen core within one point. A netlist
outside that band reopens the outline.

9.2 Macro placement
-------------------

The plan's first arrangement put two program banks and two data banks in
the north row, which needs 2 x 784.48 + 2 x 416.64 + 3 x 40 = 2,522 um and
fits only a core built for 1.53 mm2 of cells or more. The 2,391 um core of
1.277 mm2 is too narrow, so the arrangement was changed as follows.

============================ ============================== ================= ==============
Place                        Instances                      Orientation       Pins face
============================ ============================== ================= ==============
north edge, centre           ``u_pm0``, ``u_pm1``           R0                south
west edge, from the north    ``u_dm_x0``, ``u_dm_x1``,      R90               east
corner                       ``u_dm_x2``
east edge, from the north    ``u_dm_y0``, ``u_dm_y1``,      R270              west
corner                       ``u_dm_y2``
south edge, west of the pins ``u_dm_x3``                    MX                north
south edge, east of the pins ``u_dm_y3``                    MX                north
============================ ============================== ================= ==============

Macros are placed flush with the core edge and 40 um apart side by side.
Each column of three turned banks is 3 x 416.64 + 2 x 40 = 1,329.9 um tall
and ends 167.0 um above the core's south edge. The fourth bank of each
memory stands in the south row beside the column's foot, 100 um from it,
so that the capture registers of the lowest column bank have a channel.
The south banks span x = 291.34 to 707.98 um and 1,683.38 to 2,100.02 um
of the core, which leaves a window of 975.4 um. The 234 ports are placed
from 738.1 to 1,673.5 um, about 30 um clear of each bank, 3.98 um apart.

The fetch unit, the fetch queue and the pair checker sit below the program
banks. The register files, bypass network and MAC units sit in the centre,
with the load alignment between them and the crossbar, whose bank registers
sit at each data bank's pins. The host link, audio FIFOs and status outputs
sit in a band along the south edge beside their pins. Pins use Metal2 and
Metal4 on the south edge between the two south banks. The two corners below
the column feet are placement blockages, because cells placed there
congested global routing.

9.3 Pin order
-------------

The ports are placed on the south edge in the order of the neighbouring
audio interconnect, west to east, as listed below. ``flow/pin_order.txt``
holds the same order, bit by bit, and the pin placement reads it.

===== ================================================================= ==========
Group Ports, west to east                                               Pins
===== ================================================================= ==========
1     ``test_mode``, ``scan_en``, ``scan_in[0:9]``, ``scan_out[0:9]``    22
2     ``host_rx_valid``, ``host_rx_ready``, ``host_rx_data[0:31]``       34
3     ``host_tx_valid``, ``host_tx_ready``, ``host_tx_data[0:31]``       34
4     ``host_rst_n``, ``host_clk``, ``clk``, ``rst_n``                   4
5     ``aud_in0_valid``, ``aud_in0_ready``, ``aud_in0_data[0:31]``       34
6     ``aud_in1_valid``, ``aud_in1_ready``, ``aud_in1_data[0:31]``       34
7     ``aud_out0_valid``, ``aud_out0_ready``, ``aud_out0_data[0:31]``    34
8     ``aud_out1_valid``, ``aud_out1_ready``, ``aud_out1_data[0:31]``    34
9     ``sts_irq``, ``sts_run``, ``sts_halt``, ``sts_err``                4
===== ================================================================= ==========

9.4 Power grid
--------------

The power grid has Metal1 rails and vertical TopMetal1 straps at a pitch of
32.8 um, which are the block's supply pins. Over the cells there are no
Metal5 straps, because they blocked the Metal1 to TopMetal1 via stacks. The
SRAMs' supply pins are Metal4 stripes across the pin edge. Over the program
banks and the south banks they are vertical and are joined by Metal5 straps
at a pitch of 20 um. Over the turned banks of the columns they are
horizontal, and at least five VDD and five VSS TopMetal1 straps cross each
bank with via stacks (DR-11). ``VDD!`` and ``VDDARRAY!`` are both on VDD.
Signals use Metal2 to TopMetal1. TopMetal2 belongs to the chip.

10 Kit update by ECO
====================

The frozen design is built and signed off on the kit as installed, because
the update lands only after that sign-off. A script builds the updated kit
at build time from the installed one: a dont-use list of ``sg13g2_inv_1``,
``sg13g2_buf_1``, the three ``sg13g2_dlygate4sd*_1`` cells and
``sg13g2_a22oi_1``, and technology and extraction data with wire capacitance
raised by 15% on Metal1 to Metal5 and by 10% on TopMetal1.

No allowed cell has the function of ``sg13g2_a22oi_1`` or of a delay gate.
The ECO therefore maps ``sg13g2_a22oi_1`` to ``sg13g2_a221oi_1`` with its C1
input on a shared tie-low cell, drive-1 inverters and buffers to drive 2,
and each delay gate to a chain of allowed buffers sized for hold at the
fast corner. It then repairs timing at the new capacitance and routes
incrementally. No SRAM, pin or outline edge moves, and at most 10% of the
other standard-cell instances change.

The routed frozen design holds about 15,800 ``sg13g2_inv_1``, 9,600
``sg13g2_buf_1`` and 19,200 ``sg13g2_a22oi_1`` cells. Their replacements are
one site (inverter, buffer) and two sites (``sg13g2_a221oi_1``) wider, so
the frozen placement keeps those sites free to the right of each one
(``set_placement_padding`` in every stage). Without that room, a trial swap
on a copy of the routed design moved 8.1% of the other cells when they
were free to move; with it, 13 (run record ``runs/eco_room.rst``).

11 Sizing
=========

``LANES`` was planned at 4 and is accepted from 1 to 6. The first synthesis
of the whole RTL gave the counts below (run record ``runs/lanes_sizing.rst``).

====== ========= ========= ==================
LANES  Cells     Registers Area (um2)
====== ========= ========= ==================
2      94,048    10,232    2,214,487
3      107,300   11,164    2,370,465
4      121,413   12,096    2,537,167
====== ========= ========= ==================

``LANES`` is therefore 2, the value nearest 100,000 cells, and the core
performs four multiply-accumulates per cycle. ``LANES`` = 1 is not supported
as built, because the load/store unit carries a scalar word in a vector
of 16 x ``LANES`` bits.

12 RTL freeze
=============

The RTL is frozen at commit ``7c2b0c9``. The outline (die 2,411.52 x
1,519.56 um, core 2,391.36 x 1,496.88 um), the macro placement of section
9.2 and the pin order of section 9.3 are frozen with it. A later change of
the RTL needs a reason from a report, a review or a failing test, and the
review of section 1 of the design review if it changes the architecture.


Two changes were made after the freeze. Under the four-state simulator,
fetch predecoded the unwritten program words behind a program's last jump
or ``ebreak``, and a ``loop`` found there made the fetch queue's counters
unknown (run record ``runs/four_state_bench.rst``). Fetch now parks behind
``jal``, ``jalr`` and ``ebreak`` until the redirect or halt that each of
them brings (commit ``0a44767``). The change keeps the pipeline and the
architecture, and the design was synthesized, proved equal and laid out
again inside the frozen outline.

The second change mends five faults seen at the ports (commit
``c6c5c4f``, run record ``runs/port_faults.rst``). The halt cause now
changes together with the halted state, a completed pair takes the
younger's redirect into the next index, the fetch-side loop stack gives
back a decrement made by a discarded fetch, a mailbox word waits for
MBOX_IN only as the interface specification's section 4.3 allows, and a
start in flight counts as running in the packet engine. The pipeline and
the architecture are kept. The block was synthesized and laid out again
inside the frozen outline, the kit-update ECO was run again on that
layout, and the derivative of section 13 was laid out again.

13 Four-lane derivative
=======================

13.1 Design
-----------

``onagadori_dsp_l4`` is the block's RTL with ``LANES`` = 4: two MAC units
of four 16-bit lanes, eight multiply-accumulates per cycle in the filter
loop, fed by two 64-bit vector loads. Its top ``rtl/onagadori_dsp_l4.sv``
is generated from the block's top by ``scripts/derive_top.py`` with
another module name and another default of ``LANES``, so ports, pin order
and every instance name below the top are the block's. Its design file is
``designs/onagadori_dsp_l4.json``, and its cases in ``tests/cases_l4`` are
built from the block's case sources at ``LANES`` = 4.

The derivative is a new implementation on the updated kit of section 10.
The banned cells are left out of synthesis and of every layout stage, and
the raised wire capacitance is read by synthesis, by the flow's wire
estimates and extraction, and by sign-off's extraction, all from the files
that ``eco/kit.py`` generates.

13.2 Size and outline
---------------------

The first synthesis on the updated kit gave the figures below (commit
``4b92b04``, ``make DESIGN=l4 synth``).

=============================== =================
Figure                          Value
=============================== =================
cells                           118,327
registers                       12,097
cell area                       1.748 mm2
SRAM area                       0.938 mm2
limit on cells                  243,000
=============================== =================

The outline follows the rule of section 9.1: 62% of 2.686 mm2 at 1.6:1
gives a core of 2,634.24 x 1,644.30 um (435 rows of 5,488 sites) inside a
die of 2,654.40 x 1,666.98 um, 4.425 mm2 against the band of 4.10 to
4.62 mm2. The floorplan script holds these figures, and the floorplan
check holds the outline to them and the synthesized cells and SRAMs to
62% of the core within one point.

13.3 Macro placement
--------------------

The 2,634 um core is wide enough for the plan's first arrangement, whose
north row needs 2,522 um. The SRAMs are placed as the table below gives.

============================ ============================== ================= ==============
Place                        Instances                      Orientation       Pins face
============================ ============================== ================= ==============
north edge, west corner      ``u_dm_x0``                    R0                south
north edge, centre           ``u_pm0``, ``u_pm1``           R0                south
north edge, east corner      ``u_dm_y0``                    R0                south
west edge, between corners   ``u_dm_x1``, ``u_dm_x2``       R90               east
east edge, between corners   ``u_dm_y1``, ``u_dm_y2``       R270              west
south edge, west corner      ``u_dm_x3``                    MX                north
south edge, east corner      ``u_dm_y3``                    MX                north
============================ ============================== ================= ==============

Macros are flush with the core edge. The program banks stand 40 um apart
in the middle of the north row, 96.0 um from the corner banks. On each
side edge the two turned banks stand 40 um apart, and the height left over
is shared by the two channels that face the corner banks' pins, 194.2 um
each. The 234 ports are placed in the order of section 9.3 from 446.7 to
2,207.7 um along the south edge, 7.49 um apart, on Metal2 and Metal4.
The power grid is that of section 9.4.

13.4 Throughput
---------------

The filter kernel of the instruction set specification, section 8, runs
unchanged at ``LANES`` = 4. A pass of the inner loop is four pairs, so a
sample block is loaded 8 cycles and a coefficient vector 11 cycles ahead
of its first use, against the load latency of 4. The workload measures
7.9896 MAC lane operations per cycle in the inner loop, a
``mac_efficiency`` of 0.9987 against the limit of 0.99.

A load issued in cycle *t* is usable by its paired MAC in cycle *t* + 4 at
every ``LANES``, absent a bank conflict (section 3). The core's unit bench
runs a loop that reads every load exactly four cycles after its issue and
counts the loop's cycles with ``mcycle`` at ``LANES`` = 2 and 4.
