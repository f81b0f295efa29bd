.. ============================================================================
.. integration.rst : notes for chip integration
.. ============================================================================

===============================
Onagadori-DSP Integration Notes
===============================

1 Block
=======

``onagadori_dsp`` is handed to chip integration as one hard macro on IHP
SG13G2. The die is 2,411.52 x 1,519.56 um. The block routes on Metal1 to
TopMetal1 and leaves TopMetal2 to the chip. Every signal pin is on the south
edge, and the supply pins are the block's vertical TopMetal1 straps. The
block is timed at the slow corner (1.08 V, 125 C) with ``clk`` at 125 MHz
and ``host_clk`` at 80 MHz.

Two builds are handed off. The frozen design is built on the kit as
installed. The ECO build is the same layout after the kit's late update
(section 7). Both have the same outline, pins and supply straps, so one can
replace the other at the chip level without a change of floorplan.

2 Hand-off views
================

``make views`` builds the views of the frozen design into
``build/views/onagadori_dsp/`` and those of the ECO into
``build/views/onagadori_dsp_eco/`` (``make views-frozen`` and
``make views-eco`` build one each). Both folders hold the files below, named
after the cell.

============================== ================================================================
File                           Contents
============================== ================================================================
``onagadori_dsp.gds``          routed layout with the ten SRAMs and the cells, fill cells included,
                               filled on Activ, GatPoly, Metal1 to Metal5 and TopMetal1 (section 8)
``onagadori_dsp.lef``          abstract: outline, pins, supply straps, obstructions, antenna data
``onagadori_dsp.v``            netlist without fill and tie cells, constants in place of ties
``onagadori_dsp_physical.v``   netlist of every instance, fill and ties included, with supplies
``onagadori_dsp_<corner>.lib`` timing view of one corner (``slow_1p08V_125C``,
                               ``typ_1p20V_25C``, ``fast_1p32V_m40C``)
``onagadori_dsp_slow.spef``    parasitics extracted with the fill, capacitance raised by 12%
``onagadori_dsp_typ.spef``     parasitics extracted with the fill, as extracted
``onagadori_dsp_fast.spef``    parasitics extracted with the fill, capacitance lowered by 12%
``onagadori_dsp_func.sdc``     functional constraints, stand-alone
``onagadori_dsp_shift.sdc``    scan shift constraints, stand-alone
``onagadori_dsp_pins.txt``     pin order with layer and position of each pin
============================== ================================================================

Each timing view is written in a session that loads only its own corner,
because with several corners loaded the fast view takes the slow corner's
clock-to-output. The views are written in functional mode from the
functional constraints without their ``set_driving_cell`` lines, so that no
arc contains the delay of a driver outside the block. ``scan_out`` has no
arc in them, because it is held at 0 outside test mode. The typical view
uses the kit's ``typ_1p20V_25C`` cell and SRAM libraries.

The committed constraints compute each port budget from the mean clock
arrival at the block's registers with a helper of the sign-off tools, which
chip integration does not have. The stand-alone files are therefore written
by the layout tool after it has read the committed constraints with the
routed clock tree and all three corners' parasitics. Each port delay then
names the register nearest the mean as its ``-reference_pin``.

The build checks every view. Each stand-alone file is read in a fresh
session in which nothing can be sourced, must leave ``check_setup`` clean,
and must give the committed constraints' worst setup and hold slack at each
corner to 0.5 ps. The plain netlist must link with no fill or tie cell left,
and each timing view must hold the cell with all 234 ports. A view that is
missing or empty fails the build. ``make views-selftest`` shows each of these
checks failing on a bad input.

Flat timing with the SPEF files should read ``onagadori_dsp_physical.v``,
because the parasitics name the tie cells that the plain netlist leaves out.

3 Pins
======

3.1 Signal pins
---------------

The 234 signal pins lie on the south edge in the order of the neighbouring
audio interconnect (block specification, section 9.3). Each pin is a
0.20 x 0.72 um shape on Metal2 or Metal4 at the die edge, and the layers
alternate from Metal2 at the west end. The groups lie as below, in um from
the west edge of the die, as read from the routed DEF of the frozen design
built by ``make signoff`` from a clean checkout of commit ``0019ddf``.

===== ================================ ========== ========== ======
Group Ports                            First x    Last x     Pins
===== ================================ ========== ========== ======
1     scan and test                    742.08     825.60     22
2     host link, receive               829.44     960.96     34
3     host link, transmit              964.80     1,096.32   34
4     ``host_rst_n`` to ``rst_n``      1,100.16   1,112.16   4
5     audio input 0                    1,116.00   1,247.52   34
6     audio input 1                    1,251.36   1,382.88   34
7     audio output 0                   1,386.72   1,518.24   34
8     audio output 1                   1,522.08   1,653.60   34
9     status                           1,657.44   1,669.44   4
===== ================================ ========== ========== ======

Every group begins on Metal2 and ends on Metal4. The pins are on average
3.98 um apart, so each layer carries a pin about every 8 um.
``onagadori_dsp_pins.txt`` gives every pin, read from the routed DEF, and
the build fails if the DEF differs from ``flow/pin_order.txt``.

3.2 Supply pins
---------------

The supply pins are the block's vertical TopMetal1 straps. They are given
below.

======= ========== ======= ======= ================ ======== =====================
Net     Layer      Straps  Width   First centre x   Pitch    Extent in y
======= ========== ======= ======= ================ ======== =====================
``VDD`` TopMetal1  73      4.0 um  34.68 um         32.8 um  11.1 to 1,508.4 um
``VSS`` TopMetal1  73      4.0 um  18.28 um         32.8 um  10.7 to 1,508.4 um
======= ========== ======= ======= ================ ======== =====================

The chip's grid must join every strap of both nets from TopMetal2, with
horizontal TopMetal2 straps across the block and TopVia2 where they cross
a strap of their own net. The block's drop in section 6 was found with every
strap held at the supply, so a strap that the chip leaves unjoined makes
that figure invalid. The SRAMs' ``VDD!`` and ``VDDARRAY!`` are joined to
``VDD`` inside the block.

3.3 Keep-outs
-------------

The abstract blocks Metal1 to TopMetal1 over the whole outline, so the chip
can neither place cells nor route on these layers over the block. The block
arrives filled on these layers (section 8), so the chip's fill must leave
them alone over the block too. TopMetal2 is free over the block for the
chip's supply straps, long wires and fill. The
signal pins are reached from the south only, and the chip should leave a
routing channel along the south edge between x = 742 and 1,670 um for the
234 wires. The abstract carries the antenna data of every pin (gate and
diffusion areas, metal areas and the ratios already reached inside the
block), so that the chip's antenna repair can judge each wire that ends on
the block.

4 Clocks and resets
===================

4.1 Clock latency
-----------------

``clk`` and ``host_clk`` are asynchronous. The timing views give the
insertion delay from each clock port. The table gives the earliest and the
latest clock pin for a rising edge at the port, and the mean register
arrival that the port budgets count from. The mean is that of the committed
constraints, with their ``sg13g2_buf_8`` clock driver and the average of the
5% early and late derates, so it includes the driver's delay. All figures
are in ns, from the latency reports and constraints that the views build
wrote for the frozen design laid out from commit ``c6c5c4f``.

====== ============ ============ ============ ============ ============ ============
Corner ``clk``      ``clk``      ``clk``      ``host_clk`` ``host_clk`` ``host_clk``
       earliest     latest       mean         earliest     latest       mean
====== ============ ============ ============ ============ ============ ============
slow   0.80         1.60         1.58         0.61         0.72         0.76
typ    0.51         1.00         0.97         0.38         0.46         0.47
fast   0.33         0.65         0.63         0.25         0.30         0.31
====== ============ ============ ============ ============ ============ ============

The earliest ``clk`` pins are the SRAMs' clock pins, which the clock tree
drives 0.34 to 0.90 ns ahead of the mean register clock by design (block
specification, section 7.1). The chip's clock tree
must treat each clock port as a pin with the latency of the timing view, and
arrive at the block earlier by that amount than at the neighbour's
registers. Otherwise the hold time at the block's inputs grows by the
block's latency.

4.2 Resets
----------

Each reset is active low, asynchronous at its pin and synchronized in its
own domain by two flops. Both clocks must run while both resets are held
low at power-up, because the reset sequencer and the FIFO pointers are
cleared through their own clocks. A reset of either domain alone is allowed
at any time, but ``host_clk`` must run from the fall of ``rst_n`` until the
core has left reset, because the core reset waits for the host side's
acknowledgement. The table gives what each reset does (interface
specification, section 2).

============== ============ ==================================================================
Reset          Clock        Effect
============== ============ ==================================================================
``rst_n``      ``clk``      The host side clears its side of both host FIFOs and acknowledges.
                            The SRAM enables are then turned off and the core's logic is
                            reset. Program and data memory keep their contents, and the core
                            is halted with cause 0 after the release.
``host_rst_n`` ``host_clk`` The host side and the core's side of both host FIFOs are cleared.
                            A packet in progress is dropped, and the receiver waits for the
                            RESYNC word. The core and the audio and status ports run on.
============== ============ ==================================================================

A low level of ``rst_n`` held for two ``clk`` periods is always seen. No
port accepts a transfer while the logic behind it is in reset, and section
2.4 of the interface specification gives every output in that state. The
host side reopens only when both sides of both FIFOs are clear. After a core
reset the host must wait for the STATUS packet with bit 8 set before it
sends the next packet.

In scan shift both clocks are driven by the tester at 40 ns, with
``test_mode`` at 1 and ``scan_en`` timed as an input. ``test_mode`` and
``scan_en`` must be held at 0 in functional operation.

5 Port timing
=============

The budgets are the specification's and count from the mean clock arrival
at the block's registers (section 4.1). They assume the drivers and loads of
the block specification, section 5. The timing views hold the same relation
as setup and hold arcs against the clock ports. The paths from
``aud_out0_ready``, ``aud_out1_ready`` and ``host_tx_ready`` act on the
output registers in the same cycle, so the neighbouring block must meet its
output delay on these three ready signals as on every other input.

6 Power
=======

The drops of the chip's grid and of the block's own grid add at every cell,
so the specification's limit of 3% static drop per rail is shared out
between the two levels. The block's share is what it uses itself, and the
rest is left to the chip, as given below.

================================= ============ ==============================================
Item                              Per rail     Source
================================= ============ ==============================================
Limit of the specification        3%           block specification
Drop inside the block             0.065%       whole sign-off of the frozen design laid out
                                               from commit ``c6c5c4f``, typical corner,
                                               every TopMetal1 strap held at the supply
Left to the chip at the straps    2.935%       the limit less the block's drop
================================= ============ ==============================================

The chip's grid must hold its own drop, measured at the block's TopMetal1
straps, within 2.935% of each rail. The same run drew 40.6 mW in the filter
workload, which is about 34 mA at 1.2 V. The ECO's whole sign-off on that
layout gave a drop of 0.064% and 41.3 mW in the same workload.

7 ECO build
===========

The kit's late update is taken as an ECO on the frozen database at the same
targets (block specification, section 10). The table gives what differs in
the ECO's views.

=================== ==========================================================================
View                Difference from the frozen views
=================== ==========================================================================
netlists            no ``sg13g2_inv_1``, ``sg13g2_buf_1``, ``sg13g2_dlygate4sd*_1`` or
                    ``sg13g2_a22oi_1``, other cells changed within the ECO's 10% limit, and tie
                    cells on the spare inputs of the ``sg13g2_a221oi_1`` that replace
                    ``sg13g2_a22oi_1``
SPEF                extracted with the updated kit's wire capacitance, 15% higher on Metal1 to
                    Metal5 and 10% higher on TopMetal1
timing views        computed from that SPEF on the changed netlist
SDC                 the same constraints, with reference pins chosen on the ECO's clock tree
GDS                 the ECO's layout, ``onagadori_dsp_eco.gds`` in the ECO build
LEF, pins, supply   unchanged: the same outline, pins, straps and obstructions
=================== ==========================================================================

The ECO's views describe the block on the updated kit, so the chip that
takes them must be timed and extracted with that kit too. The ECO's clock
latency is given below in ns, with the columns of section 4.1, from
``make views-eco`` on the ECO of the layout of commit ``c6c5c4f``.

====== ============ ============ ============ ============ ============ ============
Corner ``clk``      ``clk``      ``clk``      ``host_clk`` ``host_clk`` ``host_clk``
       earliest     latest       mean         earliest     latest       mean
====== ============ ============ ============ ============ ============ ============
slow   0.86         1.69         1.66         0.64         0.75         0.79
typ    0.54         1.05         1.02         0.40         0.47         0.49
fast   0.36         0.68         0.66         0.26         0.31         0.32
====== ============ ============ ============ ============ ============ ============

The pin tables, supply pins and obstructions of the two abstracts were
compared and are equal, and the ECO's plain netlist holds no banned cell.

8 Fill and density
==================

Both designs arrive filled. Metal fill on Metal1 to Metal5 and TopMetal1
lies in the routed database and its DEF, and Activ and GatPoly fill from
the kit's generator in the GDS, all in the top cell on the kit's filler
datatype. The fill follows the kit's fill rules and keeps these places
free.

====================================== =============================================== ================
Place                                  Extent, um from the die's lower left corner      Layers
====================================== =============================================== ================
Data SRAMs ``u_dm_x0`` to ``u_dm_x2``  x 10.08 to 201.42; y 178.30 to 594.94,           Activ to
                                       634.94 to 1,051.58 and 1,091.58 to 1,508.22,     TopMetal1 (ECO:
                                       each with 1 um around it                         to Metal4)
Data SRAMs ``u_dm_y0`` to ``u_dm_y2``  x 2,210.10 to 2,401.44; the same three ranges   as above
                                       of y
Data SRAMs ``u_dm_x3``, ``u_dm_y3``    y 11.34 to 202.68; x 301.42 to 718.06 and        as above
                                       1,693.46 to 2,110.10
Program SRAMs ``u_pm0``, ``u_pm1``     y 1,316.88 to 1,508.22; x 401.28 to 1,185.76     as above
                                       and 1,225.76 to 2,010.24
Pin window                             x 742 to 1,670, y 0 to 5                         Metal2 to
                                                                                        Metal4
Cells                                  every cell outline, fill cells included          Activ, GatPoly
Die edge                               1 um inside the outline                          all
TopMetal2                              the whole block                                  TopMetal2
====================================== =============================================== ================

The metal fill also keeps 0.2 um (ECO) or 0.6 um (frozen design) more than
the kit's spacing from the wires of paths near their limit, and stays off
the layers above and below the most critical of them (``runs/fill.rst``,
section 3). The ECO fills Metal5 and TopMetal1 over its SRAMs, whose
layouts and abstracts end at Metal4, because the ECO's Metal5 otherwise
missed the kit's 25% in an 800 um window beside the program SRAMs. The
table gives each layer's global density with the fill, from sign-off's DRC
with the kit's density rules on the layouts of commit ``c6c5c4f``, in
percent of the die.

============ ============ ============ ============ ==============================
Layer        Frozen       ECO          Rule         Result
============ ============ ============ ============ ==============================
Activ        36.06        36.91        35 to 55     pass
GatPoly      20.63        20.07        15 or more   pass
Metal1       44.82        44.81        35 to 60     pass
Metal2       35.91        34.61        35 to 60     frozen pass; ECO below (M2.j)
Metal3       36.05        34.43        35 to 60     frozen pass; ECO below (M3.j)
Metal4       41.17        38.67        35 to 60     pass
Metal5       32.58        47.42        35 to 60     frozen below (M5.j); ECO pass
TopMetal1    38.22        42.77        25 to 70     pass
TopMetal2    0.00         0.00         25 to 70     the chip's layer (TM2.c)
============ ============ ============ ============ ==============================

Every window rule passes in both designs (``runs/density_onagadori_dsp.txt``
and ``runs/density_onagadori_dsp_eco.txt``). The global misses are
chip-wide rules: the chip meets them when its own area is filled denser.
The frozen design keeps fill out of the SRAM outlines (25.6% of the die,
with no Metal5 of their own), which keeps its Metal5 below 35%. That
keep-out is the block's own, since the SRAMs' datasheets and abstracts
limit them to Metal1 to Metal4. In the ECO the fill kept away from its
14,638 near-critical nets leaves Metal2 and Metal3 0.4 and 0.6 points
short. With the block taking a share ``b`` of the chip, the rest of the
chip needs (35 - 32.58 ``b``)/(1 - ``b``) percent of Metal5 beside the
frozen design, 36.0% at ``b`` = 0.3.

Chip integration therefore fills nothing over the block on Activ to
TopMetal1, which the abstract blocks, and fills TopMetal2 over the block
and its own area around it with the kit's rules. The block's fill stops
1 um inside its outline, so the chip's fill keeps the kit's spacing from
the outline.

The fill adds capacitance to the block's wires. Sign-off's extraction
leaves fill out, so sign-off's slack figures hold no fill. The
block's SPEF files and timing views are extracted with the fill by the
flow's extraction. By that extraction the fill moves the worst setup
slack at the slow corner by -41 ps in the frozen design and -8.9 ps in the
ECO, and the worst hold slack at the fast corner by +1.9 and -4.9 ps; every
slack stays positive in both modes at every corner (``make fill-timing`` on
the layouts of commit ``c6c5c4f``). Chip timing should read
the block's SPEF files, which hold the fill, or extract the block with its
fill.

9 Four-lane derivative
======================

``onagadori_dsp_l4`` is a hard macro of its own, the block's RTL at
``LANES`` = 4 built on the kit's update (block specification, section 13).
It has the block's ports, pin order, clocks, port budgets and layers, and
its own outline, SRAM places and views. It is not released: its whole
sign-off passed on the layout of commit ``33deed3``, built from a clean
checkout, and its density run passes every rule but TopMetal2's minimum
(README, section 1.1). The figures below are read from that build.

9.1 Outline and views
---------------------

The die is 2,654.40 x 1,666.98 um. ``make DESIGN=l4 views-frozen`` builds
the views of section 2 into ``build/views/onagadori_dsp_l4/``, named after
the cell, from its filled database. The SRAMs stand along the edges as in
the block specification, section 13.3, so every edge of the core but the
middle of the south edge is lined with macros.

9.2 Pins
--------

The 234 signal pins are placed as in section 3.1, in the same order and
shape, 7.49 um apart on average. The groups lie as below, in um from the
west edge of the die.

===== ================================ ========== ========== ======
Group Ports                            First x    Last x     Pins
===== ================================ ========== ========== ======
1     scan and test                    454.08     611.52     22
2     host link, receive               619.20     866.40     34
3     host link, transmit              874.08     1,121.28   34
4     ``host_rst_n`` to ``rst_n``      1,128.48   1,151.04   4
5     audio input 0                    1,158.72   1,405.92   34
6     audio input 1                    1,413.60   1,660.80   34
7     audio output 0                   1,668.00   1,915.20   34
8     audio output 1                   1,922.88   2,170.08   34
9     status                           2,177.76   2,200.32   4
===== ================================ ========== ========== ======

The chip should leave a routing channel along the south edge between
x = 440 and 2,215 um for the 234 wires.

9.3 Supply pins
---------------

The supply pins are the derivative's vertical TopMetal1 straps, as in
section 3.2. They are given below.

======= ========== ======= ======= ================ ======== =====================
Net     Layer      Straps  Width   First centre x   Pitch    Extent in y
======= ========== ======= ======= ================ ======== =====================
``VDD`` TopMetal1  80      4.0 um  34.68 um         32.8 um  11.1 to 1,656.3 um
``VSS`` TopMetal1  81      4.0 um  18.28 um         32.8 um  10.7 to 1,655.9 um
======= ========== ======= ======= ================ ======== =====================

9.4 Fill and its timing
-----------------------

The derivative arrives filled on Activ, GatPoly, Metal1 to Metal5 and
TopMetal1. Like the ECO and unlike the frozen design, it is filled on
Metal5 and TopMetal1 over its SRAMs too, since the SRAMs' metal ends at
Metal4. It keeps fill 1 um off
the SRAM outlines on Metal1 to Metal4, out of the pin window on Metal2 to
Metal4 and off TopMetal2. The fill went in before the last timing repair,
and its parasitics and timing views are extracted with the fill, by the
flow's extraction with sign-off's settings (``runs/derivative_l4.rst``,
sections 5 and 6). Sign-off's own extraction leaves fill out, so its
figures hold none.
