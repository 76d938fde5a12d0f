Buckeye-DCE specification
=========================

Buckeye-DCE compresses the XOR delta between a new 4 KiB flash page and its
prior version, one input beat of four bytes per core_clk cycle, at 900 MHz in
ASAP7. It is an LZ-style matcher with DEFLATE codes. Four byte lanes look up
hash tags, compare slots check and extend matches against the block's own
history, and one select decision per cycle turns the four lanes into literals
and matches. A packet leaves on the output 18 cycles after the block's last
input beat, either compressed or, when that does not pay, as the raw new
data. The controller carries four of these encoders, one per write path.

The ports, registers and their timing are in the interface document. This
document gives the encoder's rules exactly, because the testbench compares
every output beat with a cycle-accurate model, and then the implementation:
units, memories, floorplan, clocks, power and test.

Encoder
-------

Terms
~~~~~

The delta byte at position p is D[p] = new[p] XOR prior[p]. Beat t holds
positions 4t to 4t+3, lanes 0 to 3. The last beat of a block is T (1,023 for a
good block, earlier for a block cut by an early ``s_axis_tlast``). A
discarded block goes through every stage as a good block does, inserts
included, up to its last beat T (1,023 for an over-length block); the dropped
tail beats of an over-length block do nothing. The window of beat t is the
eight bytes W[0..7] = D[4t .. 4t+7], where the bytes of beat t+1 read as 0
when t is the last beat.

Each block gets an epoch, a 4-bit count that increments at the edge that
accepts a block's first beat. The epoch is 0 after core reset, so the first
block has epoch 1.

Pipeline schedule
~~~~~~~~~~~~~~~~~

Beat t is accepted at edge a(t). It is released into the encoding pipeline
at edge R(t), once the beat after it has arrived:

* R(t) = a(t+1) + 1 if t is not the last beat,
* R(T) = a(T) + 2 for the last beat.

With a source that is always valid, R(t) = a(t) + 2 for every beat. If the
source pauses in a block, beat t waits for beat t+1, and the pipeline carries
a bubble. Every stage below is then at a fixed offset from R(t), and a bubble
does nothing at any stage. The stages that interact with each other are:

.. list-table::
   :header-rows: 1
   :widths: 18 16 66

   * - Stage
     - Edge
     - Work
   * - input
     - a(t) + 1
     - History write of beat t, raw-data write of every fourth beat.
   * - key
     - R(t)
     - Keys and hashes of the four lanes registered.
   * - lookup
     - R(t) + 1
     - Hash bank arbitration; the bank samples the read address.
   * - tag
     - R(t) + 2
     - Tag compare; one candidate per lane registered.
   * - insert, start
     - R(t) + 3
     - Bucket write-back; candidates take free compare slots.
   * - read
     - R(t) + 4
     - Slot read arbitration; the history banks sample the addresses.
   * - crossbar
     - R(t) + 5
     - Read words returned to the slots.
   * - compare
     - R(t) + 6
     - Match vectors registered.
   * - select
     - R(t) + 7
     - Decision, carry and tokens registered; slots released.

After select, encoding and packing take a fixed number of cycles, so that a
good block's first output beat is taken at edge a(T) + 18 (interface,
*Output stream*). Their internal stages are free as long as that holds.

Hash
~~~~

Lane k of beat t forms the key at position p = 4t+k from the four bytes
D[p .. p+3], byte D[p] in bits 7:0. Lanes 1 to 3 of the last beat form no
key. With rotl for a 32-bit left rotation, the hash is

* X = K xor rotl(K, 9) xor rotl(K, 22); bank = X[2:0], bucket = X[9:3],
* Y = K xor rotl(K, 5) xor rotl(K, 13); tag = Y[31:16].

A hash entry is 32 bits: position in 11:0, epoch in 15:12, tag in 31:16. A
bucket is one 64-bit row of a hash bank: entry 0 (the newer) in bits 31:0,
entry 1 in bits 63:32.

Lookup arbitration at edge R(t)+1 runs in each bank separately:

1. A lane whose bucket (bank and bucket number) was granted at edge R(t) or
   R(t)-1 is dropped. Those buckets are still being written back, and a read
   then would return stale data or meet the write.
2. Of the remaining lanes that ask for the bank, the lowest lane is granted.
   The others are dropped.

A dropped lane neither looks up nor inserts. Its byte is still encoded.

At edge R(t)+2 each granted lane checks both entries of its bucket. An entry
qualifies when its epoch equals the block's, its tag equals the lane's and
its position is below p. The lane's candidate is entry 0 if it qualifies,
else entry 1 if it qualifies, else none. The candidate's distance is p minus
the entry's position (1 to 4,095).

At edge R(t)+3 each granted lane writes its bucket back as {entry 0 of the
old bucket, new entry}, the new entry holding p, the epoch and the tag.

Stale entries (an epoch wrapped after 16 blocks) qualify only when their
position is already written in this block, so a false candidate costs a
compare and never a wrong match.

Compare slots
~~~~~~~~~~~~~

There are ``COMPARE_SLOTS`` slots (6 in this release). A slot is free or busy.
At edge R(t)+3 the candidates of beat t take the free slots: the candidate of
the lowest lane takes the free slot with the lowest index, and so on. A
candidate that finds no free slot is dropped. Slots freed by select at the
same edge are not yet free. A busy slot holds its start position p0, its
distance d and its start beat t0 = p0 div 4.

Every busy slot reads for every beat v that passes the read stage, from its
start beat on, in step with the pipeline. For beat v the slot needs the
source bytes at positions 4v - d to 4v + 7 - d. With base = (4v - d) mod
4,096 and word index w = base div 8, it asks for history words w and
(w+1) mod 512. History word w lies in bank w mod 8 at row w div 8.

Read arbitration at edge R(v)+4, in each history bank:

1. A request to the bank and row that the input stage writes at the same
   edge is refused.
2. The oldest busy slot, by start position, that still asks for the bank
   sets the row. Every request for that row is granted, so equal reads
   merge. Requests for other rows are refused.

Rule 1 is applied first, so when the oldest request is refused by it, the
next oldest sets the row. A slot's read is good when both of its words are
granted. Age counts among all busy slots, so a slot that select is about to
commit can still lose a read to an older slot that select has not yet
released. Its match then ends at the last byte already compared.

At edge R(v)+6 the slot registers its match vector m[0..7] for the window of
beat v, with source byte S[j] = D[(base + j) mod 4,096]:

  m[j] = good and W[j] = S[j] and 4v+j >= p0 and 4v+j - p0 < 258
  and (j < 4 or v is not the last beat)

The third term limits a match to 258 bytes, and the last term ends it with
the block.

Select
~~~~~~

Select decides beat u at edge R(u)+7 and keeps a carry from one decision to
the next:

.. list-table::
   :header-rows: 1
   :widths: 16 12 72

   * - Carry
     - Code
     - Meaning for the next beat
   * - NONE
     - 0
     - Every lane is free.
   * - SPILL n, s
     - 1
     - The match in slot s ends at lane n-1 (n is 1 to 3). Its token goes
       out first, and lanes n to 3 are free.
   * - OPEN s
     - 2
     - The match in slot s covers all four lanes and may go on.
   * - (reserved)
     - 3
     - Not used. Revision B needs no code of its own (*Far literals*).

The carry is NONE after core reset. Select works through beat u as follows,
where lead(x) counts the leading ones of a bit vector:

1. Carry OPEN s: with r = 4 + lead(m_s[4..7]), the match ends at lane 3
   (token now, r = 4), continues (carry OPEN s, r = 8), or ends at lane r-5 of
   the next beat (carry SPILL r-4, s). A refused read gives r = 4, so the
   match ends at the last byte already compared. There is no lane walk in
   this beat, but step 4 still applies.
2. Carry SPILL n, s: the token of slot s goes out, and the lane walk starts
   at lane n. Carry NONE: the lane walk starts at lane 0.
3. Lane walk, at lane k while k <= 3: a slot starts at lane k if it is busy
   with p0 = 4u+k and m_s[k..k+3] are all ones. If one does, with r =
   lead(m_s[k..7]) and last index e = k+r-1:

   * e <= 3 (only k = 0, r = 4): its token goes out, and the walk goes on at
     lane e+1;
   * 4 <= e <= 6: carry SPILL e-3, s, and the walk ends;
   * e = 7: carry OPEN s, and the walk ends.

   If none does, lane k is a literal, and the walk goes on at lane k+1.
4. Every busy slot whose start beat is u and that did not become the carry
   or send a token is released, and so is the slot of a token that went out.
   The carry is NONE if the walk passed lane 3.

A match token goes out in the beat that holds its last byte. Its length is
the last position minus p0 plus 1 (4 to 258) and its distance is d.

Tokens of a beat take four code places. Place 0 holds a match token or the
literal of lane 0, and places 1 to 3 the literals of lanes 1 to 3; a lane that
a match covers leaves its place empty. Only place 0 can hold a match, because
a match that starts and ends in one beat starts at lane 0. A beat therefore
gives at most four codes.

In the cycle after the last beat's tokens, the end-of-block code takes the
packer.

Far literals
~~~~~~~~~~~~

Revision B adds the setting CTRL.FAR_LITERALS. With it set, a match of
exactly four bytes at a distance greater than 256 goes out as the four
literals of its bytes. Such a match costs 19 to 22 bits (the 7-bit code of
length 4 and a distance code with 7 to 10 extra bits), while a literal table
tuned for deltas gives the common delta bytes codes of a few bits. With
FAR_LITERALS clear, revision B encodes exactly as revision A.

Select samples FAR_LITERALS once per block, at edge R(0)+7 where it decides
beat 0, and the sample applies to beats 1 to T. Beat 0 cannot hold a far
match, since its distances are at most 3. A write during a block therefore
never splits it.

A far match is one that the lane walk (step 3) starts at lane k of beat u
with r = 4 and d > 256. Every step of *Select* runs as written, and step 4
takes the literals of a far match for its token, so the carry and the slot
releases are those of the match and only the code places change:

* k = 0: places 0 to 3 of beat u hold the literals of lanes 0 to 3 instead
  of the match token.
* k = 1 to 3: places k to 3 of beat u hold the literals of lanes k to 3. In
  beat u+1 the carry SPILL k, s sends no token. Places 0 to k-1 hold the
  literals of lanes 0 to k-1 instead, and the walk starts at lane k as
  usual.

Every byte of a far match is thus a literal in its own beat, and a beat
still gives at most four codes. The SPILL carry already keeps lanes 0 to k-1
of beat u+1 out of the walk, so carry code 3 stays unused. Matches of five
bytes or more, and 4-byte matches at a distance of 256 or less, go out as in
revision A. The hash, the slots and the carry do not see the setting, so the
same matches are found either way.

The packet length, and with it the RAW decision and OVERFLOW, follows from
the codes as always. With DEFLATE's fixed literal codes four literals take
32 to 36 bits, so each far match adds 10 to 17 bits, and a block close to
4,096 bytes can overflow with the setting and fit without it.

Codes
~~~~~

The packet is a raw DEFLATE stream. Bits are packed from bit 0 of byte 0
onward. It begins with the three header bits 1, 1, 0 (final block, fixed
codes) and ends with the end-of-block code, then zero bits to the byte.

.. list-table::
   :header-rows: 1
   :widths: 20 80

   * - Token
     - Bits, in the order they are sent
   * - literal b
     - Entry b of the literal table: the code in bits 15:0 sent from bit 0
       upward, its length (1 to 16) in bits 19:16 plus 1. Bits 31:20 are
       stored and read back only.
   * - match
     - The DEFLATE fixed code of the length symbol (7 bits for 257 to 279,
       8 bits for 280 to 285, most significant bit first), the length's
       extra bits (least significant first), the 5-bit distance code (most
       significant first) and the distance's extra bits.
   * - end of block
     - Symbol 256, seven zero bits.

Loaded with DEFLATE's fixed literal codes (8 bits for 0 to 143, 9 bits for
144 to 255) the stream is standard DEFLATE. Software may load other codes
for literals as long as they stay prefix-free together with the fixed length
and end-of-block codes.

The length of a beat's codes is at most 28 + 3 x 16 = 76 bits.

Packer and length
~~~~~~~~~~~~~~~~~

The packer appends each beat's codes to a bit buffer and writes 128-bit words
into the block's compressed memory, word i holding stream bits 128i to
128i+127. The compressed length is ceil(B/8) bytes, where B counts the header,
every code and the end-of-block code. Words beyond the 256th are not written,
and a length over 4,096 bytes is OVERFLOW.

Buffers and output
~~~~~~~~~~~~~~~~~~

There are two buffer slots, each a raw memory and a compressed memory of 256
words of 128 bits. A block fills the slot pointed to at its first beat. The
pointer turns at the end of each good block, so a discarded block leaves it
for the next. The raw memory's word i holds new-data bytes 16i to 16i+15,
written as each fourth beat arrives.

The decision at edge a(T)+16 sends the block RAW when it overflowed or its
length is above THRESHOLD. From edge a(T)+18 the packet's beats go out on
consecutive cycles, beat i holding bytes 8i to 8i+7 of the compressed stream
or of the raw memory.

A slot is read while its packet drains (at most 512 cycles) and written again
only by the block after next, at least 1,036 cycles later, so the single
ports never meet.

Implementation
--------------

Units
~~~~~

.. list-table::
   :header-rows: 1
   :widths: 22 78

   * - Unit
     - Function
   * - ``dce_input``
     - Handshake, block framing and gap, delta XOR, beat release, history
       and raw-data writes, hash sweep.
   * - ``dce_hash``
     - Keys, hash, bank arbitration, tag compare, bucket write-back.
   * - ``dce_history``
     - Eight history banks and the read crossbar.
   * - ``dce_compare_slot``
     - One slot: allocation state, window alignment and the match vector.
   * - ``dce_select``
     - Decision and carry, in the closing form that evaluates every carry
       class in parallel.
   * - ``dce_encode``
     - Literal tables (four copies) and the length, distance and
       end-of-block codes.
   * - ``dce_packer``
     - Code concatenation, 128-bit word writes, length and overflow.
   * - ``dce_buffer``
     - Slot pointer, raw and compressed memories, decision.
   * - ``dce_output``
     - Output beats, ``m_axis_tkeep`` and ``m_axis_tuser``.
   * - ``dce_regs``
     - AXI4-Lite slave and configuration (cfg_clk); counters, command pulse
       and table access (core_clk).
   * - wrappers
     - One per memory kind, and ``clock_gate`` for the ICG cell.

The plain one-cycle select, written straight from the rules above, is kept
in the testbench as ``dce_select_ref``. The closing form must give the same
carry and tokens in every cycle; a formal proof of the two units and the
testbench's exact-stream check hold them together.

Memories
~~~~~~~~

.. list-table::
   :header-rows: 1

   * - Role
     - Count
     - Macro
     - Size (um)
     - Ports
   * - hash banks
     - 8
     - fakeregfile_128x64
     - 8.36 x 33.6
     - 1R1W
   * - history banks
     - 8
     - fakeregfile_64x64
     - 8.36 x 28.0
     - 1R1W, bit mask
   * - literal tables
     - 4
     - fakeram7_256x32
     - 8.36 x 42.0
     - 1RW
   * - raw data, two slots
     - 2
     - fakeram_256x128
     - 16.72 x 84.0
     - 1RW
   * - compressed stream, two slots
     - 2
     - fakeram_256x128
     - 16.72 x 84.0
     - 1RW

All signal pins are on the macros' west edge on M4, and every macro has only
a typical Liberty view, so their timing carries a 10% derate and every figure
that rests on it is an estimate. Our simulation models read X when a read
meets a write to the same address at the same edge. The design never does
that: the hash lookup drops such lanes and the slot read refuses such
requests.

Clocks and resets
~~~~~~~~~~~~~~~~~

cfg_clk is divided from core_clk at the chip top and arrives on its own port.
The constraints create it as a clock generated from the core_clk port,
divided by two, so that the crossings between the domains are timed as
ordinary paths with one core_clk period. Nothing in the block is
asynchronous, and there is no synchronizer.

Timing alone does not make a crossing correct, because cfg_clk samples only
every second core_clk edge. The counters (and ERROR in revision A1)
therefore sit on core_clk and are read as stable values, and commands cross
as a toggle that becomes a single core_clk pulse (interface, *Commands to
the core*). The cfg_clk registers read by the core (ENABLE, THRESHOLD,
TABLE_SEL, FAR_LITERALS, the command fields) change only at cfg_clk edges
and are used directly.

Each reset port is sampled by a reset register at its pin, and every unit
takes the registered reset. A port drives besides only the handshake flops
of its own interface (``s_axis_tready`` for ``core_rst_n``; the three
AXI4-Lite readies, ``s_axil_bvalid`` and ``s_axil_rvalid`` for
``cfg_rst_n``), whose next state is the port ANDed with the unit's own, so
they fall at the edge that first samples the port low, together with the
reset register. Every handshake output comes straight from a flop, and no
input port reaches an output port through logic: chip integration can time
every port against its own clock alone. The flow checks this on the
synthesized netlist (``make check-port-paths``). The cfg side reads the
registered core reset directly, as one more crossing of one core_clk
period, to fail a table access that a core reset meets (interface,
*Commands to the core*).

Clock gates are instances of ``clock_gate`` (ICGx1_ASAP7_75t_R) with
``scan_en`` on the test enable. They gate the compare slots' state, the
configuration registers and the counters.

Floorplan
~~~~~~~~~

Data flows west to east in four bands, in the order of the pipeline. The
hash lanes sit at the west edge beside the input pins, with the eight hash
banks in rows along the north and south core edges. The compare slots and
the crossbar come next, with the eight history banks in rows along the north
and south edges. Select and encode follow, with the four literal tables. The
packer, the slot memories and the output register end at the east edge.

Macros sit at the core edge and alternate R0 and MY, so that pairs
face a shared pin channel, and the middle band is left to logic. The 84 um
slot memories cannot stack two high in a core of this height, so they stand
in one row across the east band, with the output logic between them and the
east pins. Every macro pin is on its west edge on M4, so each macro faces
the logic that drives it.

Pins follow the port table: ``s_axis_*`` and ``core_rst_n`` on the west edge,
``m_axis_*`` on the east edge, and ``s_axil_*``, ``cfg_rst_n``, the clocks
and scan on the north edge with the clocks in the middle. The outline is a
rectangle about twice as wide as it is high, at 50% utilization.

The core is sized from the placed area, not the synthesized one, because
scan, the clock trees, repair and the hold buffers on the macros' 3,000 or so
inputs add 8 to 24% to the cell area (about five delay cells on each macro
input at the fast corner, where the typical-only macro views ask for 50 ps of
hold). The sizes are derived in *Size and area* below.

Routing uses M2 to M7. M8 and M9 belong to the chip's grid.

Size and area
~~~~~~~~~~~~~

The hand-off sheet estimated about 50,000 cells. The slot count was set
after the first synthesis, at 4 slots, gave 29,646 cells. Six slots, the
largest count the plan accepts, give 36,011 synthesized cells (24 macros
included), and each slot with its share of the crossbar costs about 2,700
cells. The routed design at six slots has 39,817 cells (run ``route-4``),
since scan, the clock trees, repair and hold buffers add about 4,000. The
planned size is therefore corrected to about 40,000 cells. Nothing is padded
to reach the first estimate and no function is cut (*Slot count* in the run
records gives the derivation).

The first core was sized from that synthesis, with the growth to come
estimated:

.. list-table::
   :header-rows: 1

   * - Part
     - Area (um2)
   * - standard cells after synthesis
     - 4,206
   * - scan flops, 3,971 x 0.073 (SDFHx1 over DFFHQNx1)
     - 290
   * - clock tree and timing repair, 20%
     - 841
   * - hold buffers, about 2,500 macro inputs x 3 x 0.073
     - 550
   * - taps and end caps
     - 191
   * - macros
     - 11,142
   * - total
     - 17,220

That core, 263.52 x 131.76 um, came out at 47.6% once routed. At RTL freeze
the outline was derived again from the as-built area of the routed design
(run ``route-4``): 16,530 um2 of cells, taps and macros, which at 50% asks
for 33,060 um2 of core. The core is 257.04 x 129.60 um (33,312 um2, 49.6%),
about 2:1, with a 2.16 um margin to the die on every side, so the die is
261.36 x 133.92 um (35,001 um2). Both core sides are whole multiples of
2.16 um, so they fall on the row (0.27 um) and M4 track (0.048 um) grids.
The outline leaves about 1.3% of growth in as-built area, so repair must
not add area freely. The macros take 33% of the core. The hash and history
rows are 33.6 and 28.0 um high, which leaves a middle band of 62 um between
the hash rows and 74 um between the history rows for the lane and slot
logic. The slot memories stand with their blank west edge about 10 um from
the blank east edge of the literal tables, and the output band east of them
is 27 um wide.

Macros in the north rows stand one M4 track step (16 nm) below the core
top, so that their pins fall on the M4 tracks.

Clock trees
~~~~~~~~~~~

Both trees are built from the north, where the clock pins are. The SRAM clock
pins are taken off the macro tree and hung on the register tree after it is
built, at a point that clocks each macro a little ahead of the flops that
launch into it where setup allows, so that macro inputs need fewer hold
buffers. cfg_clk's tree is matched to core_clk's latency at the registers
that cross between the two, since those paths are timed with one core_clk
period.

Power
~~~~~

The grid has M1 and M2 rails, M5 and M6 straps over the whole core and
across the macros (whose supply pins are on M4), and M7 straps that are the
block's supply pins. For the static drop the macros are taken at 2.5 mW each
(64x64, 128x64, 256x32) and 4 mW each (256x128), 66 mW together, with the
logic's own power from the workload on top. The drop limit is 3% of the
supply on each rail, measured from the M7 pins.

Test
~~~~

Every flop is a scan flop. Synthesis maps flops to DFFHQNx1, and the flow
swaps them to SDFHx1 and stitches 16 chains by location: chains 0 to 14 on
core_clk and chain 15 on cfg_clk, so no chain mixes clocks. The scan ports
stand in the RTL (``scan_out`` driven low) and the flow rewires them. Clock
gates take ``scan_en`` on their test enable, so every flop shifts. Shift runs
at 100 MHz on both clock ports, in phase.

Vt mix
~~~~~~

Synthesis uses RVT and LVT, and SLVT only where timing repair needs it, at
most 25% of cells, for the die's leakage budget.

ECO provision
~~~~~~~~~~~~~

Bit 8 of CTRL holds FAR_LITERALS in revision B (*Far literals*) and reads
as zero in revision A. Revision B is made on the routed revision A database
with spare cells, so its RTL change is written as overrides at the inputs of
existing registers, computed from register outputs, and every other register
and net keeps its revision A name and logic. Select already knows at a
match's start whether it is exactly four bytes long, because every slot
compares eight bytes (the beat and the next), and the SPILL carry already
holds a far match's lanes of the next beat, so the carry needs no new code.
Revision B adds two flops and changes the next state of six:

.. list-table::
   :header-rows: 1
   :widths: 28 12 60

   * - Register
     - Clock
     - Next state in revision B
   * - ``u_regs.far_literals`` (new)
     - cfg_clk
     - CTRL bit 8 at the edge that starts a CTRL write, 0 at cfg reset. It
       is clocked by cfg_clk itself, with its own enable, to suit a spare
       flop on that leaf.
   * - ``u_select.far_block`` (new)
     - core_clk
     - ``far_literals`` when select takes a first beat (``sel_valid`` and
       ``sel_first``), 0 at core reset.
   * - ``u_select.tok_kind0[1:0]``
     - core_clk
     - 1 (literal) where revision A loads a far token, else as in
       revision A.
   * - ``u_select.tok_lit[3:1]``
     - core_clk
     - Revision A's next state, with the lanes of a far token or a far
       start set.
   * - ``u_regs.rdata[8]``
     - cfg_clk
     - ``far_literals`` when a CTRL read loads it, else as in revision A.

A far token is one that revision A loads with ``tok_kind0`` = 2 (match),
``tok_length`` = 4 and ``tok_distance`` above 256 while ``far_block`` is
set. Its lanes are 1 to n-1 when the registered carry is SPILL n, and 1 to 3
otherwise. A far start is a beat (``sel_valid``, registered carry not OPEN,
``far_block`` set) for which revision A's next carry is SPILL n, s with slot
s at start lane n (p0 bits 1:0) and a distance above 256, and it sets lanes
n to 3. The carry, the slot releases, ``tok_length`` and ``tok_distance``
stay as in revision A, since encode reads length and distance only for a
match.

Spare gates (NAND, NOR, inverters, multiplexers; inputs tied, dont_touch) are
placed in clusters around select after global placement. Spare SDFHx1 flops
are left without dont_touch, since that stops the tree builder. Eight
stand beside select on a core_clk leaf, and four beside ``dce_regs`` on a
cfg_clk leaf, where revision B's control bit lives.

Revision A1 sets STATUS bit 3, ERROR, when a block is discarded (interface,
*Status* and *Counters*). It is made on revision A's base layers with these
spare cells, and only the metal and via layers change, so every cell keeps
its place and orientation, fillers and taps included. Revision B does not
contain it, and its STATUS bit 3 reads 0. Revision A1 adds one flop and
changes the next state of one bit:

.. list-table::
   :header-rows: 1
   :widths: 28 12 60

   * - Register
     - Clock
     - Next state in revision A1
   * - ``u_regs.u_core.status_error`` (new)
     - core_clk
     - 0 at core reset, else 1 when ``framing_error`` or ``length_error``
       is high, else 0 when the clear command pulses
       (``clear_counters``), else held.
   * - ``u_regs.rdata[3]``
     - cfg_clk
     - ``status_error`` when a STATUS register read loads it, else as in
       revision A.

The read address register (``ar_addr``) takes the next read while a table
read is pending, so a table answer can load ``rdata`` while the held address
is STATUS. That answer carries the entry unchanged, and a cfg reset still
loads 0, because ERROR enters only the STATUS register value. In the layout
``status_error`` is the spare flop ``spare_flop_core0``, which keeps its
name, so the equivalence checks match it by function.

Speed grade at 1 GHz
~~~~~~~~~~~~~~~~~~~~

The speed grade ``dce_1ghz`` has revision A's function, cycle for cycle at
every port, revision A's outline, pin places and supply pins, and runs
core_clk at 1.000 ns and cfg_clk at 2.000 ns, still divided by two at the
chip top and in phase with it. Scan shift stays at 10 ns on both ports. The
uncertainty, the derates, the corners, the external port delays (400 ps in
and 560 ps out on the DMA and write-buffer ports, 1,000 ps each way on
AXI4-Lite), the drop limit of 3% per rail and the reset lengths (which count
cycles) are revision A's. Revisions A, B and A1 keep their inputs byte for
byte; the grade is built from a patch to a copy of the frozen tree, with its
own constraints (``constraints/dce_1ghz_func.sdc``), synthesis settings and
build folder, and sign-off configuration ``signoff/dce_1ghz.toml``.

The budgets follow from the period:

.. list-table::
   :header-rows: 1
   :widths: 40 20 40

   * - Path
     - Budget
     - Derivation
   * - core_clk register to register
     - 970 ps
     - 1,000 ps less 30 ps setup uncertainty
   * - cfg_clk register to register
     - 1,935 ps
     - 2,000 ps less 65 ps
   * - crossings between the two clocks
     - one core_clk period
     - less the capturing clock's setup uncertainty
   * - DMA inputs (``s_axis_*``, ``core_rst_n``) to registers
     - 570 ps
     - 1,000 less 400 external, less 30
   * - registers to ``s_axis_tready`` and ``m_axis_*``
     - 410 ps
     - 1,000 less 560 external, less 30
   * - AXI4-Lite, each way
     - 935 ps
     - 2,000 less 1,000 external, less 65

Port budgets count from the registers' mean clock arrival, as in revision A.
The internal share of every core_clk port path is 111 ps smaller than
revision A's, the whole period change.

The SRAM power estimates for the static drop are scaled by 10/9 for the
frequency and rounded up: 2.78 mW for each 64x64, 128x64 and 256x32 macro
and 4.45 mW for each 256x128. SLVT may take up to 25% of the cells, as in
revision A, and the grade's leakage is reported beside revision A's from the
same workload.

The grade's pins take revision A's positions, layers and sizes from a pin
table generated from revision A's routed database (``grade/pin_table.py``,
``make pin-table``); the pin placer is not run. The M7 supply pins come from
the same grid on the same outline. ``dce_select`` must keep revision A's ports
and their cycles, since the select proof and the plain-select comparison
connect to it; the grade leaves it as it is.

The grade's changes to the RTL, each cycle-equivalent at every port, are in
``grade/g1ghz.patch``, which also points the copy's ``design.json`` at the
grade's clocks and constraints:

.. list-table::
   :header-rows: 1
   :widths: 28 72

   * - Unit
     - Change
   * - ``dce_hash``
     - Each of the eight banks has its own copy of the sweep flag
       (``g_bank[b].sweep_copy``), which follows the input stage's rule (set
       by core reset, cleared after the last bucket) and so equals the
       input stage's flag at every edge. Each copy drives only its bank's
       write port. The copies are kept, and each reads its own output, so
       synthesis does not merge them. The input stage's ``sweep_we`` output,
       which nothing else read, goes.

Compact derivative
~~~~~~~~~~~~~~~~~~

The compact derivative ``dce_compact`` is revision A in a smaller die, for a
controller that gives each of its four encoders less area. Its function, RTL,
synthesized netlist, clocks, modes, constraints (``constraints/dce_func.sdc``
and ``constraints/dce_shift.sdc``), port budgets, corners and limits are
revision A's, and so is every budget in this document. Only the outline, the
macro arrangement and the pin places change. Its flow copies revision A's
synthesized netlist (``make compact-netlist``) and lays it out in a build
folder of its own with the flow's scripts and the derivative's overlays
(``compact/``). Revisions A, B, A1 and the grade keep their inputs byte for
byte.

The outline is set at about 65% utilization of revision A's as-built area of
16,530 um2, which asks for a core of about 25,400 um2. We take a core of
231.12 x 110.16 um (25,460 um2, 2.10:1) and a die of 235.44 x 114.48 um
(26,953 um2) with the 2.16 um ring, under the die goal of 27,000 um2 and 77%
of revision A's die. The height is a multiple of 2.16 um and the width of
0.432 um, so both fall on whole rows, sites and M4 and M5 tracks. The area
splits as follows on the floorplan (``make compact-maps`` on the floorplan
database):

.. list-table::
   :header-rows: 1
   :widths: 60 20 20

   * - Part
     - Area (um2)
     - Share of core
   * - macros
     - 11,142
     - 43.8%
   * - keep-outs (2 um around every macro, no rows)
     - 3,054
     - 12.0%
   * - standard-cell rows
     - 11,264
     - 44.2%
   * - of the rows, inside the eight macro channels that carry pins
     - about 2,780
     -
   * - logic and taps at placement (trial, ``compact-1``)
     - 4,733
     - 42% of the rows

The rows outside the channels are about 8,480 um2, so the logic stands
there at about 56% before the trees and hold buffers, against about 34% of
the free core in revision A.

Width budget
^^^^^^^^^^^^

The macros fix the width. The 16 small banks stand in north and south rows
and the four 84 um slot memories one high, as in revision A, so the macros
take 150.48 um of the core's width (4 x 8.36 um of hash banks, 4 x 8.36 um of
history banks, 2 x 8.36 um of literal tables and 4 x 16.72 um of slot
memories). That leaves 80.64 um for seven shared channels, the keep-outs
between the literal tables and the slot memories, and any band for logic.

Each channel faces two pin edges in each row, and every net of those pins
leaves the channel at its mouth toward the logic band, so the mouth carries
all of them. A channel of width w offers vertical tracks on M3 (0.036 um
pitch), M5 (0.048 um) and M7 (0.064 um). The supply straps take about 6% of
M5 (a pair of 0.12 um straps every 5.4 um) and 12% of M7 (a pair of
0.544 um straps every 10.8 um), so the channel has 27.8 + 19.6 + 13.7 =
61.1 tracks per um, and the global router counts 75% of them (its 0.25
adjustment), 45.8 nets per um. The tracks over the macros, M5 and M7 above
16.72 um of macro on each channel, are kept as the reserve and not counted.

.. list-table::
   :header-rows: 1
   :widths: 26 18 18 18 20

   * - Channel
     - Pins per edge
     - Nets at the mouth
     - Width needed (um)
     - Width taken (um)
   * - hash banks (2)
     - 210
     - 420
     - 9.2
     - 9.5
   * - history banks (2)
     - 208
     - 416
     - 9.1
     - 9.5
   * - literal tables (1)
     - 75
     - 150
     - 3.3
     - 5.0
   * - slot memories (2)
     - 267
     - 534
     - 11.7
     - 12.0

The literal tables' channel takes 5.0 um rather than 3.3 um, so that its
two 2 um keep-outs do not close it. The seven channels take 67.0 um, and the
remaining 13.64 um opens between the literal tables and the slot memories,
whose blank edges face each other. That gap joins the middle band to the
strip above the slot memories. There is no output band east of the slot
memories, because the last of them stands flush with the core's east edge,
and the packer, the output register and the register file sit in the
26.16 um strip above them, with the east pins. At 2:1 the same core area
leaves about 6 um less width, and a narrower outline than 2:1 leaves too little
for the slot channels.

The logic bands are 42.96 um high between the hash rows, about 54 um between
the history rows, 26.16 um between the literal tables and 26.16 um above the slot
memories. The flow's placement density of 0.60, the soft blockages over the
channels and the absence of cell padding were kept after the trial, whose
density map showed no tile of the middle band over 71% and the channels at
2 to 11% (``runs/compact.rst``).

Pins
^^^^

Every pin stays on revision A's edge and layer and in revision A's order
along that edge, so the chip's buses keep their order. The pin table
(``compact/scripts/pins.tcl``) is generated from revision A's routed
database by ``compact/pin_table.py`` (``make compact-pin-table``) and
committed. The north and west pins keep their offsets from the middle of
their edge, scaled by the ratio of the edges (0.901 on the north edge,
0.855 on the west edge), so the clocks stay in the middle of the north edge
(core_clk at 126.62 um and cfg_clk at 123.17 um of 235.44 um, against 140.59
and 136.75 um of 261.36 um in revision A) and the west pins stay between the
hash rows (40.9 to 64.7 um). The east pins are spread in their order over
89.0 to 111.0 um, above the slot memories. Each pin then moves to the
nearest track of its layer, at least two tracks from its neighbour. The
supply pins are the M7 straps of revision A's grid at its pitch of 10.8 um,
across the die.

Clocks, hold and power
^^^^^^^^^^^^^^^^^^^^^^

The trees are built by revision A's script, so cfg_clk's alignment chain and
the SRAM clock hookup follow the derivative's own insertion delays. Hold is
met at FF in both modes with delay cells inside the outline, as in
revision A, and the spare clusters stand around select. Scan is stitched by
location into the same 16 chains and ports.

The macros' power and the grid are revision A's, so the static drop should
come out near revision A's 2.49%. The same estimate on both placed databases
(``make compact-ir-estimate``, estimated cell power and the SRAM estimates,
every M7 strap a source) gives 2.00% on the derivative against 2.49% on
revision A, since the shorter straps feed the same current.

Low-power revision
~~~~~~~~~~~~~~~~~~

The low-power revision ``dce_lp`` is revision A with a clock gate in front of
each of the 40 macro clock pins. Its function at every port, cycle for cycle,
its clocks, modes, constraints, outline, pins and supply pins are revision
A's. Each gate is opened by exactly the enable of the port it clocks, so a
macro sees a clock edge only in a cycle in which that port reads or writes.
The goal is at most 140 mW at TT on the bench's workload, with revision A's
SRAM estimates, against revision A's 179.2 mW.

Where the power goes
^^^^^^^^^^^^^^^^^^^^

Release 1.2's sign-off power run of revision A splits as follows (``make
lp-duty`` on that run's power folder):

.. list-table::
   :header-rows: 1
   :widths: 60 20 20

   * - Part
     - mW
     - Share
   * - standard cells, internal and switching
     - 12.37
     - 6.9%
   * - clock gates of the logic (25 ICG cells)
     - 0.02
     - 0.0%
   * - macro clock hookup buffers (24 BUFx8)
     - 0.53
     - 0.3%
   * - macro views, internal power on the clock pins
     - 96.85
     - 54.1%
   * - macro views, other pins and their output nets
     - 0.27
     - 0.1%
   * - leakage, cells (0.03) and macro views (3.09)
     - 3.12
     - 1.7%
   * - SRAM estimates, added per instance
     - 66.00
     - 36.8%
   * - total
     - 179.15
     -

Every macro view charges 1.345 pJ of internal energy to a clock pin on each
edge, rising and falling, whether or not the port is enabled. At 900 MHz a
clock pin therefore costs 2.42 mW, and the 16 register files (two clock pins
each) and 8 RAMs (one each) spend 96.85 mW on their 40 clock pins, more than
half of the block. The SRAM estimates do not follow the clock, and the rest
of the macro views is small, so the clock pins are the part that gating can
take away.

Gates and enables
^^^^^^^^^^^^^^^^^

Each clock pin has a gate of its own, opened by that port's enable. The duty
below is the share of the workload's core_clk cycles in which the enable is
high:

.. list-table::
   :header-rows: 1
   :widths: 20 26 42 12

   * - Clock pin
     - Gate enable
     - Duty of instances 0 to 7 (%)
     - Mean (%)
   * - hash bank ``rclk``
     - ``re``
     - 31.4, 18.8, 19.1, 19.9, 17.9, 19.5, 19.9, 19.4
     - 20.7
   * - hash bank ``wclk``
     - a register per bank, equal to ``we`` at every edge
     - 31.9, 19.3, 19.6, 20.4, 18.4, 20.1, 20.4, 20.0
     - 21.3
   * - history bank ``rclk``
     - ``re``
     - 26.1, 27.4, 28.1, 26.7, 25.8, 26.9, 27.6, 26.7
     - 26.9
   * - history bank ``wclk``
     - ``we``
     - 10.6 in every bank
     - 10.6
   * - literal table ``clk``
     - ``ce``
     - 37.0, 36.0, 36.8, 37.1
     - 36.7
   * - slot memory ``clk``
     - ``ce``
     - raw 12.7 and 10.6, compressed 10.6 and 8.2 (slots 0 and 1)
     - 10.5
   * - all 40 pins
     -
     -
     - 20.6

The duties come from the activity that release 1.2's power run annotated:
the simulation of the routed netlist on ``+test=workload``, 24,225 core_clk
cycles at 1.111 ns, which gives every pin the share of time it is high. In
that zero-delay simulation the enables change only at core_clk edges, so the
share of time equals the share of cycles. ``make lp-duty`` prints the table
per instance.

Expected power
^^^^^^^^^^^^^^

A gated clock pin toggles only in the cycles in which its gate is open, so
it costs its duty times 2.42 mW. The hookup buffers stay in front of the
gates (*Clock hookup* below) and now drive the gates' clock inputs instead
of the macro pins. From release 1.2's run (``make lp-duty``):

.. list-table::
   :header-rows: 1
   :widths: 75 25

   * - Part
     - mW
   * - revision A, release 1.2
     - 179.15
   * - less the clock pins at every edge
     - -96.85
   * - the clock pins at their duty
     - 19.97
   * - less the hookup nets to the macro pins
     - -0.44
   * - the hookup nets to the gates' clock inputs (40 x 2.3 fF)
     - 0.05
   * - 40 gates, ICGx4_ASAP7_75t_L at TT: internal 0.05, gated nets 0.09
     - 0.14
   * - expected
     - 102.0

The gates' figure comes from the ICG's TT Liberty: its internal energy per
cycle, open and closed, weighted by the duty, the switching of its 25.6 fF
net at the duty, and its leakage. OpenSTA gives 0.13 mW for the same 40
gates and activities. The estimate leaves out the eight hash write
registers and the enable wires to the gates. The expected 102.0 mW is
38 mW under the goal and below the plan's 120 to 135 mW, which would need a
mean duty of 39 to 55%, where the workload gives 20.6%. The signed-off
figure comes from the revision's own sign-off run. On that run ``make
lp-duty`` fails unless every gated pin is clocked in its enable's share of
cycles, within 0.1%.

Gate sizing
^^^^^^^^^^^

Each gate drives exactly one macro clock pin, 25 fF in every macro view,
plus its wire. Delay (to the rising output, the macros' active edge) and
slew (the worse of rise and fall) at SS from the kit's Liberty, with 55 ps
of slew at the gate's clock input, the slowest tap of revision A's hookup at
SS (``make lp-gate-budget``):

.. list-table::
   :header-rows: 1
   :widths: 36 16 16 16 16

   * - Gate
     - Delay, 5 fF (ps)
     - Delay, 10 fF (ps)
     - Slew, 5 fF (ps)
     - Slew, 10 fF (ps)
   * - ICGx1_ASAP7_75t_R
     - 218
     - 250
     - 427
     - 498
   * - ICGx2_ASAP7_75t_R
     - 127
     - 143
     - 217
     - 252
   * - ICGx3_ASAP7_75t_R
     - 100
     - 111
     - 148
     - 171
   * - ICGx4_ASAP7_75t_R
     - 88
     - 96
     - 113
     - 131
   * - ICGx5_ASAP7_75t_R
     - 82
     - 89
     - 94
     - 108
   * - ICGx1_ASAP7_75t_L
     - 170
     - 195
     - 348
     - 406
   * - ICGx2_ASAP7_75t_L
     - 98
     - 111
     - 177
     - 206
   * - ICGx3_ASAP7_75t_L
     - 76
     - 85
     - 121
     - 140
   * - ICGx4_ASAP7_75t_L
     - 67
     - 73
     - 92
     - 107
   * - ICGx5_ASAP7_75t_L
     - 63
     - 68
     - 77
     - 89
   * - ICGx1_ASAP7_75t_R and BUFx8_ASAP7_75t_L
     - 87
     - 91
     - 53
     - 60

We take ICGx4_ASAP7_75t_L for all 40 gates. ICGx1, the cell behind
``clock_gate``, cannot drive a macro clock pin: its slew is 427 to 498 ps
against the kit's limit of 320 ps, and still 365 ps with the 0.6 fF of wire
of a gate beside the pin. ICGx4_ASAP7_75t_L keeps the slew at 92 to 107 ps,
a third of the limit and well under the macro views' own 0.227 ns (in their
20 to 80% thresholds, 303 ps in the kit's 10 to 90%). ICGx4_ASAP7_75t_R is
21 to 22 ps slower, and every RVT gate needs 79 ps of enable setup where
the LVT ones need 58 ps. ICGx1 with revision A's BUFx8 behind it is 17 to
21 ps slower and puts two cells on every pin, and ICGx5_ASAP7_75t_L gains
only 4 to 6 ps. LVT is the clock tree's own flavour (the tree builder uses
BUFx4, BUFx8 and BUFx12f in LVT), and the 40 gates leak 0.18 uW at TT.
The flow keeps every ICG cell out of repair, so the size is set when the
hookup places the gates (the wrappers' ``clock_gate`` instances, swapped to
ICGx4_ASAP7_75t_L), while the logic's gates stay ICGx1_ASAP7_75t_R.

Behind the hookup buffer, whose output slew is 15 to 18 ps, the same gate
takes 54 to 67 ps and gives 79 to 106 ps of slew (0.6 to 10 fF). At TT it
takes 42 to 50 ps with 52 to 69 ps of slew at 40 ps of input slew. At the
macro pin, timing reports give the slew in the macro view's 20 to 80%
thresholds, three quarters of these figures.

Enable budget
^^^^^^^^^^^^^

The gate samples its enable at its own clock pin, which sees the clock one
gate delay before the macro does, and it needs 54.6 ps of setup from ENA to
CLK at SS (65 ps of enable slew, 18 ps of clock slew behind the hookup
buffer) where the macro needs 50 ps. Against revision A's enable pin at the
macro, a gate's enable therefore loses the gate's delay on the early
capture clock (0.95 x 66.8 ps at 10 fF) and 4.6 ps of setup, 68 ps in all.
Revision A's worst enable slacks come from release 1.2's routed database
and SS parasitics, timed again in OpenSTA with the functional constraints
and sign-off's SS libraries:

.. list-table::
   :header-rows: 1
   :widths: 30 35 35

   * - Enable
     - Revision A, at the macro pin (ps)
     - Expected at the gate (ps)
   * - hash read, ``re``
     - 153.8
     - 86
   * - literal tables, ``ce``
     - 181.4
     - 113
   * - history read, ``re``
     - 242.0
     - 174
   * - slot memories, ``ce``
     - 440.0
     - 372
   * - history write, ``we``
     - 532.6
     - 464
   * - hash write, register per bank
     - 442.0 (``we``)
     - register to gate

The hash write gates take their enable straight from a register per bank,
so their path starts at a flop. At the trial's global route (``lp-2``) every
gate enable kept at least 73 ps at SS (history read), the literal tables
92 ps and the hash read gates 121 ps, and the write flags about 800 ps.

Clock hookup
^^^^^^^^^^^^

The flow's hookup first connects each macro as in revision A: a BUFx8 beside
the macro's clock pins, fed from the register tree's tap that gives the
macro the early clock its inputs need for hold (*Clock trees*). The gates
then stand where the macro pins met that buffer: each gate beside its pin,
its clock input on the buffer's net, so a register file's buffer drives two
gates and a RAM's one. The gates are clock-tree cells, kept off the tree
builder like the macro pins in revision A, and their output nets are clock
nets.

Since the gate now lies between the buffer and the pin, the buffer's tap
moves up the tree by the gate's delay, so that each macro keeps its clock
arrival, less what the buffer gains on its lighter load (2.1 fF gate inputs
instead of 25 fF pins). At SS, with 55 ps at the tap, buffer and gate
together take 37 to 49 ps longer than revision A's buffer alone on a RAM
and 23 to 35 ps longer on a register file (0.6 to 10 fF on the gated net),
where revision A's buffer takes 53 ps on one pin and 69 ps on two (``make
lp-gate-budget``). The taps move up by these amounts. In release 1.2's
database, timed again as above, the buffers took 46 to 52 ps and 61 to
69 ps at their own taps (24 to 55 ps of slew), with sign-off's derates.

The hookup looks for the new tap within revision A's reach of 60 um. A
tap further away gives a clock wire that the clock-tree stage's placement
estimate takes as short: with a reach of 120 um (trial ``lp-1``) the
macros came up to 131 ps later than revision A's at global route, and hold
at a history bank's read address missed. With 60 um (``lp-2``) not every
buffer finds a tap early enough, and at global route the macros' clocks
arrive up to 30 ps later than revision A's at the hash banks, up to 62 ps
at the literal tables and up to 77 ps at the history banks, with 62 to 66
ps of slew at SS on every gated pin.
