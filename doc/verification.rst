Verification
============

The encoder's output depends on every arbitration rule, so we check it bit
for bit and cycle for cycle against a model, and separately check that every
packet decodes back to its block.

Model
-----

``model/dce_model.py`` is a cycle-accurate model of the whole block, written
from the specification and the interface document before the RTL. It steps
one core_clk cycle at a time and gives every output port, or "unknown" until
both resets have acted. ``model/deflate.py`` holds the codes and a decoder.
``make model-check`` drives a few blocks through the model and decodes every
compressed packet with both our decoder and zlib's inflater, with DEFLATE's
fixed literal codes loaded.

Testbench
---------

``tests/cases/scenarios.py`` describes each run at the cycle level: a DMA
source that can pause, an AXI4-Lite master and the reset drivers. ``make
vectors`` runs them through the model and writes the input and expected
output of every cycle to ``tests/cases/vectors``. The testbench
(``tb/dce_tb.sv``) replays a run on the design and compares every output in
every cycle. On top of that it has checks of its own taken from the
documents: its own decoder for every compressed packet against the delta it
saw on the input, RAW packets against the new data, a latency of exactly 18
cycles, no packet for a discarded block, reset gating of the handshakes and
the AXI4-Lite valid/ready rules. For every command it works out the start
edge from the handshakes and checks the answer edge, and it requires SLVERR
for a table access during which the registered core reset is low at a
cfg_clk edge. STATUS is judged against the cycle that the read samples.

.. list-table::
   :header-rows: 1
   :widths: 18 10 72

   * - Run
     - Cycles
     - Content
   * - ``workload``
     - 24,226
     - 20 back-to-back blocks of mixed data (sparse deltas, text, zero
       pages, incompressible), epoch wrap. Prints both figures and gives the
       activity for power.
   * - ``incompressible``
     - 16,254
     - RAW by overflow, compressed lengths of exactly 4,096 to 4,098 bytes,
       THRESHOLD at the length and one below, written on both sides of the
       deciding edge, and 0.
   * - ``first_writes``
     - 8,856
     - Prior version all zero (text, records, logs, zero and half-random
       pages).
   * - ``tables``
     - 14,966
     - Table reads of all four copies, registers, unmapped addresses, write
       and read together, ENABLE cleared mid-block, table accesses through
       every cycle of a block's tail, a second prefix-free literal table.
   * - ``framing``
     - 8,944
     - Early tlast at beats 0, 1, 4 and 1,022, missing tlast with 1-beat and
       40-beat tails, good blocks after each.
   * - ``gaps``
     - 9,548
     - Source pauses of 1 to 5 cycles, every other beat, around the first
       and last beats, 150 cycles mid-block.
   * - ``resets``
     - 18,696
     - Each reset at its minimum length: core reset alone mid-block, before
       a packet, during a RAW packet, during the sweep and at a block's
       first beat, with the rest of the block resent and discarded; cfg
       reset alone mid-block; both together and staggered
       by a cfg_clk cycle either way; a cfg reset pulse between cfg_clk
       edges; a beat and an AXI4-Lite access in the first cycle after each
       reset.
   * - ``reset_commands``
     - 10,400
     - cfg reset at each cfg_clk edge of a table write, table read and
       clear, core reset at each cycle of the three, both together, each
       at its minimum length. Each reset alone after an odd and an even
       number of commands, with blocks streaming and with the core idle,
       then counters and table entries read back (R1).
   * - ``reset_edges``
     - 30,406
     - Table read and write with ``core_rst_n`` first sampled low from one
       edge before the start to four after (R2). Beats and AW, W and AR
       transfers at the first low sample, one edge later and the first
       edge after the reset, responses at the first low sample with ready
       high and low, a CTRL write that starts at that edge (R3). A core
       reset of minimum length in each cycle of a good block's tail, from
       one to 18 cycles after its last beat, one block for each. STATUS
       sampled at the first low sample, one and two edges later, and in
       the last cycle of the sweep and the first after it.
   * - ``counters``
     - 16,412
     - Events on both cfg_clk phases for all four counters, clears meeting
       events, reads at event edges. A core reset against each counter's
       event: c one edge before the count, at n+17 for a compressed and a
       RAW block, and at a one-beat block's tlast beat and an over-length
       block's 1,024th beat, with the counter read in the sweep and after
       the next block of its kind.
   * - ``matches``
     - 11,750
     - DR2 chain of back-to-back blocks, 258-byte matches, matches to the
       block end, every start and end lane, every length and distance code,
       4-byte matches farther than 256 bytes.
   * - ``conflicts``
     - 8,450
     - All-zero page (hash bucket busy every beat), crossbar conflicts
       against a committed match, short distances, slot pressure.

The macro models of the two register files stop the run with an error when
a read meets a write to the same row at the same edge, which the macros do
not define. Both rules that avoid it are exercised: with the hash lookup's
bucket-busy rule removed, ``counters``, ``matches``, ``conflicts`` and others
fail on the hash banks, and with the history read refusal removed, ``gaps``
fails on the history banks (each tried once in a scratch copy).

Every run starts from an unknown state and applies both resets at their
minimum length before any output is compared.

Select
------

``tb/dce_select_ref.sv`` is the plain select, written straight from the
rules as one lane walk. ``make select-proof`` proves with SymbiYosys (abc
pdr, unbounded) that the closing form in ``rtl/dce_select.sv`` gives the same
tokens, releases and carry in every cycle after reset, for every input and
for 3, 4, 5 and 6 slots. The testbench's exact-stream check compares the
whole design on top of that.

Mutants and coverage
--------------------

The sign-off command draws mutants over the RTL and checks that the runs
catch them, and measures line and branch coverage over all runs. Both run in
CI (``make function``). Their latest figures are in the README.

Two mutants survived the first draws. One loaded TABLE_SEL on a write to
any register, which the tables run missed because it never read TABLE_SEL
back after writing elsewhere; the run now does, and catches it. The other
(``rst_n`` stuck at 1 on ``xb_ask``, in slot 1, although the tool's text
names the reset net after slot 0) changes nothing that an output can see.
``xb_ask`` only enables the clock of the slot's word registers, and those
words reach a match vector only through ``cmp_good``. That flag is reset and
is set only by a read that the history granted, and such a read loads the
words in both designs. The mutant also loads them when a reset meets a
pending read, but nothing uses them before the next granted read overwrites
them. The only branch not covered is the else arm at ``rtl/dce_encode.sv``
line 194.

The tool's prover did not settle the ``xb_ask`` mutant within its time, so
``make mutant-proof`` proves it with SymbiYosys (abc pdr, unbounded). The
mutant is built from ``rtl/dce_compare_slot.sv`` by the patch in
``tb/formal``, which stops the run if the lines around the mutation change.
The miter runs the slot and its mutant side by side on one history from a
common state, and asserts that the read requests, ``busy``, ``p0``,
``distance`` and the match vector agree in every cycle. The history's bank
data, the other slots' requests and the age order are left free, and so is
the clock, which passes through the clock-gate cell's model. The slot alone
is not enough, because with ``xb_good`` free the mutant's words do reach the
match vector. The proof passes in about 15 s. The same target runs a control
with the reset of ``cmp_good`` removed instead, which must fail, and it does,
with the match vectors apart at the first edge after a one-cycle reset. The
sign-off report still counts the ``xb_ask`` mutant as a survivor, since only
the tool's own prover can replace it.

Planted faults
--------------

Each planted fault is a one-line patch of revision A's RTL in
``tests/faults`` that removes the reset of one flag, and a ``[[fault]]``
entry of ``signoff/dce.toml`` names the bench run or the command that must
catch it. The sign-off command's ``faults`` check plants each patch in a
copy of the project and passes only when that item passes without the fault
and fails with it (``make faults``, in CI, and every full sign-off run of
revision A). Edge n takes a good block's last beat, and edge c is the first
edge that samples ``core_rst_n`` low.

.. list-table::
   :header-rows: 1
   :widths: 28 42 30

   * - Fault
     - What the lost reset does
     - Caught by
   * - ``encode_eob_pending_reset``: the encoder's ``eob_pending``
     - High in the cycle that ends at edge n+12. With c = n+11 it stays high
       through the reset, and a packet with no block behind it starts after
       the reset.
     - ``reset_edges``, tail-reset case, from cycle 20,068:
       ``m_axis_tvalid`` against the vectors, and the bench's own check
       that no packet rises without a good block due
   * - ``packer_done_valid_reset``: the packer's ``done_valid``
     - The same, high in the cycle that ends at edge n+15, with c = n+14.
     - ``reset_edges``, from cycle 23,566, the same two checks
   * - ``buffer_pending_reset``: the buffer's ``pending``
     - The same, high in the cycle that ends at edge n+16, with c = n+15.
     - ``reset_edges``, from cycle 24,734, the same two checks
   * - ``output_block_sent_reset``: the output stage's ``block_sent``
     - Set at edge n+17 with the packet's first beat and counted in BLOCKS
       at edge n+18. With c = n+17 the reset wins over the count, but the
       flag stays high through the reset and is counted after it.
     - ``counters``, case of a core reset against each counter's event,
       from cycle 9,843: BLOCKS read in the sweep, ``s_axil_rdata``
       against the vectors
   * - ``output_raw_sent_reset``: the output stage's ``raw_sent``
     - The same for RAW_BLOCKS, with a block that THRESHOLD 0 sends RAW.
     - ``counters``, from cycle 12,147, RAW_BLOCKS read in the sweep
   * - ``input_framing_error_reset``: the input stage's ``framing_error``
     - Set at the edge that takes the tlast beat of a one-beat block and
       counted in FRAMING_ERRORS at the next. With the beat taken at edge c
       the flag stays high through the reset and is counted after it.
     - ``counters``, from cycle 13,859, FRAMING_ERRORS read in the sweep
   * - ``input_length_error_reset``: the input stage's ``length_error``
     - The same for LENGTH_ERRORS, with a block's 1,024th beat, without
       tlast, taken at edge c.
     - ``counters``, from cycle 15,069, LENGTH_ERRORS read in the sweep
   * - ``output_tlast_reset``: the output stage's ``m_axis_tlast``
     - From an all-X start it stays unknown through the reset, until edge
       r+2 loads it.
     - the own four-state run on the synthesised netlist (``make
       four-state-synth``): ``m_axis_tlast`` unknown in the cycles after
       edges c+1 and r+1

A flag without its reset holds, through reset edges c+1 to r+1, the value
that edge c gave it, and from edge r+2 it follows its input again. For six
more flags of the encoder and the packer no output can show that, for these
reasons, read from the RTL. With each one's reset removed in a scratch copy,
all twelve runs and the four-state run pass.

* packer ``p1_valid``: it changes the open word at edges c+2 to r+2, and it
  can set ``comp_we`` at edge r+2 for one write of the compressed memory,
  but it ends no block, since ``p1_eob`` is then loaded from the reset
  ``enc_eob``. The next block starts no earlier than edge r+130, from an
  empty open word, and it writes every word that its packet reads.
* packer ``comp_we``: it writes the compressed memory at edges c+2 to r+2,
  and the same holds: no packet reads a word that its own block has not
  written after the reset.
* encoder ``read_pending``: it reloads the table answer from the table
  memories at edges c+2 to r+2. No table access is granted while the core
  is in reset or sweeping, and no token is sent, so the memories, whose
  models keep their output without an access, give the value that the true
  design loads at edge c+1.
* encoder ``e0_valid``: it sets ``enc_valid`` for one cycle after the reset,
  with no literal, match, header, end of block or last beat in the stage,
  so the packer adds no bits, writes no word and ends no block.
* encoder ``enc_valid``: it loads the packer's first stage at edge r+2 with
  what the encoder held at the reset, which can change the bit count and
  the open word and give one write of the compressed memory, but no end of
  block (``enc_eob`` is reset). The next block's first beat restarts the
  bit count and the open word, and the block writes every word that its
  packet reads.
* encoder ``enc_eob``: it loads ``p1_eob`` with 1 at edges c+2 to r+2, while
  ``p1_valid`` is 0. Every use of ``p1_eob`` is gated by ``p1_valid``,
  except the address and data of a compressed-memory write, which
  ``comp_we``, then 0, gates.

``m_axis_tlast`` differs only in cycles c+2 to r+2, while ``m_axis_tvalid``
is low, and the bench compares it only with ``m_axis_tvalid`` high, so no
bench run can show it; the four-state run does. Of the other one-bit flags
that the encoder, packer, buffer and output stage reset to 0, the buffer's
``active`` and the output stage's ``m_axis_tvalid`` fail ``resets`` without
their reset. The input stage's other flags and those of the other units
have not been tried this way. None of these faults is in the sign-off
command's draw of mutants.

Revision A1
-----------

Revision A1 adds ERROR as STATUS bit 3 (interface, *Status* and
*Counters*). The model keeps it as a core_clk flag next to the counters: a
core reset clears it, a framing or length event sets it at the edge at which
its counter increments, and otherwise the clear command clears it. A STATUS
read returns it from the same cycle as the counters. The model's self-check
adds the set edge, a clear at the event's edge and one edge either side, a
core reset against an event, and a check in every cycle that ERROR is 1
exactly when FRAMING_ERRORS or LENGTH_ERRORS is above 0.

The testbench uses the same rule as its own check. A STATUS read must show
ERROR when the lower bounds of the two error counters add up to more than 0,
and must not show it when their upper bounds are both 0. IDLE is judged on
bits 2:0, bits 31:4 must be 0, and the read data must be 0 in the two cycles
after every cfg_clk edge at which the cfg logic is reset. The testbench
takes its vectors from ``DCE_VECTORS`` as revision B's does, so a copy of the
tree replays its own.

The bench allows twelve runs, and all twelve are taken, so the cases are
added to the end of ``counters`` (now 25,724 cycles). Every case checks the
model's answers while the vectors are written, so a case whose event misses
its edge stops the generator. Each event comes from a one-beat block with
tlast (a framing error) or from 1,024 beats without tlast (a length error).

.. list-table::
   :header-rows: 1
   :widths: 30 70

   * - Case
     - Stimulus in ``counters``
   * - Framing error, then length error
     - One of each, both counters read 1 and ERROR is set.
   * - Error at the edge of a clear
     - A framing error one edge before, at and one edge after the edge at
       which a clear acts, and a length error at that edge. ERROR and the
       counter read 0, 1 and 1.
   * - STATUS read at the event
     - Reads that execute at the event's edge and at the next cfg_clk edge,
       with the event on either phase. The first returns ERROR 0, the
       second 1.
   * - Core reset (A1-2)
     - Framing and length errors at edge c and at c+1 of a core reset of
       minimum length, with a STATUS read at the next cfg_clk edge. ERROR
       is seen only for the event at c, and the counters read 0 after the
       sweep.
   * - Table read and STATUS read (A1-1)
     - A table read followed at once by a STATUS read with ERROR set, idle
       (OKAY) and in a block (SLVERR), with an entry whose bit 3 is 0.
   * - cfg reset with ERROR set (A1-1)
     - A cfg reset after a STATUS read, and one at the edge that executes a
       STATUS read, which is abandoned. ERROR stays and the read data is 0.
   * - Over-length tail
     - A clear during the dropped tail of a missing tlast. ERROR stays 0
       through the tail's tlast and a good block after it.

In ``counters`` every third read during the framing errors on both phases is
now a STATUS read, and ``framing`` reads STATUS while its blocks stream.
With the model change alone, the vectors of the earlier cases differ from
revision A's only in bit 3 of the read data, in ``counters``, ``framing``,
``tables`` and ``reset_commands``.

The figures below come from ``make a1-function``, which runs ``signoff run
signoff/dce_a1.toml --only design,bench,coverage,mutants`` on the patched
copy of the tree, and agree with the release run of revision A1.

.. list-table::
   :header-rows: 1
   :widths: 40 60

   * - Check
     - Result
   * - design
     - pass, 14 of 14 items, 12 runs
   * - bench
     - 12 of 12 runs pass; block_cycles 1,036 and latency_cycles 18
       from ``workload``
   * - coverage
     - lines 100% (862 of 862), branches 99.66% (291 of 292; the else arm
       at ``rtl/dce_encode.sv`` line 194, as in revision A)
   * - mutants
     - 29 of 30 and 20 of 20 (control) caught; the survivor is the
       ``xb_ask`` reset of revision A

No mutant of this draw fell on the new flop or on bit 3 of the read data.
Instead the cases were tried once each against altered RTL in a scratch
copy, outside the repository: ERROR that ignores the clear fails ``counters`` at cycle 311, ERROR
that an event sets during a core reset fails it at cycle 11,729 (the A1-2
case), a clear that wins over an event fails it at cycle 375, ERROR merged
into a table answer fails ``tables`` and ``counters``, and ERROR loaded at a
cfg reset fails ``counters`` on the read data check.

Speed grade at 1 GHz
--------------------

The grade ``dce_1ghz`` has revision A's function, so its bench is revision
A's, unchanged and locked, with revision A's model, scenarios and vectors;
its copy of the tree (``make g1ghz-tree``) differs only by
``grade/g1ghz.patch``. The patch adds a copy of the sweep flag to each hash
bank; each copy follows the input stage's rule, so it equals the input
stage's flag at every edge, and the bench sees its effect through every hash
write, the sweep after each core reset included. ``dce_select`` is revision
A's, and ``make g1ghz-select-proof`` runs the select proof, which is the
plain-select comparison, on the grade's copy: pass. ``make g1ghz-function``
ran the sign-off's source groups on the grade (``signoff/dce_1ghz.toml``,
``--only lock,design,bench,coverage,mutants``):

.. list-table::
   :header-rows: 1
   :widths: 40 60

   * - Check
     - Result
   * - lock
     - pass, 3 of 3 items (the bench's files at their locked content)
   * - design
     - pass, 14 of 14 items, 12 runs
   * - bench
     - 12 of 12 runs pass; block_cycles 1,036 and latency_cycles 18 from
       ``workload``, revision A's figures
   * - coverage
     - lines 100%, branches 99.65% (the else arm at ``dce_encode.sv``
       line 194, as in revision A)
   * - mutants
     - 29 of 30 and 20 of 20 (control) caught; the survivor is revision A's
       ``xb_ask`` reset (slot 1), which ``make g1ghz-mutant-proof`` proves
       equivalent on the grade's copy of the tree (abc pdr, pass), with its
       control mutant failing as it should

No mutant of this draw fell on a sweep copy. CI runs the grade's select
proof and its lock, design and bench groups (``make g1ghz-select-proof
g1ghz-ci``).
