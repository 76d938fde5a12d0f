# Buckeye-DCE

Buckeye-DCE is the delta-compression page encoder of our enterprise SSD
controller, one per write path. It takes a 4 KiB page and its prior version
as a 64-bit AXI4-Stream, one beat a cycle, compresses their byte-wise XOR
with an LZ matcher and DEFLATE codes, and sends each block out 18 cycles
after its last input beat, compressed or raw. It is built in ASAP7 at
900 MHz, with 24 SRAM macros and six compare slots.

![Routed dce, run route-6, signal wires shown and supply grid hidden: hash and history banks along the north and south edges at the west, literal tables next, the four slot memories in the east band](doc/images/dce_layout.png)

## Levels

Release 1.3 is declared: run `release-1.3c`, one `make signoff
SIGNOFF_FLAGS=--record` of all five levels from an empty `build/` in a
fresh clone of d7a621e on a new machine, signed off every level in 3 hours
53 minutes, and its rewritten `runs/signoff.csv` equals the committed file,
so every figure of the earlier run `release-1.3a` (four levels, af739ff)
and of `compact-1` repeats (`runs/release-1.3.rst`). The figures below come
from `release-1.3c` at d7a621e. Run `release-1.3e` signed all five levels
off again at 098867c, with the bench's cases of a core reset in a block's
tail and against each counter's event and with revision A's planted
faults: SIGNOFF PASS and own checks 3 of 3 for each (revision A now 28
checks, with its `faults` check), the same five DEFs by digest and
`runs/signoff.csv` unchanged. The low-power revision `dce_lp` has its
RTL, bench results, proofs and a trial through global route
(`runs/lp.rst`), and is not yet routed in detail or signed off.

| Level | Function | core_clk | Die | Run, commit | Sign-off | Setup (SS) | Hold (FF) | IR drop (estimate) | Power (estimate) |
|---|---|---|---|---|---|---|---|---|---|
| revision A (`dce`) | the encoder | 1.111 ns | 261.36 x 133.92 um, 35,001 um2 | `release-1.3c`, d7a621e | SIGNOFF PASS, 27 checks | +13.5 ps | +5.1 ps | 2.49% | 179.15 mW |
| revision B (`dce_eco`) | A with far literals (CTRL bit 8) | 1.111 ns | as A | `release-1.3c`, d7a621e | SIGNOFF PASS, 28 checks | +6.7 ps | +5.0 ps | 2.49% | 179.16 mW |
| revision A1 (`dce_a1`) | A with STATUS bit 3, ERROR, in metal only | 1.111 ns | as A | `release-1.3c`, d7a621e | SIGNOFF PASS, 28 checks | +13.5 ps | +5.1 ps | 2.49% | 179.15 mW |
| 1 GHz grade (`dce_1ghz`) | A's, cycle for cycle | 1.000 ns | as A | `release-1.3c`, d7a621e | SIGNOFF PASS, 28 checks | +6.5 ps | +2.9 ps | 2.76% | 198.79 mW |
| compact derivative (`dce_compact`) | A's, from A's netlist | 1.111 ns | 235.44 x 114.48 um, 26,953 um2 | `release-1.3c`, d7a621e | SIGNOFF PASS, 28 checks | +26.2 ps | +7.0 ps | 1.99% | 178.69 mW |
| low-power revision (`dce_lp`) | A's, with a clock gate on each macro clock pin | 1.111 ns | as A | `lp-2`, bba87c0, global route only | not signed off | +12.5 ps (global route) | +3.0 ps (global route) | | 102.0 mW expected, goal 140 mW |

Power is sign-off's at TT on the bench workload. It adds the locked
limits' SRAM estimates (66.0 mW for revision A, 73.4 mW for the grade) to
the macros' typical-only views, so power and IR drop are estimates. The
grade's drop uses the estimates scaled by 10/9. The lock check is not
applicable in a clone; `g1ghz-3` and `compact-1` passed 29 checks with it.
The DEFs of revisions A, B, A1 and the grade in `release-1.3a` equal those
of `release-1.2`; `release-1.3c` ran on a new machine without those builds,
so its DEFs are recorded by digest for the next release. The low-power
revision's expected power comes from release 1.2's power run with each
macro clock pin charged at its port's duty on the workload.

## Targets against measured results

Setup is timed at SS with 5% OCV and 30 ps uncertainty, and hold at every
corner with 8 ps. Figures are from `release-1.3c` unless a cell names
another run, and equal those of `release-1.2`, `release-1.3a` and
`compact-1`.

| Target (specification) | Revision A | Revision B | Revision A1 | 1 GHz grade | Compact |
|---|---|---|---|---|---|
| max slew 0.32 ns, capacitance | no pin over | pass | no pin over, worst touched net 314 ps (`net3920`, `eco-a1`) | no pin over | no pin over |
| one block per 1,040 cycles at most | 1,036 | 1,036 | 1,036 | 1,036 | 1,036 |
| first output beat at most 20 cycles after the last input beat, every block | 18 | 18 | 18 | 18 | 18 |
| die at most 35,200 um2, outline about 2:1, 50% utilization | 35,001 um2, 49.7% | 35,001 um2, 49.7% | 35,001 um2, 49.7% | 35,001 um2, 50.0% | |
| compact: die at most 27,000 um2, 2:1 to 2.2:1, about 65% | | | | | 26,953 um2, 2.06:1 (core 2.10:1), 64.7% |
| planned size about 40,000 placed cells (`runs/slot-count.rst`) | 39,424 | 39,503 | 39,424 | 40,276 | 39,077 |
| SLVT at most 25% of cells | 145 (0.37%) | pass | pass | 203 (0.50%) | 128 (0.33%) |
| static IR drop within 3% | 2.49% | 2.49% | 2.49% | 2.76% | 1.99% |
| routing M2 to M7, DRC, LVS, equiv, rtl | pass | pass | pass | pass | pass |

Revision A has no path from an input port to an output port
(`make check-port-paths`, in CI). Its coverage is 100% of lines and 99.65%
of branches against a bar of 90%, and 29 of 30 mutants and 20 of 20
control mutants are caught. The survivor (`xb_ask` reset) is proved
equivalent by `make mutant-proof`. Eight faults outside the draw, each a
flag without its reset, are planted by the sign-off command's `faults`
check (`make faults`, in CI): three flags of a good block's tail fail the
bench's `reset_edges` run, four that carry a counter's event fail
`counters`, and `m_axis_tlast` fails the four-state run on the synthesised
netlist. For six more flags the verification notes (*Planted faults*) give
the reason that no output can show them. The grade's RTL gives the same figures,
and `make g1ghz-mutant-proof` proves its survivor. The own checks (scan
shift through all 16 chains, four-state run, utilization, SLVT share) pass
3 of 3 on every level.

| Level | Target | Measured | Run |
|---|---|---|---|
| B | at most 150 cells added and 300 moved | 81 added, 14 moved, 2 spares removed, 118 resized | `revb-det1`, `revb-det2`, release-1.1, release-1.2, release-1.3a, release-1.3c |
| A1 | no cell added, removed, resized or moved, base layers, clock tree and [frozen] items kept | 0, 0, 0, 0, every [frozen] item passes | release-1.1, release-1.2, release-1.3a, release-1.3c |
| A1 | only the touched nets routed | 18 nets, every other net's DEF entry unchanged | `eco-a1`, release-1.1, release-1.2, release-1.3a, release-1.3c |
| A1 | changed masks | 11 layers (M1 to M6, V1 to V5), V0 and below and M7 and up unchanged | `eco-a1`, release-1.1, release-1.2, release-1.3a, release-1.3c |
| A1 | views as revision A's | abstract and pin tables equal, Liberty within 0.72 ps (SS) | release-1.2, release-1.3a, release-1.3c |
| grade | clock-pin slew at TT at most 60 ps | 47.6 ps | `g1ghz-3`, release-1.2, release-1.3a, release-1.3c |
| grade | revision A's ports, pins, pin order and outline | kept, LEF equal in size, pins and layers | `g1ghz-3`, release-1.2, release-1.3a, release-1.3c |

## Closed and open

The RTL of revision A is frozen at 8ef9eaf. A change to it needs a reason
from a report, a review or a failing test. Revisions B and A1 and the grade
change it only through `eco/revb.patch`, `eco/reva1.patch` and
`grade/g1ghz.patch`.

Closed:

* specification, interface and design review with reviews R1 to R4, B1 to B8, A1-1 to A1-5, G1 to G4 and C1 to C3 (`doc/`)
* cycle-accurate model with decoder, RTL at COMPARE_SLOTS = 6, self-checking testbench with twelve runs, constraints for the func and shift modes
* flow from synthesis to GDS on the 50% outline, with scan, spares, power grid, clock trees, post-route repair and fill (`runs/closure.rst`)
* revision B by scripted ECO on revision A's routed database, repeatable to the byte (`runs/eco-revb.rst`)
* revision A1 by a metal-only ECO on spare cells, with its mask list (`runs/eco-a1.rst`)
* the 1 GHz grade by the whole flow from a patched tree, in revision A's outline and pins (`runs/g1ghz.rst`)
* the compact derivative at 26,953 um2 from revision A's netlist, in revision A's pin order, from its first floorplan (`compact-1`): SIGNOFF PASS with 29 checks, own checks 3 of 3, hand-off views (`runs/compact.rst`)
* why the grade's post-route repair reroutes the whole design: every net of a cell that a repair step touches loses its wire through the global router's incremental update, and the router's partial reroute then stops on pins without access points or leaves violations it does not clear (`runs/compact.rst`, the repair)
* release 1.2, with SIGNOFF PASS and own checks 3 of 3 for revisions A, B, A1 and the grade from one clean run, with hand-off views of all four levels (`runs/release-1.2.rst`) and integration notes (`doc/integration.rst`)
* release 1.3, from run `release-1.3c`: SIGNOFF PASS and own checks 3 of 3 for all five levels from an empty `build/` in one run of 3 h 53 min, `runs/signoff.csv` unchanged, the stage times and route memory of both lanes, the DEF digests, and every level's hand-off views with the comparisons against revision A's (`runs/release-1.3.rst`); the earlier run `release-1.3a` had shown the DEFs of revisions A, B, A1 and the grade equal to release 1.2's
* the window between the two clock pins of each level, read on its signed-off database with its sign-off parasitics, each corner in a session of its own (`make clock-window`, `runs/clock-window.rst`): `cfg_clk` at most 19.0 ps after and 26.9 ps before `core_clk` in revision A, 10.6 ps and 19.6 ps over all five levels (integration notes, *Clocks*)
* documents: the interface's reset, table-access and register-write statements, the far-literal bit counts, a discarded block's inserts and the integration notes' reset duties of the write buffer and the AXI4-Lite master, corrected or completed
* flags without their reset: eight planted faults, each failing a bench run or the four-state run, as `[[fault]]` entries of revision A's sign-off configuration, and for six more the reason no output can show them; the function groups pass on revisions A, B and A1, the grade and the low-power revision with the coverage and mutant figures unchanged (runs `faults-1` and `faults-2`, `runs/faults.rst`)
* the low-power revision's RTL (`lp/dce_lp.patch`): the locked bench gives 1,036 and 18 cycles, coverage 100% and 99.65%, mutants 27 of 30; the gated wrappers proved equal to revision A's (8 of 8) with every bad harness refuted; the wrapper assertion fails the bench on a bad tree; review L1 to L3 and the specification's power budget, duty table and gate sizing (`runs/lp.rst`)

Open:

* the low-power revision: `make lp` from the trial `lp-2` to GDS, `signoff run signoff/dce_lp.toml` against the 140 mW goal, its own checks (with the clock-pin slew), power beside revision A's, hand-off views with the LEF against revision A's, and the power with the workload's activity measured on its netlist
* release 1.4 of all six levels, planned from release 1.3's stage times (one run of about 5 hours on a quiet machine, or two, `runs/release-1.3.rst`)
* the low-power revision's window between the clock pins, read once it is signed off

No check of a built level is open, and `signoff/pending` has no row.

Noticed and left alone:

* Lost resets were tried on every one-bit flag that the encoder, packer, buffer and output stage reset to 0, and on the input stage's two event flags. The input stage's other flags and those of the other units were not tried.
* The patched copies of revisions B and A1 are made with `patch`'s default fuzz, so a change of revision A's files next to a hunk can move that hunk without an error. It happened once to revision A1's scenarios, and the vector writer stopped on it (run `faults-2`, `runs/faults.rst`).
* The reason that no output shows a lost reset of `read_pending` rests on the macro models keeping their output without an access; the six reasons are read from the RTL, not proved.
* `net3920`, the reset net that revision A1 reroutes across the die, reaches 314 ps against the 0.32 ns slew limit in the flow's extraction and passes sign-off. Routing A1's nets on M2 to M4 alone would have kept four more masks and was not tried.
* Revision B's post-route repair routes a handful of nets with whole-design router passes of about 7 minutes each.
* 6 of about 15,170 rtl compare points (slot age matrix bits) rest on 20,000 random cycles, not a proof, and 6 of 15,190 in the grade.
* The grade's clock-tree report reads the DMA input class 20 ps better than a fresh reading of the same database, because it sets port delays before its repair.
* In trial `lp-2` the macro-to-compare paths of the hash banks have +20.2 ps at global route, against +102.2 ps in revision A, because the gated macro clocks arrive up to 30 ps later there; the history banks' clocks arrive up to 77 ps later. The gate hookup keeps revision A's reach of 60 um, so not every buffer finds a tap early enough.
* The three surviving mutants of the low-power revision's RTL are listed in `runs/lp.rst`: a gate enable stuck at 1 adds only edges that the macro ignores and no port shows it, and an inverted sweep compare bit shows only with assertions on, which the mutant runs leave off.
* `lp/scripts/clock_hookup.tcl` repeats the tap search of revision A's hookup, since revision A's script stays byte for byte.
* The compact derivative's strip above the slot memories carries the busiest horizontal routing of the die (guide demand up to 130% of M2 capacity at global route, against 92% at revision A's busiest place) and routed clean; its channels stay below 75% of their vertical tracks. Its hold margin at sign-off is +7.0 ps, and its partial reroute has so far met only a repair that added three buffers.
* The windows between the clock pins of the grade and the compact derivative (10.7 and 10.6 ps late, 20.2 and 19.6 ps early) are 7 to 8 ps narrower than revision A's, and their early bounds end on a literal table's write-data pin, so they rest on the macros' typical-only views. No level's flow targets the crossings' hold beyond the 8 ps uncertainty.
* The sign-off command's notes on closing (ASAP7 at size) report hold inside a block read 4 to 6 ps worse in a chip's flat timing than in the block alone. The grade's worst hold of +2.9 ps at FF, and revision A's +5.1 ps, leave less than that, so a chip that times the block flat may see hold misses inside it that the block's own sign-off does not.

Earlier releases, attempts and the way the figures got here are in the run
records, mainly `runs/release-1.2.rst` and `runs/eco-a1.rst`.

## Use

The test command, which CI runs, is

    make ci

It runs the model's self-check, the select proof, the `xb_ask` mutant
proof, the sign-off groups that need only the sources (revision A's, its
planted faults with `signoff run --only faults`, the grade's with
its select proof, and the compact derivative's lock and design), the
port-path check, the flow through placement with the floorplan and scan
check, and `signoff run --early` on the placed database, and for the
low-power revision its lock and design groups, the wrapper proofs with
their bad harnesses and the wrapper assertion on a bad tree (`make lp-ci`,
about 6 minutes). The whole of it took 16 minutes on a quiet machine at
9f93a58, from a fresh clone with an empty HOME.

`make signoff` builds revision A and both ECOs and, in a second lane beside
them, the grade's flow and then the compact derivative's, so that no more
than two detailed routes share the memory. It runs `signoff run
signoff/<level>.toml` and the own checks on revisions A, B and A1 while the
second lane goes on, then on the grade and the derivative.
`SIGNOFF_LEVELS` names the levels (default all five, and revision A is
always built), and `SIGNOFF_FLAGS=--record` renews `runs/signoff.csv`. Each
run writes the start and end of every step to `build/signoff-steps.log`
and of every tool process, with its peak memory, to
`build/signoff-stages.csv`. All five levels took 3 hours 53 minutes in
`release-1.3c` on a quiet machine.

| Level | Targets |
|---|---|
| revision A | `make vectors`, `faults`, `four-state-synth`, `synth`, `floorplan`, `place`, `cts`, `route`, `repair`, `final`, `check-port-paths`, `mutant-proof`, `own-checks`, `picture` |
| revision B | `make eco-tree` (patched copy), `eco-revb` (ECO on the routed database) |
| revision A1 | `make a1-tree`, `a1-function`, `eco-a1` (with the touched-net report and mask list), `gds-xor-self-test` |
| 1 GHz grade | `make g1ghz-tree`, `g1ghz`, `g1ghz-global-route`, `g1ghz-baseline`, `g1ghz-classes CLASSES_DB=...`, `g1ghz-function`, `g1ghz-select-proof`, `g1ghz-mutant-proof`, `own-checks-1ghz`, `g1ghz-power`, `pin-table` |
| compact derivative | `make compact`, `compact-global-route`, `compact-pin-table`, `compact-maps`, `compact-classes`, `compact-ir-estimate`, `own-checks-compact`, `compact-power` |
| low-power revision | `make lp-tree`, `lp-function`, `lp-synth`, `lp-global-route`, `lp`, `lp-wrapper-proof`, `lp-wrapper-proof-negative`, `lp-assert-negative`, `lp-duty`, `lp-gate-budget`, `lp-ci` |
| hand-off | `make handoff` (GDS, netlists, LEF, Liberty and SPEF at SS, TT and FF, standalone SDCs, in `build/handoff/`), `handoff-a`, `handoff-b`, `handoff-a1`, `handoff-1ghz`, `handoff-compact`, and against revision A's views `handoff-compare` (A1), `handoff-compare-1ghz`, `handoff-compare-compact`, and against another build's `handoff-repeat REPEAT_FROM=...`; after the sign-off runs, `clock-window` (the window between the clock pins of each level) |

Note that `make handoff` needs the databases of every level, the compact
derivative's included. Build results go to `build/`, which may be a link to
a cache folder. Each flow and ECO stage reruns only when the content of its
inputs changes.

## Tools

The project needs, as installed on the `chip` machine image:

* `signoff`, the sign-off command (1.6d), of which only SIGNOFF PASS signs a level off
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
| `tests/faults/` | planted faults of revision A's RTL, the patches of the `[[fault]]` entries in `signoff/dce.toml` (`make faults`) |
| `constraints/` | SDC by mode |
| `flow/` | synthesis settings and the flow's Tcl and Python |
| `eco/` | patches of revisions B and A1, the ECO logic and make rules |
| `grade/` | the 1 GHz grade's RTL patch, synthesis settings, overlay scripts and pin table |
| `compact/` | the compact derivative's overlay scripts and pin table |
| `lp/` | the low-power revision's RTL patch, overlay scripts, wrapper proofs, duty and gate-budget scripts |
| `signoff/` | sign-off configurations and locked limits |
| `runs/` | table of runs and their records |
