Closure on the 50% outline
==========================

Three runs followed the registered resets (*Registered resets and handshake
flops*) and the outline derived at RTL freeze: a test of the post-route
repair stage on route-4's database, ``route-5`` on the first reset RTL, and
``route-6`` on the RTL with the STATUS fix, which reached GDS and passed the
whole sign-off.

Outline and macros
------------------

The core is 257.04 x 129.60 um (specification, *Size and area*), 6.48 um
narrower and 2.16 um lower than route-4's. The slot memories then no longer
cleared the literal tables by a full pin channel (the floorplan stopped with
"the slot memories do not fit east of the literal tables"). Both facing
edges are blank, so only the two 2 um keep-outs must fit between them; the
gap is 9.6 um. Macro placement now puts every macro's pins on the M4 tracks
(the north rows stand 16 nm below the core top), and global routing no
longer moves macros and rebuilds the grid. The floorplan check fails on
route-4's placed database for the old outline and for the four north history
banks off the tracks, and passes on route-6.

Post-route repair stage
-----------------------

The stage (``make repair``: ``5_2_func.odb``, then ``5_2_repair.odb``) reads
the routed database, takes parasitics from an extraction, repairs slew,
capacitance, setup and hold at the slow and fast corners, legalizes, removes
the wires of every net whose cells were added, resized or moved, and routes
them again. It runs once with the functional constraints (scan_en free, so
shift paths are repaired too) and once with the shift constraints.

The first test, on route-4's routed database, crashed in the summary line
(``sta::CheckFanouts::check``, signal 11, from
``sta::max_fanout_violation_count``); the fanout count was dropped from the
line. The second test repaired what full4 had left:

.. code-block:: text

   post-route repair, func, before: setup -2.1 ps, hold 5.4 ps, slew 1, capacitance 0
   post-route repair, func: 3 cells added, 7 nets changed, 4 wires removed

The flow's extraction agreed with sign-off to the tenth of a picosecond.
Detailed routing then routed every net again on top of the old wires
(1,637,586 violations at 80% of the first pass, 24 GB), because extraction
in the same session rewrites the wires and the router took every net for
unrouted. We stopped it. Extraction now runs in a session of its own
(``extract.tcl``) and the repair session reads its SPEF; on route-6 the
router then kept the existing wires (303 violations after the first pass,
0 after the fifth), but each pass still walks the whole design, about 7
minutes, so the stage took 35 minutes.

route-5 and route-6
-------------------

route-5 (RTL and flow of 1197488) reached global routing with no overflow,
setup +10.7 ps and hold +11.7 ps against the flow's 10 and 15 ps margins. Its
detailed routing was stopped when the new bench run ``reset_edges`` found
BUSY and SWEEP low in the first cycle of a core reset; the fix changed the
RTL (8ef9eaf).

route-6 (RTL and flow of 8ef9eaf), figures of the flow's own reports:

.. list-table::
   :header-rows: 1

   * - Stage
     - Setup WNS (ps)
     - Hold WNS (ps)
     - Other
   * - placement
     - +125.0
     - -8.8 (before the tree)
     - 48% utilization
   * - global route
     - +9.3
     - +14.3
     - overflow 0; 1,353 hold buffers
   * - detailed route (extracted)
     - +13.5
     - +3.5
     - 0 router violations; no slew or capacitance miss
   * - post-route repair
     - +13.5
     - +5.1
     - 4 cells added (func), none (shift)

Hold buffers came to 1,354, against 1,464 in route-4, with the SRAM clock
pins on the register tree as the plan gives. The die limit leaves little
room, so delay cells were not added beyond what repair needed.

Whole sign-off ``full5`` on route-6 (``make signoff SIGNOFF_FLAGS=--record``):
every check passes; slack and electrical failed only because their pending
rows from full4 were still listed, and the rows were removed.

.. list-table::
   :header-rows: 1

   * - Figure
     - full4 (route-4)
     - full5 (route-6)
   * - setup slack, func SS
     - -2.1 ps
     - +13.5 ps
   * - hold slack, func FF
     - +5.4 ps
     - +5.1 ps
   * - slew over 0.32 ns at SS
     - 1 pin
     - 0
   * - die area
     - 36,448 um2
     - 35,001 um2 (limit 35,200)
   * - utilization
     - 47.6%
     - 49.7%
   * - placed cells
     - 39,817
     - 39,424
   * - IR drop
     - 2.31%
     - 2.49%
   * - power (workload, TT)
     - 178.8 mW
     - 179.2 mW

The own checks failed once on route-6: the four-state run still held
``core_rst_n`` low at one core_clk edge, below the new minimum of two, and
read an unknown bit in the BLOCKS counter. With each reset held for exactly
its minimum the run passes, as do the scan shift through all 16 chains and
the targets.

Not done: the post-route stage's routing time (a whole-design pass for a
handful of nets) was not reduced.
