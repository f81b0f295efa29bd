.. ============================================================================
.. integration.rst : notes for chip integration
.. ============================================================================

===============================
Onagadori-DSP Integration Notes
===============================

1 Hand-off
==========

The block is handed to chip integration as one hard macro,
``onagadori_dsp``. The Makefile builds every view from a clean checkout
(``make views``). The views are listed below.

=================== =================================================================
View                Contents
=================== =================================================================
GDS                 the routed layout with the ten SRAMs and fill, TopMetal2 free
LEF                 the abstract: outline, pins on the south edge, obstructions up to
                    TopMetal1, supply pins on the TopMetal1 straps
Liberty             one timing view for each corner (slow, typical, fast)
netlist             the final Verilog netlist with scan chains stitched
SPEF                parasitics of the routed design for each corner
SDC                 the constraints of both modes (``func`` and ``shift``)
pin order           ``flow/pin_order.txt``, west to east along the south edge
=================== =================================================================

2 Clocks and resets
===================

``clk`` (125 MHz) and ``host_clk`` (80 MHz) are asynchronous. Both must run
while both resets are held low at power-up, because the reset sequencer and
the FIFO pointers are cleared through their own clocks. A reset of either
domain alone is allowed at any time (interface specification, section 2).

In scan shift both clocks are driven by the tester at 40 ns, with
``test_mode`` at 1 and ``scan_en`` timed as an input. ``test_mode`` must be
held at 0 in functional operation.

3 Port timing
=============

The budgets are the specification's and count from the mean clock arrival at
the block's registers. They assume the drivers and loads of the block
specification, section 5. The paths from ``aud_out0_ready``,
``aud_out1_ready`` and ``host_tx_ready`` act on the output registers in the
same cycle, so the neighbouring block must meet its output delay on these
three ready signals as on every other input.

4 Power
=======

The block is fed over its vertical TopMetal1 straps, which are its supply
pins, and the chip's grid must join them from TopMetal2. Static IR drop is
judged by sign-off on the block alone. Because the drops of the levels add,
the chip-level grid must keep its own drop at the block's straps within the
part of the 3% budget that the block leaves.

5 Kit update
============

The kit's late update (dont-use list and higher wire capacitance) is taken as
an ECO on the frozen database at the same targets (block specification,
section 10). The frozen and the ECO views carry the same pins and outline.
