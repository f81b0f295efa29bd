.. ============================================================================
.. four_state_bench.rst : top-level testbench in four states
.. ============================================================================

==========================================
Run Record: Four-State Testbench
==========================================

1 Runs
======

The twelve runs of the top-level testbench, with the plusargs of
``design.json`` and ``+period_ns=8.0``, were run in the four-state simulator
(``make bench-4state``, four threads). The same runs were then repeated with
program memory filled before each run loads its program (``make
bench-fill``): three random images (``+pm_fill=random`` with
``+pm_fill_seed`` 1, 2 and 3) and all ones (``+pm_fill=ones``). The fill is
written over the host link, so the bench still reaches nothing inside the
block. Data memory was not filled, because every data word that a program
reads is written by the testbench first.

The same five sets were run in Verilator (two states, ``--x-initial
unique``), from a build of the testbench made for this record, and once
more with a random start of every variable (``+verilator+rand+reset+2``).
Two further four-state sets filled every program word with one ``loopi``
word (``+pm_fill=word +pm_fill_word=001050FB``) and with one store
(``00102023``), so that a ``loop`` and a store stand behind every program.

2 Results
=========

The results before and after the change of section 4 are given below, as
runs passed out of 12.

================================ =============== ===============
Set                              Before          After
================================ =============== ===============
four states, no fill             5               12
four states, random fill, seed 1 12              12
four states, random fill, seed 2 12              12
four states, random fill, seed 3 12              12
four states, all ones            12              12
four states, ``loopi`` word      12              12
four states, store word          12              12
Verilator, each of the five sets 12              12
Verilator, random start          12              12
================================ =============== ===============

Before the change, five runs never halted and two ended with errors from
the occupancy assertion of the fetch queue. The table gives each failing
run's first line of failure.

============== ===================================================================
Run            Failure before the change
============== ===================================================================
``fir``        no halt STATUS packet within 2 ms of the start
``isa``        no halt STATUS packet
``audio``      no halt STATUS packet
``core_reset`` echo after the resets: no halt STATUS packet
``host_reset`` echo across host resets: no halt STATUS packet
``loops``      2 failures of the assertion in ``dsp_fetch_queue.sv`` (occupancy)
``host``       4 failures of the same assertion
============== ===================================================================

Every filled run passed and every output matched the model, so the core
does discard whatever the words behind a program hold. The failures came
only from unknown values reaching control.

3 Cause
=======

Fetch runs on past a program's last instruction until the queue is full,
and F3 predecodes the unwritten words there. In ``dsp_fetch`` the unknown
enters at ``loop_found`` (line 260 before the change), which tests the
opcode and ``funct3`` of each word. ``position_valid`` only places the
word inside the fetched group, and the group itself is a valid fetch
(``f3_q.valid`` is 1), so no valid bit could qualify it. The unknown then
passes through ``restart`` (line 294) and ``last`` (line 296) to
``queue_write_count`` (line 324), and through ``accept`` (line 147) to
``f2_q.valid``. The fetch queue's ``count_q`` takes it at
``count_q <= count_q - take_count + write_count``. The pipeline then never
issues the ``ebreak``, or the occupancy assertion fires before the halt
clears the queue.

The table gives the first F3 group whose ``restart`` was unknown in each
failing run. The cycle is the rising edge of ``clk`` counted from time 0.

============== ======== ========== ===================================================== =============
Run            Edge     F3 index   Words (positions 0 to 3)                              ``count_q`` x
============== ======== ========== ===================================================== =============
``fir``        26,414   0x04C      ``0041a423 00c1aa23 00100073 xxxxxxxx``               26,421
``isa``        27,734   0x18C      ``05f137db 00f3907b 00008067 xxxxxxxx``               27,826
``loops``      31,079   0x37B      ``3e878793 02ffa023 00100073 xxxxxxxx`` (from 1)      31,081
``audio``      25,174   0x032      ``1e302e23 00100073 xxxxxxxx xxxxxxxx``               25,177
``host``       293      0x7FF      ``xxxxxxxx 00100073 00100073 xxxxxxxx`` (from 1)      295
``core_reset`` 49,971   0x114      ``fe019ae3 00100073 xxxxxxxx xxxxxxxx``               62,380
``host_reset`` 25,403   0x034      ``fe019ae3 00100073 xxxxxxxx xxxxxxxx``               28,298
============== ======== ========== ===================================================== =============

In every case an ``ebreak`` (``00100073``) or a return (``00008067``,
``jalr x0, 0(x1)``) is followed by unwritten words.

4 Fix
=====

``jal``, ``jalr`` and ``ebreak`` end the sequential stream, since each of
them always redirects fetch or halts the core. F3 now finds them by opcode
compares, as it finds ``loop``, and stops its queue write at the first one
in the group. It finds no ``loop`` behind one, parks F1 and drops the
younger fetch groups, as a ``loop`` restart does. F1 stays parked until the
next start, stop or redirect. A word behind one of them is therefore never
predecoded, and never enters the queue. The filter workload still gives
``fir_macs_per_cycle`` 3.9948 in both simulators, and the unit bench of the
core passes (33 passed, 0 failed).

5 Open points
=============

The row ``four-state-bench`` of the pending list no longer has a failure
behind it. A program whose last written word is a conditional branch still
lets fetch run into unwritten words behind the branch. No case of the
testbench ends so, and such a program falls into those words whenever the
branch is not taken. Gate-level four-state runs were not made for this
record.

6 Derivative at LANES = 4
=========================

The same runs were made for ``onagadori_dsp_l4`` with ``make DESIGN=l4
bench-4state`` and ``make DESIGN=l4 bench-fill`` (two threads), which take
the bench's defines and runs from ``designs/onagadori_dsp_l4.json`` and the
cases from ``tests/cases_l4``. Each run must also print ``STATUS reports
LANES 4``, because a run that elaborated the block at two lanes would pass
on the block's own cases. The table gives the runs passed out of 12.

================================ =============== ==============
Set                              Passed          LANES shown
================================ =============== ==============
four states, no fill             12              4 in every run
four states, random fill, seed 1 12              4 in every run
four states, random fill, seed 2 12              4 in every run
four states, random fill, seed 3 12              4 in every run
four states, all ones            12              4 in every run
================================ =============== ==============

The filter run gave ``fir_macs_per_cycle`` 7.9896 with ``mac_lanes`` 4,
as in sign-off's bench. The block's own four-state runs were repeated at
the same time and still pass 12 of 12 with ``STATUS reports LANES 2``. The
Verilator sets and the ``loopi`` and store fills of section 1 were not run
for the derivative, nor were gate-level runs.
