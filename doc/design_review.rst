Design review
=============

The plan was reviewed against the requirements alone, before any design
work, by reviewers who had no part in it. They worked concrete cases through
the plan step by step and reported only faults they could show. A second
reading of the plan against the requirements added DR10 to DR14. Each row
gives the failing case, its severity, the fix now in the specification and
the test or run that covers it. Test names are runs of the project testbench
(``+test=NAME``).

.. list-table::
   :header-rows: 1
   :widths: 6 30 8 30 26

   * - Id
     - Failing case
     - Severity
     - Fix
     - Covered by
   * - DR1
     - A match committed at lane 1 turns out 100 bytes long. When select
       commits it only about 16 of its bytes have arrived, so a carry of
       "bytes still covered" cannot be set.
     - high
     - Matches are open-ended. The carry is the loop state (NONE, SPILL n,
       OPEN with its slot), slots report each beat, and a match ends at 258
       bytes or with the block.
     - ``matches`` (258-byte match, match to the block end); the select
       proof against the plain form.
   * - DR2
     - Back-to-back blocks. A slot of block N still reads its history while
       block N+1 overwrites word 0, and reports a false 8-byte match.
     - high
     - A gap of 12 cycles after every block, more than the slots' lag of
       six, and no keys at bytes 4,093 to 4,095.
     - ``matches`` (tail matching its own head and the next block's head),
       ``workload``.
   * - DR3
     - Software clears ENABLE, or a cfg reset clears it, mid-block and then
       writes literal table entry 0. One byte value gets two codes in one
       stream.
     - high
     - Table access only while IDLE, SLVERR otherwise. Clearing ENABLE lets
       the open block finish.
     - ``tables`` (access through every cycle of a block's tail, ENABLE
       cleared mid-block), ``resets`` (access in the first cycle after a cfg
       reset).
   * - DR4
     - Counters on cfg_clk see only every second core event, and a one-cycle
       cfg strobe acts twice on core_clk. STA passes both.
     - high
     - Counters on core_clk, read as stable values. Commands cross as a
       toggle that makes one core_clk pulse.
     - ``counters`` (events on both cfg_clk phases, a clear meeting an
       event).
   * - DR5
     - A block ending in literals, or a match ending at lane 3 found only in
       the next beat, needs five or six codes in a four-code packer, so
       latency varies.
     - medium
     - Slots compare the next beat too, so a match token goes out in the
       beat of its last byte. The end-of-block code takes the gap cycle.
     - ``matches`` (every start and end lane), the fixed-latency check in
       every run.
   * - DR6
     - A slot that loses a read is freed, restarted at distance 7, and then
       committed for its first candidate at distance 100.
     - medium
     - A refused read reports a mismatch for that beat. Only select releases
       a slot. The oldest busy slot sets the bank row; equal reads merge.
     - ``conflicts`` (crossbar conflicts against a committed match, slot
       pressure).
   * - DR7
     - About 3,000 macro inputs need two to five hold cells each at the fast
       corner, so a core sized from synthesized area ends at 52 to 55%.
     - medium
     - The core is sized from placed area, with macro clocks taken early
       where setup allows and hold cells counted when COMPARE_SLOTS is set.
     - Placement and clock-tree run records (cell counts, utilization).
   * - DR8
     - Spare flops with dont_touch stop the tree builder, and none stood on
       a cfg_clk leaf where the ECO's control bit lives.
     - medium
     - Spare SDFHx1 flops without dont_touch, some beside ``dce_regs``.
       Spare gates keep dont_touch.
     - Placement run (spares in place); the clock-tree run.
   * - DR9
     - ``s_axis_tready`` was given a 400 ps output budget where the sheet
       says 560 ps.
     - medium
     - Every output but AXI4-Lite is constrained at 560 ps.
     - ``signoff`` sdc check in func mode.
   * - DR10
     - A start at lane 2 or 3 compares only the rest of its beat and one
       byte of the next, so a two-byte match is committed and the bytes it
       cannot cover are lost.
     - high
     - Slots compare eight bytes a beat, and a start needs its four key
       bytes compared. A refused later read ends the match at the last byte
       already compared.
     - ``matches`` (starts at lanes 2 and 3 with a short second beat).
   * - DR11
     - A reset of one domain alone changes the command toggle or its copy,
       and the core sees a false command (a table write during a block) or
       repeats the last one.
     - high
     - The core's copy follows the toggle at every edge and the pulse is
       suppressed while either reset is active. Table access during core
       reset is refused.
     - ``reset_commands`` (cfg reset at each cfg_clk edge of a command,
       core reset at each cycle of one), ``resets``.
   * - DR12
     - Revision B cannot tell a 4-byte match from a longer one in time, and
       needs up to seven codes a beat.
     - medium
     - The eight-byte compare gives the exact length at the start; carry
       code 3 is reserved for literals forced into the next beat.
     - ``matches`` (4-byte match at distance above 256), the ECO's own run.
   * - DR13
     - An early ``s_axis_tlast`` either misaligns every later block or makes
       two packets collide on an output that has no backpressure.
     - high
     - A block with an early tlast is discarded and its slot reused. A
       missing tlast discards the block and drops input through the next
       tlast. Both are counted.
     - ``framing`` (early tlast at beats 0, 1, 4 and 1,022, missing tlast
       with dropped tails), ``resets`` (core reset mid-block).
   * - DR14
     - In an unchanged page lane 0 reads and writes the same hash bucket at
       one edge, which the 1R1W macro does not define.
     - medium
     - A lookup whose bucket was granted in either of the two previous cycles
       is dropped. The macro models read X on a same-address read during
       write.
     - ``conflicts`` (all-zero page) and ``workload``, with the X-reading
       models.

R1 to R4 were found later, by reading the change that registers both resets
against the requirements and the plan.

.. list-table::
   :header-rows: 1
   :widths: 6 30 8 30 26

   * - Id
     - Failing case
     - Severity
     - Fix
     - Covered by
   * - R1
     - After an odd number of commands, ``cfg_rst_n`` alone clears
       CMD_TOGGLE while the core's copy still holds 1, so the core could act
       on a command that nobody sent (with the cleared fields, a counter
       clear). A core reset alone could repeat the last command.
     - high
     - The copy has no reset and follows the toggle at every core_clk edge.
       The pulse is suppressed while the registered core reset is low and in
       the two core_clk cycles after a cfg_clk edge that reset the cfg logic,
       and in those cycles ACK_TOGGLE follows CMD_TOGGLE.
     - ``reset_commands`` (each reset alone after an odd and an even number
       of commands, with blocks streaming and with the core idle; counters
       and table entries read back)
   * - R2
     - ``core_rst_n`` is first sampled low close to the cfg_clk edge C that
       starts a table access. The core may drop the pulse or lose the entry
       it read while the cfg side waits, so the access could hang or answer
       OKAY with a stale entry.
     - high
     - The core loads ACK_TOGGLE in every cycle in reset, so the access
       always ends. It fails with SLVERR (read data 0) when the core refused
       it or when the registered core reset is low at any cfg_clk edge while
       it waits, the answering edge included. A failed write may have been
       made.
     - ``reset_edges`` (table read and write, ``core_rst_n`` first sampled
       low at C-1 to C+4), ``reset_commands``; the testbench checks the
       answer edge and response of every command
   * - R3
     - A transfer offered at the edge that first samples a reset low, one
       edge later, or at the first edge after the reset ends. With the
       handshake outputs now registers, it was not said whether such a
       transfer is taken and what becomes of it.
     - medium
     - The handshake flops take the reset port ANDed with their next state.
       A beat or transfer at c (C) is taken and then dropped with its block
       or abandoned without a response. Nothing is taken from c+1 (C+1) on
       until the readies rise again, ``s_axis_tready`` in cycle r+130 at the
       earliest and the AXI4-Lite readies in the cycle after R+1.
     - ``reset_edges`` (beats and AW, W and AR transfers at each of these
       edges, responses at C with ready high and low), ``resets`` (an
       access in the first cycle after each reset)
   * - R4
     - The plan's names table gave four compare slots, while the outline is
       sized for six.
     - low
     - COMPARE_SLOTS stays at six, and the floorplan check in CI holds the
       utilization against 50%.
     - Floorplan check (``make check-floorplan``)

Revision B
----------

Revision B (*Far literals* in the specification) was reviewed the same way,
against the specification and the change plan alone. Its testbench plays
every run twice, the second time with FAR_LITERALS set in every CTRL write,
and the run ``matches`` ends with the directed cases below in both passes.
The select proof compares the closing and plain forms with the setting free
in every cycle.

.. list-table::
   :header-rows: 1
   :widths: 6 30 8 30 26

   * - Id
     - Case
     - Severity
     - Outcome or fix
     - Covered by
   * - B1
     - A 4-byte match at distance 256, starting at each lane 0 to 3.
     - none
     - Not far, since the rule is d > 256. It goes out as in revision A, a
       match token of length 4, with the setting clear or set.
     - ``matches`` (distance 256 at every lane)
   * - B2
     - A 4-byte match at distance 257 starting at lane 0.
     - none
     - Step 3 gives e = 3 and the walk goes on at lane 4. With the setting,
       places 0 to 3 hold the four literals, the slot is released in this
       beat, and the next beat starts with carry NONE.
     - ``matches`` (distance 257 at lane 0, also in two consecutive beats)
   * - B3
     - A 4-byte match at distance 257 starting at lane 1, 2 or 3, so that it
       crosses into the next beat. As first written, carry SPILL k, s sends
       no token in beat u+1, and step 4 releases only the slot of a token
       that went out, so slot s would stay busy and the slots would run out.
     - high
     - Step 4 takes the literals of a far match for its token, so slot s is
       released in beat u+1. Beat u holds literals in places k to 3 and
       beat u+1 in places 0 to k-1, and the walk of beat u+1 starts at lane
       k, so a beat still gives at most four codes and carry code 3 is not
       needed.
     - ``matches`` (distance 257 at lanes 1 to 3), the select proof
   * - B4
     - Far 4-byte matches back to back across a boundary: a far SPILL token
       and a new far start in one beat, a near 4-byte spill before a far
       start, a far spill before a near one.
     - none
     - The two changes fill different places of the beat (0 to k-1 and k'
       to 3), and the carry is that of the new start.
     - ``matches`` (back-to-back pairs)
   * - B5
     - A far 4-byte match as the last match of a block: at lane 0 of the
       last beat (bytes 4,092 to 4,095), and from lane 1 of beat 1,022 into
       the last beat.
     - none
     - The last beat compares only its own four bytes, so a start at its
       lane 0 has r = 4, and the literals go out in the last beat with the
       end-of-block code in the cycle after. Lanes 1 to 3 of the last beat
       form no key. The spill puts the literal of lane 0 in the last beat.
       The latency stays 18 cycles.
     - ``matches`` (two pages ending in far matches), the latency check of
       every run
   * - B6
     - A block whose length crosses THRESHOLD, or 4,096 bytes, only with the
       setting. With the fixed literal codes a far match costs 10 to 17 more
       bits as literals, so a page of 8-bit literals with three far matches
       is 4,093 bytes without the setting and 4,098 with it.
     - low
     - The RAW decision and OVERFLOW take the length of the codes as sent,
       so that block goes RAW with OVERFLOW. The specification says that
       the setting lengthens packets under the fixed codes.
     - ``matches`` (that page in both passes; THRESHOLD between the two
       lengths of a page under a delta-tuned table, which the setting
       shortens)
   * - B7
     - FAR_LITERALS written during a block. Read by select in every beat,
       as the plan first had it, one block would mix both encodings, and
       its length would depend on the cfg_clk phase of the write.
     - medium
     - Select samples the bit once per block, at edge R(0)+7 (edge m+8
       after the edge m that accepts the second beat), into a core_clk flop.
       Beat 0 cannot hold a far match, so it needs no sample. A cfg reset
       during the block leaves the sample alone.
     - ``matches`` (writes that take effect around edge m+8 and in
       mid-block, in both directions), ``resets`` (cfg reset during a block)
   * - B8
     - A far match of five bytes at each start lane, and a longer match cut
       short by a refused read.
     - none
     - r >= 5, so it goes out as in revision A. The length of a spill is
       fixed at its start, and a refused read under carry OPEN ends the
       match at lane 3, at least five bytes from its start, so no longer
       match becomes a 4-byte one later.
     - ``matches`` (5-byte matches at distance 257 at every lane),
       ``conflicts``

Revision A1
-----------

The review of revision A1 (STATUS bit 3, ERROR, in the interface document,
*Status* and *Counters*) was made by reading the plan, the interface, the
spare placement and the register RTL. Its bench cases run in the revision A1
copy of the tree, where the run ``counters`` ends with them. A1-3 to A1-5
concern the metal-only layout, and their outcomes are in the run record of
``eco-a1``.

.. list-table::
   :header-rows: 1
   :widths: 6 30 8 30 26

   * - Id
     - Case
     - Severity
     - Outcome or fix
     - Covered by
   * - A1-1
     - A table read starts at cfg_clk edge K, the address of a STATUS read
       is taken at K+1, and the table answer loads the shared read data
       register at K+2 while the held read address is STATUS. A term keyed
       on the STATUS decode alone would put ERROR into bit 3 of the table
       entry. In the same way a cfg reset after a STATUS read would load
       ERROR where revision A loads 0.
     - high
     - ERROR enters in front of the read multiplexer, ORed into register
       value bit 3 under the STATUS decode, so the table answer and the cfg
       reset keep their priority. In the layout the term enters on the B2
       pin of the AO32 that already carries that priority.
     - ``counters`` (a table read followed at once by a STATUS read with
       ERROR set, answered OKAY and SLVERR, with an entry whose bit 3 is
       0; a cfg reset after a STATUS read with ERROR set and one at the
       edge that executes a STATUS read); the testbench requires read data
       0 after every cfg reset edge
   * - A1-2
     - A beat with an early tlast is taken at edge c, the first edge that
       samples ``core_rst_n`` low. Its framing event falls at c+1, the
       first edge at which the logic is reset, where the counters are
       cleared and stay 0. If an event won over the reset, ERROR would be
       1 with both counters at 0.
     - medium
     - Core reset wins over an event, as for the counters, and only the
       clear command gives way to one. No event can fall on a later reset
       edge, since ``s_axis_tready`` is low from cycle c+1.
     - ``counters`` (a framing error and a length error at edges c and
       c+1 of a core reset of minimum length, and one edge before, at and
       after the edge of a clear)
   * - A1-3
     - The spare inverters stand within 12 um of select and cannot repeat
       a long wire, so each long branch (from the error events, the clear
       term, and to and from ``dce_regs``) rests on its existing driver.
     - medium
     - No repeaters. Source nets were picked for short branches, and every
       touched net was judged for slew, load and setup after routing. All
       hold; the reset net ``net3920``, rerouted across the die, comes
       closest (314 ps against the 0.32 ns slew limit).
     - ``make eco-a1`` (``touched_compare.txt``), in the run record of
       ``eco-a1``; signoff electrical and slack on revision A1
   * - A1-4
     - Revision B renamed its spare flops, and its frozen figures counted
       the renamed ones as removed and added. A1's goals of 0 added and 0
       removed would then fail with no geometry changed.
     - high
     - The spare flop keeps its instance name (``spare_flop_core0``), and
       equiv and rtl match registers by function.
     - signoff of revision A1: cells_added, cells_removed, cells_resized
       and cells_moved all 0, with base_layers kept
   * - A1-5
     - The frozen start and the stream comparison use revision A as make
       rebuilds it. A rebuild that placed one cell differently would let A1
       compare clean against the rebuild and still not fit the released
       base layers.
     - medium
     - Revision A is shown to rebuild exactly before A1 is compared with
       it. The XOR sees a single moved cell (``make gds-xor-self-test``).
     - the XOR of revision A's stream from the release run against the
       one A1 was developed on: empty on every layer, in the run record of
       ``eco-a1``

Speed grade at 1 GHz
--------------------

The review of the speed grade ``dce_1ghz`` (specification, *Speed grade at
1 GHz*) read the requirements, the plan, both limits files and the flow's
floorplan and repair scripts. Its outcomes are in the run record of the
grade, ``runs/g1ghz.rst``.

.. list-table::
   :header-rows: 1
   :widths: 6 30 8 30 26

   * - Id
     - Case
     - Severity
     - Outcome or fix
     - Covered by
   * - G1
     - The pin script bounds each port group only to a stretch of its
       edge, and places pins after global placement, where the logic pulls
       them. The grade's logic differs, so ``m_axis_tdata`` could land
       anywhere in its 100 um window and the grade would no longer fit
       revision A's place, while only the die area is bounded.
     - high
     - The grade's pins are set from a table generated from revision A's
       routed database (``grade/pin_table.py``); the pin placer is not run,
       and the table must name every signal port and nothing else, or the
       floorplan stops. The grade's sign-off keeps ports, pins, pin_order
       and outline against revision A's routed database.
     - signoff frozen items of ``signoff/dce_1ghz.toml``; the comparison of
       the grade's LEF with revision A's (``make handoff-compare-1ghz``)
   * - G2
     - The select loop has one register, so moving logic across a register
       cannot shorten it, and the locked select harness connects
       ``dce_select`` by revision A's ports and compares every output every
       cycle.
     - medium
     - ``dce_select`` keeps revision A's ports and their cycles. Logic moves
       across a register only in units that no locked harness connects to.
     - ``make g1ghz-select-proof`` and the plain-select comparison on the
       grade's select
   * - G3
     - Eight copies of the sweep enable with the same next state have equal
       inputs, and synthesis merges them into one flop, whose buffer tree to
       the 512 write-data pins (about 1,050 ps) exceeds the 970 ps budget.
     - medium
     - Each copy takes its next state from its own output and carries a
       keep attribute.
     - the count of ``sweep_copy`` flops in the grade's synthesized
       netlist, in the run record
   * - G4
     - Hold repair stops where a delay cell would take setup below its
       margin, so a macro input that needs hold at FF and whose setup
       misses at 1.000 ns gets no delay cells, and hold fails too; the
       fallback period would then not exist.
     - medium
     - The grade's post-route hold repair, in both modes, may take setup
       further where it already misses (``-allow_setup_violations``), so
       hold passes at FF in every mode whatever setup does. The clock-tree
       and global-route stages keep the setup margin in their hold repair:
       passing it there, on estimated wires, cost 158 ps of setup on the
       history write inputs (attempt 1).
     - hold at FF in both modes on every routed run of the grade, in the
       run record

Compact derivative
------------------

The review of the compact derivative ``dce_compact`` (specification,
*Compact derivative*) worked the area, width and channel budgets through the
flow's floorplan, pin, grid and repair scripts and the run records. Its
first plan set about 70% utilization (die at most 25,200 um2) and an aspect
ratio between 1.5:1 and 2:1. The outcomes are in ``runs/compact.rst``.

.. list-table::
   :header-rows: 1
   :widths: 6 30 8 30 26

   * - Id
     - Case
     - Severity
     - Outcome or fix
     - Covered by
   * - C1
     - At 25,200 um2 of die the core is about 23,600 um2. Less the macros
       (11,142 um2), about 1,000 um2 of keep-outs and channels of about
       9 um along the 498 um of facing macro pin edges (about 4,500 um2),
       about 6,900 um2 is left for 5,400 um2 of logic and taps, 79% full
       against a placement density of 0.60, before hold cells.
     - high
     - The outline is set at about 65% utilization: core 25,460 um2, die
       26,953 um2 (at most 27,000 um2), which leaves the logic about 56% of
       the rows outside the channels at placement.
     - the trial's density map and global-route overflow (``compact-1``,
       zero overflow, no tile of the middle band over 71%); the die area
       in the derivative's sign-off (goal ``die_area_um2``) and the
       utilization in its own checks (60 to 70%)
   * - C2
     - The 20 small macros in rows and the four slot memories one high
       take about 150.5 um of width in any arrangement that keeps a logic
       band. A 1.5:1 core is about 188 um wide, which leaves about 5 um for
       each of seven channels and no output band.
     - medium
     - The outline is 2.10:1 (die 2.06:1). Channels are sized from the pin
       counts of the facing edges and the tracks their nets can use (M3,
       M5 and M7 in the channel, at the router's 75%), with the tracks over
       the macros as reserve, not from a stock halo.
     - the channel derivation in the specification; overflow and demand by
       channel at global route in ``compact-1`` and each later run
   * - C3
     - Starting detailed routing with setup up to 5% of the period short
       (-55.6 ps) ends tens of ps short, since this design lost 23 to 27 ps
       of setup from global route to the routed database in the grade's
       runs, and each post-route repair cost a whole-design reroute.
     - medium
     - Detailed routing starts only from a repaired global route with no
       overflow, setup at or above 0 ps and hold met at FF.
     - the global-route figures that each routed run started from, in its
       record (``compact-1``: zero overflow, setup +21.2 ps, hold +15.0 ps)

Low-power revision
------------------

The rows below concern the low-power revision ``dce_lp`` (specification,
*Low-power revision*). They were worked through the macro views, the kit's
Liberty, the flow's clock hookup and release 1.2's sign-off power run.

.. list-table::
   :header-rows: 1
   :widths: 6 30 8 30 26

   * - Id
     - Case
     - Severity
     - Outcome or fix
     - Covered by
   * - L1
     - A gate on a macro clock pin drives 25 fF and its wire. ICGx1, the
       cell behind ``clock_gate``, gives 427 to 498 ps of slew at SS on 5
       to 10 fF of wire, against the kit's 320 ps. Any gate between the
       tap and the pin also adds its delay to the macro's clock and takes
       back the early clock that the macros' inputs need for hold.
     - high
     - Each clock pin gets its own ICGx4_ASAP7_75t_L beside the pin,
       behind the macro's hookup buffer: 54 to 67 ps with 79 to 106 ps of
       slew at SS. The buffer's tap moves up the register tree by the
       gate's delay less what the buffer gains on its lighter load (37 to
       49 ps on a RAM, 23 to 35 ps on a register file), so that each macro
       keeps its clock arrival.
     - clock-pin slew at SS in the revision's sign-off; the trial's path
       classes at global route beside revision A's, the macro-to-compare
       paths first
   * - L2
     - The gate samples its enable one gate delay before the macro's
       clock, with 54.6 ps of setup where the macro needs 50 ps, so every
       enable loses about 68 ps at SS. The hash read enable, the tightest
       with 153.8 ps in revision A, keeps about 86 ps, and an enable with
       more logic behind its register at the trial could miss.
     - high
     - Each gate takes exactly its port's enable. The hash write gates
       take a register per bank that equals the bank's write enable at
       every edge, so their enable path is a register and one wire.
     - setup on every gate enable in the revision's sign-off; the trial's
       enable path classes; the duty table (``make lp-duty``) and the
       signed-off power against the goal of 140 mW
   * - L3
     - The revision adds a whole flow and a sign-off to the release run,
       which must finish within six hours and whose detailed routes share
       the machine's memory. Split over two runs, each run builds its own
       revision A, and the two could differ.
     - medium
     - The release is planned from release 1.3's stage times and route
       memory. If one run does not fit six hours, two runs are made, each
       building revision A, and the second run's revision A is shown equal
       to the first's before its levels are signed off.
     - release 1.3's step log and stage table (start, end and peak memory
       of every tool process); the comparison of the second run's
       revision A with the first's
