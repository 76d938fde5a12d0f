Registered resets and handshake flops
=====================================

The whole sign-off run ``full4`` on run ``route-4`` (RTL of 980de5e) had one
setup miss, and it was a path between two ports:

.. code-block:: text

   setup/func/SS   -2.1 ps   core_rst_n -> s_axis_tready

The interface then gated ``s_axis_tready`` by ``core_rst_n`` in the same
cycle, and the AXI4-Lite readies and valids by ``cfg_rst_n``. Such a path has
the period less both port budgets (1,111 - 400 - 560 - 30 = 121 ps), and a
block that hands chip integration a combinational path from one port to
another leaves its timing to the top. The reset ports also fanned out to
every synchronous reset in the design, and their paths to the literal-table
enables held only 5 to 40 ps.

Change
------

RTL of 1197488, with the STATUS fix of 8ef9eaf:

* Each reset port is sampled by a reset register at its pin
  (``core_rst_q``, ``cfg_rst_q``), and every unit takes the registered
  reset.
* ``s_axis_tready``, ``s_axil_awready``, ``s_axil_wready``,
  ``s_axil_arready``, ``s_axil_bvalid`` and ``s_axil_rvalid`` are flops
  whose next state is the reset port ANDed with their own, so they fall at
  the edge that first samples the port low, together with the reset register.
* A table access pending while the registered core reset is low at a
  cfg_clk edge ends with SLVERR (review case R2), and ``cfg_reset_seen``
  follows the registered cfg reset, so that the pulse stays suppressed in
  the cycles after a cfg_clk edge that cleared CMD_TOGGLE (R1).
* BUSY and SWEEP include the registered core reset. The first version left
  them low in cycle c+1; the new bench run ``reset_edges`` failed on it
  (``s_axil_rdata`` expected 0x6, got 0x1 for a STATUS read sampled in that
  cycle), and 8ef9eaf fixed it.

The flow places the two reset registers beside their input pins and the six
handshake flops, with the gate ahead of each, beside their output pins
(``port_flops.tcl``, which replaces the gate placement of ``port_gates.tcl``).

Port-path check
---------------

``make check-port-paths`` times the synthesized netlist and fails on any
path, constrained or not, from an input port to an output port. On the
synthesized netlist of route-4 (RTL of 980de5e) it failed, as it should:

.. code-block:: text

   port path: cfg_rst_n -> s_axil_bvalid
   port path: cfg_rst_n -> s_axil_rvalid
   port path: cfg_rst_n -> s_axil_arready
   port path: cfg_rst_n -> s_axil_awready
   port path: cfg_rst_n -> s_axil_wready
   port path: core_rst_n -> s_axis_tready
   Error: port_paths.tcl, 20 6 paths from an input port to an output port

On the RTL of 1197488 and later it reports none, and CI runs it.

Verification
------------

Review cases R1 to R4 are in the design review with their tests. Every
reset test was rerun at the new minimum lengths (``core_rst_n`` low at two
core_clk edges, ``cfg_rst_n`` at one cfg_clk edge). ``signoff run --only
lock,design,bench,coverage,mutants`` on 8ef9eaf: bench 16 of 16, coverage
100% of lines and 99.65% of branches, mutants 29 of 30 and 20 of 20. The
survivor is the ``xb_ask`` reset of slot 1 (now drawn on ``core_rst_q``),
which ``make mutant-proof`` proves equivalent.
