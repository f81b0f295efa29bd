.. ============================================================================
.. isa.rst : Onagadori-DSP instruction set
.. ============================================================================

=================================
Onagadori-DSP Instruction Set
=================================

1 Overview
==========

The core executes RV32IM in machine mode and a set of DSP operations under
the four custom major opcodes. Instructions are 32 bits wide and are fetched
from a program space of 2,048 instructions (byte addresses 0x0000 to 0x1FFF).
Loads and stores address a separate data space (interface specification,
section 4). ``LANES`` is the number of 16-bit lanes in a vector and in
each MAC unit (2 as built, 2 to 6 supported).

The architectural state is listed in the table below.

============== ================================ ==========================================
State          Size                             Notes
============== ================================ ==========================================
``x0``-``x31`` 32 x 32 bits                     ``x0`` reads as zero
``v0``-``v15`` 16 x (16 x ``LANES``) bits       lane *i* is bits [16i+15:16i]
``a0``-``a3``  4 x ``LANES`` x 40 bits          ``a0``, ``a1`` in MAC unit 0, ``a2``, ``a3`` in MAC unit 1
``p0``-``p7``  8 pointers of five fields        address, step, base, length, mode (section 4.2)
loop stack     4 levels of start, end, count    section 5
``pc``         13 bits                          byte address, a multiple of 4
counters       ``mcycle``, ``minstret``         64 bits each, read-only
============== ================================ ==========================================

Note that the accumulator names ``a0`` to ``a3`` are DSP state and are not
the RISC-V ABI names of ``x10`` to ``x13``. The assembler writes integer
registers as ``x0`` to ``x31`` only.

2 Integer instructions
======================

Every RV32I and M instruction is implemented as the RISC-V unprivileged
specification defines it, with the exceptions below.

================================== ==========================================================
Instruction                        Behaviour here
================================== ==========================================================
``fence``, ``fence.i``             no operation
``ebreak``                         the core halts (cause 1), ``sts_halt`` rises
``ecall``                          illegal instruction
``csrrs rd, csr, x0``              reads ``mcycle`` (0xB00), ``minstret`` (0xB02),
                                   ``mcycleh`` (0xB80) or ``minstreth`` (0xB82)
any other CSR access               illegal instruction
misaligned load or store           the core halts (cause 3)
load or store outside the map      the core halts (cause 4)
jump or taken branch to a          the core halts (cause 3)
misaligned target
jump or branch beyond 0x1FFF       the target wraps modulo 0x2000
execution past 0x1FFC              continues at 0x0000; the link of a jump at 0x1FFC is
                                   0x0000
================================== ==========================================================

``mcycle`` counts every ``clk`` cycle from the start of a run (interface
specification, section 3) to its halt. ``minstret`` counts the instructions
that complete in the same interval, so a read returns the number of
instructions before it in program order. Both are cleared at each start.
Both counters are read in stage E1, so a read leaves out a stall that an
older instruction takes after the read has passed E1, such as a wait on an
I/O register. An instruction that halts the core changes no state (a MAC
with a faulting load neither accumulates nor moves its pointer), is not
counted in ``minstret``, and no instruction after it changes any state. A
misaligned access (cause 3) is reported ahead of an access outside the map
or of the wrong size (cause 4).

3 DSP instruction formats
=========================

The custom opcodes are assigned as follows.

============= ========= ==============================================
Major opcode  Bits 6:0  Group
============= ========= ==============================================
custom-0      0001011   packed MAC
custom-1      0101011   packed MAC with vector load
custom-2      1011011   shifter/ALU, lane moves, accumulator operations
custom-3      1111011   vector memory, pointers, loops
============= ========= ==============================================

Any encoding that this section does not define (an unused ``funct3`` or
``funct7``, a reserved field value, or a non-zero field marked 0) is an
illegal instruction. The core halts on it with cause 2.

3.1 Packed MAC (custom-0 and custom-1)
--------------------------------------

Both opcodes share one layout.

========= ======= =============================================================
Bits      Field   Meaning
========= ======= =============================================================
8:7       acc     accumulator ``a0`` to ``a3``
12:9      vs1     sample operand register; first of the pair in window form
16:13     vs2     coefficient operand register
19:17     j       lane index, 0 to ``LANES`` - 1 (else illegal) in broadcast
                  and window forms; must be 0 in plain form
21:20     sign    bit 20 set: ``vs2`` lanes unsigned; bit 21 set: ``vs1`` lanes
                  unsigned
22        sub     0: multiply-accumulate, 1: multiply-subtract
24:23     form    00 plain, 01 broadcast, 10 window, 11 illegal
28:25     vd      custom-1: load destination; custom-0: must be 0
31:29     p       custom-1: pointer ``p0`` to ``p7``; custom-0: must be 0
========= ======= =============================================================

For each lane *i* of the accumulator, with ``A = v[vs1]``, ``B = v[vs2]`` and
``W`` the 2 x ``LANES`` lanes of ``v[vs1]`` (lanes 0 to ``LANES`` - 1)
followed by those of its partner. The partner is the next register within
the aligned group of four (``v0`` to ``v3``, ``v4`` to ``v7`` and so on), so
``v3`` pairs with ``v0``:

========== ====================================================
Form       Product for lane *i*
========== ====================================================
plain      ``A[i] * B[i]``
broadcast  ``A[i] * B[j]``
window     ``W[i + LANES - j] * B[j]``
========== ====================================================

Each operand lane is a 16-bit integer, signed or unsigned as ``sign`` says.
The product (up to 33 bits) is sign-extended to 40 bits and added to or
subtracted from the accumulator lane modulo 2\ :sup:`40`. The accumulator
never saturates.

The custom-1 form also loads ``v[vd]`` from the data memory at pointer
``p``, as ``vld`` does (section 4.1), through the address generator of the
MAC's slot. The MAC reads its operands before the load writes ``vd``, so
``vd`` may be one of them.

The assembler syntax is ``mac``/``msu`` with the suffixes ``.b`` (broadcast)
or ``.w`` (window), ``.uu``, ``.us`` or ``.su`` (first letter ``vs1``), and
``, vd, (pN)`` for the custom-1 form::

    mac.w.ss a0, v2, v8, 3, v4, (p1)      # a0 += W(v2,v3)[i+L-3] * v8[3]; v4 <- (p1)+

3.2 Shifter/ALU, lane moves and accumulators (custom-2)
-------------------------------------------------------

The fields are ``vd`` = bits 10:7 (bit 11 must be 0), ``funct3`` = bits
14:12, ``vs1`` = bits 18:15, ``vs2`` = bits 23:20, ``funct7`` = bits 31:25,
unless the table says otherwise. Lanes are signed 16-bit integers. Saturation
clamps to [-32768, 32767].

====== ======= ====================== ==============================================================
funct3 funct7  Assembler              Operation
====== ======= ====================== ==============================================================
000    0       ``vadds vd, vs1, vs2`` ``vd[i] = sat16(vs1[i] + vs2[i])``
000    1       ``vsubs vd, vs1, vs2`` ``vd[i] = sat16(vs1[i] - vs2[i])``
000    2       ``vmin vd, vs1, vs2``  ``vd[i] = min(vs1[i], vs2[i])``
000    3       ``vmax vd, vs1, vs2``  ``vd[i] = max(vs1[i], vs2[i])``
001    0       ``vslls vd, vs1, n``   ``vd[i] = sat16(vs1[i] << n)``; n = bits 23:20 (0 to 15)
001    1       ``vsrar vd, vs1, n``   ``vd[i] = (vs1[i] + r) >>> n`` with r = 2^(n-1) for n > 0,
                                      else 0; n = bits 23:20; the sum is formed in 17 bits
010    0       ``vins vd, xs, j``     lane j (bits 22:20) of ``vd`` = ``x[rs1][15:0]``, rs1 = bits 19:15;
                                      other lanes unchanged
010    1       ``vext xd, vs1, j``    ``x[rd] = sext(vs1[j])``, rd = bits 11:7, j = bits 22:20
010    2       ``vsplat vd, xs``      every lane of ``vd`` = ``x[rs1][15:0]``, rs1 = bits 19:15
011    0       ``aclr ad``            ``ad = 0``; ad = bits 8:7, bits 11:9 must be 0
011    1       ``amov ad, as``        ``ad = as``; as = bits 16:15; ``ad`` and ``as`` in one MAC unit, else illegal
011    2       ``aext vd, as, n``     ``vd[i] = sat16((as[i] + r) >>> n)``, r as for ``vsrar``,
                                      n = bits 24:20 (0 to 31), as = bits 16:15
011    3       ``asll ad, n``         ``ad[i] = sat40(ad[i] << n)``; n = bits 24:20
011    4       ``asra ad, n``         ``ad[i] = (ad[i] + r) >>> n``, r as for ``vsrar``, kept in 40 bits
====== ======= ====================== ==============================================================

Fields that an operation does not use must be 0. ``j`` must be below
``LANES``. The rounding additions of ``aext`` and ``asra`` are formed in 41
bits, so they never wrap.

3.3 Vector memory, pointers and loops (custom-3)
------------------------------------------------

====== ======= ============================ =================================================================
funct3 funct7  Assembler                    Fields and operation
====== ======= ============================ =================================================================
000    0       ``vld vd, (pN)``             vd = bits 10:7, N = bits 17:15; load, then post-modify ``pN``
001    0       ``vst vs, (pN)``             vs = bits 23:20, N = bits 17:15; store, then post-modify ``pN``
010    field   ``pset pN.field, xs``        N = bits 9:7, rs1 = bits 19:15, field = bits 27:25 (bits 31:28 = 0)
011    0       ``pget xd, pN``              rd = bits 11:7, N = bits 17:15; ``x[rd]`` = address of ``pN``
100    --      ``loop xs, end``             rs1 = bits 19:15; count = ``x[rs1][15:0]``; bits 31:20 = end offset
101    --      ``loopi count, end``         count = bits 19:15 and 11:7 (0 to 1023); bits 31:20 = end offset
====== ======= ============================ =================================================================

Bits that an operation does not use must be 0.

The pointer fields written by ``pset`` are: 0 address, 1 step, 2 base,
3 length, 4 mode. Each holds the low 16 bits of ``x[rs1]`` (mode the low 2
bits). ``pget`` zero-extends the address. The count of ``loopi`` is bits 19:15
(count bits 9:5) followed by bits 11:7 (count bits 4:0). The end offset of a loop counts instructions: the last instruction
of the body is at ``pc + 4 x offset``, and an offset of 0 is illegal.

4 Vector memory access
======================

4.1 Access
----------

A vector access reads or writes ``LANES`` consecutive halfwords starting at
the pointer's address, which must be even (else the core halts with
cause 3) and lie in X or Y memory (else cause 4). Lane *i* is at byte
address ``A + 2i``, where the offset wraps within the 8 KB memory of ``A``.
Lanes never wrap within a circular buffer: a vector that starts near the end
of a modulo buffer reads the halfwords that follow the buffer in memory.
Software that runs a window across the end of a circular buffer keeps a copy
of its first ``LANES`` - 1 samples behind its end.

4.2 Post-modify
---------------

After the access the pointer's address is updated by its mode, with
``offset = address - base``. Addresses and offsets are 16 bits wide.

===== ============ ====================================================================
Mode  Name         New address
===== ============ ====================================================================
0, 3  linear       ``address + step``
1     modulo       ``base + (offset + step)`` reduced once into [0, length) by adding or
                   subtracting ``length``; requires the magnitude of step to be at most length
2     bit-reversed ``base + rev(rev(offset) + rev(step))``, where ``rev`` reverses bits
                   n-1:0 and n is the index of the highest set bit of ``length``;
                   bits above n-1 of the offset are cleared
===== ============ ====================================================================

In modulo mode ``offset + step`` is formed in full, with the offset unsigned
and the step signed, reduced once, and then cut to 16 bits. A pointer
outside its buffer may therefore stay outside. A bit-reversed pointer with
a length of 0 is left at the base. A pointer's new address is visible to
the next instruction that uses the pointer, in either slot, with no stall.

5 Zero-overhead loops
=====================

``loop`` and ``loopi`` push a loop with start ``pc + 4``, end
``pc + 4 x offset`` and the count. The rules are:

- A count of 0 skips the body: execution continues at ``end + 4``, and
  nothing is pushed, so the depth and nesting checks do not apply. The skip
  is a redirect, so it does not advance an enclosing loop whose end is the
  ``loop`` instruction itself.
- With a count of *c* >= 1 the body runs *c* times. Each time the
  instruction at the innermost loop's end completes without redirecting,
  the count is decremented and execution continues at the start while it
  is still above zero, else the loop is popped and execution continues at
  ``end + 4``.
- Only the innermost loop's end is compared. A taken branch or jump at a
  loop end takes effect, and the loop is not advanced, even when its target
  is the next instruction.
- A branch out of a body leaves the loop on the stack until its end
  instruction has completed *c* times.
- A fifth nested loop, a loop whose end is not below the end of the loop
  that encloses it (a shared end included), and an end beyond 0x1FFF halt the
  core with cause 5.

The body of a loop can be one instruction. Loops cost no cycle at a
loop-back. Entering a loop costs the refetch of the block specification,
section 3. Which instructions of a body pair after that refetch is free.

6 Pairing and issue
===================

The decode stage takes the two oldest instructions of the fetch queue and
issues both in one cycle when they pair, else the older alone. Each
instruction has a slot class.

========== =========================================================================
Class      Instructions
========== =========================================================================
slot 0     shifter/ALU and lane moves (custom-2 funct3 000 to 010), integer multiply and
           divide, branches, jumps, ``loop``, ``loopi``, ``pset``, CSR reads, ``ebreak``,
           ``fence``, MAC and accumulator operations on ``a0`` or ``a1``
slot 1     MAC and accumulator operations on ``a2`` or ``a3``
either     integer ALU operations, ``lui``, ``auipc``, scalar loads and stores,
           ``vld``, ``vst``, ``pget``
========== =========================================================================

The older instruction goes to the slot that its class needs, and the
younger to the other one. Two instructions do not pair when any of these
holds:

- both need slot 0, or both need slot 1;
- the younger reads or writes an integer register (other than ``x0``),
  vector register, accumulator or pointer that the older writes (a vector
  access writes its pointer);
- the older is a branch, jump, ``loop``, ``loopi``, ``pset``, CSR read,
  ``ebreak``, ``fence`` or an illegal instruction.

Every instruction reads at most three vector registers and writes at most
one, so a pair never exceeds the six read and two write ports of the vector
file. Two accesses to data memory or to the I/O region in one pair are
served in program order when they meet on a bank or on the I/O region.

7 Latency
=========

An instruction is issued in the cycle in which it leaves the decode stage.
A dependent instruction can issue that many cycles later without a stall.

======================================= ========
Result                                   Latency
======================================= ========
integer ALU, ``lui``, ``auipc``,         1
jump link, ``pget``, CSR read,
``vext``, shifter/ALU, lane moves
pointer post-modify, ``pset``            1
integer multiply                         2
integer divide and remainder             34 (the pipeline stalls while it runs)
scalar and vector load                   4
``aext``                                 4
accumulator (MAC, ``aclr``, ``amov``,    1 to the next accumulator operation
``asll``, ``asra``)
======================================= ========

A branch or jump resolves in stage E1, and a taken one discards the
younger instructions in flight. Accesses that meet on a bank or the I/O
region, a wait on an I/O register and host access to data memory stall
the pipeline (interface specification, section 4).

8 Filter kernel
===============

Each MAC unit computes ``LANES`` outputs over every tap, so that each pair
performs 2 x ``LANES`` MACs. Unit 0 holds outputs *n* to *n* + ``LANES`` - 1
in ``a0`` and unit 1 the next ``LANES`` outputs in ``a2``. A pass of the
inner loop covers ``LANES`` taps in ``LANES`` pairs, one coefficient lane *j*
per pair through the window form. Samples are read towards lower addresses,
so the kernel computes y[n] as the sum of h[t] x s[n - t].

Each unit reads its own registers and has its own pointers, as the table
below gives. The coefficients are stored in X and again in Y, and the
samples in Y and again in X, so that both units can load in the same pair.

====== ============== ================= ============== ===================
Unit   Sample ring    Coefficient ring  Sample loads   Coefficient loads
====== ============== ================= ============== ===================
0      ``v0``-``v3``  ``v8``-``v11``    ``p0``, Y      ``p1``, X
1      ``v4``-``v7``  ``v12``-``v15``   ``p2``, X copy ``p3``, Y copy
====== ============== ================= ============== ===================

A unit reads two consecutive sample blocks in a pass, the older in
register R and the newer in its partner R + 1, and unit 1 reads the blocks
one block newer than unit 0. Each sample ring is an aligned group of four,
so every window pair lies within it. In pair 0 of a pass both units load
their next sample block, and in pair 1 both load their next coefficient
vector. Each of these pairs makes one X and one Y access, which never meet
on a bank. The other ``LANES`` - 2 pairs of a pass carry no load.

A sample block is loaded two passes before its first use and a coefficient
vector three passes before. Each load writes the register that its unit
read for the last time in the previous pass. A register that a later pair
of the same pass still reads would give that pair the new value after a
scoreboard stall. The
sample load then issues 2 x ``LANES`` cycles and the coefficient load
3 x ``LANES`` - 1 cycles ahead of the first use, which at ``LANES`` = 2 is
4 and 5 cycles against the load latency of 4 in section 7. For
``LANES`` = 2 the first pass of the body is (left the older instruction of
each pair)::

    mac.w a0, v0, v8, 0, v2, (p0)      mac.w a2, v4, v12, 0, v6, (p2)
    mac.w a0, v0, v8, 1, v11, (p1)     mac.w a2, v4, v12, 1, v15, (p3)

The next three passes take ``v3``, ``v2`` and ``v1`` as the first sample
register of unit 0 and ``v7``, ``v6`` and ``v5`` for unit 1, and the
coefficient registers in turn. The loads rotate through the rings in the
same way. The body of four passes is the loop, and the loop-back costs no
cycle, so the inner loop sustains 2 x ``LANES`` MACs per cycle for every
``LANES`` from 2 to 6. The workload in ``tests/cases`` measures the loop with
``mcycle`` read before ``loopi`` and after the last pair.
