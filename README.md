# Buckeye-DCE

Buckeye-DCE is the delta-compression page encoder of our enterprise SSD
controller, one per write path. It takes a 4 KiB page and its prior version
as a 64-bit AXI4-Stream, one beat a cycle, compresses their byte-wise XOR
with an LZ matcher and DEFLATE codes, and sends each block out 18 cycles
after its last input beat, compressed or raw. It is built in ASAP7 at
900 MHz, with 24 SRAM macros and six compare slots.

![Placed dce, run place-6slots-rvt (c5ad09d): hash and history banks along the north and south edges at the west, literal tables next, the four slot memories in the east band](doc/images/dce_place.png)

**Status: not signed off.** The design is routed to GDS and has had whole
sign-off runs. Flow figures come from run `route-2` (commit 9e0c458),
recorded in `runs/signoff.csv`, and function figures from the same run; run
names are those of `runs/runs.csv`.

| Target (specification) | Measured | Run |
|---|---|---|
| core_clk 1.111 ns at SS with 5% OCV, 30 ps setup uncertainty | WNS -8.1 ps, 3 endpoints (crossbar read address) | `route-2`, 9e0c458 |
| hold at FF, 8 ps uncertainty | +1.1 ps | `route-2`, 9e0c458 |
| one block per 1,040 cycles at most | 1,036 cycles | bench `workload`, 9e0c458 |
| first output beat at most 20 cycles after the last input beat, the same for every block | 18 cycles, every block | bench, all runs, 9e0c458 |
| outline about 2:1, 50% utilization | core 263.52 x 131.76 um, 47.5% | `route-2`, 9e0c458 |
| SLVT at most 25% of cells | 159 of 38,624 cells | `route-2`, 9e0c458 |
| about 50,000 cells, 24 SRAMs | 38,624 placed, 24 macros | `route-2`, 9e0c458 |
| static IR drop within 3% | 2.31% (178.8 mW workload) | `route-2`, 9e0c458 |
| routing M2 to M7, DRC and LVS | 0 router violations, DRC and LVS pass | `route-2`, 9e0c458 |
| sign-off (`signoff run signoff/dce.toml`) | open: rtl, slack, electrical (slew) | `route-2`, 9e0c458 |

Coverage is 100% of lines and 99.6% of branches; mutants 29 of 30 and 20
of 20 (control) are caught.

## Closed and open

Closed:

* specification, interface and design review (`doc/`)
* cycle-accurate model with decoder (`model/`)
* RTL of every unit at full size, COMPARE_SLOTS = 6 (`rtl/`)
* select in its closing form, proved equal to the plain form (`make select-proof`)
* self-checking testbench, eleven runs, with the model's vectors (`tb/`, `tests/cases/`)
* constraints for the func and shift modes (`constraints/`)
* flow from synthesis to GDS: floorplan, scan swap and 16 chains, spares, power grid, placement, clock trees, routing, fill (`flow/`)
* own checks: scan shift through every chain, four-state run, utilization and Vt share (`make own-checks`)

Open (each is listed in `signoff/pending`):

* setup at SS, -8.1 ps on the path from a slot's read request to the
  history bank address
* 67 pins over the 0.32 ns slew limit at SS (no slew repair after routing)
* the rtl check of the final netlist against the RTL (equiv, gatesim and
  the bench on the final netlist pass)
* placed size: 38,624 cells against about 50,000 planned (see
  `runs/slot-count.rst`)
* RTL freeze is not declared yet; the revision B ECO and the hand-off views
  are not built

## Use

The test command, which CI runs, is

    make ci

It runs the model's self-check, the select proof, the sign-off groups that
need only the sources (`signoff run signoff/dce.toml --only
lock,design,bench,coverage,mutants`), the flow through placement, the
floorplan and scan check, and `signoff run --early` on the placed database.
It takes about 15 minutes on 8 cores.

Other targets: `make vectors` (bench vectors from the model), `make synth`,
`make floorplan`, `make place`, `make cts`, `make route`, `make final`,
`make signoff` (every stage, the whole sign-off run and the own checks,
about 1.5 hours on 8 cores), `make own-checks`, `make picture`.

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
