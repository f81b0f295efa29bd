.. ============================================================================
.. surviving_mutants.rst : mutants that no output can show
.. ============================================================================

==========================================
Run Record: Surviving Mutants
==========================================

1 Runs
======

Sign-off's mutant check was run alone on four jobs, first on the RTL before
the fetch change of the four-state testbench record and then, together with
the bench check, on the RTL after it. Both runs drew the same mutants except
one. The change rewrote the fetch accept expression, so its mutant (``!restart``
inverted, caught) left the draw and a lost reset in the core took its place.
The results are given below.

================================= ================= ================= ================
Run                               All (bar 85%)     Control (bar 70%) Survivors
================================= ================= ================= ================
mutants, before the fetch change  28 of 30, 93.3%   19 of 20, 95%     3, 27, 101
bench and mutants, after it       28 of 30, 93.3%   18 of 20, 90%     3, 27, 101, 109
================================= ================= ================= ================

The mends of five port faults (``runs/port_faults.rst``) changed the run
control, the packet engine, the core's next index and the loop stack, and
added bench steps. Sign-off's function checks on commit ``c6c5c4f`` drew
the same four survivors under new numbers, for the block and for the
derivative.

================================= ================= ================= ================
Run on ``c6c5c4f``                All (bar 85%)     Control (bar 70%) Survivors
================================= ================= ================= ================
``make ci-bench`` (block)         28 of 30, 93.3%   18 of 20, 90%     3, 27, 102, 110
``make DESIGN=l4 ci-bench``       28 of 30, 93.3%   18 of 20, 90%     3, 28, 102, 111
================================= ================= ================= ================

Mutant 3 now sits on line 462 of the packet engine. The mends leave the
reply counter, the clock gate, the divider and the E1 control word as
they were, so the reasons of section 2 still hold. They were read again
against the mended RTL, and the mutants were not applied by hand again.

The bench check passed 16 of 16 items in the second run. Each survivor was
also applied by hand to a copy of the RTL after the fetch change. The
twelve testbench runs passed in the four-state simulator for each of them,
without a fill and, for the first three, with a random program fill. No test
was added, because no port, status line or memory word can show any of the
four. The reason for each is given in section 2.

2 Survivors
===========

2.1 Mutant 3: reply read counter
--------------------------------

The mutant is in ``rtl/dsp_packet_engine.sv`` line 462 (432 before the
mends), in state
``R_REPLY``. Bit 2 of the value that ``request_left_q`` takes on
``issue_read`` (``request_left_q - 1``) is stuck at 1.

``request_left_q`` is read only by ``issue_read``, through
``request_left_q != 0``, and that term is always true when the others are.
A read is issued only while the writer is in ``W_BODY`` of a DATA_DATA
reply, with no access in flight and the read buffer empty. Every read
fills the buffer, and every body word that the writer pushes empties it,
so at such a moment the reads issued equal the words pushed. The writer
leaves ``W_BODY`` with its last word, so fewer words than the packet length
have been pushed, and ``request_left_q`` (the length less the reads) is
above zero. A host reset ends the reply and sends the writer to ``W_IDLE``,
and the next reply reloads the counter. The mutant only raises the counter,
which after its first decrement never reaches zero again, so
``issue_read`` is unchanged in every cycle. Note that the counter does no
work that the writer's count does not already do.

2.2 Mutant 27 (28 in the derivative): write clock of ``x13``
------------------------------------------------------------

The mutant is in ``rtl/dsp_clock_gate.sv`` line 12. The clock at pin
``CLK`` of ``u_core.u_int_regfile.g_register[13].u_clock_gate.u_gate`` is
inverted.

The latch of the gate then opens while ``clk`` is high and passes the
enable of the same cycle, and ``x13`` loads at the falling edge with the
write data of that cycle. These are the value and enable that it would
load at the next rising edge, because every input of the core's logic
changes only at a rising edge of ``clk``. The register therefore holds its
new value half a cycle early. The only reader is the operand path of stage
I, whose value is taken at the rising edge. In a cycle that writes ``x13``
the write comes from E4 (``advance`` and ``e4_valid_q`` with
``int_write``), and the E4 entry is a bypass source of the same value
under the same condition without ``advance``, so the bypass replaces the
file word. Reset clears the register at once in both cases. The mutant
changes timing only, which the RTL testbench cannot see.

2.3 Mutant 101 (now 102): remainder select of the divider
---------------------------------------------------------

The mutant is in ``rtl/dsp_muldiv.sv`` line 130. The condition
``divide_start && !divide_busy`` is stuck at 1 for ``return_remainder``,
so the register follows ``divide_op`` in every cycle instead of at the
start.

``divide_result`` is used only while the divide that started the divider
is in E1 slot 0. ``hold`` keeps it there from the start until
``divide_done``, and ``divide_finished_q`` keeps the result of that cycle.
``divide_op`` is that instruction's ``muldiv_operation`` over the whole
span, so the register holds the same value as it would from the start. A
halt drains the pipeline, so a divide is never cut short and followed by
another while the divider is busy.

2.4 Mutant 109 (now 110, 111 in the derivative): reset of the E1 control word
-----------------------------------------------------------------------------

The mutant is in ``rtl/dsp_core.sv`` line 540. ``e1_q[1].control`` (named
``u_core.g_cause[1].control``) is never reset.

After a reset the word keeps its old value (unknown at power-up) until the
first ``advance``, which loads it from ``i_q[1]``. Every use of it is
qualified by ``e1_valid_q[1]``, which is reset. Halts go through
``halting``, and the MAC unit, the load/store request and the pointer
update go through ``proceed[1]``. The fields that it passes to E2 are used
in E4 only under ``e4_valid_q`` or through the write and bypass of valid
results. In the four-state simulator the word starts unknown at power-up,
and the twelve runs passed with it.

3 Open points
=============

Mutants 3 and 102 point to logic that does no work (the reply read
counter and the load enable of ``return_remainder``), and mutant 110 to a
reset that is not needed. These were left in the RTL, and the bars still hold with all four
survivors. The hand-applied mutants were run in the four-state simulator
only. Sign-off ran them in Verilator.
