Register names and RTL freeze
=============================

Runs ``route-3`` and ``route-4`` follow the first full pass (see the record
*First full pass*). They decided the last RTL change and the post-route
margins.

Run route-3: margins in post-route repair
-----------------------------------------

Flow scripts of e35a2d1 with three changes in global-route repair:
``repair_design -slew_margin 20``, ``repair_timing -setup -setup_margin 10``
and hold repair with ``-hold_margin 10 -setup_margin 10``. Only the layout
and timing groups of the sign-off command were run on its routed database:

* setup +1.5 ps at SS (route-2: -8.1 ps);
* hold -4.3 ps at SS, from ``scan_in[1]`` to a scan input in the hash write
  data, worse by 14 ps than global route had estimated it;
* 40 pins over the 0.32 ns slew limit (route-2: 67), all on the bank-select
  nets of the history crossbar, each of which drives about 70 gates across
  the slot columns (worst 346 ps);
* DRC, LVS, power and IR drop were not run.

What it decided: the margins stay; hold at global route gets 15 ps; the
bank-select nets need splitting while cells can still move, which a fanout
limit of 24 in the flow's own session does (clock-tree and global-route
repair). The limit is not in the constraints, so the sign-off command does
not judge fanout against it.

The rtl check
-------------

In the whole run ``full3`` on route-2 the rtl check could not pair 179
registers of the RTL with the final netlist, and 486 registers downstream
of them, with 140 macro inputs, then differed. Its list of unpaired names
gave the cause: synthesis had inferred memories from register arrays that
are written word by word (the per-bank lookup and write-back registers of
the hash, the granted rows and bank selects of the history crossbar, the
age matrix of the slot allocation), merged their words into wide ports and
mapped them back to flops under names such as ``granted_row[1][23]``, which
the RTL does not have. Equiv, gatesim and the bench had passed because they
compare by other means.

The RTL change (980de5e) declares those arrays packed, so that no memory
is inferred, and removes ``tok_beat``, an output register of the select that
nothing read (the netlist kept its ten flops because the select keeps its
hierarchy). The bench, coverage, mutants (29/30 and 20/20), the model check
and the select proof pass on it. ``signoff run --only rtl`` on the placed
database of 980de5e passes: every compare point is proved but 6 of 15,142,
which rest on 20,000 random cycles (bits of the slot age matrix).

RTL freeze is declared at 980de5e.

Run route-4
-----------

RTL of 980de5e with the flow changes above, from synthesis to GDS.

Whole sign-off run ``full4`` (``make signoff SIGNOFF_FLAGS=--record``,
recorded in ``runs/signoff.csv``) ends ``SIGNOFF OPEN``: 26 checks pass,
slack and electrical are open. Against route-2:

.. list-table::
   :header-rows: 1

   * - Check
     - route-2
     - route-4
   * - rtl
     - 486 registers, 140 macro inputs differ
     - pass (6 of 15,142 points by 20,000 random cycles)
   * - setup, func SS
     - -8.1 ps, 3 endpoints (crossbar)
     - -2.1 ps, 1 endpoint (core_rst_n to s_axis_tready)
   * - register-to-register setup, func SS
     - -8.1 ps
     - met; TT +29.7 ps and FF +46.3 ps overall
   * - hold, FF
     - +1.1 ps
     - +5.4 ps (SS +19.6 ps)
   * - max slew 0.32 ns
     - 67 pins over at SS
     - 1 pin over at SS (335 ps), none at TT and FF
   * - static IR drop, power
     - 2.31%, 178.8 mW
     - 2.31%, 178.8 mW
   * - DRC, LVS, routing, gatesim, equiv, crossings
     - pass
     - pass
   * - cells placed
     - 38,624
     - 39,817 (1,464 hold buffers, 586 clock buffers)

The own checks pass on route-4: the scan shift through all 16 chains, the
four-state run after reset, utilization 47.6% and SLVT 126 of 39,817 cells.

What is open: the reset gate of the stream handshake. The interface makes
``s_axis_tready`` fall in the cycle that ``core_rst_n`` falls, so the path
from one port to the other has only the period less both port budgets.
``port_gates.tcl`` puts that gate beside the output pin, but the gate also
feeds the input stage, and placement repair put a buffer behind it; in
the flow's final report the gate drives 10.2 fF through 11.8 ps of wire to
that buffer, which shows that the gate no longer stands at the pin (where
it moved and why was not traced). The other is one buffer that repair put on a long wire after global
route, whose input slew is 335 ps at SS. Both are listed in
``signoff/pending``. A scripted repair on the routed database, or keeping
that gate's other loads behind their own buffer, has not been tried yet.
