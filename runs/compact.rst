Compact derivative ``dce_compact``
==================================

The derivative lays revision A's synthesized netlist out in a die of
235.44 x 114.48 um (26,953 um2), against revision A's 35,001 um2. The plan
and its budgets are in the specification (*Compact derivative*). This record
follows the runs in order.

Run ``compact-1``: the first cut through global route
-----------------------------------------------------

``make compact-global-route`` at b380f0f: revision A's netlist copied from
``build/flow`` (the synthesis stamp and the netlist files equal revision A's),
the outline and channels of the specification, the slot memories flush with
the core's east edge, pins from the generated table, and every other setting
revision A's (placement density 0.60, soft blockages over the channels, no
cell padding, revision A's repair margins). It ran from floorplan to global
route in 25 minutes at eight threads.

The global router needed four extra iterations after its first pass, as
revision A's does, and ended with no overflow on any layer:

.. code-block:: text

   Layer         Resource        Demand        Usage (%)    Max H / Max V / Total Overflow
   M2              431056        154038           35.74%             0 /  0 /  0
   M3              539328        222338           41.23%             0 /  0 /  0
   M4              421985        124653           29.54%             0 /  0 /  0
   M5              517125        112208           21.70%             0 /  0 /  0
   M6              439650        114974           26.15%             0 /  0 /  0
   M7              439966         21767            4.95%             0 /  0 /  0
   Total          2789110        749978           26.89%             0 /  0 /  0

Since no region overflows, the router wrote no congestion report. The maps
(``make compact-maps`` on the global-route database, tiles of 10.8 um) show
where the demand stands. Density is the cell area over the tile outside the
macros, and demand the guides' length over the tile's tracks at the
router's 75%, leaving out the one-cell guides at pins. The guides count a
whole routing cell for each segment, so the figures run above the router's
own usage, and revision A's database read the same way peaks at 92% on M2,
110% on M3 and 104% on M4.

.. list-table::
   :header-rows: 1
   :widths: 34 22 22 22

   * - Region
     - Cell density
     - Highest demand, derivative
     - Revision A, same script
   * - middle band between the hash and history rows
     - up to 71%
     - M2 91%, M3 110%, M4 100%
     - M2 92%, M3 110%, M4 104% (its highest anywhere)
   * - strip above the slot memories (packer, output, registers)
     - 47 to 69%, one tile of 95% at the north pins
     - M2 130%, M3 113%, M4 125%
     - none (revision A has an output band east of the slot memories)
   * - channels of the hash banks
     - 3 to 6%
     - M3 39 to 72%, M5 24 to 48%
     -
   * - channels of the history banks
     - 3 to 8%
     - M3 14 to 59%, M5 6 to 49%
     -
   * - channel of the literal tables
     - 6 to 11%
     - M6 49 to 54%, M4 up to 39%
     -
   * - channels of the slot memories
     - 2 to 5%
     - M3 37 to 41%, M6 up to 49%
     -

The channels stay well below the router's capacity on their vertical
layers, so the width rule of the specification leaves margin, and the
strip above the slot memories is the busiest part of the die, on the
horizontal layers that carry the packer's and the output's nets to the
east pins.

The setup figures at each stage beside revision A's (flow reports, both
corners, estimated wires):

.. list-table::
   :header-rows: 1
   :widths: 28 18 18 18 18

   * - Stage
     - Setup, derivative
     - Setup, revision A
     - Hold, derivative
     - Hold, revision A
   * - placement
     - +27.4 ps
     - +125.0 ps
     - -8.8 ps (before hold repair)
     - -8.8 ps
   * - clock trees, after repair
     - -4.9 ps
     - -1.4 ps
     - -1.8 ps
     - +6.1 ps
   * - global route, after repair
     - +21.2 ps
     - +9.3 ps
     - +15.0 ps
     - +14.3 ps
   * - cells, utilization at global route
     - 39,074, 64.7%
     - 39,420, 49.7%
     -
     -

The path classes at global route (``make compact-classes
CLASSES_SLACK_PS=50``) show no failing endpoint and 59 within 50 ps, none of
them in the macro channels' paths alone:

.. code-block:: text

   start (launch)  end (capture)    endpoints  WNS ps  levels  wire %  buffer %
   input (flop)    history (flop)   14         21.2    8       5       45
   buffer (flop)   output (flop)    11         21.7    4       18      51
   hash (flop)     hash (flop)      18         24.3    11      5       33
   input (flop)    hash (macro)     2          26.0    1       6       88
   s_axis (port)   input (flop)     6          28.0    4       12      44
   input (flop)    history (macro)  6          31.2    8       5       44
   slot (flop)     select (flop)    2          39.2    10      8       20

The register tree is about 10 ps shorter than revision A's (crossing
registers at 307.4 ps late, 154.4 ps early, against 318.0 and 160.4 ps), and
the cfg_clk alignment chain again took six buffers, bringing the cfg_clk
crossing registers to 310.0 ps. The hold repair at the clock-tree stage
added 1,341 delay and hold buffers (revision A 1,353), which fit: the design
stands at 64.7% after global route.

The static drop with estimated power at placement (``make
compact-ir-estimate``: cell power from placement parasitics and default
activity, the SRAM estimates, every M7 strap a source, 0.7 V) is 2.00% on
VDD and 1.89% on VSS, against 2.49% and 2.34% for revision A's placed
database by the same script.

Decision. The first cut met every condition for detailed routing (no
overflow, setup +21.2 ps, hold +15.0 ps at FF in functional mode), and no map
pointed to a change of channels, density, padding or blockages, so the
floorplan and settings were kept and the same databases went on to
detailed routing. Shift-mode hold was not read at global route; the
post-route repair covers it.
