run,date,commit,stage,compare_slots,cells,cell_area_um2,utilization_pct,wns_ps,tns_ps,hold_wns_ps,overflow,drc,record
synth-4slots,2026-12-24,f496738,synthesis,4,29646,3458,,,,,,,slot-count.rst
place-4slots-first,2026-12-24,9403c31,placement,4,29972,4029,45.7,-15.1,-15.1,-5.7,,,port-gates.rst
place-4slots,2026-12-24,f496738,placement,4,29680,4009,45.7,2.4,0.0,-7.1,,,slot-count.rst
synth-6slots,2026-12-24,f677b1c,synthesis,6,36011,4206,,,,,,,slot-count.rst
place-6slots,2026-12-24,a8cdd0b,placement,6,35080,4725,47.8,9.6,0.0,-7.6,,,slvt-core.rst
place-6slots-rvt,2026-12-24,c5ad09d,placement,6,35280,4747,46.3,3.4,0.0,-7.6,,,slvt-core.rst
route-1,2026-12-24,a781935,GDS,6,37636,5051,47.2,5,0,1,0,0,first-full-pass.rst
route-2,2026-12-24,9e0c458,GDS,6,38624,5151,47.5,-8.1,-16.6,1.1,0,0,first-full-pass.rst
route-3,2026-12-24,e35a2d1,GDS,6,37929,5081,47.3,1.5,0.0,,0,0,rtl-freeze.rst
route-4,2026-12-24,af19683,GDS,6,39817,5191,47.6,-2.1,-2.1,5.4,0,0,rtl-freeze.rst
repair-test,2026-12-24,1197488,post-route repair (stopped),6,39817,5191,47.6,-2.1,-2.1,5.4,0,,closure.rst
route-5,2026-12-24,1197488,global route (detailed route stopped),6,39361,5222,49.7,10.7,0.0,11.7,0,,closure.rst
route-6,2026-12-24,8ef9eaf,GDS,6,39424,5230,49.7,13.5,0.0,5.1,0,0,closure.rst
eco-1,2026-12-24,2ff37f6,ECO on route-6 with clock restore (GDS),6,39503,5240,49.7,8.0,0.0,5.0,0,0,eco-revb.rst
eco-a1-full,2026-12-25,253287c,metal-only ECO on route-6 with a whole-design detailed route (GDS; 99 untouched nets rerouted),6,39424,5230,49.7,13.5,0.0,5.2,0,0,eco-a1.rst
eco-a1-held,2026-12-25,253287c with uncommitted changes,metal-only ECO on route-6 with held nets as regular wires (GDS; routing and lvs fail),6,39424,5230,49.7,13.5,0.0,5.1,0,269,eco-a1.rst
eco-a1,2026-12-25,aab98d0,metal-only ECO on route-6 with every other net held (GDS),6,39424,5230,49.7,13.5,0.0,5.1,0,0,eco-a1.rst
release-1.1,2026-12-25,73898dc,sign-off of revisions A (route-6 rebuilt) / B / A1 from a clean clone (SIGNOFF PASS each),6,39424,5230,49.7,13.5,0.0,5.1,0,0,eco-a1.rst
g1ghz-base,2026-12-25,b7dc9b9,global route of revision A's netlist at 1.000 ns (grade baseline),6,39394,5231,49.7,9.0,0.0,-12.3,0,,g1ghz.rst
g1ghz-1,2026-12-25,b7dc9b9,grade attempt 1 through clock trees (stopped),6,39278,5199,49.6,-158.1,-1900.8,8.3,,,g1ghz.rst
revb-det1,2026-12-25,271d2cf,revision B rebuilt from route-6 with the tie-break fix (GDS; DEF equal to release-1.1's),6,39503,5240,49.7,6.7,0.0,5.0,0,0,eco-revb.rst
revb-det2,2026-12-25,271d2cf,revision B rebuilt again from route-6 (GDS; DEF and netlist equal to revb-det1's; empty XOR),6,39503,5240,49.7,6.7,0.0,5.0,0,0,eco-revb.rst
g1ghz-2,2026-12-25,335309a,grade attempt 2 to GDS; sign-off FAIL on one clock-pin slew (SIGNOFF FAIL: clocks),6,40240,5313,50.0,8.1,0.0,9.0,0,0,g1ghz.rst
g1ghz-3,2026-12-25,c1a4af7,grade: release-1.2a's database through functional repair; scan-shift repair rerun with the fixed wrapper; GDS and sign-off (SIGNOFF PASS),6,40276,5316,50.0,6.5,0.0,2.9,0,0,g1ghz.rst
release-1.2,2026-12-25,fba1b39,one make signoff from an empty build/ in a fresh clone: revisions A / B / A1 and the 1 GHz grade (SIGNOFF PASS each; figures of revision A),6,39424,5230,49.7,13.5,0.0,5.1,0,0,release-1.2.rst
compact-1,2026-12-26,b380f0f,"compact derivative, first cut: floorplan to global route at the target outline (die 26,953 um2)",6,39074,5170,64.7,21.2,0.0,15.0,0,,compact.rst
compact-1,2026-12-26,7e121bd,"compact derivative to GDS: route, repair (5 nets rerouted), final; sign-off SIGNOFF PASS dce_compact (29 checks); repair stages rebuilt at b558238 with the same DEF",6,39077,5171,64.7,26.2,0.0,7.0,0,0,compact.rst
release-1.3a,2026-12-26,af739ff,"first run of release 1.3, make signoff SIGNOFF_LEVELS=""dce dce_eco dce_a1 dce_1ghz"" from an empty build/ in a fresh clone: revisions A / B / A1 and the 1 GHz grade (SIGNOFF PASS each, DEFs equal release-1.2's; figures of revision A)",6,39424,5230,49.7,13.5,0.0,5.1,0,0,release-1.3.rst
lp-1,2026-12-26,24d2fd9,"low-power revision, trial to global route, gate hookup reach 120 um",6,,,,10.0,0.0,-0.2,0,,lp.rst
lp-2,2026-12-26,bba87c0,"low-power revision, trial to global route, gate hookup reach 60 um",6,40516,5346,50.1,12.5,0.0,3.0,0,,lp.rst
release-1.3c,2026-12-26,d7a621e,"release 1.3: make signoff of all five levels from an empty build/ in a fresh clone on a new machine, 3 h 53 min: revisions A / B / A1, the 1 GHz grade and the compact derivative (SIGNOFF PASS each, signoff.csv unchanged; figures of revision A)",6,39424,5230,49.7,13.5,0.0,5.1,0,0,release-1.3.rst
clock-window-1,2026-12-27,d7a621e,"window between the clock pins on release-1.3c's five databases and sign-off parasitics (make clock-window): cfg_clk at most 10.6 ps after and 19.6 ps before core_clk over all levels, revision A 19.0 / 26.9 ps",6,,,,,,,,,clock-window.rst
faults-1,2026-12-27,b2f33a2,"bench: core reset in each cycle of a good block's tail (reset_edges), function groups of A / B / A1 / grade / low-power revision with the new vectors (coverage and mutants unchanged) and make fault-negative (3 of 3 planted faults caught); lost-reset probe of 13 tail and output flags",6,,,,,,,,,faults.rst
release-1.3d,2026-12-27,2955ca7,"release 1.3 signed off again with the bench's tail-reset case: flows built in a fresh clone at d50c182 (same flow inputs), then make signoff at 2955ca7 for dce dce_eco dce_a1 and for dce_1ghz dce_compact: SIGNOFF PASS and own checks 3 of 3 each, DEFs equal to release-1.3c's by digest, signoff.csv unchanged (figures of revision A)",6,39424,5230,49.7,13.5,0.0,5.1,0,0,release-1.3.rst
faults-2,2026-12-27,9f93a58,"bench: core reset against each counter's event (counters, 16,412 cycles); planted faults as [[fault]] entries of signoff/dce.toml, make faults 8 of 8 caught (3 reset_edges, 4 counters, m_axis_tlast by the four-state run on the synthesised netlist); function groups of A / B / A1 / grade / low-power revision unchanged; six more lost resets pass the bench and four-state, reasons in the verification notes",6,,,,,,,,,faults.rst
release-1.3e,2026-12-27,098867c,"release 1.3 signed off again with the counters case and revision A's [[fault]] entries: one make signoff of all five levels in release-1.3d's clone, flows unchanged, 50 min: SIGNOFF PASS (28 checks each, A's faults 8 of 8) and own checks 3 of 3, DEFs equal to release-1.3c's by digest, signoff.csv unchanged (figures of revision A)",6,39424,5230,49.7,13.5,0.0,5.1,0,0,release-1.3.rst
