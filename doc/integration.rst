Integration notes
=================

Buckeye-DCE is delivered as one hard block, ``dce``, placed four times in the
controller, once per write path. These notes are for the chip team that
places, connects and times it. The ports and registers are in the interface
document.

Clocks
------

.. list-table::
   :header-rows: 1

   * - Clock
     - Period
     - Source at the chip top
   * - ``core_clk``
     - 1.111 ns (900 MHz)
     - Functional clock of the write path.
   * - ``cfg_clk``
     - 2.222 ns
     - ``core_clk`` divided by two, rising with every other rising edge of
       ``core_clk``.

The two clocks must stay synchronous and in phase at the block's pins. The
block times every crossing between them as an ordinary path of one
``core_clk`` period and has no synchronizer, so the chip's SDC must create
``cfg_clk`` as a clock generated from ``core_clk`` (divide by 2), and the chip
tree must keep the skew between the two pins within the block's own clock
uncertainty. In scan shift both pins take the 100 MHz test clock, in phase.

Resets
------

``core_rst_n`` and ``cfg_rst_n`` are synchronous and active low, each timed
as an input of its own clock (400 ps and 1,000 ps budgets). Each needs only
one rising edge of its clock while low. They may be asserted alone or
together, in any order. After ``core_rst_n`` the block needs 128 cycles to
clear its hash memories before it takes input.

Software start-up
-----------------

1. Release both resets.
2. Load all 256 literal table entries (DEFLATE's fixed literal codes, or a
   prefix-free set tuned for deltas) while IDLE is 1.
3. Write THRESHOLD if the default of 4,096 bytes is not wanted.
4. Set CTRL.ENABLE.

To reload the tables, clear ENABLE and wait for STATUS.IDLE before writing.

Physical
--------

Input pins are on the west edge, output pins on the east edge, and the
AXI4-Lite, clock, reset (``cfg_rst_n``) and scan pins on the north edge with
the clocks in the middle. ``core_rst_n`` sits on the west edge with the DMA
port it qualifies. The block routes on M2 to M7 and takes its supply on M7
straps; M8 and M9 are left to the chip grid. The macro views are typical
only, so every timing figure of the block that involves a macro is an
estimate.

Views
-----

The hand-off views (GDS, LEF, Liberty at the slow and fast corners, netlist,
SPEF and SDC) are written by ``make views`` from the signed-off database, one
corner per session so that each Liberty view carries its own corner's delays.
