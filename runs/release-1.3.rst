Release 1.3 runs
================

Release 1.3 signs off five levels: revisions A, B and A1, the 1 GHz grade
and the compact derivative. It was planned as two runs of ``make signoff
SIGNOFF_FLAGS=--record`` at one commit, each from an empty ``build/`` in a
fresh clone, since one run of all five was estimated at 5 h 40 min from
release 1.2's times on a busy machine. The first, ``release-1.3a``, was
made; the second, ``release-1.3b``, was not, and the machine that held
release-1.3a's build and the working build was then replaced. The release
is signed off by a third run, ``release-1.3c``, which built and signed off
all five levels in one run of 3 h 53 min on a quiet machine:

.. list-table::
   :header-rows: 1
   :widths: 18 42 40

   * - Run
     - Levels (``SIGNOFF_LEVELS``)
     - State
   * - ``release-1.3a``
     - ``dce dce_eco dce_a1 dce_1ghz``
     - made at af739ff, all four SIGNOFF PASS; its build is gone with the
       machine
   * - ``release-1.3b``
     - ``dce dce_compact``
     - not run; release-1.3c covers it
   * - ``release-1.3c``
     - all five (the default)
     - made at d7a621e, all five SIGNOFF PASS; the release's figures
   * - ``release-1.3d``
     - ``dce dce_eco dce_a1``, then ``dce_1ghz dce_compact``
     - made at 2955ca7 with the bench's tail-reset case, all five SIGNOFF
       PASS, DEFs and ``runs/signoff.csv`` equal to release-1.3c's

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

Run release-1.3c
----------------

A fresh clone of the repository at d7a621e in ``/var/cache``, with
``build/`` a link to an empty folder, on a machine whose ``/var/cache`` was
empty, and ``make signoff SIGNOFF_FLAGS=--record`` with the default levels
(all five). Started 21:28:08, ended 01:20:43 UTC (3 h 53 min), exit 0.
Between af739ff (release-1.3a) and d7a621e, the files that the five levels'
flows, ECOs and sign-offs read did not change: the diff touches the
low-power revision's folder and configuration, the Makefile's include of it
and its CI step, ``stage_monitor.py``, ``views_repeat.py``,
``grade/path_classes.py`` (labels of a report), documents and run records.
Beside the run, on the same machine, ran only editing and, after revision
A's final stage, about 30 single-thread timing sessions of about a minute
each (``flow/scripts/clock_window.tcl`` and its trials, at most three at
once); no other flow placed or routed.

Make steps, from ``build/signoff-steps.log``:

.. csv-table::
   :header: "Lane", "Step", "Start (UTC)", "End", "Minutes"

   1, "make final (revision A to GDS)", 21:28:08, 22:48:45, 80.6
   1, "make netlist, eco-tree, eco-vectors", 22:48:45, 22:49:10, 0.4
   1, "make eco-revb (revision B)", 22:49:10, 00:06:31, 77.4
   1, "make a1-tree, a1-vectors", 00:06:31, 00:06:38, 0.1
   1, "make eco-a1 (revision A1)", 00:06:38, 00:18:42, 12.1
   1, "signoff run signoff/dce.toml", 00:18:42, 00:29:45, 11.1
   1, "own checks, revision A", 00:29:45, 00:30:31, 0.8
   1, "signoff run signoff/dce_eco.toml", 00:30:31, 00:41:48, 11.3
   1, "own checks, revision B", 00:41:48, 00:42:37, 0.8
   1, "signoff run signoff/dce_a1.toml", 00:42:37, 00:53:29, 10.9
   1, "own checks, revision A1", 00:53:29, 00:54:12, 0.7
   2, "make g1ghz (the grade to GDS)", 21:28:08, 23:46:46, 138.6
   2, "make compact (the compact derivative to GDS)", 23:46:46, 01:00:26, 73.7
   2, "signoff run signoff/dce_1ghz.toml", 01:00:26, 01:10:22, 9.9
   2, "own checks, the grade", 01:10:22, 01:11:08, 0.8
   2, "signoff run signoff/dce_compact.toml", 01:11:08, 01:19:51, 8.7
   2, "own checks, the compact derivative", 01:19:51, 01:20:41, 0.8

The compact derivative started from revision A's synthesized netlist,
which lane 1 had written in its first two minutes, so its synthesis does
not show below. Every tool process of the flows, from
``build/signoff-stages.csv`` (the sign-off runs' own tool processes and the
own checks' short sessions left out):

.. csv-table::
   :header: "Lane", "Stage", "Start (UTC)", "End", "Minutes", "Peak GB"

   "-", "ORFS synth_canonicalize.tcl", 21:28:12, 21:28:12, 0.0, 0.09
   "build/g1ghz", "ORFS synth_canonicalize.tcl", 21:28:12, 21:28:12, 0.0, 0.09
   "-", "ORFS synth.tcl", 21:28:14, 21:29:17, 1.1, 0.46
   "build/g1ghz", "ORFS synth.tcl", 21:28:16, 21:29:17, 1.0, 0.46
   "build/flow", "ORFS synth_odb.tcl", 21:29:19, 21:29:23, 0.1, 0.34
   "build/g1ghz", "ORFS synth_odb.tcl", 21:29:21, 21:29:25, 0.1, 0.37
   "build/flow", "2_floorplan", 21:29:25, 21:29:41, 0.3, 0.89
   "build/g1ghz", "2_floorplan", 21:29:27, 21:29:45, 0.3, 0.90
   "build/flow", "3_1_global", 21:29:43, 21:34:15, 4.5, 1.45
   "build/g1ghz", "3_1_global", 21:29:47, 21:34:27, 4.7, 1.43
   "build/flow", "3_place", 21:34:17, 21:35:21, 1.1, 1.80
   "build/g1ghz", "3_place", 21:34:29, 21:35:33, 1.1, 1.81
   "build/flow", "4_cts", 21:35:23, 21:38:14, 2.9, 1.99
   "build/g1ghz", "4_cts", 21:35:35, 21:38:36, 3.0, 1.94
   "build/flow", "5_1_grt", 21:38:16, 21:42:20, 4.1, 1.86
   "build/g1ghz", "5_1_grt", 21:38:38, 21:43:22, 4.7, 1.89
   "build/flow", "5_route", 21:42:24, 22:21:07, 38.7, 19.64
   "build/g1ghz", "5_route", 21:43:24, 22:23:17, 39.9, 19.90
   "build/flow", "5_route_extract", 22:21:11, 22:22:09, 1.0, 1.54
   "build/flow", "5_2_func", 22:22:11, 22:43:24, 21.2, 21.16
   "build/g1ghz", "5_route_extract", 22:23:21, 22:24:22, 1.0, 1.57
   "build/g1ghz", "5_2_func", 22:24:24, 23:04:11, 39.8, 21.80
   "build/flow", "5_2_func_extract", 22:43:30, 22:44:34, 1.1, 1.54
   "build/flow", "5_2_shift", 22:44:38, 22:45:47, 1.1, 2.23
   "build/flow", "6_final", 22:45:49, 22:48:31, 2.7, 3.07
   "build/flow", "6_final_netlist", 22:48:45, 22:48:57, 0.2, 0.97
   "build/eco", "ORFS synth_canonicalize.tcl", 22:49:13, 22:49:15, 0.0, 0.09
   "build/eco", "ORFS synth.tcl", 22:49:19, 22:50:25, 1.1, 0.47
   "build/eco", "ORFS synth_odb.tcl", 22:50:29, 22:50:33, 0.1, 0.33
   "build/eco", "5_eco", 22:50:37, 23:20:43, 30.1, 20.98
   "build/eco", "build/eco/eco_proofs/endpoints.ys", 22:51:05, 22:53:36, 2.5, 0.52
   "build/eco", "build/eco/eco_proofs/patch_map.ys", 22:53:38, 22:53:38, 0.0, 0.04
   "build/eco", "build/eco/eco_proofs/patch.ys", 22:53:40, 22:53:44, 0.1, 0.10
   "build/eco", "build/eco/eco_proofs/plan1.ys", 22:53:46, 22:55:28, 1.7, 0.09
   "build/eco", "build/eco/eco_proofs/care1.ys", 22:55:32, 23:01:23, 5.8, 0.12
   "build/eco", "build/eco/eco_proofs/together1.ys", 23:01:25, 23:01:25, 0.0, 0.08
   "build/eco", "build/eco/eco_proofs/final.ys", 23:01:27, 23:01:27, 0.0, 0.08
   "build/g1ghz", "5_2_func_extract", 23:04:15, 23:05:13, 1.0, 1.57
   "build/g1ghz", "5_2_shift", 23:05:17, 23:43:44, 38.5, 21.57
   "build/eco", "5_eco_extract", 23:20:47, 23:21:53, 1.1, 1.72
   "build/eco", "5_2_func", 23:21:55, 23:42:02, 20.1, 20.97
   "build/eco", "5_2_func_extract", 23:42:06, 23:43:04, 1.0, 1.70
   "build/eco", "5_2_shift", 23:43:08, 23:44:02, 0.9, 2.38
   "build/g1ghz", "6_final", 23:43:48, 23:46:21, 2.5, 3.10
   "build/eco", "5_2_restore", 23:44:04, 00:03:19, 19.2, 20.52
   "build/g1ghz", "6_final_netlist", 23:46:35, 23:46:45, 0.2, 0.84
   "build/compact", "2_floorplan", 23:46:47, 23:47:01, 0.2, 0.89
   "build/compact", "3_1_global", 23:47:03, 23:51:31, 4.5, 1.37
   "build/compact", "3_place", 23:51:33, 23:52:21, 0.8, 1.55
   "build/compact", "4_cts", 23:52:23, 23:55:20, 3.0, 1.67
   "build/compact", "5_1_grt", 23:55:22, 23:58:52, 3.5, 1.77
   "build/compact", "5_route", 23:58:54, 00:35:55, 37.0, 16.68
   "build/eco", "6_final", 00:03:25, 00:05:51, 2.4, 3.08
   "build/eco", "6_final_netlist", 00:05:55, 00:06:05, 0.2, 0.97
   "build/eco", "6_eco_changes", 00:06:07, 00:06:21, 0.2, 1.84
   "build/eco_a1", "ORFS synth_canonicalize.tcl", 00:06:41, 00:06:41, 0.0, 0.09
   "build/eco_a1", "ORFS synth.tcl", 00:06:43, 00:07:47, 1.1, 0.46
   "build/eco_a1", "ORFS synth_odb.tcl", 00:07:49, 00:07:55, 0.1, 0.46
   "build/eco_a1", "5_a1_edit", 00:07:57, 00:08:19, 0.4, 2.05
   "build/eco_a1", "5_a1_route", 00:08:21, 00:10:19, 2.0, 5.98
   "build/eco_a1", "5_a1_splice", 00:10:23, 00:10:40, 0.3, 1.74
   "build/eco_a1", "6_final", 00:10:44, 00:13:12, 2.5, 3.07
   "build/eco_a1", "6_final_netlist", 00:13:16, 00:13:26, 0.2, 0.86
   "build/eco_a1", "touched_nets", 00:13:40, 00:14:30, 0.8, 1.74
   "build/eco_a1", "touched_nets_reva", 00:14:32, 00:15:24, 0.9, 1.74
   "build/compact", "5_route_extract", 00:35:57, 00:36:59, 1.0, 1.53
   "build/compact", "5_2_func", 00:37:01, 00:56:02, 19.0, 2.37
   "build/compact", "5_2_func_route", 00:38:13, 00:56:00, 17.8, 16.56
   "build/compact", "5_2_func_extract", 00:56:04, 00:57:04, 1.0, 1.55
   "build/compact", "5_2_shift", 00:57:06, 00:58:14, 1.1, 2.32
   "build/compact", "6_final", 00:58:18, 01:00:07, 1.8, 2.35
   "build/compact", "6_final_netlist", 01:00:17, 01:00:25, 0.1, 0.63

Peak memory of the detailed routes and of the stages that route again:
revision A's detailed route 19.6 GB, the grade's 19.9 GB, the derivative's
16.7 GB; revision A's functional repair 21.2 GB, the grade's functional and
scan-shift repairs 21.8 and 21.6 GB, the derivative's functional repair
16.6 GB; revision B's ECO 21.0 GB, its functional repair 21.0 GB and its
clock restore 20.5 GB; revision A1's scratch route of 18 nets 6.0 GB. At
most two of them ran at once. With the machine to itself the detailed
routes took 37 to 40 minutes, against 54 to 56 in release-1.3a.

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
   * - compact derivative (``signoff/dce_compact.toml``)
     - SIGNOFF PASS, 28 passed
     - +26.2 ps
     - +7.0 ps
     - 178.69 mW
     - 3 of 3

Not applicable in each: lock, antenna, rebuilt, levels, faults, record, and
for revision A also frozen. The own checks are the scan shift through all
16 chains, the four-state run and the utilization and SLVT share; the
clock-slew item of the last is not applicable, since no SDC sets a clock
transition limit. The rewritten ``runs/signoff.csv`` (70 figures, 14 a
level) equals the committed file byte for byte, so every figure of
release-1.3a and of ``compact-1`` repeats.

The databases of release-1.3a, of ``compact-1`` and of the working build
went with the old machine, so the DEFs could not be compared with theirs.
For the next release to compare against, their SHA-256 digests:

.. list-table::
   :header-rows: 1
   :widths: 30 70

   * - DEF
     - SHA-256
   * - ``build/flow/6_final.def``
     - ``faa29ff057f88e65719f468a611ed8bf9bc769752fd30150925fb79376c1332a``
   * - ``build/eco/6_eco.def``
     - ``ff64c9fa84624a41e0828283c285807072b80f6da28459e3906d46615693f767``
   * - ``build/eco_a1/6_a1.def``
     - ``267e2eec9209edaf0ba099a189a87e5bbf7ee93d591977127c7aa40a077724ef``
   * - ``build/g1ghz/6_final.def``
     - ``2e9a47b77a937a7e2741ff1e77fda1b36c49ed75ad0391d6a362b1d0f2772075``
   * - ``build/compact/6_final.def``
     - ``4beccfb97fcd456efd11e1b41949f3c225baabcee91a6664f17a5840a75db587``

Hand-off views, built in the clone after the run (``make -j4 handoff``,
all five levels, about 5 minutes): 14 of 14 views for each, every target's
own check passing (each view present and not empty, both SDCs standing
alone). There was no other build of the same levels left to repeat them
against. Within the run's views: revision A1's against revision A's
(``make handoff-compare``) has the LEF and pin tables equal and the Liberty
numbers within 0.72 ps (SS), 0.22 ps (TT) and 0.19 ps (FF), as in release
1.2; the grade's LEF against revision A's gives ``lef_compare: 0 of 6 items
differ`` (``make handoff-compare-1ghz``); and the derivative's pins keep
revision A's direction, edge, layer and order along every edge (``make
handoff-compare-compact``: 300 ports, 68 west, 142 north, 90 east).

The window between the two clock pins of each level was read on this run's
databases and sign-off parasitics (``runs/clock-window.rst``).

Run release-1.3d
----------------

Commit 2955ca7 adds a case to the bench's ``reset_edges`` run (a core reset
in each cycle of a good block's tail, ``runs/faults.rst``), so the
gate-level runs of every signed-off netlist had not played it. Release
1.3 was signed off again with it, from two runs of ``make signoff
SIGNOFF_FLAGS=--record`` at that commit, in a fresh clone with ``build/`` a
link to an empty folder:

* The flows were built first in the clone at d50c182, whose flow, ECO and
  constraint files are those of 2955ca7: ``make final netlist eco-tree
  eco-vectors eco-revb a1-tree a1-vectors eco-a1`` in one lane and ``make
  g1ghz compact`` in a second, from 12:56:35 UTC. Beside them ran the
  function groups of five levels, bench runs of planted faults and of a
  probe, and one CI run, so the stage times below are of a loaded machine.
* The clone was then moved to 2955ca7 (``git pull``). The first run,
  ``SIGNOFF_LEVELS="dce dce_eco dce_a1"``, ran 16:13:09 to 16:49:27 while
  the compact derivative's flow went on; the second, ``SIGNOFF_LEVELS="dce_1ghz
  dce_compact"``, ran 16:55:42 to 17:25:19 and signed off revision A a
  second time, since a run always does. Every flow and ECO step of both
  runs ended at once (``rc=0`` in under a second), because no stage's
  inputs had changed; revisions B's and A1's vectors were written again
  from the new scenarios (15 s and 7 s). Both exited 0.

.. csv-table::
   :header: "Lane", "Step", "Start (UTC)", "End", "Minutes"

   1, "make final (revision A to GDS), at d50c182", 12:56:35, 14:43:04, 106.5
   1, "make netlist, eco-tree, eco-vectors", 14:43:04, 14:43:32, 0.5
   1, "make eco-revb (revision B)", 14:43:32, 16:01:36, 78.1
   1, "make a1-tree, a1-vectors", 16:01:36, 16:01:43, 0.1
   1, "make eco-a1 (revision A1)", 16:01:43, 16:12:53, 11.2
   2, "make g1ghz (the grade to GDS), at d50c182", 12:56:35, 15:40:44, 164.2
   2, "make compact (the derivative to GDS), at d50c182", 15:40:44, 16:55:35, 74.9
   1, "signoff run signoff/dce.toml, at 2955ca7", 16:13:31, 16:24:07, 10.6
   1, "own checks, revision A", 16:24:07, 16:24:55, 0.8
   1, "signoff run signoff/dce_eco.toml", 16:24:55, 16:36:30, 11.6
   1, "own checks, revision B", 16:36:30, 16:37:27, 1.0
   1, "signoff run signoff/dce_a1.toml", 16:37:27, 16:48:39, 11.2
   1, "own checks, revision A1", 16:48:39, 16:49:26, 0.8
   1, "signoff run signoff/dce.toml (second run)", 16:55:42, 17:05:49, 10.1
   1, "own checks, revision A (second run)", 17:05:49, 17:06:41, 0.9
   2, "signoff run signoff/dce_1ghz.toml", 17:06:41, 17:16:27, 9.8
   2, "own checks, the grade", 17:16:27, 17:17:06, 0.6
   2, "signoff run signoff/dce_compact.toml", 17:17:06, 17:24:44, 7.6
   2, "own checks, the compact derivative", 17:24:44, 17:25:18, 0.6

Results, from the two runs' logs:

.. list-table::
   :header-rows: 1

   * - Level
     - Verdict
     - gatesim
     - Own checks
   * - revision A
     - SIGNOFF PASS, 27 checks (both runs)
     - 24 of 24 items (12 runs on the synthesized and the final netlist)
     - 3 of 3 (both runs)
   * - revision B
     - SIGNOFF PASS, 28 checks
     - 24 of 24
     - 3 of 3
   * - revision A1
     - SIGNOFF PASS, 28 checks
     - 24 of 24
     - 3 of 3
   * - 1 GHz grade
     - SIGNOFF PASS, 28 checks
     - 24 of 24
     - 3 of 3
   * - compact derivative
     - SIGNOFF PASS, 28 checks
     - 24 of 24
     - 3 of 3

Not applicable in each, as in release-1.3c: lock (a clone), antenna,
rebuilt, levels, faults, record, and for revision A also frozen. The
rewritten ``runs/signoff.csv`` equals the committed file byte for byte, so
every figure of release-1.3c repeats. The SHA-256 digests of the five DEFs
(``build/flow/6_final.def``, ``build/eco/6_eco.def``,
``build/eco_a1/6_a1.def``, ``build/g1ghz/6_final.def``,
``build/compact/6_final.def``) equal release-1.3c's above, so its
databases, hand-off views and clock windows stand for this run. The
hand-off views were not built again.

Run release-1.3e
----------------

Commit 9f93a58 adds a case to the bench's ``counters`` run (a core reset
against each counter's event) and puts the planted faults into revision
A's sign-off configuration as ``[[fault]]`` entries (``runs/faults.rst``,
run ``faults-2``). Release 1.3 was signed off again at 098867c, which
differs from 9f93a58 only in documents, with one ``make signoff
SIGNOFF_FLAGS=--record`` of all five levels in release-1.3d's clone, moved
there by ``git pull``, on a machine without other work. No stage's inputs
had changed, so every flow and ECO step ended at once; revisions B's and
A1's vectors were written again from the new scenarios (15 s and 7 s).

.. csv-table::
   :header: "Lane", "Step", "Start (UTC)", "End", "Minutes"

   "1 and 2", "flows and ECOs of all five levels, vectors of B and A1", 19:22:29, 19:22:51, 0.4
   1, "signoff run signoff/dce.toml", 19:22:51, 19:34:17, 11.4
   1, "own checks, revision A", 19:34:17, 19:34:52, 0.6
   1, "signoff run signoff/dce_eco.toml", 19:34:52, 19:44:12, 9.3
   1, "own checks, revision B", 19:44:12, 19:44:48, 0.6
   1, "signoff run signoff/dce_a1.toml", 19:44:48, 19:53:47, 9.0
   1, "own checks, revision A1", 19:53:47, 19:54:23, 0.6
   2, "signoff run signoff/dce_1ghz.toml", 19:54:23, 20:03:38, 9.3
   2, "own checks, the grade", 20:03:38, 20:04:14, 0.6
   2, "signoff run signoff/dce_compact.toml", 20:04:14, 20:11:47, 7.6
   2, "own checks, the compact derivative", 20:11:47, 20:12:22, 0.6

The run took 50 minutes and exited 0. Every level gave SIGNOFF PASS with 28
checks, gatesim 24 of 24 items and own checks 3 of 3. Revision A's count
rose from 27 to 28 because its ``faults`` check now has entries: 8 of 8
faults caught, in 147 s. Not applicable: lock (a clone), antenna, rebuilt,
levels and record in each, frozen for revision A, and faults for the other
four, which list none. The rewritten ``runs/signoff.csv`` equals the
committed file byte for byte, and the SHA-256 digests of the five DEFs
equal release-1.3c's above, so its databases, hand-off views and clock
windows stand for this run. The hand-off views were not built again.

Planning from these times
-------------------------

On a quiet machine (release-1.3c) lane 1 held revision A for 1 h 21 min,
revision B's ECO for 1 h 17 min, revision A1's for 12 min and three
sign-offs with their own checks for 36 min, 3 h 26 min in all; lane 2 held
the grade for 2 h 19 min and the compact derivative for 1 h 14 min, then
their two sign-offs for 20 min, 3 h 53 min in all. In release-1.3a, with
proofs and simulations beside it, revision A took 1 h 49 min, B's ECO
1 h 27 min and the grade 2 h 55 min.

Release 1.4 adds the low-power revision, a whole flow like revision A's
(about 1 h 20 min on a quiet machine, from revision A's stages; its trial
``lp-2`` reached global route in the same time as revision A). In lane 1
after revision A1 it would end that lane's flows at about 4 h 10 min, and
with four sign-offs in lane 1 (about 47 min) one run of all six levels
would take about 5 h, within a working session only if started at its
beginning on a quiet machine. A third lane would put three detailed routes
of 17 to 21 GB on 48 GB and is not planned. Failing a quiet session, the
release is made from two runs at one commit as planned before: revisions
A, B, A1 and the grade, then revision A with the derivative and the
low-power revision, with the second run's revision A shown equal to the
first's by its DEF digest above.
