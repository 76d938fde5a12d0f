Buckeye-DCE interface
=====================

This document gives everything that can be seen at the ports of ``dce``:
the signals, their timing, the registers and the outcome whenever two
requests meet. The encoding itself (tokens, codes and the cycle schedule
behind them) is in the specification, under *Encoder*. A testbench can be
written from the two documents alone.

Cycles are counted in core_clk. "Edge n" is the n-th rising edge of core_clk,
and "cycle n" is the time between edge n-1 and edge n, so a register loaded
at edge n holds its new value during cycle n+1. A transfer on a valid/ready
interface happens at the edge at which both are sampled high.

Ports
-----

.. list-table::
   :header-rows: 1
   :widths: 22 8 10 60

   * - Port
     - Dir
     - Clock
     - Function
   * - ``core_clk``
     - in
     - 
     - Main clock, 1.111 ns (900 MHz).
   * - ``cfg_clk``
     - in
     - 
     - core_clk divided by two at the chip top, 2.222 ns. Its rising edges
       coincide with every other rising edge of core_clk.
   * - ``core_rst_n``
     - in
     - core_clk
     - Synchronous reset of the core_clk domain, active low.
   * - ``cfg_rst_n``
     - in
     - cfg_clk
     - Synchronous reset of the cfg_clk domain, active low.
   * - ``s_axis_tdata[63:0]``
     - in
     - core_clk
     - Bits 31:0 hold four bytes of the new page (byte 0 in bits 7:0),
       bits 63:32 the same four bytes of its prior version.
   * - ``s_axis_tvalid``
     - in
     - core_clk
     - Beat valid.
   * - ``s_axis_tlast``
     - in
     - core_clk
     - Last beat of a block.
   * - ``s_axis_tready``
     - out
     - core_clk
     - Beat accepted. A register output, low from the cycle after the first
       edge that samples ``core_rst_n`` low (*Resets*).
   * - ``m_axis_tdata[63:0]``
     - out
     - core_clk
     - Output stream, byte 0 of the beat in bits 7:0.
   * - ``m_axis_tvalid``
     - out
     - core_clk
     - Beat valid. There is no ready: the write buffer takes every beat.
   * - ``m_axis_tlast``
     - out
     - core_clk
     - Last beat of a block's output.
   * - ``m_axis_tkeep[7:0]``
     - out
     - core_clk
     - Valid bytes of the beat. All ones except on the last beat of a
       compressed block, where bit i is set for the bytes below the length.
   * - ``m_axis_tuser[15:0]``
     - out
     - core_clk
     - Length and status, constant over a block's beats (see below).
   * - ``s_axil_awaddr[11:0]``, ``s_axil_awvalid``, ``s_axil_awready``
     - in, in, out
     - cfg_clk
     - AXI4-Lite write address. ``s_axil_awprot`` is not implemented.
   * - ``s_axil_wdata[31:0]``, ``s_axil_wstrb[3:0]``, ``s_axil_wvalid``,
       ``s_axil_wready``
     - in, in, in, out
     - cfg_clk
     - Write data. Every write updates all 32 bits, so ``s_axil_wstrb`` is
       read by nothing.
   * - ``s_axil_bresp[1:0]``, ``s_axil_bvalid``, ``s_axil_bready``
     - out, out, in
     - cfg_clk
     - Write response: OKAY (0) or SLVERR (2).
   * - ``s_axil_araddr[11:0]``, ``s_axil_arvalid``, ``s_axil_arready``
     - in, in, out
     - cfg_clk
     - Read address.
   * - ``s_axil_rdata[31:0]``, ``s_axil_rresp[1:0]``, ``s_axil_rvalid``,
       ``s_axil_rready``
     - out, out, out, in
     - cfg_clk
     - Read data and response.
   * - ``scan_en``
     - in
     - both
     - Scan shift enable. Also drives the test enable of every clock gate.
   * - ``scan_in[15:0]``, ``scan_out[15:0]``
     - in, out
     - both
     - Scan chains 0 to 14 on core_clk, chain 15 on cfg_clk. In the RTL
       ``scan_out`` is driven low and ``scan_in`` is unread; the flow
       stitches the chains.

``s_axil_wstrb`` stands in the port list for AXI4-Lite compliance and is
unread, as are ``scan_in`` until the chains are stitched.

Input stream
------------

A block is 1,024 beats, 4,096 bytes of new data and 4,096 bytes of its prior
version. The encoder compresses the delta, the byte-wise XOR of the two. Byte
position p of the block (0 to 4,095) is lane p mod 4 of beat p div 4.

``s_axis_tready`` is a register output. It is high in cycle n when edge n-1
sampled ``core_rst_n`` high and, after edge n-1, one of the following holds:

* a block is open (its first beat has been accepted and its last has not),
* the input is discarding the tail of an over-length block,
* the input is between blocks, the gap has passed, the hash sweep is done
  and CTRL.ENABLE was 1 in cycle n-1.

The first beat accepted while the input is between blocks opens a block.
A block ends at the first of these beats:

* a beat with ``s_axis_tlast`` high. If it is the 1,024th beat the block is
  good. If it comes earlier the block is discarded and FRAMING_ERRORS counts
  it.
* the 1,024th beat with ``s_axis_tlast`` low. The block is discarded and
  LENGTH_ERRORS counts it. Every later beat up to and including the next one
  with ``s_axis_tlast`` high is accepted and dropped.

After the edge that accepts a block's last beat, ``s_axis_tready`` is low
for the next 12 cycles, the gap G. An over-length block has no gap after its
1,024th beat, since the input goes on taking its tail, and the gap follows
the dropped beat with ``s_axis_tlast`` instead. So with a source that is always valid, blocks start 1,036 cycles apart.
A discarded block gives no output, and the next block uses the buffer slot
it had. The counters increment at the edge after the one that accepted the
offending beat.

Clearing CTRL.ENABLE lets an open block finish and stops the next one from
opening. A block opens at edge n only if ENABLE was 1 during cycle n-1, so
``s_axis_tready`` follows a write of ENABLE one core_clk cycle after the
cfg_clk edge that makes it.

Output stream
-------------

Each good block gives one packet on ``m_axis``. Its first beat is presented
in cycle n+18, where edge n accepted the block's last input beat, and is
taken at edge n+18. The latency of 18 cycles is the same for every block.
The other beats follow on consecutive cycles with ``m_axis_tvalid`` high;
``m_axis_tlast`` marks the last.

.. list-table::
   :header-rows: 1

   * - ``m_axis_tuser`` bits
     - Meaning
   * - 12:0
     - Length of the packet in bytes, 1 to 4,096.
   * - 13
     - RAW: the packet is the block's new data (4,096 bytes, 512 beats).
   * - 14
     - OVERFLOW: RAW because the compressed stream passed 4,096 bytes.
   * - 15
     - Always 0.

A compressed packet holds ceil(length/8) beats, and is a raw DEFLATE stream
of one final block with fixed codes, except that the literal codes come
from the literal table (see the specification, *Codes*). With the fixed
DEFLATE literal codes loaded, any inflater decodes it to the block's delta.
Byte b of the packet is beat b div 8, lane b mod 8. Bytes of the last beat
at or above the length read as zero and their ``m_axis_tkeep`` bits are 0.

The block goes out RAW when its compressed length passes 4,096 bytes
(OVERFLOW) or is greater than THRESHOLD. The decision takes the THRESHOLD
value held in the cycle that ends at edge n+16. A RAW packet reports a
length of 4,096. Literal code bits above a table entry's length are not
sent.

A core reset stops a packet one cycle after the edge that first samples
``core_rst_n`` low (edge c): ``m_axis_tvalid`` is low from cycle c+2. Beats
presented in cycles c and c+1 are still sent, and the packet ends there
without ``m_axis_tlast``.

Resets
------

Both resets are synchronous and active low. Each port is sampled by a reset
register at its pin, and every unit takes that registered reset, so the logic
is reset at each edge that follows an edge at which the port was sampled low.
Besides the reset register, a reset port drives only the handshake flops of
its own interface, which take the port ANDed with their next state. The
handshake outputs therefore fall at the edge that first samples the port low,
together with the registered reset, and no input port reaches an output port
through logic.

In the tables below, edge c (or C on cfg_clk) is the first edge that samples
the port low and edge r (or R) the last. Cycle n is the cycle that ends at
edge n.

.. list-table::
   :header-rows: 1

   * - Reset
     - Minimum assertion
     - Clears
   * - ``core_rst_n``
     - Low at two consecutive rising edges of core_clk, so that a cfg_clk
       edge always sees the registered core reset
     - Input, pipeline, buffers and output, counters, ERROR, epoch, slot
       pointer. Starts the hash sweep.
   * - ``cfg_rst_n``
     - Low at one rising edge of cfg_clk (two core_clk cycles)
     - CTRL, THRESHOLD, TABLE_SEL, the AXI4-Lite state and the command
       toggle.

.. list-table:: Core reset, in core_clk edges
   :header-rows: 1
   :widths: 25 75

   * - Edge
     - Event
   * - c
     - The logic is not yet in reset. A beat offered with ``s_axis_tready``
       high is taken and then discarded with the open block.
       ``s_axis_tready`` is low from cycle c+1, and BUSY and SWEEP are 1.
   * - c+1 to r+1
     - The logic is reset at each of these edges. ``m_axis_tvalid`` is low
       from cycle c+2.
   * - r+2 to r+129
     - The hash sweep writes zero to bucket 0 to 127 of all eight hash banks,
       one bucket in each of cycles r+2 to r+129.
   * - r+130
     - ``s_axis_tready`` is high in cycle r+130 if ENABLE is 1, so the first
       beat can be taken at edge r+130 at the earliest.

.. list-table:: Cfg reset, in cfg_clk edges
   :header-rows: 1
   :widths: 25 75

   * - Edge
     - Event
   * - C
     - The logic is not yet in reset. A transfer offered on a channel whose
       ready is high is taken, and a response whose ready is sampled high
       completes. ``s_axil_awready``, ``s_axil_wready``,
       ``s_axil_arready``, ``s_axil_bvalid`` and ``s_axil_rvalid`` are low
       from the cycle after edge C. A transaction taken at C or earlier is
       abandoned without a response.
   * - C+1 to R+1
     - The logic is reset at each of these edges.
   * - R+1
     - The three readies rise in the cycle after edge R+1, so the first
       transfer can be taken at edge R+2.

A pulse of ``cfg_rst_n`` that is not low at a rising edge of cfg_clk has no
effect, and neither has one of ``core_rst_n`` that is low at no core_clk
edge. The memories keep their contents through either reset. Only the hash
banks are cleared, by the sweep.

A core reset alone ends the open block, and the packet being sent after the
beats of cycles c and c+1, without ``m_axis_tlast``. The DMA then starts a
new block; beats that it resends from the middle of the old block arrive as
a block with an early ``s_axis_tlast`` and are discarded.

A cfg reset alone clears ENABLE and THRESHOLD (to 4,096). The open block
finishes and is sent, decided against the threshold held at edge n+16, and
no new block opens until ENABLE is set again.

Registers
---------

The AXI4-Lite slave decodes byte addresses 11:2. Registers are 32 bits wide;
bits not listed read as 0 and ignore writes. Addresses not listed read as 0.
Writes to read-only registers and to addresses not listed are ignored, with
an OKAY response.

.. list-table::
   :header-rows: 1
   :widths: 10 16 8 66

   * - Offset
     - Name
     - Access
     - Fields
   * - 0x000
     - CTRL
     - RW
     - Bit 0 ENABLE (reset 0). Bit 8 FAR_LITERALS (reset 0) in revision
       B, reserved and read as 0 in revision A.
   * - 0x004
     - STATUS
     - RO
     - Bit 0 IDLE, bit 1 BUSY, bit 2 SWEEP. Bit 3 ERROR in revision A1,
       read as 0 in revisions A and B.
   * - 0x008
     - THRESHOLD
     - RW
     - Bits 12:0, the largest compressed length sent as it is
       (reset 0x1000).
   * - 0x00C
     - TABLE_SEL
     - RW
     - Bits 1:0, the literal table copy that table reads return (reset 0).
   * - 0x010
     - COMMAND
     - WO
     - Writing bit 0 as 1 clears all four counters (and ERROR in revision
       A1). Reads as 0.
   * - 0x020
     - BLOCKS
     - RO
     - Good blocks sent.
   * - 0x024
     - RAW_BLOCKS
     - RO
     - Good blocks sent RAW.
   * - 0x028
     - FRAMING_ERRORS
     - RO
     - Blocks discarded for an early ``s_axis_tlast``.
   * - 0x02C
     - LENGTH_ERRORS
     - RO
     - Blocks discarded for a missing ``s_axis_tlast`` on beat 1,024.
   * - 0x400 to 0x7FC
     - LITERAL_TABLE
     - RW
     - Entry i at 0x400 + 4i. A write goes to all four copies, a read
       returns copy TABLE_SEL. Only while IDLE, else SLVERR.

Status
~~~~~~

BUSY is 1 while the core is in reset or sweeping the hash banks, while a
block is open or an over-length tail is being dropped, in the 18 cycles
after a block's last beat (good or discarded, and for an over-length block
its 1,024th beat), and while a packet is being sent. SWEEP is 1
during core reset and the sweep. IDLE is 1 when BUSY is 0 and ENABLE is 0.
All three are formed from registers in cycle n, from their values after
edge n-1, so SWEEP and BUSY rise in the cycle after the first edge that
samples ``core_rst_n`` low.

ERROR exists in revision A1. It tells software in one read that a block
was discarded, which otherwise takes reads of FRAMING_ERRORS and
LENGTH_ERRORS. ERROR is set at the edge at which either counter increments,
and it is cleared and read as the counters are (*Counters*). Revision A1
changes nothing else at any port.

Counters
~~~~~~~~

The counters are 32 bits, live in the core_clk domain, wrap at 2^32 and are
cleared by core reset. BLOCKS and RAW_BLOCKS increment at the edge that takes
the packet's first beat, n+18. A read returns the value held in the cycle
before the cfg_clk edge that executes the read, so the 32 bits of a read
are always from one core_clk cycle. When the clear command and an event meet
in the same core_clk cycle, the counter becomes 1, so no event is lost.

ERROR in STATUS follows the same rules. Core reset clears it and wins over
an error at the same edge, as it does for the counters. The clear command
clears it at the edge at which it clears the counters, and an error at that
edge leaves it at 1. A cfg reset does not clear it.

Far literals
~~~~~~~~~~~~

FAR_LITERALS exists in revision B. When it applies to a block, every match
of exactly four bytes at a distance greater than 256 is sent as four
literals (specification, *Far literals*). Like every register write, a CTRL
write takes effect at the cfg_clk edge that starts it and reads back from
then on, and a cfg reset clears the bit.

The encoder samples the bit once per block. The value held in the cycle
that ends at edge m+8, where edge m accepts the block's second beat, applies
to the whole block. With a source that is always valid that is nine cycles
after the edge that accepts the first beat. A write that takes effect at
edge m+7 or earlier applies to the block, and a later one applies from the
next block on, so a block is never split. A cfg reset during a block leaves
the block's sample alone.

The setting changes only the codes of a compressed packet, and through them
its length (``m_axis_tuser`` and ``m_axis_tkeep``), the RAW decision and
OVERFLOW. The packet stays a DEFLATE stream that decodes to the same delta.
The latency of 18 cycles, the block spacing and every handshake are those of
revision A, and with the bit clear revision B behaves exactly as revision A
at every port.

Write transactions
~~~~~~~~~~~~~~~~~~

The slave takes one transaction at a time. ``s_axil_awready``,
``s_axil_wready`` and ``s_axil_arready`` are register outputs, each high
while its holding register is empty and the cfg logic is out of reset, so the address and data of a write may arrive in either
order or together. At each rising edge of cfg_clk:

* A waiting write (address and data both held before the edge) starts if
  no transaction is in progress, so a write whose address and data arrive at
  edge n starts at the next cfg_clk edge. A waiting read starts only when no write is waiting, so a
  write and a read that arrive together execute write first.
* A register write takes effect at the edge that starts it, and
  ``s_axil_bvalid`` rises in the next cfg_clk cycle. The holding registers
  of every transaction empty at its start edge. A COMMAND write with bit 0
  low is such a register write and makes no command.
* A literal table write or the clear command is passed to the core_clk
  domain as a command (below). ``s_axil_bvalid`` rises once the core has
  answered, with SLVERR if the table access failed (below).
* A register read samples the register at the edge that starts it, and
  ``s_axil_rvalid`` rises in the next cfg_clk cycle. A table read waits for
  the core's answer, with the entry as data, or 0 and SLVERR if it failed.
* The response stays valid until ``s_axil_bready`` or ``s_axil_rready`` is
  sampled high. The next transaction can start at the edge after that.

Commands to the core
~~~~~~~~~~~~~~~~~~~~

A command is carried by a toggle. The cfg side inverts CMD_TOGGLE at the edge
that starts the command, and holds the kind (table write, table read,
clear), entry and data until the answer. The core keeps a copy of the toggle,
loaded at every core_clk edge, and a command pulse is high in a core_clk
cycle when the toggle and its copy differ and neither domain is in reset:
the registered core reset is high in that cycle (``core_rst_n`` was sampled
high at the edge that starts it), and the cfg logic was not reset at the
last cfg_clk edge (``cfg_rst_n`` was sampled high at the cfg_clk edge before
it). The pulse therefore lasts exactly one core_clk cycle, the one after the
cfg_clk edge, and a reset of either domain alone never makes one.

In the pulse cycle the core executes the command. A table access executes
only if IDLE is 1 in that cycle and is refused otherwise. A table write
writes the entry into all four copies at the pulse's closing edge. A table
read reads copy TABLE_SEL at that edge and captures the entry at the next.
In the cycle after the pulse the core loads ACK_TOGGLE with CMD_TOGGLE, and
the refusal flag, at its closing edge. In any other cycle in which either
domain is in reset, the core loads ACK_TOGGLE with CMD_TOGGLE and sets the
refusal flag for a table access (a clear is never refused). A reset in the
cycle right after the pulse therefore leaves the command's own outcome.

The cfg side answers at the first cfg_clk edge at which it samples
ACK_TOGGLE equal to CMD_TOGGLE. A table access therefore takes two cfg_clk
cycles from its start to its answer, or one when the core is in reset in the
core_clk cycle after the start. It stays pending until the core answers,
and it fails, with SLVERR (and 0 as read data), if the core refused
it or if the registered core reset is low at any cfg_clk edge while it is
pending, the answering edge included. A table write may have been made
although it failed, so software must treat SLVERR on a table write as "entry
unknown" and write it again. A table access started while the core is in
reset always fails.

Where requests meet
-------------------

.. list-table::
   :header-rows: 1
   :widths: 35 65

   * - Requests
     - Outcome
   * - Table access and encoding
     - Access is refused with SLVERR unless IDLE, so the tables never change
       while a block uses them.
   * - Counter clear and an event in one core_clk cycle
     - The counter becomes 1. ERROR is 1 if the event is a framing or
       length error.
   * - Counter or ERROR read and an event at the same edge
     - The read returns the value before the event.
   * - Clear and events on either cfg_clk phase
     - Each command acts once, in the core_clk cycle after the cfg_clk edge
       that starts it; events are counted on core_clk whatever their phase.
   * - Write and read arriving together
     - The write executes first.
   * - ENABLE cleared during a block
     - The block finishes and is sent. No block opens while ENABLE is 0.
   * - THRESHOLD written during a block
     - The value held at edge n+16 decides.
   * - FAR_LITERALS written during a block
     - The value held at edge m+8, where edge m accepts the block's second
       beat, applies to the whole block.
   * - Table read pending and a STATUS read address taken
     - The table read returns the entry unchanged. ERROR appears only in
       the STATUS read that follows.
   * - Table access in the core_clk cycle after a core reset
     - Refused, since SWEEP (and BUSY) is 1 for 128 more cycles.
   * - ``core_rst_n`` alone
     - Ends the open block, and the packet being sent after the beats of
       cycles c and c+1, without ``m_axis_tlast``; sweeps the hash banks,
       clears the counters and ERROR. Configuration stays.
   * - ``cfg_rst_n`` alone
     - Clears the configuration; the open block finishes. The counters and
       ERROR keep their values. No false command is made, since the core's
       toggle copy follows the toggle while either domain is in reset.
