Revision B on the routed database
=================================

Run ``eco-1`` made revision B (far literals, ``eco/revb.patch``) on the
routed database of ``route-6`` with ``make eco-tree eco-revb``.

ECO stage
---------

The patched RTL was synthesized as in the flow. The stage compared the two
netlists endpoint by endpoint and proved 444 endpoints unchanged that differ
only in structure:

.. code-block:: text

   eco: 444 endpoints differ in structure only, 10 changed, 2 new registers
   eco: the patch gives 5 endpoints, each proved equal to revision B
   eco: u_regs.far_literals takes spare_flop_cfg3 on cfg_clk
   eco: u_select/far_block takes spare_flop_core6 on core_clk
   eco: u_regs.far_literals$_SDFFE_PN0P_ is already flop 96 of 163 in chain 15
   eco: u_select/far_block$_SDFFE_PN0P_ is already flop 162 of 255 in chain 9
   eco: 74 new cells, 14 spare gates, 2 spare flops, 0 cells removed

Copying revision B's logic from the resynthesized netlist alone would have
taken 533 cells, since synthesis grew select by 367; the far-literal terms
are therefore built by ``eco/revb_patch.v`` on revision A's D nets of the
token and carry registers, and each of its outputs is proved equal to the
resynthesized revision B before it is used. Both new flops took spare
SDFHx1 cells that were already on their clocks' leaves and in scan chains,
so the clock tree and the chains kept their structure. Detailed routing of
the changed nets took 27 minutes (a whole-design pass for each iteration).

Timing
------

The patch hangs about six gate levels behind the D nets of select's
critical loop (``g_slot[0].u_slot/p0[0]`` through select's next-carry logic,
then ``eco_revb_64`` to ``eco_revb_74`` into ``tok_lit[3]``):

.. code-block:: text

   post-route repair, func, before: setup -274.7 ps, hold 5.2 ps, slew 0, capacitance 0
   post-route repair, func: 5 cells added, 403 nets changed, 29 wires removed
   post-route repair, shift, before: setup 6809.8 ps, hold 5.1 ps, slew 0, capacitance 0

The post-route repair stage closed it by sizing (136 cells resized, 5 added),
to +8.6 ps setup and +5.1 ps hold in the flow's extraction.

Frozen clock tree
-----------------

The first sign-off of revision B passed 28 checks and failed frozen on one
clock buffer:

.. code-block:: text

   fail clock_tree: 1 changes: clkbuf_leaf_95_core_clk_regs (was ... at 55.944 69.12 R0,
        is ... at 56.052 69.12 R0)

Repair had sized ``g_slot[3].u_slot/match[5]`` from SDFHx1 to SDFHx3, and
the legalization, which locks only the spares, pushed the neighbouring leaf
buffer 0.108 um aside (and a clock sink, ``u_tag_pipe.xb_beat[4]``, with it).
The stage ``eco_clock_restore.tcl`` now puts every clock-net cell that moved
back where revision A has it, fixes it there, lets only the cells that
overlap it move, and routes the nets of every moved cell again.

The restore stage, run on eco-1's repaired database, found the two cells and
routed the 15 nets of every moved cell again (184 router violations after the
first pass, 0 after the seventh):

.. code-block:: text

   clock restore: 2 clock cells moved by repair: clkbuf_leaf_95_core_clk_regs {u_tag_pipe.xb_beat\[4\]$_DFF_P_}
   clock restore: 15 nets routed again

Fill, netlist and GDS followed (``make eco-revb -o build/eco/5_eco.odb``, so
that the ECO stage itself was not redone; see the caveat). The flow's final
report gives setup +8.0 ps and hold +5.0 ps. The sign-off run then passed
every check but frozen, which failed only because its pending row was still
listed; without the row, run ``release-b`` is the recorded one. The own
checks pass on the ECO netlist: scan shift through all 16 chains (chain 15
with 163 flops, ``u_regs.far_literals`` among them, and chain 9 with
``u_select.far_block``), the four-state run, utilization 49.7% and SLVT
278 of 39,503 cells.

Caveat
------

``eco_revb.tcl`` gained a last step after eco-1 had run it (every root is
proved once more after the patch); eco-1's database comes from the script
without that step. A rebuild from a clean checkout reruns the ECO stage with
the committed script.

Content stamps
--------------

The ECO stages now follow the content of their committed inputs, as the
flow's stages do. Each stage depends on the database before it and on a
stamp in ``build/eco/stamps``, which the flow's digest rewrites only when an
input's content changes. Every stamp also holds ``flow/scripts/load.tcl``:

.. list-table::
   :header-rows: 1

   * - Stage
     - Stamp
     - Other inputs
   * - ``5_eco``
     - ``eco``
     - ``dce_func.sdc``, ``eco_revb.tcl``, ``eco_logic.tcl``, ``eco/revb_patch.v``
   * - extractions
     - ``extract``
     - ``dce_func.sdc``, ``extract.tcl``, ``reports.tcl``
   * - ``5_2_func``
     - ``repair_func``
     - ``dce_func.sdc``, ``repair_postroute.tcl``
   * - ``5_2_shift``
     - ``repair_shift``
     - ``dce_shift.sdc``, ``repair_postroute.tcl``
   * - ``5_2_repair``
     - ``clock_restore``
     - ``dce_func.sdc``, ``eco_clock_restore.tcl``
   * - ``6_eco``
     - ``final``
     - ``dce_func.sdc``, ``final.tcl``, ``reports.tcl``, ``final_netlist.tcl``,
       ``eco_changes.tcl``

The digests and the check for the patched RTL run under ``make -n`` as well,
so that a dry run lists only the stages whose inputs changed. The GDS has no
committed input and follows ``6_eco.def`` alone.

eco-1's databases were kept. The stamps were written by their own targets,
and each was given the date of the first file it gates, so that no
stage ran:

.. code-block:: text

   make build/eco/stamps/eco build/eco/stamps/extract build/eco/stamps/repair_func \
        build/eco/stamps/repair_shift build/eco/stamps/clock_restore build/eco/stamps/final
   touch -r build/eco/5_eco.odb      build/eco/stamps/eco
   touch -r build/eco/5_eco.spef     build/eco/stamps/extract
   touch -r build/eco/5_2_func.odb   build/eco/stamps/repair_func
   touch -r build/eco/5_2_shift.odb  build/eco/stamps/repair_shift
   touch -r build/eco/5_2_repair.odb build/eco/stamps/clock_restore
   touch -r build/eco/6_eco.odb      build/eco/stamps/final

The stamps were then tested with dry runs only. Revision A's digests in
``flow/flow.mk`` do not run under ``make -n``, so a plain ``make -n
eco-revb`` assumes new ``6_final.odb`` and ``1_synth.odb`` and lists the
whole of revision A from the floorplan on, with every ECO stage after it.
Every stamp in ``build/flow/stamps`` and ``build/eco/synth/stamps`` matched
its inputs (``sha256sum -c``), so a real run would redo none of them. The
tests therefore took revision A's two databases as they stand:

.. code-block:: text

   make -n eco-revb -o build/flow/6_final.odb -o build/flow/1_synth.odb

.. list-table::
   :header-rows: 1

   * - Case
     - Dry run
   * - stamps written
     - 29 lines: the six ECO digests, the RTL check and the synthesis
       sub-make, no ECO stage
   * - ``touch`` of the 13 inputs in the table
     - the same 29 lines, every stamp unchanged in content and date
   * - comment line appended to ``eco_clock_restore.tcl``
     - ``5_2_repair`` (restore), ``6_eco`` with its netlist and change
       report, and the GDS
   * - script restored, stamp written again
     - the same 29 lines

The synthesis sub-make lists the synthesis commands for the same reason as
revision A, but the ECO reads only the netlist's date, which stays as it
is. The scratch edit gave:

.. code-block:: text

   inputs of clock_restore changed
   ECO_START=build/flow/6_final.odb RESTORE_FROM=build/eco/5_2_shift.odb RESTORE_TO=build/eco/5_2_repair.odb ...
     -log build/eco/logs/5_2_restore.log flow/scripts/eco_clock_restore.tcl
   FLOW_SDC=constraints/dce_func.sdc FLOW_BUILD=build/eco ... -log build/eco/logs/6_final.log flow/scripts/final.tcl
     -log build/eco/logs/6_final_netlist.log flow/scripts/final_netlist.tcl
     -log build/eco/logs/6_eco_changes.log flow/scripts/eco_changes.tcl
   GDS_ALLOW_EMPTY='fake.*' klayout -zz -rd design_name=dce -rd in_def=build/eco/6_eco.def ...
   mv build/eco/6_eco_partial.gds build/eco/6_eco.gds

A dry run that meets a changed input rewrites that stamp, as a real run
would. Reverting a scratch edit is therefore not enough. The script was
restored with ``git checkout``, ``make build/eco/stamps/clock_restore`` wrote
the committed digest back, and ``touch -r build/eco/5_2_repair.odb`` gave the
stamp its date again, after which it was identical to a copy taken before
the edit. Note that a script restored with its old date (``cp -p``) is older
than the rewritten stamp, so the stamp rule does not run and the stage
reruns later.

Not checked, and what came after
--------------------------------

No ECO stage and no stage of the flow was run for these tests, so the
recipes were checked only as ``make -n`` output. The ``eco`` stamp records
the committed ``eco_revb.tcl``, while eco-1's ``5_eco.odb`` comes from the
script without its last proof (see the caveat), so a build restored with
these stamps does not rerun the ECO stage. Removing ``build/eco/stamps/eco``
makes it rerun with the committed script.

The nine digest rules of ``flow/flow.mk`` then got the same ``+``, and a
plain ``make -n eco-revb`` on this build lists digests only, with no
``openroad`` or ``klayout`` line. The release run ``release-1.1`` then ran
the ECO stages for real: its clean clone built revision A at 1267b06, and
after the fast-forward to the commit with these rules ``make signoff``
redid no stage of revision A and built revision B from the committed
script (81 cells added, 118 resized, 14 moved, setup +6.7 ps).

Repeatability: two rebuilds of revision B (``revb-det1``, ``revb-det2``)
-----------------------------------------------------------------------

``release-1.1`` rebuilt revision B from route-6 and the committed script
and got 118 cells resized, 14 moved and setup +6.7 ps, where eco-1 had 136,
12 and +8.0 ps. Revision A's database (``6_final.odb``) and revision B's
synthesized netlist (``synth/1_synth.odb``) were byte for byte the same in
both builds, and so were the digests of every input of the ECO stage. The
two ``5_eco.log`` files first part at the patch: eco-1 took the spare gate
``spare_cluster2_gate6`` where the release took ``spare_cluster2_gate2``
for the same gate of the patch. Every stage after that differs.

The cause is in ``eco_revb.tcl``: a gate takes the nearest free spare of
its function, and the free spares are the keys of a Tcl array, which are
the spares' object addresses. The array's order follows those addresses,
which differ from session to session, and a spare replaced the best one
only when strictly nearer, so of two spares at the same distance the first
in that order won. gate2 and gate6 stand at the same distance from that
gate. Thread count and inputs were not the cause: both runs used eight
threads and the same files. The script now breaks a tie by instance name,
which picks ``spare_cluster2_gate2``.

With the fixed script, ``make eco-tree eco-revb ECO_BUILD=build/eco_det1``
rebuilt revision B from route-6:

.. code-block:: text

   eco: u_regs.far_literals takes spare_flop_cfg3 on cfg_clk
   eco: u_select/far_block takes spare_flop_core6 on core_clk
   eco: 74 new cells, 14 spare gates, 2 spare flops, 0 cells removed
   post-route repair, func, before: setup -275.2 ps, hold 5.2 ps, slew 0, capacitance 0
   post-route repair, func: 5 cells added, 361 nets changed, 33 wires removed
   post-route repair, shift: 0 cells added, 0 nets changed, 0 wires removed
   clock restore: 2 clock cells moved by repair
   eco: 81 cells added, 2 removed, 118 resized, 14 moved

Its final report gives setup +6.7 ps and hold +5.0 ps, and its
``6_eco.def`` is byte for byte the DEF of ``release-1.1``'s revision B,
whose script took the same spare by the order of that session's addresses.

The second rebuild, ``make eco-tree eco-revb ECO_BUILD=build/eco_det2``
from the same route-6 database and the same commit, in a fresh build folder
and another session, gave the same log lines as the first, and:

.. list-table::
   :header-rows: 1
   :widths: 40 30 30

   * - Result
     - ``revb-det1``
     - ``revb-det2``
   * - cells added, removed, resized, moved (``6_eco_changes.txt``)
     - 81, 2, 118, 14
     - identical file
   * - post-route repair, functional mode, before
     - setup -275.2 ps, hold +5.2 ps
     - the same
   * - final report: setup, hold
     - +6.7 ps, +5.0 ps
     - the same
   * - ``6_eco.def``, ``6_eco.v``
     - md5 482efe77..., 8059105...
     - byte for byte equal
   * - ``6_eco.gds``
     -
     - XOR against ``revb-det1``'s empty on every layer
       (``flow/scripts/gds_xor.py --expect-equal``); the files differ only
       in their header's date

Both DEFs are also byte for byte the DEF of ``release-1.1``'s revision B,
so that run's sign-off (SIGNOFF PASS, 28 checks) stands for the database
that the committed script now makes. The README's revision B figures are
those of this stage. Two sessions were run side by side for part of the
time and one was stopped twice to free memory and started again from
nothing; the table is from the two complete runs.
