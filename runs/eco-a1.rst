Revision A1 in metal only
=========================

Run ``eco-a1`` made revision A1 (STATUS bit 3, ERROR, ``eco/reva1.patch``) on
the routed database of ``route-6`` with ``make a1-tree eco-a1``, using spare
cells only. Two earlier attempts, ``eco-a1-full`` and ``eco-a1-held``, are
recorded below because each failed in a way that shaped the final stage.

Cells and sources
-----------------

The register is ``spare_flop_core0`` (SDFHx1 on ``clknet_leaf_284_core_clk_regs``,
flop 168 of 255 in scan chain 9), which keeps its name. Its next state uses
a NAND2, a NOR2 and an AO22 of the cluster east of select, and the read term
uses two NOR2 gates and an AO22 of the cluster north of it. The AO22 with
both inputs of a pair on one net serves as an OR2, since the kit has no OR
among the spares. The source nets were read from revision A's netlist, with
the polarity that each register's QN gives:

.. list-table::
   :header-rows: 1
   :widths: 30 25 45

   * - Net
     - Driver
     - Function
   * - ``_0048_``, ``_0047_``
     - QN of ``u_input.framing_error``, ``u_input.length_error``
     - complements of the two error events
   * - ``net3920``
     - ``place3921`` (BUFx5)
     - core reset released, the buffer nearest the east cluster
   * - ``u_regs.u_core/_0539_``
     - ``u_regs.u_core/_1083_`` (NAND2)
     - core reset or counter clear, the counters' own term
   * - ``_0320_``, ``_1653_``, ``_1646_``
     - QN of ``u_regs.ar_addr[0]``, inverters of ``ar_addr[1]`` and ``[3]``
     - not ``ar_addr[0]``, ``ar_addr[1]``, ``ar_addr[3]``
   * - ``_2099_``
     - ``_4114_`` (AO32), which fed ``_4115_`` B2
     - revision A's register value bit 3

``_4115_`` loads ``rdata[3]`` under the cfg reset, the table answer and the
decode of ``ar_addr[9:4]`` and ``[2]``, so the new term enters on its B2 pin
and keeps that priority (review case A1-1). The signoff equiv and rtl checks
compared the result with the resynthesized patched RTL and passed.

Attempts
--------

``eco-a1-full`` destroyed the wires of the 18 touched nets and ran
incremental global routing and a detailed route of the whole design. It
met timing and sign-off, but the detailed router rewrote its neighbours:
117 nets differed from revision A in the DEF, 99 of them untouched (59 clock
nets among them), and the stream changed on M1 to M7 and V1 to V6. The
untouched clock nets moved the Liberty views by up to 1.3 ps.

``eco-a1-held`` marked every other net special, so that the router would
hold it. From the routed ``.odb`` the router finished its passes and then
stopped with "Error: out of memory" while writing back, with or without the
held nets' wires attached. From a DEF of the same state it ran, but it did
not take the regular wires of special nets as obstacles: signoff's routing
check found 269 violations against them, 211 of them shorts, and lvs 11
shorted nets.

``eco-a1`` keeps that scratch session from DEF (``eco_a1_route.tcl``) and
turns every held net's wire into special wires, shape by shape, with the
router's patches read from the DEF, since the path iterator leaves them out
(78,731 patches). Only the 18 touched nets stay regular:

.. code-block:: text

   eco route: 78731 patches held with them
   eco route: 18 nets to route, 40837 held
   [INFO DRT-0199]   Number of violations = 0.
   eco: base layers unchanged, 516461 cells; 18 nets routed
   DEF NETS PASS: every other net is as it was

Their routing is then written into the edited database with a wire encoder
(``eco_a1_splice.tcl``), and ``def_nets_compare.py`` checks that every other
net's DEF entry is unchanged. That check was seen to fail on the
``eco-a1-full`` result (99 nets). Detailed routing of the 18 nets took 84 s.

Touched nets
------------

From ``make eco-a1`` (``build/eco_a1/reports/touched_compare.txt``), at both
corners with the flow's extraction, with the same nets in revision A beside
them. Slew is the worst pin, setup slack the slow corner's and hold slack
the fast one's.

.. code-block:: text

   net                      slew ps A / A1    setup ps A / A1   hold ps A / A1 load fF A / A1
   _0047_                    40.7 / 124.1     784.8 / 730.3      18.5 / 22.7      2.2 / 9.1
   _0048_                    40.6 / 125.5     771.4 / 720.8      16.5 / 23.4      2.2 / 9.2
   _0320_                   133.6 / 267.1    1698.9 / 1504.2     30.7 / 47.9     10.2 / 20.2
   _1646_                   154.6 / 295.5    1603.7 / 1406.1     78.5 / 99.0      9.0 / 18.1
   _1653_                   144.1 / 241.6    1531.1 / 1357.1     86.1 / 109.0     9.3 / 18.0
   _2099_                    20.7 / 108.5     697.3 / 552.1      46.8 / 108.1     0.4 / 6.5
   a1_error_low                 - / 64.9          - / 684.1         - / 96.2        - / 0.6
   a1_error_next                - / 36.6          - / 295.3         - / 22.7        - / 2.3
   a1_events                    - / 35.4          - / 882.9         - / 22.7        - / 0.4
   a1_held_clear                - / 59.2          - / 295.3         - / 57.4        - / 0.9
   a1_register3                 - / 99.9          - / 552.1         - / 96.2        - / 7.2
   a1_status_low                - / 58.8          - / 1639.6        - / 145.0       - / 0.5
   net3920                  196.0 / 314.1     169.9 / 147.1     207.1 / 202.2    35.2 / 38.3
   spare_flop_core0_q        26.9 / 99.6      865.5 / 684.1      47.4 / 57.4      1.0 / 7.3
   u_regs.u_core/_0539_     119.9 / 239.9     251.3 / 161.6      99.1 / 100.5     7.0 / 15.0

Every branch holds with its existing driver, and the design's worst slacks
stay revision A's (setup +13.5 ps, hold +5.2 ps in the flow's report).
``net3920`` comes closest to a limit: the reset net spans the die from
select to the packer, and rerouting all of it with every other wire fixed
took its worst pin from 196 to 314 ps against the 0.32 ns slew limit. The
signoff electrical check passed it. A source with a shorter span, or a
branch added to the existing trunk instead of a new route of the whole net,
would leave more margin; neither was tried.

Masks
-----

The XOR of revision A's and A1's streams (``make a1-masks``,
``gds_xor.py``) finds changes on M1 to M6 and V1 to V5 only, so A1 needs
11 new masks. Every base layer, V0 and everything below, is the same, as
are M7 and V6 and up:

.. code-block:: text

    19/0   M1 drawing       CHANGED       25 polygons       0.0050 um2
    20/0   M2 drawing       CHANGED      278 polygons       2.6657 um2
    21/0   V1 drawing       CHANGED       80 polygons       0.0259 um2
    25/0   V2 drawing       CHANGED      492 polygons       0.1594 um2
    30/0   M3 drawing       CHANGED      341 polygons       6.5041 um2
    35/0   V3 drawing       CHANGED      223 polygons       0.0963 um2
    40/0   M4 drawing       CHANGED      143 polygons       3.3862 um2
    45/0   V4 drawing       CHANGED       70 polygons       0.0403 um2
    50/0   M5 drawing       CHANGED       48 polygons       1.9173 um2
    55/0   V5 drawing       CHANGED       27 polygons       0.0207 um2
    60/0   M6 drawing       CHANGED       13 polygons       3.4339 um2

M1 changes only where the router's pin access reaches the spare gates' and
the sources' pins. Routing the touched nets on M2 to M4 alone would have
spared four more masks (V4, M5, V5, M6), at some cost on the long reset
branch; it was not tried.

The comparison was seen to fail once: ``make gds-xor-self-test`` moves one
INVx1 by one site in a copy of revision A's stream, and the XOR reports the
move on 16 layers, from the well to M1.

Revision A rebuilds exactly
---------------------------

Review case A1-5 asks that the revision A under A1 is the one that make
rebuilds. The release run's clean checkout built revision A from an empty
``build/`` (1267b06, whose revision A inputs the later commits leave
unchanged), and its stream has an empty XOR against the ``route-6`` stream
on which A1 was developed, on every layer. Its DEF and netlist are also
byte for byte the same:

.. code-block:: text

   DEF identical
   netlist identical
   GDS XOR DONE: 0 layers differ

Hand-off views
--------------

``make handoff-compare`` (``views_compare.py``) on the views of both
revisions: the abstract and the pin tables are equal, and every number of
the Liberty views is within 0.72 ps (SS), 0.22 ps (TT) and 0.19 ps (FF) of
revision A's. The new wires couple to their neighbours, which moves a few
port arcs by those amounts.

History moved from the README: release 1.1
------------------------------------------

Release 1.1 was declared at 8c46e65 (after 73898dc) with all three
revisions signed off, from run ``release-1.1``, a ``make signoff
SIGNOFF_FLAGS=--record`` in a clean clone. It went in two steps:

#. The clone was made at 1267b06 and built revision A there from an empty
   ``build/``.
#. It was fast-forwarded to aab98d0, where ``make signoff`` found revision
   A's inputs unchanged by content, built revisions B and A1 from the
   committed ECO scripts, and ended with A and B in SIGNOFF PASS and A1 in
   SIGNOFF FAIL. ``make`` had not built A1's resynthesized netlist, which
   the equiv, size and gatesim checks read.

73898dc adds that netlist to ``make eco-a1``, and ``make signoff`` in the
same clone at 73898dc then built only that netlist and ran the three
sign-offs and the own checks again:

.. list-table::
   :header-rows: 1

   * - Revision
     - Configuration
     - Verdict
     - Own checks
   * - A
     - ``signoff/dce.toml``
     - SIGNOFF PASS, 27 checks passed
     - 3 of 3
   * - B
     - ``signoff/dce_eco.toml``
     - SIGNOFF PASS, 28 checks passed
     - 3 of 3
   * - A1
     - ``signoff/dce_a1.toml``
     - SIGNOFF PASS, 28 checks passed
     - 3 of 3

The lock check is N/A there, since the locked limits are compared beside
the working checkout only. The README's figures of release 1.1 were taken
from ``runs/signoff.csv`` of that run unless a row named another. The whole
``make signoff``, without the 1 GHz grade, took about 3 hours 45 minutes
over the two steps.

Release 1.0 was declared at 1267b06, with revision A signed off in run
``release-a`` and revision B in ``release-b``. Revision A's sign-off
history is ``route-6``, ``release-a``, ``release-1.1`` and ``release-1.2``,
each SIGNOFF PASS.

Reading release 1.0's Makefile showed that its ``make signoff`` did not
build revision B's vectors, so in a clean checkout revision B's bench
replayed revision A's (FAR_LITERALS clear only). ``make signoff`` now
builds them (``eco-vectors``) first.

Revision A1's rows in the README named ``eco-a1``, ``release-1.1`` and
``release-1.2`` as their runs. The bench runs every case of the review on
revision A1, and its workload gives the same 1,036 and 18 cycles as
revision A.
