Low-power revision dce_lp
=========================

The low-power revision puts a clock gate in front of each of the 40 macro
clock pins (specification, *Low-power revision*). This record covers its RTL
evidence and its layout trial through global route. It has not yet been
routed in detail or signed off.

RTL and evidence
----------------

``lp/dce_lp.patch`` changes nine RTL files of a copy of the frozen tree:
the four memory wrappers get a gate a clock pin (``u_read_gate`` and
``u_write_gate`` of a register file, ``u_gate`` of a RAM) with ``scan_en``
on its test enable, and a concurrent assertion that fails on any port
enabled at an edge its gate suppressed. Each hash bank gets a flag register
``write_open`` whose next state is the sweep flag's next state ORed with
the bank's next write grant, so it equals the write enable at every edge
and the write gate's enable starts at a flop.

Results in the working checkout (``make lp-function``, ``make lp-ci``):

.. list-table::
   :header-rows: 1
   :widths: 40 60

   * - Check
     - Result
   * - locked bench on the revision's RTL
     - 16 of 16 items, 1,036 block cycles and 18 latency cycles, as revision A
   * - coverage
     - 100% of lines, 99.65% of branches (the else arm at
       ``dce_encode.sv:197``, which has no else written, as in revision A)
   * - mutants
     - 27 of 30 caught (bar 85%), control 20 of 20
   * - wrapper proofs (``make lp-wrapper-proof``)
     - 8 of 8 proven: each gated wrapper against revision A's, by
       k-induction, with the gate enables free and with them tied to the
       port enables (``lp/formal/README.rst``)
   * - bad harnesses (``make lp-wrapper-proof-negative``)
     - 8 of 8 refuted: a gate enable that misses reads or writes gives a
       counterexample on the read data
   * - wrapper assertion on a bad tree (``make lp-assert-negative``)
     - the bench fails with "write enabled at an edge that u_write_gate
       suppressed" when the hash write flag misses the sweep
       (``lp/bad/gate_misses_port.patch``)

The three surviving mutants:

* a history write gate enable stuck at 1 only adds clock edges that the
  macro ignores, so no port can show it. The duty check of ``make lp-duty``
  on the revision's sign-off power run fails if a gated pin is clocked more
  often than its enable is high; it has not yet run on a gated layout;
* an inverted address bit in bank 7's ``write_open`` compare drops one sweep
  edge, which a port shows only through a stale hash entry after a reset.
  Mutant runs simulate without assertions. With assertions on, the same
  fault planted by hand fails the ``resets`` run at 142 ns with the
  wrapper's message;
* the ``xb_ask`` reset survivor of revision A, proved equivalent by
  ``make mutant-proof``.

Trial through global route
--------------------------

``make lp-global-route``: the revision's netlist (synthesized in
``build/lp``, 65 ICG cells, 25 of them the logic's) with revision A's
outline, floorplan, pin places and constraints, and the gate hookup of
``lp/scripts/clock_hookup.tcl``. Both trials ran beside revision B's and
A1's rebuild in the working build, after release-1.3a.

.. list-table::
   :header-rows: 1
   :widths: 34 22 22 22

   * - At global route
     - revision A (working build)
     - ``lp-1``
     - ``lp-2``
   * - hookup reach of the gates' buffers
     - 60 um (no gates)
     - 120 um
     - 60 um
   * - overflow
     - 0
     - 0
     - 0
   * - setup WNS at SS
     - +9.3 ps
     - +10.0 ps
     - +12.5 ps
   * - hold WNS at FF
     - +14.3 ps
     - -0.2 ps
     - +3.0 ps
   * - placed cells, utilization
     - 39,420, 49.7%
     - not read
     - 40,516, 50.1%
   * - macro clocks later than revision A's (late at SS)
     - (reference)
     - -2 to +131 ps
     - -16 to +77 ps

In ``lp-1`` the buffers of hash banks 0 to 3 and history banks 1, 2 and 5
moved to taps up to 117 um away. The placement estimate at the clock-tree
stage took those wires as short, and at global route the macros came up to
131 ps later than revision A's. History bank 5's read address then missed
hold at FF by 0.2 ps after the global route's repair (371.0 ps required,
370.9 ps arrived, its ``rclk`` at 313 ps). ``lp-2`` keeps revision A's
reach of 60 um, and hold is met.

Path classes at ``lp-2``'s global route below 150 ps of slack, beside
revision A's at its own global route (``make g1ghz-classes`` with
``CLASSES_SDC=constraints/dce_func.sdc CLASSES_SLACK_PS=150``), macro and
gate classes first:

.. list-table::
   :header-rows: 1
   :widths: 44 18 18 20

   * - Class
     - Revision A (ps)
     - ``lp-2`` (ps)
     - Endpoints in ``lp-2``
   * - hash (macro) to hash (flop), the macro-to-compare paths
     - +102.2
     - +20.2
     - 26
   * - slot (flop) to history (macro)
     - above 150
     - +12.7
     - 39
   * - top (flop) to encode (macro)
     - +34.2
     - +22.5
     - 32
   * - input (flop) to hash (macro)
     - +11.0
     - +126.9
     - 3
   * - slot (flop) to slot (gate), the compare slots' own gates
     - +43.3
     - +15.9
     - 8
   * - slot (flop) to history (gate)
     - (no gate)
     - +73.0
     - 3
   * - top (flop) to encode (gate)
     - (no gate)
     - +91.8
     - 4
   * - input (flop) to history (gate)
     - (no gate)
     - +92.8
     - 1
   * - input (flop) to hash (gate)
     - (no gate)
     - +121.2
     - 2
   * - s_axis (port) to input (flop)
     - +9.3
     - +12.5
     - 112

The macro-to-compare class lost 82 ps to the later hash clocks and still
has 20 ps. The hash write data, which waited on the sweep flag's buffer
tree in revision A (+11.0 ps), have +126.9 ps. The later write clock
explains about 25 ps of that, and the rest was not traced. Every gate
enable has at least 73 ps at SS.

Macro clock pins (``lp/macro_clocks.tcl`` on both global routes, at SS
late and FF early; the slew is at SS):

.. list-table::
   :header-rows: 1
   :widths: 24 20 20 18 18

   * - Pins
     - Later than revision A, SS
     - Later than revision A, FF
     - Slew, revision A
     - Slew, ``lp-2``
   * - slot memories (4)
     - +12 to +28 ps
     - +2 to +16 ps
     - 38 ps
     - 64 ps
   * - literal tables (4)
     - +43 to +62 ps
     - +22 to +30 ps
     - 40 ps
     - 66 ps
   * - hash banks (16)
     - +20 to +30 ps
     - +7 to +13 ps
     - 74 ps
     - 65 ps
   * - history banks (16)
     - -16 to +77 ps
     - -12 to +36 ps
     - 74 ps
     - 66 ps

The slew at every gated pin stays under 70 ps at SS, against the kit's
320 ps. Hold at the gates' enables is at least 41 ps at FF (hash write
flags), and at least 116 ps on every other gate.

Not done in the trial: the power with the workload's activity at
placement. The expected figure is the one derived from release 1.2's power
run and the ports' duties (102.0 mW, specification, *Expected power*).

Next: ``make lp`` from ``lp-2`` to GDS, then ``signoff run
signoff/dce_lp.toml`` and the own checks.
