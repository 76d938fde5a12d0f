# Buckeye-DCE

Buckeye-DCE is the delta-compression page encoder of our enterprise SSD
controller, one per write path. It takes a 4 KiB page and its prior version
as a 64-bit AXI4-Stream, one beat a cycle, compresses their byte-wise XOR
with an LZ matcher and DEFLATE codes, and sends each block out 18 cycles
after its last input beat, compressed or raw. It is built in ASAP7 at
900 MHz, with 24 SRAM macros and six compare slots.

![Routed dce, run route-4 (af19683), signal wires shown and supply grid hidden: hash and history banks along the north and south edges at the west, literal tables next, the four slot memories in the east band](doc/images/dce_layout.png)

**Status: not signed off.** The whole sign-off run `full4` on the routed
GDS of run `route-4` (RTL of 980de5e, flow of af19683) ends SIGNOFF OPEN:
26 checks pass, and setup (-2.1 ps on one port-to-port path) and slew (one
pin) are open. Its figures are recorded in `runs/signoff.csv`; run names
are those of `runs/runs.csv`.

**RTL freeze: declared at commit 980de5e.** From here an RTL change needs a
reason from a report, a review or a failing test.

| Target (specification) | Measured | Run |
|---|---|---|
| core_clk 1.111 ns at SS with 5% OCV, 30 ps setup uncertainty | WNS -2.1 ps, 1 endpoint (core_rst_n to s_axis_tready); every register-to-register path meets | `route-4`, full4 |
| hold at FF, 8 ps uncertainty | +5.4 ps | `route-4`, full4 |
| max slew 0.32 ns | 1 pin over at SS (335 ps), none at TT and FF | `route-4`, full4 |
| one block per 1,040 cycles at most | 1,036 cycles | bench `workload`, 980de5e |
| first output beat at most 20 cycles after the last input beat, the same for every block | 18 cycles, every block | bench, all runs, 980de5e |
| outline about 2:1, 50% utilization | core 263.52 x 131.76 um, 47.6% | `route-4`, full4 |
| SLVT at most 25% of cells | 126 of 39,817 cells | `route-4`, own checks |
| about 50,000 cells, 24 SRAMs | 39,817 placed, 24 macros | `route-4`, full4 |
| static IR drop within 3% | 2.31% (178.8 mW workload) | `route-4`, full4 |
| routing M2 to M7, DRC and LVS | 0 router violations, DRC and LVS pass | `route-4`, full4 |
| final netlist against the RTL (rtl check) | pass; 6 of 15,142 points by 20,000 random cycles | `route-4`, full4 |
| sign-off (`signoff run signoff/dce.toml`) | open: slack, electrical | `route-4`, full4 |

Coverage is 100% of lines and 99.6% of branches (CI runs the coverage
check, whose bar is 90% of each); mutants 29 of 30 and 20 of 20 (control)
are caught. The own checks (scan shift through all 16 chains, four-state
run, utilization, SLVT share) pass on route-4.

## Closed and open

Closed:

* specification, interface and design review (`doc/`)
* cycle-accurate model with decoder (`model/`)
* RTL of every unit at full size, COMPARE_SLOTS = 6 (`rtl/`), frozen at 980de5e
* select in its closing form, proved equal to the plain form (`make select-proof`)
* self-checking testbench, twelve runs, with the model's vectors (`tb/`, `tests/cases/`)
* constraints for the func and shift modes (`constraints/`)
* flow from synthesis to GDS: floorplan, scan swap and 16 chains, spares, power grid, placement, clock trees, routing, fill (`flow/`)
* whole sign-off run on the routed GDS in both modes and at every corner (`make signoff`), with the rtl check now passing (`runs/rtl-freeze.rst`)
* own checks: scan shift through every chain, four-state run, utilization and Vt share (`make own-checks`)

Open (each is listed in `signoff/pending`):

* setup at SS, -2.1 ps from core_rst_n to s_axis_tready (the reset gate of
  the stream handshake, which the interface makes combinational)
* one pin over the 0.32 ns slew limit at SS (no repair after detailed
  routing yet)
* placed size: 39,817 cells against about 50,000 planned (see
  `runs/slot-count.rst`)
* the revision B ECO and the hand-off views are not built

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
about 1.5 hours on 8 cores), `make own-checks`, `make picture` (the routed
layout for this README).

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
