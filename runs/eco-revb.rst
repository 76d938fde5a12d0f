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
