Reset-gated handshake outputs
=============================

The interface gates ``s_axis_tready`` with ``core_rst_n`` and the AXI4-Lite
readies and valids with ``cfg_rst_n`` in the same cycle, so that no port
accepts a transfer while the logic behind it is in reset. Each is a path
from an input port to an output port, with both port budgets taken from one
period.

The first placement at 4 slots (run ``place-4slots-first``, RTL of 9403c31)
missed only on those paths::

    setup wns_ps -15.1 tns_ps -15.1
      port -> port                                          -15.1      1      -15.1

Earlier trial placements had missed them by up to 157 ps, because the
reset nets were buffered for their thousands of synchronous-reset loads and
the gates sat among them.

``flow/scripts/port_gates.tcl`` now moves the last gate of each such output
beside its output pin, feeds it from the reset port through a buffer of its
own, and buffers the reset's other loads separately. With that, the next
placement met every port path (``place-4slots``, WNS +2.4 ps).

.. list-table::
   :header-rows: 1

   * - Path
     - Budget left (ps)
     - Slack before (ps)
     - Slack after (ps)
   * - ``core_rst_n`` to ``s_axis_tready``
     - 151 less 30 of uncertainty
     - -15.1
     - +9.6 (6 slots)
   * - ``cfg_rst_n`` to ``s_axil_*``
     - 222 less 65 of uncertainty
     - about -157 (trial runs)
     - +41.9 (6 slots, ``place-6slots-rvt``)

These paths keep thin margins and must be watched after the clock tree and
routing. ``core_rst_n`` also reaches the literal-table enables through the
command pulse without a register (18 ps of slack at placement).
