Release 1.3 runs
================

Release 1.3 signs off five levels: revisions A, B and A1, the 1 GHz grade
and the compact derivative. One ``make signoff`` of all five would need
about 5 h 40 min here (release 1.2 took 4 h 23 min for four levels, and the
derivative's flow adds about 1 h 20 min to the second lane), which does not
leave room within a six-hour working session for the hand-off views and
their comparison. The release is therefore made from two runs of
``make signoff SIGNOFF_FLAGS=--record`` at the same commit, each from an
empty ``build/`` in a fresh clone and each building revision A, whose
routed database and netlist the other levels start from:

.. list-table::
   :header-rows: 1
   :widths: 18 42 40

   * - Run
     - Levels (``SIGNOFF_LEVELS``)
     - State
   * - ``release-1.3a``
     - ``dce dce_eco dce_a1 dce_1ghz``
     - made at af739ff, all four SIGNOFF PASS
   * - ``release-1.3b``
     - ``dce dce_compact``
     - not yet run

Run release-1.3a
----------------

A fresh clone of the repository at af739ff in ``/var/cache``, with
``build/`` a link to an empty folder, and
``make signoff SIGNOFF_FLAGS=--record SIGNOFF_LEVELS="dce dce_eco dce_a1
dce_1ghz"``. Started 07:16:08, ended 11:41:12 UTC (4 h 25 min), exit 0.
Lane 1 built revision A, then revision B's and revision A1's ECOs, then
signed off those three levels; lane 2 built the grade and signed it off
once lane 1 was done. Beside the run, on the same machine, ran short
simulations, formal proofs and static timing of the low-power revision's
work, and the hand-off sessions below; no other flow placed or routed. The
detailed routes took 54 and 56 minutes, against about 38 in release 1.2,
which had the machine to itself, so the stage times below are upper
bounds for a quiet machine.

Make steps, from ``build/signoff-steps.log``:

.. csv-table::
   :header: "Lane", "Step", "Start (UTC)", "End", "Minutes"

   1, "make final (revision A to GDS)", 07:16:08, 09:05:29, 109.4
   1, "make netlist, eco-tree, eco-vectors", 09:05:29, 09:05:56, 0.5
   1, "make eco-revb (revision B)", 09:05:56, 10:33:10, 87.2
   1, "make a1-tree, a1-vectors", 10:33:10, 10:33:18, 0.1
   1, "make eco-a1 (revision A1)", 10:33:18, 10:45:56, 12.6
   1, "signoff run signoff/dce.toml", 10:45:56, 10:57:21, 11.4
   1, "own checks, revision A", 10:57:21, 10:58:33, 1.2
   1, "signoff run signoff/dce_eco.toml", 10:58:33, 11:11:46, 13.2
   1, "own checks, revision B", 11:11:46, 11:12:54, 1.1
   1, "signoff run signoff/dce_a1.toml", 11:12:54, 11:25:52, 13.0
   1, "own checks, revision A1", 11:25:52, 11:26:55, 1.1
   2, "make g1ghz (the grade to GDS)", 07:16:08, 10:11:28, 175.3
   2, "signoff run signoff/dce_1ghz.toml", 11:26:55, 11:39:54, 13.0
   2, "own checks, the grade", 11:39:54, 11:41:11, 1.3

Every tool process of the flows, from ``build/signoff-stages.csv``
(``flow/scripts/stage_monitor.py``: start and end seen every 2 s, peak
resident memory from the kernel's high-water mark, exact). The lane is the
process's ``FLOW_BUILD``; revision A's synthesis runs without one and shows
as ``-``. The sign-off runs' own tool processes are left out here.

.. csv-table::
   :header: "Lane", "Stage", "Start (UTC)", "End", "Minutes", "Peak GB"

   "-", "ORFS synth_canonicalize.tcl", 07:16:13, 07:16:15, 0.0, 0.09
   "build/g1ghz", "ORFS synth_canonicalize.tcl", 07:16:13, 07:16:15, 0.0, 0.09
   "build/g1ghz", "ORFS synth.tcl", 07:16:17, 07:17:45, 1.5, 0.46
   "-", "ORFS synth.tcl", 07:16:17, 07:17:47, 1.5, 0.46
   "build/g1ghz", "ORFS synth_odb.tcl", 07:17:49, 07:17:57, 0.1, 0.47
   "build/flow", "ORFS synth_odb.tcl", 07:17:49, 07:17:57, 0.1, 0.37
   "build/g1ghz", "2_floorplan", 07:17:59, 07:18:19, 0.3, 0.96
   "build/flow", "2_floorplan", 07:17:59, 07:18:27, 0.5, 0.95
   "build/g1ghz", "3_1_global", 07:18:21, 07:26:47, 8.4, 1.43
   "build/flow", "3_1_global", 07:18:29, 07:26:41, 8.2, 1.45
   "build/flow", "3_place", 07:26:43, 07:28:17, 1.6, 1.80
   "build/g1ghz", "3_place", 07:26:49, 07:28:21, 1.5, 1.81
   "build/flow", "4_cts", 07:28:19, 07:32:12, 3.9, 1.99
   "build/g1ghz", "4_cts", 07:28:23, 07:32:20, 4.0, 1.94
   "build/flow", "5_1_grt", 07:32:14, 07:39:39, 7.4, 1.86
   "build/g1ghz", "5_1_grt", 07:32:22, 07:40:23, 8.0, 1.89
   "build/flow", "5_route", 07:39:43, 08:33:26, 53.7, 19.51
   "build/g1ghz", "5_route", 07:40:27, 08:36:08, 55.7, 20.03
   "build/flow", "5_route_extract", 08:33:32, 08:34:50, 1.3, 1.54
   "build/flow", "5_2_func", 08:34:54, 08:59:34, 24.7, 21.05
   "build/g1ghz", "5_route_extract", 08:36:12, 08:37:22, 1.2, 1.57
   "build/g1ghz", "5_2_func", 08:37:24, 09:21:50, 44.4, 21.44
   "build/flow", "5_2_func_extract", 08:59:38, 09:00:59, 1.4, 1.54
   "build/flow", "5_2_shift", 09:01:01, 09:02:19, 1.3, 2.23
   "build/flow", "6_final", 09:02:21, 09:05:17, 2.9, 3.07
   "build/flow", "6_final_netlist", 09:05:29, 09:05:41, 0.2, 0.97
   "build/eco", "ORFS synth_canonicalize.tcl", 09:05:59, 09:06:01, 0.0, 0.10
   "build/eco", "ORFS synth.tcl", 09:06:03, 09:07:10, 1.1, 0.47
   "build/eco", "ORFS noop.tcl", 09:07:12, 09:07:12, 0.0, 0.07
   "build/eco", "ORFS synth_odb.tcl", 09:07:14, 09:07:18, 0.1, 0.45
   "build/eco", "5_eco", 09:07:20, 09:41:27, 34.1, 21.21
   "build/eco", "build/eco/eco_proofs/endpoints.ys", 09:07:54, 09:10:52, 3.0, 0.52
   "build/eco", "build/eco/eco_proofs/patch_map.ys", 09:10:54, 09:10:54, 0.0, 0.03
   "build/eco", "build/eco/eco_proofs/patch.ys", 09:10:56, 09:11:00, 0.1, 0.10
   "build/eco", "build/eco/eco_proofs/plan1.ys", 09:11:02, 09:12:47, 1.8, 0.09
   "build/eco", "build/eco/eco_proofs/care1.ys", 09:12:51, 09:19:06, 6.2, 0.12
   "build/eco", "build/eco/eco_proofs/together1.ys", 09:19:08, 09:19:08, 0.0, 0.08
   "build/eco", "build/eco/eco_proofs/final.ys", 09:19:10, 09:19:10, 0.0, 0.09
   "build/g1ghz", "5_2_func_extract", 09:21:52, 09:23:02, 1.2, 1.57
   "build/g1ghz", "5_2_shift", 09:23:06, 10:07:53, 44.8, 21.36
   "build/eco", "5_eco_extract", 09:41:31, 09:42:41, 1.2, 1.69
   "build/eco", "5_2_func", 09:42:43, 10:06:33, 23.8, 21.09
   "build/eco", "5_2_func_extract", 10:06:37, 10:07:49, 1.2, 1.70
   "build/eco", "5_2_shift", 10:07:53, 10:08:59, 1.1, 2.38
   "build/g1ghz", "6_final", 10:07:57, 10:11:02, 3.1, 3.09
   "build/eco", "5_2_restore", 10:09:01, 10:29:23, 20.4, 20.68
   "build/g1ghz", "6_final_netlist", 10:11:16, 10:11:28, 0.2, 0.98
   "build/eco", "6_final", 10:29:27, 10:32:19, 2.9, 3.08
   "build/eco", "6_final_netlist", 10:32:21, 10:32:33, 0.2, 0.94
   "build/eco", "6_eco_changes", 10:32:35, 10:32:57, 0.4, 1.83
   "build/eco_a1", "ORFS synth_canonicalize.tcl", 10:33:21, 10:33:23, 0.0, 0.09
   "build/eco_a1", "ORFS synth.tcl", 10:33:25, 10:34:35, 1.2, 0.47
   "build/eco_a1", "ORFS noop.tcl", 10:34:37, 10:34:37, 0.0, 0.08
   "build/eco_a1", "ORFS synth_odb.tcl", 10:34:39, 10:34:43, 0.1, 0.45
   "build/eco_a1", "5_a1_edit", 10:34:45, 10:35:04, 0.3, 2.05
   "build/eco_a1", "5_a1_route", 10:35:06, 10:37:00, 1.9, 5.89
   "build/eco_a1", "5_a1_splice", 10:37:02, 10:37:22, 0.3, 1.74
   "build/eco_a1", "6_final", 10:37:26, 10:40:28, 3.0, 3.07
   "build/eco_a1", "6_final_netlist", 10:40:30, 10:40:42, 0.2, 0.97
   "build/eco_a1", "touched_nets", 10:40:54, 10:41:43, 0.8, 1.74
   "build/eco_a1", "touched_nets_reva", 10:41:47, 10:42:41, 0.9, 1.74
   "-", "yosys", 10:45:57, 10:46:01, 0.1, 0.35
   "-", "yosys", 10:45:57, 10:46:01, 0.1, 0.35
   "-", "yosys", 10:46:07, 10:46:11, 0.1, 0.37
   "-", "yosys", 10:46:07, 10:46:09, 0.0, 0.33
   "-", "yosys", 10:46:39, 10:46:41, 0.0, 0.26
   "-", "yosys", 10:46:43, 10:46:47, 0.1, 0.29
   "build/flow", "signoff/scripts/targets.py", 10:58:27, 10:58:32, 0.1, 0.49
   "-", "yosys", 10:58:36, 10:58:38, 0.0, 0.35
   "-", "yosys", 10:58:36, 10:58:40, 0.1, 0.35
   "-", "yosys", 10:58:50, 10:58:54, 0.1, 0.33
   "-", "yosys", 10:58:50, 10:58:56, 0.1, 0.37
   "-", "yosys", 11:00:02, 11:00:06, 0.1, 0.28
   "-", "yosys", 11:00:12, 11:00:18, 0.1, 0.30
   "-", "yosys", 11:01:38, 11:01:58, 0.3, 1.39
   "build/eco", "signoff/scripts/targets.py", 11:12:50, 11:12:52, 0.0, 0.46
   "-", "yosys", 11:12:56, 11:12:58, 0.0, 0.35
   "-", "yosys", 11:12:56, 11:12:58, 0.0, 0.35
   "-", "yosys", 11:13:06, 11:13:10, 0.1, 0.37
   "-", "yosys", 11:13:06, 11:13:08, 0.0, 0.33
   "-", "yosys", 11:14:00, 11:14:00, 0.0, 0.11
   "-", "yosys", 11:14:02, 11:14:08, 0.1, 0.29
   "-", "yosys", 11:14:18, 11:14:23, 0.1, 0.26
   "-", "yosys", 11:15:25, 11:15:45, 0.3, 1.39
   "build/eco_a1", "signoff/scripts/targets.py", 11:26:51, 11:26:55, 0.1, 0.49
   "-", "yosys", 11:26:57, 11:27:01, 0.1, 0.36
   "-", "yosys", 11:26:57, 11:27:01, 0.1, 0.36
   "-", "yosys", 11:27:09, 11:27:11, 0.0, 0.33
   "-", "yosys", 11:27:09, 11:27:11, 0.0, 0.33
   "-", "yosys", 11:28:19, 11:28:25, 0.1, 0.29
   "-", "yosys", 11:28:29, 11:28:35, 0.1, 0.28
   "-", "yosys", 11:29:48, 11:30:06, 0.3, 1.39
   "build/g1ghz", "signoff/scripts/targets.py (still running when the watch stopped)", 11:41:08, 11:41:10, 0.0, 0.49

Peak memory of the detailed routes and of the stages that route again:
revision A's detailed route 19.5 GB, the grade's 20.0 GB, revision A's
functional repair 21.1 GB, the grade's functional and scan-shift repairs
21.4 GB each, revision B's ECO 21.2 GB, its functional repair 21.1 GB and
its clock restore 20.7 GB; revision A1's scratch route of 18 nets 5.9 GB.
At most two of them ran at once, and the sum stayed under 43 GB. Each
sign-off run peaked at 7.5 GB in its routing check.

Verdicts (each ``signoff run`` with ``--record``; the lock check is not
applicable in a clone):

.. list-table::
   :header-rows: 1
   :widths: 30 26 11 11 11 11

   * - Level
     - Verdict
     - Setup (SS)
     - Hold (FF)
     - Power
     - Own checks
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
for revision A also frozen. The rewritten ``runs/signoff.csv`` equals the
committed file byte for byte.

DEFs against release 1.2's (``cmp`` of ``6_final.def``, ``6_eco.def`` and
``6_a1.def`` with those of run ``release-1.2``): revision A, B, A1 and the
grade are equal byte for byte, and revision A's netlist too, so no level
had to be built a second time.

Hand-off views, built in the clone from the run's databases (``make
handoff-a``, ``handoff-1ghz``, ``handoff-b``, ``handoff-a1``, beside the
run's last stages and sign-offs), against the same levels' views in the
working build (``make handoff-repeat REPEAT_FROM=<clone>/build/handoff
REPEAT_LEVELS="A B A1 G1"``, exit 0; the script fails on revision A's
views against the grade's, with 26 layers differing in the XOR):

.. list-table::
   :header-rows: 1
   :widths: 20 80

   * - Level
     - Views of release-1.3a against the working build's
   * - revision A
     - 14 of 14 repeat: LEF, netlists, Liberty at SS, TT and FF, both SDCs
       and the pin tables are equal files; the three SPEFs differ only in
       their ``*DATE`` line; the GDS streams differ, and the XOR is empty
       on every layer
   * - 1 GHz grade
     - 14 of 14 repeat, as revision A's, except that its scan-shift SDC
       lists two ``set_timing_derate`` lines in another order (the same
       lines, sorted; ``write_sdc`` does not fix the order of library cells)
   * - revision B
     - 14 of 14 repeat, as revision A's (both SDCs equal files)
   * - revision A1
     - 14 of 14 repeat, as revision B's

The working build's revision A is the same database as the one the grade
and compact records name (its DEF equals release-1.3a's). Its revisions B
and A1 were built again after the run (``make eco-tree eco-vectors
eco-revb a1-tree a1-vectors eco-a1``, then ``make handoff-b handoff-a1``),
and their DEFs equal release-1.3a's too.

Within the run's own views, revision A1's against revision A's (``make
handoff-compare``'s comparison): the LEF and pin tables are equal and the
Liberty numbers differ by at most 0.72 ps (SS), 0.22 ps (TT) and 0.19 ps
(FF), as in release 1.2. The grade's LEF against revision A's:
``lef_compare: 0 of 6 items differ``.

Planning from these times
-------------------------

Lane 1 held revision A for 1 h 49 min, revision B's ECO for 1 h 27 min,
revision A1's for 13 min and three sign-offs with their own checks for
41 min, 4 h 10 min in all. Lane 2 held the grade for 2 h 55 min and waited
for lane 1 before its sign-off. With the machine to itself, the detailed
routes would take about 16 minutes less each (release 1.2's 38 minutes).

``release-1.3b`` builds revision A in lane 1 (1 h 49 min) and the compact
derivative in lane 2 once revision A's netlist is written (``compact-1``'s
flow took about 1 h 20 min, with a detailed route of 39 minutes at
17.5 GB), then signs both off: about 2 h 30 min.

Release 1.4 adds the low-power revision, a whole flow like revision A's.
Six levels in one run would put about 11 h 20 min of lane time on two
lanes, more than five and a half hours even with both lanes full, and a
third lane would put three detailed routes of about 20 GB on 48 GB. So
release 1.4 is two runs one after the other from fresh clones of one
commit: revisions A, B and A1 and the grade (about 4 h 25 min, as
release-1.3a), then revision A in lane 1 with the compact derivative and
the low-power revision one after the other in lane 2 (about 3 h 45 min,
with the sign-offs), with the second run's revision A shown equal to the
first's.
