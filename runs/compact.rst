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

Detailed routing and sign-off of ``compact-1``
----------------------------------------------

The same databases went on with ``make compact``; the repair stages ran
with the repair script of 7e121bd (the repair section below gives its
history). The router cleared the design in seven passes (20,154, 5,094,
188, 8, 2, 2 and 0 violations) in 39 minutes at a peak of 17.5 GB; revision A's
``route-6`` took six. On the flow's extraction the routed database gave setup
+13.8 ps and hold +6.9 ps, so the design lost 7.4 ps of setup from global
route to the routed wires (the grade lost 23 to 27 ps).

The functional post-route repair added three buffers on the compressed
memory's output nets of slot 0 (setup to +26.5 ps on the extracted wires),
changed no other cell and routed five nets again: 2 wires removed, 3 new
nets, none lost. Its router took 20 minutes (initial pass, then 136, 136
and 0 violations). The scan-shift repair changed nothing and did not route.
The final stage's report: setup +26.2 ps, hold +7.0 ps, 39,077 cells, 64.7%
utilization, 128 SLVT cells.

Sign-off (``signoff run signoff/dce_compact.toml -j 8 --record``):
**SIGNOFF PASS dce_compact, 29 checks passed** (not applicable: antenna,
rebuilt, levels, faults, record). The [frozen] ports and pin order are kept
against revision A's routed database. The own checks (``make
own-checks-compact``) pass 3 of 3: scan shift through all 16 chains, the
four-state run, utilization 64.7% (band 60 to 70%) and SLVT 128 of 39,077
cells (0.33%).

.. list-table::
   :header-rows: 1
   :widths: 40 30 30

   * - Figure (sign-off)
     - ``compact-1``
     - revision A, ``release-1.2``
   * - die
     - 235.44 x 114.48 um, 26,953 um2
     - 261.36 x 133.92 um, 35,001 um2
   * - utilization (own check)
     - 64.7%
     - 49.7%
   * - setup, func SS
     - +26.2 ps
     - +13.5 ps
   * - hold, FF
     - +7.0 ps
     - +5.1 ps
   * - cell area
     - 5,170.7 um2
     - 5,230.2 um2
   * - wire length
     - 438,350 um
     - 446,191 um
   * - total power at TT (estimate)
     - 178.69 mW
     - 179.15 mW
   * - standard cells' power, of which leakage
     - 12.46 mW, 0.028 mW
     - 12.95 mW, 0.028 mW
   * - static drop (estimate)
     - 1.99%
     - 2.49%

Power and drop come from ``make compact-power`` on both runs' reports
(revision A's from the ``release-1.2`` clone, the same workload), and they are
estimates, since the SRAMs have typical-only views and the limits' power
figures. The drop agrees with the placement estimate of 2.00%. The rtl check
rests 6 of 15,166 compare points (slot age matrix bits) on 20,000 random
cycles, as in revision A. DRC ran on 58 of the die's 288 windows, as the
command draws them.

The repair: why a partial reroute failed, and what the derivative does
----------------------------------------------------------------------

Revision A's post-route repair removes the wires of the nets whose cells it
changed and routes only those. The grade's repair routes the whole design
again each time it changes anything (about 45 minutes), because a partial
reroute first stopped with DRT-1231 on pins of untouched flops and then left
shorts beside cells that had only changed their threshold voltage
(``runs/g1ghz.rst``), and because a hold repair that changed nothing once
left a net without its wire. We traced both on the grade's routed database
of ``g1ghz-3`` (``build/g1ghz/5_route.odb`` and its extraction), in a
scratch folder with the grade's scripts and a repair script that counts the
nets without a wire after each step.

Why nets lose their wires. The counts after each step of the functional
repair:

.. code-block:: text

   post-route repair, func, before: setup -12.0 ps, hold 0.4 ps, slew 0, capacitance 0
   post-route repair, func, before: 0 nets without wire
   post-route repair, func, after repair_design: 0 nets without wire
   post-route repair, func, after setup repair: 56 nets without wire
   post-route repair, func, after hold repair: 61 nets without wire
   post-route repair, func: cells added 3, resized 3, moved 11, rewired 1, removed 0, threshold 17
   post-route repair, func: 77 nets changed, 17 wires removed
   post-route repair, func: 1 more nets lost their wire in the repair: u_hash/_00472_

The wires go during setup and hold repair, before the script removes any. A
probe on the same database showed the mechanism: disconnecting and
reconnecting a pin, or swapping a flop from LVT to SLVT (``swapMaster``),
keeps the net's wire in odb, but under ``global_route -start_incremental``
both mark the net for the global router, whose incremental update then
removes the detailed wire. A repair run without the incremental session
crashed in its first threshold-voltage swap, and its stack names the path:

.. code-block:: text

   2# grt::GlobalRouter::addDirtyNet(odb::dbNet*)
   3# grt::GRouteDbCbk::instItermsDirty(odb::dbInst*)
   4# odb::dbInst::swapMaster(odb::dbMaster*)
   5# rsz::BaseMove::replaceCell(sta::Instance*, sta::LibertyCell const*)
   6# rsz::VTSwapSpeedMove::doMove(sta::Path const*, float)

So every cell that a repair step touches, including a Vt swap and a move
that the resizer tries and takes back, loses the wires of its nets when the
resizer refreshes its estimates on the global routes. That is how the
scan-shift repair of ``release-1.2`` left ``u_hash/_00472_`` without a wire
while reporting no change; the same net appears above. Although the three Vt
libraries draw every cell with the same pins and blockages (only the
implant layers differ), a Vt-swapped cell's nets cannot keep their wires in
this tool.

Why the partial reroute fails. Routing the 78 nets without wire (revision A's
script with the lost nets added) gave 568 violations after the first pass
and 194 after the second, and then stopped in the third:

.. code-block:: text

   [ERROR DRT-1231] Pin u_regs.w_data\[3\]$_DFFE_PP_/SE does not have access point

This is a scan-enable pin of a flop that the repair did not touch, as in the
grade's attempt 2 (two other SE pins). The router finds a pin without an
access point only once its later passes rip up routed nets around the
changed cells, so the pin's cell had been left out of its pin-access pass;
we read that from the passes in which the error comes, not from the tool's
source.

A second and a third ``detailed_route`` in the same session then misled us.
With that net's wire removed, a retry in the session ran through (773, 397,
384, 200 violations, then 194 in each of the remaining 61 passes, which
took no time) and left 194 violations, 173 of them M2 spacing between nets
of ``u_history`` and others beside the cfg_clk delay buffers. A whole
reroute in the same session, with every signal wire removed, went 20,158,
5,042, 4,478, 341, 196 and then ended on the same 194 violations. The
grade's own repair, which routes the whole design in the session's first
``detailed_route``, ends with none (release-1.2's run) after the same
repair steps on the same database, so the
router carries state from one call to the next within a session, and only
a route in a session of its own can be trusted.

The same partial route in a session of its own (the derivative's script on
the grade's database) stopped with DRT-1231 on the same pin, so the stop is
not an effect of the session. The whole reroute in a fresh session then
cleared the design in six passes (19,964, 4,848, 4,284, 147, 2 and 0
violations, 51 minutes, peak 20.5 GB), the same counts as the grade's own
whole reroute in ``g1ghz-3``, and the stage wrote its database. So on the
grade the derivative's script ends where the grade's does, after a partial
route of about 20 minutes that cannot finish, which is why the grade's
script stays as it is.

What the derivative does (``compact/scripts/repair_postroute.tcl`` and
``route_repaired.tcl``). Its repair is revision A's with two changes to the
routing. It routes the changed nets and every net that lost its wire in the
repair, in an OpenROAD session of its own. If that route stops (DRT-1231) or
leaves violations, a second session removes every signal wire and routes
the whole design on the global routes, as the grade's repair does. The
derivative so routes only what the repair changed when the router can
finish, which it did in ``compact-1``, whose repair added three buffers and
changed nothing else. A repair that swaps Vt or moves cells beside routed
pins, as the grade's does, can still end in the whole reroute. Revision A's
and the grade's scripts are unchanged.

Later builds of the repair stages
--------------------------------

The repair script changed twice after the signed-off build, and ``make
compact`` built the repair stages, the final stage, GDS and netlist again
from the same routed database each time: at b558238 (a whole-reroute
fallback in the same session, since replaced) and with the routes in
sessions of their own (the commit that adds this paragraph). Each repair
made the same change (three buffers, five nets routed in a session of their
own, 136, 136 and 0 violations in its passes, no fallback), and each new
``6_final.def`` equals the signed-off one byte for byte. The GDS files have
an empty XOR on every layer (``flow/scripts/gds_xor.py --expect-equal``: 0
layers differ), so the sign-off of ``compact-1`` stands for the committed
scripts.

Hand-off
--------

``make handoff-compare-compact -j4`` wrote the 14 views of the derivative in
``build/handoff/C`` (each Liberty corner in a session of its own, about
35 s each) and compared them with revision A's in the same build. The pin
check passes: 300 ports on both, each with revision A's direction, edge and
layer, and revision A's order along the west (68 pins), north (142) and east
(90) edges. Every other view differs, as expected for a new layout; the
Liberty views differ in 4,854 of 9,027 numbers at SS (at most 211.5 ps or
fF), 4,884 at TT and 4,883 at FF. The views were not compared with those of
an earlier build of the derivative, since there is none yet.
