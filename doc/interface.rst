.. ============================================================================
.. interface.rst : ports, registers and host protocol
.. ============================================================================

==========================================
Onagadori-DSP Interface Specification
==========================================

1 Ports
=======

Every port is on the south edge of the block. The ports are listed below.
The pin order along the edge is given in the floorplan specification.

==================== ===== ====== ========== ===================================================
Port                 Dir   Width  Clock      Function
==================== ===== ====== ========== ===================================================
``clk``              in    1      --         core clock, 125 MHz
``rst_n``            in    1      async      core reset, active low
``host_clk``         in    1      --         host link clock, 80 MHz, asynchronous to ``clk``
``host_rst_n``       in    1      async      host link reset, active low
``host_rx_data``     in    32     host_clk   packet word from the host
``host_rx_valid``    in    1      host_clk   ``host_rx_data`` holds a word
``host_rx_ready``    out   1      host_clk   the block takes the word
``host_tx_data``     out   32     host_clk   packet word to the host
``host_tx_valid``    out   1      host_clk   ``host_tx_data`` holds a word
``host_tx_ready``    in    1      host_clk   the host takes the word
``aud_in0_data``     in    32     clk        audio input stream 0
``aud_in0_valid``    in    1      clk
``aud_in0_ready``    out   1      clk
``aud_in1_*``        --    --     clk        as ``aud_in0_*``
``aud_out0_data``    out   32     clk        audio output stream 0
``aud_out0_valid``   out   1      clk
``aud_out0_ready``   in    1      clk
``aud_out1_*``       --    --     clk        as ``aud_out0_*``
``sts_irq``          out   1      clk        interrupt request, the IRQ register's bit 0
``sts_run``          out   1      clk        the core is running
``sts_halt``         out   1      clk        the core is halted
``sts_err``          out   1      clk        the core halted on an error (cause 2 to 5)
``scan_en``          in    1      shift      scan shift enable
``test_mode``        in    1      static     1 in every test mode, 0 in functional mode
``scan_in``          in    10     shift      scan chain inputs
``scan_out``         out   10     shift      scan chain outputs
==================== ===== ====== ========== ===================================================

A valid/ready transfer takes place at a rising edge of the port's clock at
which both are high. A valid output stays high with unchanged data until the
transfer. Every output changes only just after a rising edge of its own
clock. In functional mode ``test_mode`` and ``scan_en`` must be 0.

The ready inputs ``aud_out0_ready``, ``aud_out1_ready`` and
``host_tx_ready`` act on the output registers in the same cycle, so that a
word is presented once for each transfer. These three inputs are the only
ports with logic between the pin and the first flop. Their paths are timed
within the input budget.

2 Clocks and resets
===================

2.1 Functional operation
------------------------

``clk`` clocks the core, the data and program memories, the audio FIFOs,
the core side of the host link and the status outputs. ``host_clk`` clocks
only the host side of the two host FIFOs and the host-side framer. Words
cross between the clocks through the receive and transmit FIFOs, eight
32-bit words each. Either clock may run below its rated frequency, in any
ratio to the other.

2.2 Core reset alone
--------------------

``rst_n`` is sampled by a two-flop synchronizer at ``clk`` both when it falls
and when it rises, so every effect of a reset starts at a ``clk`` edge. A low
level held for at least two ``clk`` periods is always seen. The sequence is:

1. The core side requests the reset of the host side.
2. At its next ``host_clk`` edge after the request arrives, the host side
   lowers ``host_rx_ready`` and ``host_tx_valid``, clears its side of both
   FIFOs and acknowledges. A host side that is in reset itself counts as
   having acknowledged.
3. When the acknowledgement arrives, every SRAM enable is turned off, and one
   cycle later the rest of the core's logic is reset. The core keeps running
   until then.
4. The core stays in reset while ``rst_n`` is low. When the release is seen,
   the core side leaves reset and tells the host side.
5. The host side reopens only when both sides of both FIFOs are clear. If the
   core reset cut a packet that the host had partly taken, the host side
   first completes that packet with zero words to its stated length and
   sends a VOID packet (section 5.3). The core then sends a STATUS packet
   with bit 8 set.

``host_clk`` must run from the fall of ``rst_n`` until the core has left
reset, because the core reset waits for the host side's acknowledgement.

A core reset clears the program counter, both loop stacks, the register
files, the accumulators, the pointers, the counters, the audio FIFOs, the
mailbox FIFO and the IRQ register, and leaves the core halted with cause 0.
It leaves program and data memory as they were, and changes no word in
them.

2.3 Host reset alone
--------------------

``host_rst_n`` is sampled by a two-flop synchronizer at ``host_clk`` at both
edges. A low level held for at least two ``host_clk`` periods is always
seen. While the host side is in reset, ``host_rx_ready`` and
``host_tx_valid`` are low. The reset crosses to the core side, which clears
its side of both FIFOs, drops the rest of a packet that it was sending, and
returns its receive engine to the state in which it discards words until the
RESYNC word. A core write to the MBOX_OUT register stalls while the transmit
side is in reset. The core keeps running. The host side reopens only when
both sides of both FIFOs are clear.

2.4 Outputs in reset
--------------------

The table gives every output while the logic behind it is in reset.

====================================== ===================== ====================
Output                                 Core in reset         Host side in reset
====================================== ===================== ====================
``host_rx_ready``, ``host_tx_valid``   0                     0
``host_tx_data``                       holds                 0
``aud_in*_ready``, ``aud_out*_valid``  0                     as in operation
``aud_out*_data``                      0                     as in operation
``sts_irq``, ``sts_run``,              0                     as in operation
``sts_halt``, ``sts_err``
``scan_out``                           0 in functional mode  0 in functional mode
====================================== ===================== ====================

2.5 Test mode
-------------

With ``test_mode`` at 1 the reset synchronizers are bypassed, so ``rst_n``
and ``host_rst_n`` reset their flops directly, and every clock gate is
enabled by ``scan_en``. ``scan_in`` and ``scan_out`` carry ten chains. Chain
0 holds the ``host_clk`` flops and chains 1 to 9 the ``clk`` flops. Each
``scan_out`` bit is the last flop of its chain gated by ``test_mode``, so it
is 0 in functional mode.

3 Program execution
===================

After a core reset the core is halted. The host loads the program and data,
writes START_PC and sets CONTROL bit 0. The core flushes its fetch path,
clears the counters, both loop stacks and its error state, and runs from
START_PC until an ``ebreak``, an error or a stop request. It then halts, and
a STATUS packet is sent. The halt cause is given in the table below.

===== ==================================================
Cause Meaning
===== ==================================================
0     not started since reset
1     ``ebreak``
2     illegal instruction
3     misaligned access or jump target
4     access outside the data map or of the wrong size
5     loop error (instruction set, section 5)
6     stopped by the host (CONTROL bit 0 written with 0)
===== ==================================================

On a stop request the core fetches nothing new, completes the instructions
already issued, and halts with HALT_PC at the first instruction not
completed. An instruction that halts the core while a stop completes the
issued instructions gives its own cause. An issued access that waits on an
I/O register keeps waiting, so a stop during a load from an empty FIFO
completes only when a word arrives or the core is reset.

4 Data space
============

4.1 Map
-------

Loads and stores use the byte addresses below. Any other address halts the
core with cause 4.

=================== ========== ===================================================
Address             Target     Notes
=================== ========== ===================================================
0x0000 to 0x1FFF    X memory   four banks, word address modulo 4 selects the bank
0x2000 to 0x3FFF    Y memory   interleaved the same way
0x4000 to 0x401F    I/O region 32-bit word accesses (``lw``, ``sw``) only
=================== ========== ===================================================

Scalar accesses are naturally aligned. A vector access is a multiple of 2
and lies in X or Y memory (instruction set, section 4).

4.2 I/O registers
-----------------

The I/O registers are listed below. A read of a write-only register returns
0, and a write to a read-only register is ignored.

======= ========== ===== ===============================================================
Address Name       Dir   Function
======= ========== ===== ===============================================================
0x4000  AUD_IN0    R     pops the oldest word of audio input FIFO 0; waits while empty
0x4004  AUD_IN1    R     the same for input 1
0x4008  AUD_OUT0   W     pushes a word into audio output FIFO 0; waits while full
0x400C  AUD_OUT1   W     the same for output 1
0x4010  MBOX_IN    R     pops the oldest mailbox word from the host; waits while empty
0x4014  MBOX_OUT   W     sends one MAILBOX packet to the host; waits while the transmit
                         path cannot take it or the host side is in reset
0x4018  LEVELS     R     [3:0] words in AUD_IN0, [7:4] in AUD_IN1, [11:8] free in
                         AUD_OUT0, [15:12] free in AUD_OUT1, [19:16] words in MBOX_IN,
                         [20] MBOX_OUT would not wait
0x401C  IRQ        R/W   bit 0 drives ``sts_irq``; other bits read as 0
======= ========== ===== ===============================================================

Each audio FIFO and the mailbox input FIFO hold eight words. A waiting
access stalls the pipeline until it completes, and completes exactly once.
A mailbox word from the host that finds MBOX_IN full waits or is discarded
as section 4.3 gives.

4.3 Requests that meet
----------------------

The table gives the outcome wherever two requests can meet on one address
or resource.

============================================== ==================================================
Case                                           Outcome
============================================== ==================================================
two accesses of one pair on one bank           one stall cycle; the older is served first
two I/O accesses in one pair                   served one after the other, in program order
two stores of one pair to one word             the younger instruction's bytes win
store and load of one pair to one word         the load sees the store if the store is older,
                                               else the old value
host access and core access on one bank        the core wins; the host takes the next free
                                               cycle of that bank, and after 16 cycles without
                                               one the core stalls for one cycle
host write and core access to one word         the order is free
load from an empty FIFO, store to a full FIFO  the core waits
audio input port with its FIFO full            ``aud_in*_ready`` is low
audio output FIFO empty                        ``aud_out*_valid`` is low
mailbox packet with MBOX_IN full               the receive engine waits while the core runs, for
                                               at most 65,536 ``clk`` cycles, and
                                               ``host_rx_ready`` falls once the receive FIFO
                                               fills; a word that finds MBOX_IN full while the
                                               core is halted or after that wait is discarded
                                               with the rest of the packet, and a STATUS packet
                                               with bit 9 follows the packet
PROGRAM packet while the core is not halted    refused: payload discarded, STATUS sent with bit 9
CONTROL run while running, stop while halted   no effect
============================================== ==================================================

In this table the core counts as running from the CFG_WRITE word that
starts a run. A mailbox word whose wait is ended by a halt is discarded with
the rest of its packet as well, so the words that reach MBOX_IN are always
the first words of the packet. The STATUS packet that follows a packet with
a discarded word is sent when the packet's last word has been taken off the
link, in the order of replies (section 5.3).

5 Host link packets
===================

5.1 Header
----------

Every packet is a header word and its payload words. The rate at which the
link takes and sends words is free, and valid and ready pace every transfer.
The header format is given below.

======= =========== ==========================================================
Bits    Field       Meaning
======= =========== ==========================================================
31:28   marker      0xA
27:24   type        section 5.2 and 5.3
23:16   length      payload words, 0 to 255
15:0    address     first register, instruction or word index
======= =========== ==========================================================

A header with another marker or an unknown type is a protocol error, and so
is a type 0 header other than 0xA000_0000. The receive engine then sends a
STATUS packet with bit 10 set and discards words until the RESYNC word.
After either reset the receive engine also discards words until the RESYNC
word.

5.2 Host to core
----------------

============ ===== ============== ========== ==========================================================
Packet       Type  Length         Payload    Action
============ ===== ============== ========== ==========================================================
RESYNC       0x0   0              --         the word 0xA000_0000; no action
CFG_WRITE    0x1   N              N words    writes configuration registers from ``address``
CFG_READ     0x2   N              --         replied by CFG_DATA with N registers from ``address``
PROGRAM      0x3   N              N words    writes instructions from index ``address``; only while
                                             halted
DATA_WRITE   0x4   N              N words    writes data words from word index ``address`` (0 to 2047
                                             X memory, 2048 to 4095 Y memory)
DATA_READ    0x5   N              --         replied by DATA_DATA with N words from ``address``
MAILBOX      0x6   N              N words    pushed into the mailbox input FIFO in order, or as
                                             section 4.3 gives while it is full
============ ===== ============== ========== ==========================================================

The address is taken modulo 2,048 for PROGRAM and modulo 4,096 for
DATA_WRITE and DATA_READ.

5.3 Core to host
----------------

============ ===== ======= =================================================================
Packet       Type  Length  Payload
============ ===== ======= =================================================================
STATUS       0x8   1       the STATUS register
CFG_DATA     0x9   N       registers from ``address``
DATA_DATA    0xA   N       data words from ``address``
MAILBOX      0xB   1       one word written to MBOX_OUT
VOID         0xC   0       the packet before it was cut by a core reset and completed with
                           zero words; the host discards it
============ ===== ======= =================================================================

Replies and mailbox packets leave in the order in which their requests
reached the core. A halt's STATUS packet follows the MAILBOX packets of
every MBOX_OUT write before the halting instruction, and can follow a reply
that already reads the halt. A STATUS packet is sent when the core leaves
reset (bit 8), when it halts, after a refused packet or a MAILBOX packet
that lost words (bit 9) and after a protocol error (bit 10).

A reply's header carries the address field of its request. The address
field is 2 in a STATUS header and 0 in MAILBOX and VOID headers, so these
headers are 0xA801_0002, 0xAB01_0000 and 0xAC00_0000.

After a core reset the host must wait for the STATUS packet with bit 8
before it sends the RESYNC word, because words that it sends earlier can
be taken while the host side is still closing and are discarded. After a
host reset, replies to requests that reached the core before the reset are
dropped, while STATUS and MAILBOX packets that had not started are kept and
sent once the host side reopens. A packet has started once the core side has
begun to write it into the transmit FIFO, a wait for room there included. A
host reset loses it and the packets already in that FIFO.

5.4 Configuration registers
---------------------------

The configuration registers are reached by CFG_WRITE and CFG_READ. Indices
count on 16 bits, so a packet that runs past 0xFFFF continues at index 0.
Other indices read as 0 and ignore writes.

===== ========== ===== ====================================================================
Index Name       Dir   Function
===== ========== ===== ====================================================================
0     CONTROL    R/W   bit 0: write 1 to start a run while halted, 0 to stop a run; reads
                       1 while running; other bits read as 0
1     START_PC   R/W   bits 12:2, the byte address of the first instruction; 0 after a
                       core reset, other bits read as 0
2     STATUS     R     the status word below
3     HALT_PC    R     bits 12:2, the address of the instruction at which the core halted;
                       0 after a core reset, other bits read as 0
===== ========== ===== ====================================================================

The words of a CFG_WRITE are written in index order, each taking effect when
written, so a start in the same packet uses START_PC as it was before the
packet.

The STATUS word is given below. Bits 8 to 10 are set only in the STATUS
packet that reports the event. Bits 7:4 hold the cause of the last halt
while the core runs as well (0 after a core reset). CONTROL bit 0 reads 1
from the completion of the CFG_WRITE that starts a run until the halt.

====== ====================================================
Bits   Meaning
====== ====================================================
0      running
1      halted
2      error (halted with cause 2 to 5)
3      IRQ register bit 0
7:4    halt cause
8      this packet follows a core reset
9      the packet before was refused
10     protocol error
15:12  ``LANES``
31:16  0x0DA5
====== ====================================================
