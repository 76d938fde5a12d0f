# Buckeye-DCE

Buckeye-DCE is the delta-compression page encoder of our enterprise SSD
controller, one per write path. It takes a 4 KiB page and its prior version
as a 64-bit AXI4-Stream, one beat a cycle, compresses their byte-wise XOR
with an LZ matcher and DEFLATE codes, and sends each block out 18 cycles
after its last input beat, compressed or raw. It is built in ASAP7 at
900 MHz, with 24 SRAM macros and six compare slots.

![Routed dce, run route-6, signal wires shown and supply grid hidden: hash and history banks along the north and south edges at the west, literal tables next, the four slot memories in the east band](doc/images/dce_layout.png)

**Release 1.0: the commit that adds this line (after 2ff37f6), both revisions signed off.** Revision A:
`signoff run signoff/dce.toml --record` from a clean checkout of c79a6c2
(run `release-a`, on the routed database of run `route-6`, RTL and flow of
8ef9eaf) ends in SIGNOFF PASS with 27 checks passed, and the own checks pass
(3 of 3). Revision B: `signoff run signoff/dce_eco.toml --record` (run
`release-b`, on the ECO database of run `eco-1` with its clock-cell restore,
flow scripts as committed in 2ff37f6) ends in SIGNOFF PASS, and the own
checks pass on its netlist (scan shift shows `u_regs.far_literals` in chain
15 and `u_select.far_block` in chain 9). Figures are in `runs/signoff.csv`;
run names are those of `runs/runs.csv`. The revision B run was made in the
working tree, not in a fresh clone, and `make signoff` as a whole (both
levels in one command) was not run in this form.

**RTL freeze: declared at commit 8ef9eaf** (moved from 980de5e for the
registered resets, `runs/reset-ports.rst`). From here an RTL change of
revision A needs a reason from a report, a review or a failing test;
revision B changes it only through `eco/revb.patch`.

| Target (specification) | Measured, revision A | Run |
|---|---|---|
| core_clk 1.111 ns at SS with 5% OCV, 30 ps setup uncertainty | setup +13.5 ps (func SS); +219.8 ps TT, +324.7 ps FF | `route-6`, full5 |
| hold at every corner, 8 ps uncertainty | +5.1 ps (FF) | `route-6`, full5 |
| max slew 0.32 ns, capacitance | no pin over at any corner | `route-6`, full5 |
| no path from an input port to an output port | none (`make check-port-paths`) | 8ef9eaf |
| one block per 1,040 cycles at most | 1,036 cycles | bench `workload`, 8ef9eaf |
| first output beat at most 20 cycles after the last input beat, the same for every block | 18 cycles, every block | bench, all runs, 8ef9eaf |
| die at most 35,200 um2, outline about 2:1, 50% utilization | die 261.36 x 133.92 um (35,001 um2), core 257.04 x 129.60 um, 49.7% | `route-6`, full5 |
| SLVT at most 25% of cells | 590 of 39,424 cells | `route-6`, own checks |
| planned size | estimate about 50,000; corrected plan about 40,000 (`runs/slot-count.rst`); measured 39,424 placed cells, 24 macros | `route-6`, full5 |
| static IR drop within 3% | 2.49% (179.2 mW workload) | `route-6`, full5 |
| routing M2 to M7, DRC and LVS | 0 router violations, DRC and LVS pass | `route-6`, full5 |
| final netlist against the RTL (rtl and equiv checks) | pass | `route-6`, full5 |
| sign-off (`signoff run signoff/dce.toml`) | SIGNOFF PASS | `route-6`, full5 and release-a |

Coverage is 100% of lines and 99.65% of branches (CI runs the coverage
check, whose bar is 90% of each); mutants 29 of 30 and 20 of 20 (control)
are caught, and the one survivor (`xb_ask` reset) is proved equivalent by
`make mutant-proof`. The own checks (scan shift through all 16 chains,
four-state run, utilization, SLVT share) pass on route-6.

## Closed and open

Closed:

* specification, interface and design review, with the reset review R1 to R4 and the revision B review B1 to B8 (`doc/`)
* cycle-accurate model with decoder (`model/`)
* RTL of every unit at full size, COMPARE_SLOTS = 6 (`rtl/`), frozen at 8ef9eaf
* registered resets and handshake flops: no port-to-port path (`runs/reset-ports.rst`)
* select in its closing form, proved equal to the plain form (`make select-proof`)
* self-checking testbench, twelve runs, with the model's vectors (`tb/`, `tests/cases/`)
* constraints for the func and shift modes (`constraints/`)
* flow from synthesis to GDS on the 50% outline: floorplan with macros on the M4 tracks, scan swap and 16 chains, spares, power grid, placement, clock trees, routing, post-route repair, fill (`flow/`, `runs/closure.rst`)
* whole sign-off of revision A: SIGNOFF PASS (`make signoff`)
* own checks: scan shift through every chain, four-state run, utilization and Vt share (`make own-checks`)
* revision B patch, model and bench, passing on the patched copy (`eco/`, `make eco-tree`)
* hand-off views of both revisions (`make handoff`: GDS, netlists, LEF, Liberty and SPEF at SS, TT and FF, standalone SDCs; built, not committed) and integration notes (`doc/integration.rst`)
* whole sign-off of revision B: SIGNOFF PASS

* revision B ECO on revision A's routed database (`make eco-revb`, `runs/eco-revb.rst`): 81 cells added, 12 moved, setup closed by the post-route repair

Open:

* nothing in `signoff/pending`
* `eco_revb.tcl` gained a final re-proof step after eco-1 ran it, so eco-1's database comes from the script without that step; the next `make eco-revb` from a clean checkout reruns the ECO stage with the committed script (not yet done)

Noticed and left alone: the post-route repair stage routes a handful of nets
with whole-design passes of the detailed router (about 7 minutes each); 6 of
15,166 rtl compare points (slot age matrix bits) rest on 20,000 random cycles,
not a proof; the ECO stage's dependencies are file dates, not content
digests as in the flow, so a fresh checkout reruns it.

## Revision B

Revision B sends a 4-byte match whose distance is over 256 bytes as four
literals when CTRL bit 8 (FAR_LITERALS, reset 0) is set; with the bit clear
it behaves exactly as revision A (specification, *Far literals*). It is
built from revision A's routed database by a scripted ECO, not by the flow.

| Figure | Revision B | Run |
|---|---|---|
| cells added / moved (goals 150 / 300) | 81 / 12 (2 spares removed, 136 resized) | `eco-1`, release-b |
| setup, func SS | +8.0 ps (-274.7 ps before the post-route repair) | `eco-1`, release-b |
| hold | +5.0 ps | `eco-1`, release-b |
| die, utilization | 35,001 um2, 49.7%; 39,503 placed cells | `eco-1`, release-b |
| IR drop, power | 2.49%, 179.2 mW | `eco-1`, release-b |
| sign-off (`signoff run signoff/dce_eco.toml`) | SIGNOFF PASS (29 checks) | `eco-1`, release-b |

## Use

The test command, which CI runs, is

    make ci

It runs the model's self-check, the select proof, the `xb_ask` mutant proof, the sign-off groups that
need only the sources (`signoff run signoff/dce.toml --only
lock,design,bench,coverage,mutants`), the port-path check on the synthesized netlist, the flow through placement, the
floorplan and scan check, and `signoff run --early` on the placed database.
It takes about 15 minutes on 8 cores.

Other targets: `make vectors` (bench vectors from the model), `make synth`,
`make floorplan`, `make place`, `make cts`, `make route`, `make repair`
(post-route repair), `make final`, `make check-port-paths`, `make
mutant-proof`, `make eco-tree` (revision B's patched copy) and `make
eco-revb` (the ECO on the routed database), `make handoff` (GDS, netlists,
LEF, Liberty and SPEF at SS, TT and FF, and standalone SDCs, for both
revisions, in `build/handoff/`), `make signoff` (every stage and the ECO,
then the whole sign-off run and the own checks for revision A and then B;
about 3 hours on 8 cores from an empty `build/`), `make own-checks`, `make
picture` (the routed layout for this README).

Build results go to `build/`, which may be a link to a cache folder. Each
flow stage reruns only when the content of its inputs changes.

## Tools

The project needs, as installed on the `chip` machine image:

* `signoff`, the sign-off command (1.6d); only its SIGNOFF PASS signs off
* OpenROAD and OpenROAD-flow-scripts (`$FLOW_HOME`), with the ASAP7 platform
* Yosys (with read_slang), SymbiYosys and yosys-abc
* Verilator 5, and Icarus Verilog for the own checks
* Python 3.11 (standard library only)
* for `make picture` only: xvfb-run and ImageMagick

## Layout of the repository

| Folder | Content |
|---|---|
| `doc/` | specification, interface, design review, verification, integration notes |
| `rtl/` | SystemVerilog, one module per file |
| `tb/` | testbench, plain select, formal harness, macro models |
| `model/` | cycle-accurate model, DEFLATE codes and decoder, vector writer |
| `tests/cases/` | bench scenarios and the vectors generated from them |
| `constraints/` | SDC by mode |
| `flow/` | synthesis settings and the flow's Tcl and Python |
| `signoff/` | sign-off configuration and locked limits |
| `runs/` | table of runs and their records |
