Release 1.2 run
===============

Run ``release-1.2``: one ``make signoff SIGNOFF_FLAGS=--record`` in a fresh
clone of the repository at fba1b39 (which holds c1a4af7 and 78ca5f9), with
no ``build/`` before the run (``build/`` was created by the run itself,
under ``/var/cache``). It built every level from committed files: revision
A's flow and the 1 GHz grade's flow side by side, each at its pinned
thread count, then revision B's and revision A1's ECOs on revision A's
routed database, then the four sign-off runs and the own checks. Started
19:21:54, ended 23:45:07 (4 h 23 min), on this machine with nothing else
heavy beside it but the hand-off sessions below.

Stage times, read from the databases' dates in the clone's ``build/``:

.. list-table::
   :header-rows: 1
   :widths: 40 20 40

   * - Stage
     - Written
     - Note
   * - revision A routed (``5_route``)
     - 20:36
     - both detailed routes ran side by side from about 19:58
   * - grade routed (``5_route``)
     - 20:39
     -
   * - revision A final (``6_final``)
     - 21:09
     -
   * - grade functional repair (``5_2_func``)
     - 21:30
     - 78 nets without wires listed and routed by a whole-design reroute
   * - revision B ECO (``5_eco``)
     - 21:51
     -
   * - grade scan-shift repair (``5_2_repair``)
     - 22:17
     - one net without a wire (``u_hash/_00472_``) listed and routed, as in ``g1ghz-3``
   * - grade final (``6_final``)
     - 22:19
     -
   * - revision B final (``6_eco``)
     - 22:42
     - clock restore and post-route repair
   * - revision A1 final (``6_a1``)
     - 22:49
     -
   * - sign-offs and own checks
     - 23:45
     - A, B, A1 and the grade in turn

Verdicts (each ``signoff run`` with ``--record``; the lock check is not
applicable in a clone, since the locked limits are compared beside the
working checkout only):

.. list-table::
   :header-rows: 1
   :widths: 22 30 12 12 12 12

   * - Level
     - Verdict
     - setup (SS)
     - hold (FF)
     - power
     - own checks
   * - revision A (``signoff/dce.toml``)
     - SIGNOFF PASS, 27 passed
     - +13.5 ps
     - +5.1 ps
     - 179.15 mW
     - 3 of 3
   * - revision B (``signoff/dce_eco.toml``)
     - SIGNOFF PASS, 28 passed
     - +6.7 ps
     - +5.0 ps
     - 179.16 mW
     - 3 of 3
   * - revision A1 (``signoff/dce_a1.toml``)
     - SIGNOFF PASS, 28 passed
     - +13.5 ps
     - +5.1 ps
     - 179.15 mW
     - 3 of 3
   * - 1 GHz grade (``signoff/dce_1ghz.toml``)
     - SIGNOFF PASS, 28 passed
     - +6.5 ps
     - +2.9 ps
     - 198.79 mW
     - 3 of 3

Not applicable in each: lock, antenna, rebuilt, levels, faults, record, and
for revision A also frozen. The grade's [frozen] ports, pins, pin order and
outline were kept against revision A's database of the same run. Every
level's bench gives 1,036 and 18 cycles. The rewritten ``runs/signoff.csv``
equals the committed file byte for byte (``git status`` in the clone shows
no change), so the figures recorded for revision A (release-1.1), B, A1
and the grade (``g1ghz-3``) are the figures of this run too.

Repeatability, by comparing files with earlier builds:

* revision A's DEF and netlist equal those of release 1.2's first attempt
  (``release-1.2a``, 78ca5f9) and of the working checkout's build; its
  hand-off GDS has an empty XOR on every layer against the working
  checkout's (``flow/scripts/gds_xor.py --expect-equal``: 0 layers differ);
* revision B's DEF equals ``release-1.2a``'s;
* revision A1's DEF equals ``release-1.2a``'s;
* the grade's DEF equals ``g1ghz-3``'s, and its hand-off GDS has an empty
  XOR on every layer against ``g1ghz-3``'s.

Hand-off (run in the clone beside the release run once each database was
written: ``make handoff-a -j2``, ``make handoff-b handoff-1ghz -j3``,
``make handoff-a1 -j2``, then ``make handoff-compare handoff-compare-1ghz``
and ``make g1ghz-power``):

* all 14 views of each of the four levels were written;
* revision A1's views against A's: LEF and pin tables equal, Liberty within
  0.72 ps (SS), 0.22 ps (TT) and 0.19 ps (FF), as in release-1.1;
* the grade's abstract against revision A's: ``lef_compare: 0 of 6 items
  differ`` (size, class, 302 pins with direction, use, layer and
  rectangles, pin layers, obstruction layers); pin tables equal;
* revision A's and the grade's views against those of the working
  checkout's build: LEF, netlists, Liberty at SS, TT and FF, functional SDC
  and pin tables are equal files; the SPEF views differ only in their date
  line; the grade's scan-shift SDC differs only in the order of two
  ``set_timing_derate`` lines;
* power of the grade beside revision A's (``make g1ghz-power``, sign-off at
  TT on the same workload): standard cells 14.39 mW (A 12.95), of which
  leakage 0.029 mW (A 0.028); macros' views 111.00 mW (A 100.21); macro
  estimates 73.4 mW (A 66.0); total 198.79 mW (A 179.15).

Not done in this run: the hand-off views are not part of ``make signoff``
and were built beside it, not by it; revision B's and A1's views were not
compared with an earlier build's.

History moved from the README
-----------------------------

The README carried the way to release 1.2 in its status lines and per-level
tables. When it was shortened to one table of levels, that history came
here. Release 1.1 is in ``runs/eco-a1.rst``.

Release 1.2 status
~~~~~~~~~~~~~~~~~~

The grade's lock check, not applicable in the clone, passes in the working
checkout, where the grade's sign-off of ``g1ghz-3`` counts 29 checks. At
the declaration the commits after fba1b39 changed only records, the README
and documents, and no input of a build or of a sign-off.

RTL freeze
~~~~~~~~~~

The RTL freeze was first declared at 980de5e and moved to 8ef9eaf for the
registered resets (``runs/reset-ports.rst``).

Revision A's runs
~~~~~~~~~~~~~~~~~

The README's target table for revision A named these runs for its rows.

.. list-table::
   :header-rows: 1

   * - Row
     - Runs
   * - setup, hold, slew and capacitance, die and utilization, IR drop,
       routing, DRC and LVS, rtl and equiv
     - ``route-6``, ``release-1.1``, ``release-1.2``
   * - no port-to-port path
     - 8ef9eaf, CI
   * - block rate and latency
     - bench ``workload``, every bench run, ``release-1.1``, ``release-1.2``
   * - SLVT share
     - ``route-6``, own checks of ``release-1.1`` and ``release-1.2``
   * - planned size
     - estimate about 50,000 cells, corrected plan about 40,000
       (``runs/slot-count.rst``), measured 39,424 placed cells and 24
       macros in ``route-6``
   * - sign-off
     - ``route-6``, ``release-a``, ``release-1.1``, ``release-1.2``

Revision B
~~~~~~~~~~

Release 1.1's rebuild of revision B differed from ``eco-1`` (118 cells
resized and 14 moved where ``eco-1`` had 136 and 12), because two spares at
the same distance were picked in the order of their object addresses. The
script now breaks the tie by name (``runs/eco-revb.rst``). The README's
revision B figures were those of ``revb-det1`` and ``revb-det2``, and its
sign-off was release-1.1's on the same DEF, until ``release-1.2`` signed
revision B off again. Before the post-route repair revision B's setup was
-275.2 ps.

The 1 GHz grade
~~~~~~~~~~~~~~~

The grade runs revision A's function cycle for cycle at every port, at
core_clk 1.000 ns and cfg_clk 2.000 ns, in revision A's outline with
revision A's pins and supply pins. It is built by the whole flow in
``build/g1ghz`` from a patched copy of the tree (``grade/g1ghz.patch``, one
sweep flag per hash bank), with the flow's scripts and the grade's overlays
from ``grade/``. Its pins come from a table generated from revision A's
routed database. Its routed picture, from ``g1ghz-3``, is
``doc/images/dce_1ghz_layout.png``.

Setup was met at 1.000 ns in the second of two attempts
(``runs/g1ghz.rst``):

#. The baseline, revision A's netlist at 1.000 ns through global route,
   gave setup +9.0 ps and a hold miss of -12.3 ps on history bank 0's
   address.
#. The first attempt let every hold repair pass setup and was stopped at
   -158 ps after the clock trees.
#. The second lets only the post-route repair do so (review G4). In
   ``g1ghz-2`` one clock pin failed sign-off at 83.8 ps against 60 ps. An
   output flop hung on a branch net of the register tree, 66 um from its
   driver, and a stronger or faster driver does not bring it under 60 ps.
#. Since 78ca5f9 the grade's clock-tree stage moves each flop left on a
   branch net more than 20 um from its driver onto the nearest leaf of the
   same root within 20 um. 6 of 16 such flops move, that output flop to
   4.1 um from its leaf buffer, and global route gives setup +11.1 ps and
   hold +10.3 ps with no overflow.
#. In ``release-1.2a`` the scan-shift repair then stopped on a scan-out net
   whose wire a hold repair had taken without changing a cell. Since
   c1a4af7 such nets are routed again, and ``g1ghz-3``, made from that
   run's database with the fix, passes sign-off with a worst clock-pin slew
   of 47.6 ps.

In the grade, the post-route repair's partial reroute stopped on pins
without an access point and then left shorts, so the grade's repair
reroutes the whole design, one detailed route of about 45 minutes here.

.. list-table::
   :header-rows: 1

   * - Figure
     - ``g1ghz-2``
     - ``g1ghz-3`` and ``release-1.2``
   * - sign-off
     - SIGNOFF FAIL (clocks)
     - SIGNOFF PASS
   * - worst clock-pin slew at TT
     - 83.8 ps
     - 47.6 ps
   * - setup (SS), hold (FF)
     - +8.1 ps, +9.0 ps
     - +6.5 ps, +2.9 ps

The grade's coverage and mutant figures (100% of lines, 99.65% of
branches, 29 of 30 and 20 of 20) come from the bench on the grade's RTL,
and ``make g1ghz-mutant-proof`` proved the survivor in an earlier session
on the same patched tree. The README listed the grade's rows under
``g1ghz-3`` and ``release-1.2``, with the LEF comparison
(``make handoff-compare-1ghz``) on both. Its DRC, LVS, routing, equiv,
rtl, gatesim and crossings checks pass in both runs.

The closed list at release 1.2
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

The README's closed list at the declaration, which the README now keeps in
short form:

* specification, interface and design review, with the reset review R1 to
  R4, the revision B review B1 to B8 and the revision A1 review A1-1 to
  A1-5 (``doc/``)
* cycle-accurate model with decoder (``model/``)
* RTL of every unit at full size, COMPARE_SLOTS = 6 (``rtl/``), frozen at
  8ef9eaf
* registered resets and handshake flops, with no port-to-port path
  (``runs/reset-ports.rst``)
* select in its closing form, proved equal to the plain form
  (``make select-proof``)
* self-checking testbench, twelve runs, with the model's vectors (``tb/``,
  ``tests/cases/``)
* constraints for the func and shift modes (``constraints/``)
* flow from synthesis to GDS on the 50% outline, with the floorplan's
  macros on the M4 tracks, scan swap and 16 chains, spares, power grid,
  placement, clock trees, routing, post-route repair and fill (``flow/``,
  ``runs/closure.rst``)
* revision B, with patch, model and bench (``eco/revb.patch``), ECO on
  revision A's routed database (``make eco-revb``, ``runs/eco-revb.rst``),
  and stages rerun only when their inputs' content changes
* revision A1, with patch, model and bench (``eco/reva1.patch``), metal-only
  ECO with spare cells (``make eco-a1``, ``runs/eco-a1.rst``), and the
  changed masks listed by a layer-by-layer XOR
* revision A rebuilds exactly, since the release-1.1 stream has an empty
  XOR against route-6's on every layer (``runs/eco-a1.rst``)
* whole sign-off of all three revisions by ``make signoff`` in one clean
  clone, in two steps (``runs/eco-a1.rst``), SIGNOFF PASS and own checks on
  each
* hand-off views of all three revisions (``make handoff``, built and not
  committed) and integration notes (``doc/integration.rst``)
* revision B repeats, since the tie between two equidistant spares is
  broken by name and two rebuilds give the same DEF, netlist and figures
  (``runs/eco-revb.rst``)
* 1 GHz grade, with specification and review G1 to G4, constraints, RTL
  patch with its bench, coverage, mutants and select proof, baseline and
  path classes, two attempts, routed database with setup and hold met, own
  checks, power beside revision A's, and hand-off views with the LEF
  comparison (``runs/g1ghz.rst``). CI runs its select proof and its lock,
  design and bench groups.
* 1 GHz grade signed off after flops left on clock-tree branches moved to
  leaves (78ca5f9) and the post-route repair routed nets that a repair had
  left without wires (c1a4af7). ``signoff run signoff/dce_1ghz.toml`` ends
  in SIGNOFF PASS on ``g1ghz-3``.
* release 1.2, from run ``release-1.2`` as recorded above
