Slot count
==========

COMPARE_SLOTS may be 3 to 6. Fewer slots cost compression ratio, not
throughput, so the count is set by size: the placed design should come
nearest 50,000 cells, hold and repair cells included.

We synthesized and placed the design at 4 slots first (runs
``synth-4slots`` and ``place-4slots``, RTL of f496738 with the flow
scripts of a8cdd0b before they were committed), then at 6 (``synth-6slots``
from f677b1c, placed as ``place-6slots`` in a8cdd0b).

.. list-table::
   :header-rows: 1

   * - Slots
     - Synthesized cells
     - Placed cells
     - Cell area (um2)
     - WNS (ps)
   * - 4
     - 29,646
     - 29,680
     - 4,009
     - +2.4
   * - 6
     - 36,011
     - 35,080
     - 4,725
     - +9.6

Cell counts leave out taps and end caps and include the 24 macros. A slot
with its share of the crossbar, allocation and select adds about 2,700
synthesized cells. Even six slots stay well below 50,000 before the clock
tree, and the tree and the hold buffers on about 2,500 macro inputs (two
to five cells each at the fast corner) are what remain to be added. Six
slots is therefore the count nearest the planned size, and timing at
placement has room for it (the worst register-to-register path has 199 ps
of slack; the worst paths start at the reset ports).

The bench vectors depend on the slot count, since select chooses among the
slots' candidates, so they were generated again for six slots. Every run,
coverage and mutants still pass (signoff ``--only
lock,design,bench,coverage,mutants``: 29 of 30 and 20 of 20 mutants
caught, 100% of lines and 99.6% of branches).

Planned size, corrected
-----------------------

The routed design at six slots has 39,817 cells in route-4 and 39,424 in
route-6, taps and fill left out and the 24 macros included. Synthesis gives
about 36,000, and scan, the clock trees (about 600 buffers), repair (about
1,900 buffers) and hold buffers on the macro inputs (1,354 in route-6) add
the rest. The first estimate of about 50,000 came before any synthesis, and
at the largest accepted slot count the design cannot reach it without
padding, which the plan rules out. The planned size is therefore corrected
to about 40,000 cells:

.. list-table::
   :header-rows: 1

   * - Figure
     - Cells
   * - first estimate (hand-off sheet)
     - about 50,000
   * - corrected plan, six slots
     - about 40,000
   * - measured, route-6 (full5, ``placed_cells``)
     - 39,424

The locked ceiling is 80,000, twice the corrected plan.
