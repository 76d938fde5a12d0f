# Buckeye-DCE

Buckeye-DCE is the delta-compression page encoder of our enterprise SSD
controller, one per write path. It takes a 4 KiB page and its prior version
as a 64-bit AXI4-Stream, one beat a cycle, compresses their byte-wise XOR
with an LZ matcher and DEFLATE codes, and sends each block out 18 cycles
after its last input beat, compressed or raw. It is built in ASAP7 at
900 MHz, with 24 SRAM macros and six compare slots.

![Placed dce, run place-6slots-rvt (c5ad09d): hash and history banks along the north and south edges at the west, literal tables next, the four slot memories in the east band](doc/images/dce_place.png)

**Status: not signed off.** The design is placed; clock trees, routing, GDS
and a whole sign-off run are the next work. Figures below come from commit
c5ad09d (flow) and f677b1c (function), runs named as in `runs/runs.csv`.

| Target (specification) | Measured | Run |
|---|---|---|
| core_clk 1.111 ns at SS with 5% OCV, 30 ps setup uncertainty | WNS +3.4 ps, TNS 0 at placement, ideal clocks | `place-6slots-rvt`, c5ad09d |
| hold at FF, 8 ps uncertainty | -7.6 ps before the clock tree (repaired after it) | `place-6slots-rvt`, c5ad09d |
| one block per 1,040 cycles at most | 1,036 cycles | bench `workload`, f677b1c |
| first output beat at most 20 cycles after the last input beat, the same for every block | 18 cycles, every block | bench, all runs, f677b1c |
| outline about 2:1, 50% utilization | core 263.52 x 131.76 um, 46.3% placed | `place-6slots-rvt`, c5ad09d |
| SLVT at most 25% of cells | 11 of 35,280 cells | `place-6slots-rvt`, c5ad09d |
| about 50,000 cells, 24 SRAMs | 35,280 placed before the clock tree, 24 macros | `place-6slots-rvt`, c5ad09d |
| routing M2 to M7, static drop within 3% | not routed yet | |
| sign-off (`signoff run signoff/dce.toml`) | lock, design, bench, coverage, mutants pass; `--early` passes on the placed database; the rest needs the routed database | f677b1c, c5ad09d |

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
* flow through detailed placement with scan swap, 16 chains, spares and power grid (`flow/`)

Open (each is listed in `signoff/pending`):

* clock trees, routing, fill and GDS, and with them every layout, timing and
  deck check of the sign-off
* gate-level simulation, equivalence and crossings on the final netlist
* the project's own scan-shift and four-state simulations, and the IR-drop
  figure
* placed size: 35,280 cells against about 50,000 planned (see
  `runs/slot-count.rst`)
* RTL freeze and the revision B ECO

## Use

The test command, which CI runs, is

    make ci

It runs the model's self-check, the select proof, the sign-off groups that
need only the sources (`signoff run signoff/dce.toml --only
lock,design,bench,coverage,mutants`), the flow through placement, the
floorplan and scan check, and `signoff run --early` on the placed database.
It takes about 15 minutes on 8 cores.

Other targets: `make vectors` (bench vectors from the model),
`make synth`, `make floorplan`, `make place`, `make picture`.

Build results go to `build/`, which may be a link to a cache folder. Each
flow stage reruns only when the content of its inputs changes.

## Tools

The project needs, as installed on the `chip` machine image:

* `signoff`, the sign-off command (1.6d); only its SIGNOFF PASS signs off
* OpenROAD and OpenROAD-flow-scripts (`$FLOW_HOME`), with the ASAP7 platform
* Yosys (with read_slang), SymbiYosys and yosys-abc
* Verilator 5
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
