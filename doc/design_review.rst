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
