Integration notes
=================

Buckeye-DCE is delivered as one hard block, ``dce``, placed four times in the
controller, once per write path. These notes are for the chip team that
places, connects and times it. The ports and registers are in the interface
document.

Clocks
------

.. list-table::
   :header-rows: 1

   * - Clock
     - Period
     - Source at the chip top
   * - ``core_clk``
     - 1.111 ns (900 MHz)
     - Functional clock of the write path.
   * - ``cfg_clk``
     - 2.222 ns
     - ``core_clk`` divided by two, rising with every other rising edge of
       ``core_clk``.

The two clocks must stay synchronous and in phase at the block's pins. The
block times every crossing between them as an ordinary path of one
``core_clk`` period and has no synchronizer, so the chip's SDC must create
``cfg_clk`` as a clock generated from ``core_clk`` (divide by 2), and the chip
tree must keep the skew between the two pins within the window given below.
In scan shift both pins take the 100 MHz test clock, in phase.

At the chip top, ``cfg_clk`` is the output of a divide-by-two register
clocked by ``core_clk`` (specification, *Clocks and resets*). The chip's SDC
declares it with ``create_generated_clock -divide_by 2``, with the source on
the ``core_clk`` net that feeds the divider and the clock on the divider's
output. The divider's clock-to-output delay lies in the ``cfg_clk`` branch
only, so the chip tree must balance that branch, divider included, against
the ``core_clk`` branch to the block.

The crossings set how far apart the two pins may be, and each level has its
own trees, so each has its own window. ``cfg_clk`` reaching its pin after
``core_clk`` takes from the hold of the crossings into ``cfg_clk``, and
reaching it before takes from the hold of the crossings back. ``make
clock-window`` reads the worst slack of the register crossings each way on
each level's signed-off database with its sign-off parasitics, both pins in
phase, in both modes, at SS, TT and FF, each corner in a session of its own.
In run ``release-1.3c`` the tightest crossing of every level is a hold at FF
(slack beyond the 8 ps hold uncertainty):

.. list-table::
   :header-rows: 1

   * - Level
     - ``cfg_clk`` at most after ``core_clk`` (ps)
     - ``cfg_clk`` at most before ``core_clk`` (ps)
   * - revision A
     - 19.0
     - 26.9
   * - revision B
     - 19.0
     - 27.0
   * - revision A1
     - 19.1
     - 26.9
   * - 1 GHz grade
     - 10.7
     - 20.2
   * - compact derivative
     - 10.6
     - 19.6

The chip tree must keep the two pins within the window of the level that it
places; 10.6 ps after and 19.6 ps before serves every level. The early
bounds of the grade and the derivative end on a literal table's write-data
pin, so they rest on the macros' views (*Estimates*). The Liberty
views carry only port arcs, so the chip's own timing does not see these
crossings and cannot check the window. Setup across the crossings has
108 ps or more at SS (214 ps in revision A) and is not the limit.

The block's clock trees start at its pins. The latencies below, from the
pin to the registers' clock pins, are those of the Liberty views and of the
sign-off run full5 on route-6. The port budgets count from the mean.

.. list-table::
   :header-rows: 1

   * - Clock
     - Corner
     - Shortest (ps)
     - Mean at the registers (ps)
     - Longest (ps)
   * - ``core_clk``
     - SS
     - 167
     - 283
     - 331
   * - ``core_clk``
     - TT
     - 126
     - 208
     - 248
   * - ``core_clk``
     - FF
     - 102
     - 165
     - 202
   * - ``cfg_clk``
     - SS
     - 271
     - 286
     - 286
   * - ``cfg_clk``
     - TT
     - 199
     - 209
     - 211
   * - ``cfg_clk``
     - FF
     - 157
     - 165
     - 167

Resets
------

``core_rst_n`` and ``cfg_rst_n`` are synchronous and active low, each timed
as an input of its own clock (400 ps and 1,000 ps budgets). Each port is
sampled by a reset register at its pin, and the logic is reset at each edge
that follows an edge at which the port was sampled low. The chip must
therefore drive ``core_rst_n`` from a register on ``core_clk`` and
``cfg_rst_n`` from one on ``cfg_clk``, like any other synchronous input. The
two may be asserted alone or together, in any order. The rules below are
those of the interface document (*Resets*).

.. list-table::
   :header-rows: 1
   :widths: 16 34 50

   * - Reset
     - Minimum assertion
     - After release
   * - ``core_rst_n``
     - Low at two consecutive rising edges of ``core_clk``, so that a
       ``cfg_clk`` edge always sees the registered core reset.
     - The hash sweep clears the hash banks at edges r+2 to r+129, where
       r is the last edge that samples the port low. ``s_axis_tready``
       rises in the cycle after r+129 if CTRL.ENABLE is 1, so the first
       beat can be taken at r+130.
   * - ``cfg_rst_n``
     - Low at one rising edge of ``cfg_clk`` (two ``core_clk`` cycles).
     - The three AXI4-Lite readies rise in the cycle after edge R+1 of
       ``cfg_clk``, so the first transfer can be taken at R+2.

A pulse that is low at no rising edge of its clock has no effect. Besides
its reset register, a reset port drives only the handshake flops of its own
interface, so ``s_axis_tready`` (for ``core_rst_n``) and the AXI4-Lite
readies and valids (for ``cfg_rst_n``) fall at the first edge that samples
the port low. No input port reaches an output port through logic.

A core reset alone ends the open block, and the packet being sent after the
beats of cycles c and c+1, without ``m_axis_tlast``, and clears the counters.
``m_axis`` has no ready and no abort flag, so the write buffer's receiving
side must be reset with ``core_rst_n`` (as AXI4-Stream's ARESETn is one reset
for both ends of an interface), so that it drops the cut packet. A cfg reset
alone clears CTRL, THRESHOLD and TABLE_SEL and abandons an AXI4-Lite
transaction that was taken, without a response, so the AXI4-Lite master (or
its interconnect port) must be reset with ``cfg_rst_n``. The memories keep
their contents through either reset, so the literal tables are loaded once
after power-up and survive both resets.

Software start-up
-----------------

1. Release both resets.
2. Load all 256 literal table entries (DEFLATE's fixed literal codes, or a
   prefix-free set tuned for deltas) while IDLE is 1.
3. Write THRESHOLD if the default of 4,096 bytes is not wanted.
4. Set CTRL.ENABLE.

To reload the tables, clear ENABLE and wait for STATUS.IDLE before writing.

Port budgets
------------

Every port is timed against its own clock, and each budget counts from the
mean clock arrival at the block's registers (table under *Clocks*), not
from the clock pin. An input budget of 400 ps lets the logic outside take
400 ps after that arrival, and the block meets the period with the rest.
Every minimum is 0 ps. The budgets are those of the constraints of each mode
and the sign-off limits, where they are locked. Inputs are driven by
``BUFx4_ASAP7_75t_R`` in sign-off.

.. list-table:: Functional mode
   :header-rows: 1

   * - Ports
     - Clock
     - Input (ps)
     - Output (ps)
     - Load (fF)
   * - ``s_axis_tdata``, ``s_axis_tvalid``, ``s_axis_tlast``,
       ``core_rst_n``
     - ``core_clk``
     - 400
     -
     -
   * - ``s_axis_tready``
     - ``core_clk``
     -
     - 560
     - 5
   * - ``m_axis_*``
     - ``core_clk``
     -
     - 560
     - 10
   * - ``s_axil_*`` inputs, ``cfg_rst_n``
     - ``cfg_clk``
     - 1,000
     -
     -
   * - ``s_axil_*`` outputs
     - ``cfg_clk``
     -
     - 1,000
     - 5
   * - ``scan_en``
     - both
     - 400
     -
     -
   * - ``scan_in[14:0]``, ``scan_out[14:0]``
     - ``core_clk``
     - 400
     - 560
     - 5
   * - ``scan_in[15]``, ``scan_out[15]``
     - ``cfg_clk``
     - 400
     - 560
     - 5

In scan shift both clocks run at 10 ns as clocks of their own, ``scan_en``
is held at 1, and every input and output has 2,500 ps against its domain's
clock, with 5 fF on every output. The clock uncertainty is 30 ps for setup
on ``core_clk``, 65 ps on ``cfg_clk`` and 8 ps for hold on both, and the
derates are 5% on cells and wires and 10% on the macros.

Physical
--------

Input pins are on the west edge, output pins on the east edge, and the
AXI4-Lite, clock, reset (``cfg_rst_n``) and scan pins on the north edge with
the clocks in the middle. ``core_rst_n`` sits on the west edge with the DMA
port it qualifies. The block routes on M2 to M7 and takes its supply on M7
straps; M8 and M9 are left to the chip grid. The macro views are typical
only, so every timing figure of the block that involves a macro is an
estimate.

The pin table was written from the route-6 database by
``flow/scripts/handoff_pins.tcl``, which ``make handoff-a`` runs on the final
database (``dce_pins.rst``, and every pin's position in ``dce_pins.csv``).
Bits of a bus share a row, with the span of their pins along the edge.
The south edge has no pins.

.. list-table::
   :header-rows: 1

   * - Edge
     - Port
     - Dir
     - Layer
     - Pins
     - Span (um)
   * - north
     - ``scan_out[15:0]``
     - out
     - M5
     - 16
     - 95.868 to 115.836
   * - north
     - ``scan_in[15:0]``
     - in
     - M5
     - 16
     - 131.100 to 132.540
   * - north
     - ``scan_en``
     - in
     - M5
     - 1
     - 132.636
   * - north
     - ``cfg_clk``
     - in
     - M5
     - 1
     - 136.764
   * - north
     - ``core_clk``
     - in
     - M5
     - 1
     - 140.604
   * - north
     - ``s_axil_awaddr[11:0]``
     - in
     - M5
     - 12
     - 144.732 to 224.412
   * - north
     - ``s_axil_awready``
     - out
     - M5
     - 1
     - 145.020
   * - north
     - ``s_axil_wready``
     - out
     - M5
     - 1
     - 145.116
   * - north
     - ``s_axil_bvalid``
     - out
     - M5
     - 1
     - 145.212
   * - north
     - ``cfg_rst_n``
     - in
     - M5
     - 1
     - 145.308
   * - north
     - ``s_axil_arready``
     - out
     - M5
     - 1
     - 145.404
   * - north
     - ``s_axil_rvalid``
     - out
     - M5
     - 1
     - 145.500
   * - north
     - ``s_axil_araddr[11:0]``
     - in
     - M5
     - 12
     - 145.692 to 224.604
   * - north
     - ``s_axil_rdata[31:0]``
     - out
     - M5
     - 32
     - 146.076 to 154.140
   * - north
     - ``s_axil_awvalid``
     - in
     - M5
     - 1
     - 146.940
   * - north
     - ``s_axil_bresp[1:0]``
     - out
     - M5
     - 2
     - 147.516 to 147.612
   * - north
     - ``s_axil_arvalid``
     - in
     - M5
     - 1
     - 147.708
   * - north
     - ``s_axil_bready``
     - in
     - M5
     - 1
     - 147.804
   * - north
     - ``s_axil_rready``
     - in
     - M5
     - 1
     - 150.684
   * - north
     - ``s_axil_rresp[1:0]``
     - out
     - M5
     - 2
     - 150.780 to 150.876
   * - north
     - ``s_axil_wdata[31:0]``
     - in
     - M5
     - 32
     - 150.972 to 153.948
   * - north
     - ``s_axil_wvalid``
     - in
     - M5
     - 1
     - 154.044
   * - north
     - ``s_axil_wstrb[3:0]``
     - in
     - M5
     - 4
     - 223.932 to 224.220
   * - east
     - ``m_axis_tdata[63:0]``
     - out
     - M4
     - 64
     - 17.052 to 39.516
   * - east
     - ``m_axis_tkeep[7:0]``
     - out
     - M4
     - 8
     - 27.324 to 72.924
   * - east
     - ``m_axis_tuser[15:0]``
     - out
     - M4
     - 16
     - 36.540 to 79.164
   * - east
     - ``m_axis_tvalid``
     - out
     - M4
     - 1
     - 69.468
   * - east
     - ``m_axis_tlast``
     - out
     - M4
     - 1
     - 71.580
   * - west
     - ``s_axis_tdata[63:0]``
     - in
     - M4
     - 64
     - 47.868 to 75.708
   * - west
     - ``s_axis_tvalid``
     - in
     - M4
     - 1
     - 54.204
   * - west
     - ``s_axis_tlast``
     - in
     - M4
     - 1
     - 54.300
   * - west
     - ``core_rst_n``
     - in
     - M4
     - 1
     - 54.492
   * - west
     - ``s_axis_tready``
     - out
     - M4
     - 1
     - 54.588

Die 261.360 x 133.920 um. Spans run west to east on the north and south edges and south to north on the east and west edges.

Supply
------

``VDD`` and ``VSS`` are the block's supply pins, vertical M7 straps over the
whole core (same generator as the pin table). The chip's grid joins them
from M8 with V7 vias. Below M7 the block has its own grid: M5 and M6 straps at
a 5.4 um pitch, M1 and M2 rails, and the macros' M4 supply pins crossed by
the M5 straps.

.. list-table::
   :header-rows: 1

   * - Net
     - Layer
     - Straps
     - Width (um)
     - Pitch (um)
     - First and last centre x (um)
     - y (um)
   * - VDD
     - M7
     - 24
     - 0.544
     - 10.800
     - 5.504 to 253.904
     - 2.151 to 131.769
   * - VSS
     - M7
     - 24
     - 0.544
     - 10.800
     - 4.320 to 252.720
     - 2.151 to 131.769

The abstract obstructs M1 to M7 over the whole block, M7 included, so the
chip routes over the block on M8 and M9 only.

Power and IR drop
-----------------

The supply is 0.7 V at TT (0.63 V at SS, 0.77 V at FF). With the
testbench's functional workload the block takes 179.2 mW at TT (sign-off run
full5 on route-6), about 256 mA, of which 166.2 mW is in the 24 macros. The
macros' share is their Liberty power at the workload (100.2 mW) and the
estimates that the sign-off configuration adds to each instance:

.. list-table::
   :header-rows: 1

   * - Macro
     - Instances
     - Added each (mW)
     - Added in all (mW)
   * - ``fakeregfile_128x64``
     - 8
     - 2.5
     - 20
   * - ``fakeregfile_64x64``
     - 8
     - 2.5
     - 20
   * - ``fakeram7_256x32``
     - 4
     - 2.5
     - 10
   * - ``fakeram_256x128``
     - 4
     - 4.0
     - 16
   * - total
     - 24
     -
     - 66

The block's share of the IR drop is 3% of the supply (21 mV at TT), from
its M7 straps to any cell, at that power. Route-6 drops 2.49% (17.4 mV) with
every strap fed. The chip's own drop down to the straps comes on top of this
and belongs to the chip's budget.

Estimates
---------

The 24 SRAMs are the platform's fake macros, with one typical Liberty view
that every corner reads with a 10% derate (specification, *Memories*).
These figures rest on them and are estimates:

* setup and hold of every path into or out of a macro, which includes the
  SRAM read paths and the hold buffers on the macros' inputs;
* the macros' 166.2 mW, and with it the block's 179.2 mW and its 2.49% IR
  drop.

The Liberty views' port arcs do not rest on the macros. In route-6 no
port's paths meet a macro pin, since each reset port drives only its reset
register and handshake flops, and no macro reaches an output port. Every
port's arcs run through standard cells and the clock trees alone.

Revision B
----------

Revision B adds CTRL.FAR_LITERALS (bit 8, reset 0). While it is set, a
match of exactly four bytes at a distance greater than 256 is sent as four
literals (interface document and specification, *Far literals*). With the
bit clear, revision B behaves exactly as revision A at every port. In
revision A the bit reads as 0, so software can tell the revisions apart by
writing CTRL with bit 8 set and reading it back.

Revision B is made on revision A's routed database with its spare cells
(specification, *ECO provision*). The patch and the ECO script are in the
repository's ``eco`` folder, and the script writes revision B's database to
``build/eco/6_eco.odb`` and its stream to ``build/eco/6_eco.gds``. The chip
selects revision B by taking the views in ``build/handoff/B`` in place of
those in ``build/handoff/A``; its window between the clock pins is 19.0 ps
after and 27.0 ps before (*Clocks*). Since only spare cells and wires change, the
outline, pins and supply straps are expected to stay as they are; compare
the two abstracts and pin tables before the swap.

Revision A1
-----------

Revision A1 adds STATUS bit 3, ERROR, to revision A (interface document,
*Status* and *Counters*). ERROR is set when a block is discarded for a
framing or length error, and is cleared by a core reset and by the counter
clear. In revisions A and B the bit reads 0, so software can tell A1 from A
only once a block has been discarded. Nothing else changes at any port.

A1 is a metal-only change on revision A's base layers. Every cell keeps
its master, place and orientation, fill and taps included, and the new
register is a spare flop that was already placed, clocked and in a scan
chain. Only the 18 nets that the change touched were routed again, and
every other wire is revision A's. The masks that change are M1 to M6 and
V1 to V5; every layer below them, and M7 and V6 and up, is revision A's.
The list comes from a layer-by-layer XOR of the two streams
(``build/eco_a1/reports/masks.txt``).

The chip selects revision A1 by taking the views in ``build/handoff/A1`` in
place of those in ``build/handoff/A``, with a window between the clock pins
of 19.1 ps after and 26.9 ps before (*Clocks*). The abstract and the pin tables are
the same files as revision A's, and every number of the Liberty views is
within 0.72 ps (SS), 0.22 ps (TT) and 0.19 ps (FF) of revision A's, from
the coupling of the new wires (``make handoff-compare``, run ``eco-a1``).
Revision B does not contain A1.

Speed grade at 1 GHz
--------------------

The grade ``dce_1ghz`` is revision A's function at core_clk 1.000 ns and
cfg_clk 2.000 ns (specification, *Speed grade at 1 GHz*). It is a block of
its own, built by the whole flow from a patched copy of the tree, so its
cells, wires and trees are its own; what it shares with revision A is the
function at every port, cycle for cycle, the outline, every pin's place,
layer and size, and the M7 supply pins. The chip selects the grade by taking
the views in ``build/handoff/G1`` (``make handoff-1ghz``) in place of those
in ``build/handoff/A``, in the same place in the floorplan, and by timing it
with core_clk at 1.000 ns and cfg_clk at 2.000 ns, divided by two and in phase
within the grade's own window: ``cfg_clk`` at most 10.7 ps after ``core_clk``
and at most 20.2 ps before (*Clocks*, run ``release-1.3c``). Scan shift stays at 10 ns. Revisions B and A1 are changes of
revision A and do not apply to the grade.

The grade is signed off (run ``g1ghz-3``, again in ``release-1.2``), and its
views are those of ``g1ghz-3``.

``make handoff-compare-1ghz`` checks the grade's abstract against revision
A's: size, class, every pin's direction, use, layer and rectangles, and the
layers that the obstructions cover must be equal (``grade/lef_compare.py``);
the obstruction shapes follow the grade's own wiring. What differs:

- the timing abstract: every Liberty number is the grade's own, from its
  own trees and wires, and its port budgets are those of the faster clock;
- the power and leakage, reported beside revision A's from the same
  workload (``make g1ghz-power`` after both sign-off runs), with the
  SRAM estimates scaled by 10/9: 198.8 mW against 179.2 mW at TT, of which
  standard-cell leakage 0.029 mW against 0.028 mW (run ``g1ghz-2`` against
  release-1.1);
- the netlists, parasitics and layout.

Compact derivative
------------------

The derivative ``dce_compact`` is revision A, from the same synthesized
netlist and constraints, in a die of 235.44 x 114.48 um (26,953 um2) instead
of 261.36 x 133.92 um (specification, *Compact derivative*). It is a block of
its own, built by the flow in ``build/compact``, with its own cells, trees,
wires and grid on the smaller outline. The chip takes it by the views in
``build/handoff/C`` (``make handoff-compact``) and times it as revision A:
the same clocks, port budgets, reset lengths and modes. Its window between
the clock pins is its own, ``cfg_clk`` at most 10.6 ps after ``core_clk`` and
at most 19.6 ps before (*Clocks*, run ``release-1.3c``). Revisions
B and A1 are changes of revision A and do not apply to the derivative.

Every pin stays on revision A's edge and layer and in revision A's order
along that edge, so each bus keeps its bit order, and only the spacing
changes. The clocks stay in the middle of the north edge. The east pins move
to the top of the east edge, beside the output logic above the slot
memories, because the last slot memory now stands against the east edge.
The spans below come from both levels' ``dce_pins.csv`` (revision A's
``release-1.2`` database and the derivative's ``compact-1``):

.. list-table::
   :header-rows: 1
   :widths: 12 28 8 8 22 22

   * - Edge
     - Port
     - Layer
     - Pins
     - Revision A (um)
     - Derivative (um)
   * - west
     - ``s_axis_tdata[63:0]``
     - M4
     - 64
     - 47.868 to 75.708
     - 40.908 to 64.716
   * - west
     - ``s_axis_tvalid``
     - M4
     - 1
     - 54.204
     - 46.332
   * - west
     - ``s_axis_tlast``
     - M4
     - 1
     - 54.300
     - 46.428
   * - west
     - ``core_rst_n``
     - M4
     - 1
     - 54.492
     - 46.572
   * - west
     - ``s_axis_tready``
     - M4
     - 1
     - 54.588
     - 46.668
   * - north
     - ``scan_out[15:0]``
     - M5
     - 16
     - 95.868 to 115.836
     - 86.364 to 104.364
   * - north
     - ``scan_in[15:0]``
     - M5
     - 16
     - 131.100 to 132.540
     - 118.092 to 119.532
   * - north
     - ``scan_en``
     - M5
     - 1
     - 132.636
     - 119.628
   * - north
     - ``cfg_clk``
     - M5
     - 1
     - 136.764
     - 123.180
   * - north
     - ``core_clk``
     - M5
     - 1
     - 140.604
     - 126.636
   * - north
     - ``s_axil_awaddr[11:0]``
     - M5
     - 12
     - 144.732 to 224.412
     - 130.380 to 202.188
   * - north
     - ``s_axil_awready``
     - M5
     - 1
     - 145.020
     - 130.668
   * - north
     - ``s_axil_wready``
     - M5
     - 1
     - 145.116
     - 130.764
   * - north
     - ``s_axil_bvalid``
     - M5
     - 1
     - 145.212
     - 130.860
   * - north
     - ``cfg_rst_n``
     - M5
     - 1
     - 145.308
     - 130.956
   * - north
     - ``s_axil_arready``
     - M5
     - 1
     - 145.404
     - 131.052
   * - north
     - ``s_axil_rvalid``
     - M5
     - 1
     - 145.500
     - 131.148
   * - north
     - ``s_axil_araddr[11:0]``
     - M5
     - 12
     - 145.692 to 224.604
     - 131.340 to 202.380
   * - north
     - ``s_axil_rdata[31:0]``
     - M5
     - 32
     - 146.076 to 154.140
     - 131.724 to 139.788
   * - north
     - ``s_axil_awvalid``
     - M5
     - 1
     - 146.940
     - 132.588
   * - north
     - ``s_axil_bresp[1:0]``
     - M5
     - 2
     - 147.516 to 147.612
     - 133.164 to 133.260
   * - north
     - ``s_axil_arvalid``
     - M5
     - 1
     - 147.708
     - 133.356
   * - north
     - ``s_axil_bready``
     - M5
     - 1
     - 147.804
     - 133.452
   * - north
     - ``s_axil_rready``
     - M5
     - 1
     - 150.684
     - 136.332
   * - north
     - ``s_axil_rresp[1:0]``
     - M5
     - 2
     - 150.780 to 150.876
     - 136.428 to 136.524
   * - north
     - ``s_axil_wdata[31:0]``
     - M5
     - 32
     - 150.972 to 153.948
     - 136.620 to 139.596
   * - north
     - ``s_axil_wvalid``
     - M5
     - 1
     - 154.044
     - 139.692
   * - north
     - ``s_axil_wstrb[3:0]``
     - M5
     - 4
     - 223.932 to 224.220
     - 201.708 to 201.996
   * - east
     - ``m_axis_tdata[63:0]``
     - M4
     - 64
     - 17.052 to 39.516
     - 89.004 to 96.972
   * - east
     - ``m_axis_tkeep[7:0]``
     - M4
     - 8
     - 27.324 to 72.924
     - 92.844 to 108.972
   * - east
     - ``m_axis_tuser[15:0]``
     - M4
     - 16
     - 36.540 to 79.164
     - 95.916 to 110.988
   * - east
     - ``m_axis_tvalid``
     - M4
     - 1
     - 69.468
     - 107.580
   * - east
     - ``m_axis_tlast``
     - M4
     - 1
     - 71.580
     - 108.300

The supply pins are the M7 straps at revision A's pitch of 10.8 um across the
narrower die, 22 shapes for each of VDD and VSS.

``make handoff-compare-compact`` lists the derivative's views beside
revision A's and fails unless every pin has revision A's direction, edge and
layer and every edge revision A's order (``compact/pins_compare.py`` on both
pin tables). What differs:

- the size and the abstract: the LEF's outline, pin rectangles and
  obstructions are the derivative's;
- the timing abstract: every Liberty number is the derivative's own, from
  its own trees and wires, against the same budgets;
- the power and drop, from both sign-off runs on the same workload (``make
  compact-power``): 178.69 mW against 179.15 mW at TT, standard-cell leakage
  0.028 mW on both, and a static drop of 1.99% against 2.49% (``compact-1``
  against ``release-1.2``), all estimates like revision A's;
- the netlists, parasitics and layout.

Low-power revision
------------------

The low-power revision ``dce_lp`` (specification, *Low-power revision*) drops
into revision A's place. Its abstract has revision A's outline, pins, pin
order and supply pins, and it is timed as revision A: the same clocks, port
budgets, reset lengths and modes. Its window between the clock pins is its
own, since its trees and macro clock hookup are, and is read once it is
signed off (*Clocks*); revision A's does not carry over. Its sign-off keeps
the ports, pins, pin order and outline against revision A's routed
database. Inside it
is a block of its own, built by the whole flow from a patched copy of the
tree, so its trees, wires and Liberty numbers are its own. Revisions B and
A1 are changes of revision A and do not apply to it.

The saving rests on the macro views. Their Liberty charges 1.345 pJ to a
clock pin on every edge whether the port is enabled or not, 2.42 mW a pin at
900 MHz and 96.85 mW on the 40 pins, and the revision gates each pin to its
port's duty (20.6% on average on the bench's workload). That gives an
expected 102.0 mW against revision A's 179.2 mW at TT. A compiled SRAM that
gates its own clock when it is deselected spends little on idle cycles
already, so with such macros revision A takes less and the saving would
not show in full. The chip's power budget for this block should wait for
the figures below, read again with the real views.

The figures to read again with the real macro views:

* the internal energy per clock edge of each macro clock pin, enabled and
  disabled (1.345 pJ in every view here), and the clock pins' capacitance
  (25 fF), which sizes the gates;
* each port's duty on the chip's own traffic (8 to 37% per pin on the
  bench's workload, in the specification's table);
* the expected power (``make lp-duty`` on revision A's sign-off run) and the
  revision's signed-off power (``make lp-duty`` on the revision's own run),
  beside revision A's from the same workload.

Views
-----

The hand-off views are written from the signed-off database by ``make
handoff-a`` (revision A, from ``build/flow/6_final.odb`` and ``.gds``, into
``build/handoff/A``), ``make handoff-b`` (revision B, from
``build/eco/6_eco.odb`` and ``.gds``, into ``build/handoff/B``) and ``make
handoff-a1`` (revision A1, from ``build/eco_a1/6_a1.odb`` and ``.gds``, into
``build/handoff/A1``), and ``make handoff-1ghz`` (the 1 GHz grade, from
``build/g1ghz/6_final.odb`` and ``.gds``, into ``build/handoff/G1``), whose
constraints are the grade's, and ``make handoff-compact`` (the compact
derivative, from ``build/compact/6_final.odb`` and ``.gds``, into
``build/handoff/C``). ``make handoff`` runs all five. A target whose
database is missing fails and names it, so ``make handoff`` fails until the
ECO databases, the grade's and the derivative's exist. ``HANDOFF_A``, ``HANDOFF_B`` and ``HANDOFF_A1`` name
another database by folder and stem (for example
``HANDOFF_A=build/route4/6_final``), and ``HANDOFF_OUT`` another output
folder. The views read the database as it stands and never rebuild it.
With ``make -j4`` revision A takes about two minutes. The views are built,
not committed.

.. list-table::
   :header-rows: 1
   :widths: 30 70

   * - File
     - Content
   * - ``dce.gds``
     - The layout, a copy of the flow's stream.
   * - ``dce_pg.v``
     - Netlist of every cell, fill and taps included, with the supply pins,
       for LVS and the chip's power checks.
   * - ``dce.v``
     - Logical netlist, without fill, taps, decaps and tie cells. Each net
       that a tie cell drove is a constant assignment, so the netlist still
       simulates as the layout does.
   * - ``dce.lef``
     - Abstract (``write_abstract_lef``): outline, pins, supply straps and
       obstructions.
   * - ``dce_SS.lib``, ``dce_TT.lib``, ``dce_FF.lib``
     - Timing models (``write_timing_model``), one corner each.
   * - ``dce_SS.spef``, ``dce_TT.spef``, ``dce_FF.spef``
     - Parasitics of the routed wires. ASAP7 has one set of extraction
       rules, so the three hold the same extraction, as in the flow.
   * - ``dce_func.sdc``, ``dce_shift.sdc``
     - The constraints of each mode as sign-off reads them, written out
       with every number resolved, in ps and fF.
   * - ``dce_pins.csv``, ``dce_pins.rst``
     - Every pin with its edge, layer and position, and the pin and strap
       tables above.

Each Liberty view is written in an OpenROAD session with only its own
corner loaded. With several corners loaded, the fast view gets the slow
corner's clock-to-output, which hides hold misses at the top. The views are
written from the functional constraints with ``scan_en`` left free, so that
the scan ports keep their arcs, and without the clock ports' driving cell,
which ``write_timing_model`` would add into every arc. Their clock arcs
include the block's trees, and they carry no derate, since
``write_timing_model`` sets the constraints' derates aside. The chip applies
its own.

The SDC files stand alone. They source no file and use no variable, and the
port delays name, as ``-reference_pin``, the register whose clock arrival is
nearest the mean at all three corners, so one file serves every corner.
Timed again with these files, route-6 gives sign-off's hold in both modes
at all three corners (15.2, 13.5 and 5.1 ps at SS, TT and FF) and its setup
within 0.6 ps (13.5, 219.8 and 324.6 ps in the functional mode, where
sign-off has 13.5, 219.8 and 324.7 ps). Setup differs only where an input
port sets it, since sign-off takes as reference the register nearest the
mean at each corner separately.

After writing, the target checks that every view exists and is not empty,
and that neither SDC has a ``source`` command, a folder of the build machine
or a ``$`` outside a braced name (Yosys puts ``$`` in instance names).
