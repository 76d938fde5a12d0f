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
