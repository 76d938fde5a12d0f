SLVT share and core size
========================

At six slots (run ``place-6slots``, a8cdd0b) the placed design met timing
(WNS +9.6 ps) at 47.8% utilization, but 24.6% of its standard cells were
SLVT, against the 25% cap of the specification, before the clock tree and
hold repair had added a cell. The synthesized netlist already held 10,803
SLVT cells (30%): the mapping picks the fastest flavour wherever it can.

Two changes went into the next run (``place-6slots-rvt``, c5ad09d):

* SLVT cells are in synthesis's dont-use list, so only timing repair, which
  sees placement, can choose them.
* The core is derived again from the six-slot synthesis (its derivation is
  in ``flow/scripts/floorplan.tcl``), 263.52 x 131.76 um in place of
  259.2 x 129.6 um, so that the final utilization lands near 50% once the
  tree and hold buffers are in.

.. list-table::
   :header-rows: 1

   * - Run
     - SLVT cells
     - Utilization
     - WNS (ps)
     - TNS (ps)
   * - ``place-6slots``
     - 8,646 of 35,080
     - 47.8%
     - +9.6
     - 0
   * - ``place-6slots-rvt``
     - 11 of 35,280
     - 46.3%
     - +3.4
     - 0

The worst paths of both runs start at the reset ports (see the record of
the reset-gated outputs); register-to-register paths keep more than 100 ps.
Hold (-7.6 ps) is at the fast corner with ideal clocks and is repaired after
the clock tree.
