# Buckeye-DCE

Buckeye-DCE is the delta-compression page encoder of our enterprise SSD
controller, one per write path. It takes a 4 KiB page and its prior version
as a 64-bit AXI4-Stream, one beat a cycle, compresses their byte-wise XOR
with an LZ matcher and DEFLATE codes, and sends each block out 18 cycles
after its last input beat, compressed or raw. It is built in ASAP7 at
900 MHz, with 24 SRAM macros and six compare slots.

![Routed dce, run route-6, signal wires shown and supply grid hidden: hash and history banks along the north and south edges at the west, literal tables next, the four slot memories in the east band](doc/images/dce_layout.png)

**Status at the commit that adds this line: release 1.2 is declared, from run `release-1.2` at
fba1b39, with all four levels signed off.** One `make signoff SIGNOFF_FLAGS=--record` in a fresh
clone at fba1b39, from an empty `build/`, built revision A's flow and the 1 GHz grade's flow side by
side, then revisions B and A1 by their ECO scripts, and ended (4 h 23 min) in SIGNOFF PASS for
revision A (`signoff/dce.toml`, 27 checks passed), revision B (`signoff/dce_eco.toml`, 28),
revision A1 (`signoff/dce_a1.toml`, 28) and the grade `dce_1ghz` (`signoff/dce_1ghz.toml`, 28; its
lock check, not applicable in a clone, passes in the working checkout), with the grade's [frozen]
ports, pins, pin order and outline kept against revision A's routed database of the same run. The
own checks pass on each (3 of 3). The `runs/signoff.csv` that the run rewrote equals the committed
file, so its figures are this run's. Revision A's, B's and A1's DEFs equal those of release 1.2's
first attempt (`release-1.2a`), and the grade's DEF equals `g1ghz-3`'s. The commits after fba1b39
change only records, the README and docs, no input of a build or of a sign-off. Record:
`runs/release-1.2.rst`.

**Release 1.1: declared at 8c46e65 (after 73898dc), all three revisions signed off.**
`make signoff SIGNOFF_FLAGS=--record` ran in a clean clone (run
`release-1.1`). The clone was made at 1267b06 and built revision A there
from an empty `build/`. It was fast-forwarded to aab98d0, where `make
signoff` found revision A's inputs unchanged by content, built revisions B
and A1 from the committed ECO scripts, and ended with A and B in SIGNOFF
PASS and A1 in SIGNOFF FAIL: `make` had not built A1's resynthesized
netlist, which equiv, size and gatesim read. 73898dc adds it to `make
eco-a1`, and `make signoff` in the same clone at 73898dc then built only
that netlist and ran the three sign-offs and own checks again. There
revision A (`signoff/dce.toml`), revision B (`signoff/dce_eco.toml`) and
revision A1 (`signoff/dce_a1.toml`) each end in SIGNOFF PASS (27, 28 and 28 checks passed),
and the own checks pass on each (3 of 3). The lock check is N/A there,
since the locked limits are compared beside the working checkout only.
Figures are in `runs/signoff.csv` and come from that run unless a row
names another; run names are those of `runs/runs.csv`. Release 1.0 was
declared at 1267b06.

**RTL freeze: declared at commit 8ef9eaf** (moved from 980de5e for the
registered resets, `runs/reset-ports.rst`). From here an RTL change of
revision A needs a reason from a report, a review or a failing test;
revisions B and A1 change it only through `eco/revb.patch` and
`eco/reva1.patch`.

| Target (specification) | Measured, revision A | Run |
|---|---|---|
| core_clk 1.111 ns at SS with 5% OCV, 30 ps setup uncertainty | setup +13.5 ps (func SS) | `route-6`, release-1.1, release-1.2 |
| hold at every corner, 8 ps uncertainty | +5.1 ps (FF) | `route-6`, release-1.1, release-1.2 |
| max slew 0.32 ns, capacitance | no pin over at any corner | `route-6`, release-1.1, release-1.2 |
| no path from an input port to an output port | none (`make check-port-paths`) | 8ef9eaf, CI |
| one block per 1,040 cycles at most | 1,036 cycles | bench `workload`, release-1.1, release-1.2 |
| first output beat at most 20 cycles after the last input beat, the same for every block | 18 cycles, every block | bench, all runs, release-1.1, release-1.2 |
| die at most 35,200 um2, outline about 2:1, 50% utilization | die 261.36 x 133.92 um (35,001 um2), core 257.04 x 129.60 um, 49.7% | `route-6`, release-1.1, release-1.2 |
| SLVT at most 25% of cells | 145 of 39,424 cells (0.37%) | `route-6`, own checks of release-1.1 and release-1.2 |
| planned size | estimate about 50,000; corrected plan about 40,000 (`runs/slot-count.rst`); measured 39,424 placed cells, 24 macros | `route-6`, release-1.1, release-1.2 |
| static IR drop within 3% | 2.49% (179.2 mW workload) | `route-6`, release-1.1, release-1.2 |
| routing M2 to M7, DRC and LVS | 0 router violations, DRC and LVS pass | `route-6`, release-1.1, release-1.2 |
| final netlist against the RTL (rtl and equiv checks) | pass | `route-6`, release-1.1, release-1.2 |
| sign-off (`signoff run signoff/dce.toml`) | SIGNOFF PASS | `route-6`, release-a, release-1.1 and release-1.2 |

Coverage is 100% of lines and 99.65% of branches (CI runs the coverage
check, whose bar is 90% of each); mutants 29 of 30 and 20 of 20 (control)
are caught, and the one survivor (`xb_ask` reset) is proved equivalent by
`make mutant-proof`. The own checks (scan shift through all 16 chains,
four-state run, utilization, SLVT share) pass on each revision.

## Closed and open

Closed:

* specification, interface and design review, with the reset review R1 to R4, the revision B review B1 to B8 and the revision A1 review A1-1 to A1-5 (`doc/`)
* cycle-accurate model with decoder (`model/`)
* RTL of every unit at full size, COMPARE_SLOTS = 6 (`rtl/`), frozen at 8ef9eaf
* registered resets and handshake flops: no port-to-port path (`runs/reset-ports.rst`)
* select in its closing form, proved equal to the plain form (`make select-proof`)
* self-checking testbench, twelve runs, with the model's vectors (`tb/`, `tests/cases/`)
* constraints for the func and shift modes (`constraints/`)
* flow from synthesis to GDS on the 50% outline: floorplan with macros on the M4 tracks, scan swap and 16 chains, spares, power grid, placement, clock trees, routing, post-route repair, fill (`flow/`, `runs/closure.rst`)
* revision B: patch, model and bench (`eco/revb.patch`), ECO on revision A's routed database (`make eco-revb`, `runs/eco-revb.rst`), its stages now rerun only when their inputs' content changes (shown in `runs/eco-revb.rst`)
* revision A1: patch, model and bench (`eco/reva1.patch`), metal-only ECO with spare cells (`make eco-a1`, `runs/eco-a1.rst`), changed masks listed by a layer-by-layer XOR
* revision A rebuilds exactly: the release run's stream has an empty XOR against route-6's on every layer (`runs/eco-a1.rst`)
* whole sign-off of all three revisions by `make signoff` in one clean clone (in two steps, described above): SIGNOFF PASS on each, own checks pass on each
* hand-off views of all three revisions (`make handoff`: GDS, netlists, LEF, Liberty and SPEF at SS, TT and FF, standalone SDCs; built, not committed) and integration notes (`doc/integration.rst`)
* revision B repeats: the tie between two equidistant spares is broken by name, and two rebuilds give the same DEF, netlist and figures (`runs/eco-revb.rst`)
* 1 GHz grade: specification and review G1 to G4, constraints, RTL patch with its bench, coverage, mutants and select proof, baseline and path classes, two attempts, routed database with setup and hold met, own checks, power beside revision A's, hand-off views with the LEF comparison (`runs/g1ghz.rst`); CI runs its select proof and its lock, design and bench groups
* 1 GHz grade signed off: flops left on clock-tree branches move to leaves (78ca5f9), the post-route repair routes nets that a repair left without wires (c1a4af7), and `signoff run signoff/dce_1ghz.toml` ends in SIGNOFF PASS on `g1ghz-3` (clock-pin slew 47.6 ps at TT, setup +6.5 ps, hold +2.9 ps)
* release 1.2: one `make signoff SIGNOFF_FLAGS=--record` from an empty `build/` in a fresh clone at fba1b39 (run `release-1.2`, 4 h 23 min): SIGNOFF PASS for revisions A, B and A1 and the 1 GHz grade, own checks 3 of 3 on each; hand-off views of all four levels built in the same clone, the grade's LEF equal to revision A's (`runs/release-1.2.rst`)

Open:

* `signoff/pending` has no row

Noticed and left alone: the reset net `net3920`, which revision A1 reroutes
across the die with every other wire held, reaches 314 ps of the 0.32 ns
slew limit in the flow's extraction (signoff passes it); routing A1's
touched nets on M2 to M4 alone would have kept four more masks but was not
tried; revision B's post-route repair routes a handful of nets with
whole-design passes of the detailed router (about 7 minutes each); 6 of
about 15,170 rtl compare points (slot age matrix bits) rest on 20,000 random
cycles, not a proof (the grade's sign-off notes the same 6 of 15,190). In the grade, the
post-route repair's partial reroute stopped on pins without access point and then left shorts, so
the grade's repair reroutes the whole design (one detailed route, about 45 minutes here); the
clock-tree stage's report of the grade sets port delays before its repair and reads the DMA input
class 20 ps better than a fresh reading of the same database. Found by reading release 1.0's Makefile: its `make
signoff` did not build revision B's vectors, so in a clean checkout revision
B's bench replayed revision A's (FAR_LITERALS clear only); `make signoff`
now builds them (`eco-vectors`) first.

## Revision B

Revision B sends a 4-byte match whose distance is over 256 bytes as four
literals when CTRL bit 8 (FAR_LITERALS, reset 0) is set; with the bit clear
it behaves exactly as revision A (specification, *Far literals*). It is
built from revision A's routed database by a scripted ECO, not by the flow.
Release 1.1's rebuild differed from `eco-1` (118 cells resized and 14 moved
where `eco-1` had 136 and 12): two spares at the same distance were picked
in the order of their object addresses, which differs from session to
session. The script now breaks the tie by name, and two rebuilds from
route-6 (`revb-det1`, `revb-det2`) give the same DEF, netlist and figures
and an empty XOR on every layer, and the same DEF as release-1.1's
revision B (`runs/eco-revb.rst`). The figures below are that stage's, and
the sign-off is release-1.1's, on the same DEF.

| Figure | Revision B | Run |
|---|---|---|
| cells added / moved (goals 150 / 300) | 81 / 14 (2 spares removed, 118 resized) | `revb-det1`, `revb-det2`, release-1.1, release-1.2 |
| setup, func SS | +6.7 ps (-275.2 ps before the post-route repair) | `revb-det1`, `revb-det2`, release-1.1, release-1.2 |
| hold | +5.0 ps | `revb-det1`, `revb-det2`, release-1.1, release-1.2 |
| die, utilization | 35,001 um2, 49.7%; 39,503 placed cells | release-1.1, release-1.2 |
| IR drop, power | 2.49%, 179.2 mW | release-1.1, release-1.2 |
| sign-off (`signoff run signoff/dce_eco.toml`) | SIGNOFF PASS (28 checks) | release-1.1, release-1.2 |

## Revision A1

Revision A1 adds STATUS bit 3, ERROR, set when a block is discarded for a
framing or length error and cleared like the counters (specification,
*ECO provision*; interface, *Status* and *Counters*). It is a metal-only
change on revision A's base layers, made with spare cells only
(`flow/scripts/eco_a1.tcl`, `runs/eco-a1.rst`). Revision B does not contain
it.

| Target | Measured, revision A1 | Run |
|---|---|---|
| no cell added, removed, resized or moved; base layers, clock tree, ports, pins, pin order and outline kept | 0 / 0 / 0 / 0; every [frozen] item passes | release-1.1, release-1.2 |
| only the touched nets routed | 18 nets rerouted, every other net's DEF entry unchanged | `eco-a1`, release-1.1, release-1.2 |
| core_clk 1.111 ns at SS, hold at every corner | setup +13.5 ps, hold +5.1 ps | release-1.1, release-1.2 |
| max slew 0.32 ns on every touched net | worst 314 ps (`net3920`), no pin over in signoff | `eco-a1`, release-1.1, release-1.2 |
| changed masks | M1 to M6 and V1 to V5 (11 layers); every layer from V0 down, and M7 and up, unchanged | `eco-a1`, release-1.1, release-1.2 |
| revision A rebuilds exactly | empty XOR on every layer, DEF and netlist identical | release-1.1 against `route-6` |
| scan | `spare_flop_core0` is flop 168 of 255 in chain 9; scan shift passes | release-1.1, release-1.2 |
| IR drop, power | 2.49%, 179.2 mW | release-1.1, release-1.2 |
| sign-off (`signoff run signoff/dce_a1.toml`) | SIGNOFF PASS (28 checks) | release-1.1, release-1.2 |

The bench runs every case of the review on revision A1, and its workload
gives the same 1,036 and 18 cycles. The hand-off views have the same
abstract and pin tables as revision A's, and their Liberty numbers are
within 0.72 ps (`make handoff-compare`).

## Speed grade at 1 GHz (`dce_1ghz`)

Revision A's function, cycle for cycle at every port, at core_clk 1.000 ns and cfg_clk 2.000 ns,
in revision A's outline with revision A's pins and supply pins (specification, *Speed grade at
1 GHz*; review G1 to G4). It is built by the whole flow from a patched copy of the tree
(`grade/g1ghz.patch`: one sweep flag per hash bank) with the flow's scripts and the grade's
overlays (`grade/`), in `build/g1ghz`, and its pins come from a table generated from revision A's
routed database. Record: `runs/g1ghz.rst`.

![Routed dce_1ghz, run g1ghz-3, signal wires shown and supply grid hidden: same outline, macros and pins as revision A](doc/images/dce_1ghz_layout.png)

| Target (specification) | Measured, dce_1ghz | Run |
|---|---|---|
| core_clk 1.000 ns at SS, 30 ps setup uncertainty | setup +6.5 ps (func SS) | `g1ghz-3`, release-1.2 |
| hold at every corner, in both modes | +2.9 ps (FF) | `g1ghz-3`, release-1.2 |
| clock-pin slew at TT at most 60 ps (sign-off's ASAP7 limit) | 47.6 ps (83.8 ps on one pin in `g1ghz-2`, fixed in 78ca5f9) | `g1ghz-3`, release-1.2 |
| max slew 0.32 ns, capacitance | no pin over | `g1ghz-3`, release-1.2 |
| revision A's ports, pins, pin order and outline | kept (signoff frozen against revision A's routed database) | `g1ghz-3`, release-1.2; LEF equal in size, pins and layers (`make handoff-compare-1ghz`) on `g1ghz-3` and release-1.2 |
| one block per 1,040 cycles, latency at most 20 cycles | 1,036 and 18 cycles, revision A's locked bench | `g1ghz-3`, release-1.2 |
| static drop within 3% (SRAM estimates scaled by 10/9) | 2.76% (198.8 mW; revision A 179.2 mW) | `g1ghz-3`, release-1.2 |
| SLVT at most 25% | 203 of 40,276 cells (0.50%) | own checks of `g1ghz-3` and release-1.2 |
| die at most 35,200 um2 | 35,001 um2, 50.0% utilization | `g1ghz-3`, release-1.2 |
| DRC, LVS, routing, equiv, rtl, gatesim, crossings | pass | `g1ghz-3`, release-1.2 |
| coverage, mutants | 100% lines, 99.65% branches; 29 of 30 and 20 of 20, the survivor proved equivalent (`make g1ghz-mutant-proof`, run in an earlier session on the same patched tree) | `g1ghz-3`, release-1.2 |
| sign-off (`signoff run signoff/dce_1ghz.toml`) | **SIGNOFF PASS** (29 checks on `g1ghz-3` with the lock; 28 in release-1.2's clone, where the lock is not applicable); `g1ghz-2` failed on the clock-pin slew | `g1ghz-3`, release-1.2 |

Power beside revision A's, from the same workload at each grade's period (sign-off at TT, `make
g1ghz-power`, run `release-1.2`): standard cells 14.39 mW (A 12.95), of which leakage 0.029 mW (A
0.028); macros' views 111.0 mW (A 100.2) plus the estimates 73.4 mW (A 66.0); total 198.8 mW (A
179.2).

Setup met at 1.000 ns in the second of two attempts. The baseline (revision A's netlist at 1.000 ns
through global route) gave setup +9.0 ps and a hold miss of -12.3 ps on history bank 0's address;
the first attempt let every hold repair pass setup and was stopped at -158 ps after the clock trees;
the second lets only the post-route repair do so (review G4). In `g1ghz-2` one clock pin failed: an
output flop hung on a branch net of the register tree, 66 um from its driver, which a stronger or
faster driver does not bring under 60 ps. Since 78ca5f9 the grade's clock-tree stage moves each
flop left on a branch net more than 20 um from its driver onto the nearest leaf of the same root
within 20 um: 6 of 16 such flops move, that output flop to 4.1 um from its leaf buffer, and global
route gives setup +11.1 ps and hold +10.3 ps with no overflow (`runs/g1ghz.rst`, *Clock-pin slew*).
In `release-1.2a` the scan-shift repair then stopped on a scan-out net whose wire a hold repair had
taken without changing a cell; since c1a4af7 such nets are routed again, and `g1ghz-3`, made from
that run's database with the fix, passes sign-off with a worst clock-pin slew of 47.6 ps.

## Use

The test command, which CI runs, is

    make ci

It runs the model's self-check, the select proof, the `xb_ask` mutant proof, the sign-off groups that
need only the sources (`signoff run signoff/dce.toml --only
lock,design,bench,coverage,mutants`), the select proof on the 1 GHz grade's copy of the tree and the
grade's lock, design and bench groups (`signoff run signoff/dce_1ghz.toml --only lock,design,bench`),
the port-path check on the synthesized netlist, the flow through placement, the
floorplan and scan check, and `signoff run --early` on the placed database.
It took about 16 minutes on this machine with other runs beside it.

Other targets: `make vectors` (bench vectors from the model), `make synth`,
`make floorplan`, `make place`, `make cts`, `make route`, `make repair`
(post-route repair), `make final`, `make check-port-paths`, `make
mutant-proof`, `make eco-tree` (revision B's patched copy) and `make
eco-revb` (its ECO on the routed database), `make a1-tree`, `make
a1-function` and `make eco-a1` (revision A1's patched copy, its bench and
its metal-only ECO, with the touched-net report and the mask list), `make
gds-xor-self-test`, `make handoff` (GDS, netlists, LEF, Liberty and SPEF at
SS, TT and FF, and standalone SDCs, for all three revisions, in
`build/handoff/`), `make handoff-compare` (revision A1's views against A's),
`make signoff` (every stage and both ECOs, with the 1 GHz grade's flow beside them, then the whole
sign-off run and the own checks for revisions A, B, A1 and the grade; release-1.2, with the grade,
took 4 hours 23 minutes from an empty `build/`; release-1.1, without the grade, about 3 hours 45 minutes in two steps), `make own-checks`,
`make picture` (the routed layout for this README).

The 1 GHz grade (`grade/grade.mk`): `make g1ghz-tree` (its patched copy),
`make g1ghz` (its whole flow, in `build/g1ghz`), `make g1ghz-global-route`,
`make g1ghz-baseline` (revision A's netlist at 1.000 ns through global
route), `make g1ghz-classes CLASSES_DB=...` (the path-class table of a
stage), `make g1ghz-function`, `make g1ghz-select-proof`, `make
g1ghz-mutant-proof`, `make own-checks-1ghz`, `make g1ghz-power` (its power
beside revision A's, after both sign-off runs), `make handoff-1ghz`, `make
handoff-compare-1ghz` (its abstract against revision A's) and `make
pin-table` (the pin table, from revision A's routed database).

Build results go to `build/`, which may be a link to a cache folder. Each
flow and ECO stage reruns only when the content of its inputs changes.

## Tools

The project needs, as installed on the `chip` machine image:

* `signoff`, the sign-off command (1.6d); only its SIGNOFF PASS signs off
* OpenROAD and OpenROAD-flow-scripts (`$FLOW_HOME`), with the ASAP7 platform
* Yosys (with read_slang), SymbiYosys and yosys-abc
* Verilator 5, and Icarus Verilog for the own checks
* Python 3.11 (standard library only), and a Python with KLayout's module as `$PYTHON_EXE` for the stream XOR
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
| `grade/` | the 1 GHz grade: RTL patch, synthesis settings, scripts laid over the flow's, pin table and its generator, reports |
| `signoff/` | sign-off configuration and locked limits |
| `runs/` | table of runs and their records |
