First full pass
===============

The flow went from the placed database through the clock trees, routing,
fill and the GDS stream for the first time, and ``signoff run
signoff/dce.toml`` was run whole on the result.

Run ``route-1`` (flow scripts of a781935 with the clock-tree and routing
stages before they were committed) routed with no router violation and gave
a whole sign-off run in which setup (+5 ps at SS), hold (+1 ps at FF), DRC,
LVS, routing, antenna, grid, macros, placement, clocks and constraints all
passed. Every check that reads the final netlist stopped at once::

    ERROR: Cannot add cell `\cfg_rst_n_far' because a signal with the same
    name was already created

The reset buffer that ``port_gates.tcl`` adds had the name of the net it
drives. The own checks showed a second fault on the same netlist: the scan
stitch left the tie and buffer of each old ``scan_out`` net behind, and the
netlist wrote that net under the port's name as a second driver. Both were
fixed in the scripts (9e0c458), and the flow was run again from global
placement.

Run ``route-2`` (9e0c458), whole sign-off run ``full2`` recorded in
``runs/signoff.csv``:

.. list-table::
   :header-rows: 1

   * - Check
     - route-1
     - route-2
   * - netlist checks (gatesim, equiv, crossings, power, ir)
     - could not read the netlist
     - pass, except rtl
   * - setup, func SS
     - +5 ps
     - -8.1 ps, 3 endpoints
   * - hold, FF
     - +1 ps
     - +1.1 ps
   * - static IR drop
     - not run
     - 2.31% (limit 3%)
   * - power, workload
     - not run
     - 178.8 mW
   * - max slew 0.32 ns
     - 148 pins over at SS
     - 67 pins over at SS
   * - DRC, LVS, routing, antenna
     - pass
     - pass
   * - cells placed
     - 37,636
     - 38,624 (1,431 hold buffers)

The own checks pass on route-2: the scan shift through all 16 chains, the
four-state run after reset, utilization 47.5% and SLVT 159 of 38,624 cells.

What is open after it: the crossbar path from a slot's read request to the
history bank address misses by 8 ps at SS; 67 pins exceed the 0.32 ns slew
limit, most in the history read-address logic, because no slew repair runs
after routing; and the rtl check finds slot word registers and hash write
data whose next state differs from the RTL while equiv, gatesim and every
bench run on the final netlist pass, which we have not yet explained. The
constant outputs and unread inputs that the structure check listed are now
named under ``[[allow]]`` with their reasons.

With those entries and the pending list of the three misses, the next whole
run on the same database (``full3``, 1b12846) ends ``SIGNOFF OPEN``: 26
checks pass, rtl, slack and electrical are open, and record matches
``runs/signoff.csv``.
