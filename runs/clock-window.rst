Clock window between the two clock pins
=======================================

The integration notes (*Clocks*) give the window within which the chip tree
must keep ``cfg_clk`` against ``core_clk`` at the block's pins. It used to
be one figure, read on revision A's route-6 at FF and applied to every
level. Each level has its own trees, ``cfg_clk`` alignment chain and hold
repair, so each level's window is read here on its own signed-off database.

Method
------

``make clock-window`` (``flow/handoff.mk``) runs ``flow/scripts/clock_window.tcl``
once for each level, mode (func, shift) and corner (SS, TT, FF), each in an
OpenROAD session with only that corner's libraries loaded, since with several
loaded the generated clock ``cfg_clk`` takes the slow corner's latency at the
fast one. Each session reads:

* the level's database (``build/flow/6_final.odb``, ``build/eco/6_eco.odb``,
  ``build/eco_a1/6_a1.odb``, ``build/g1ghz/6_final.odb``,
  ``build/compact/6_final.odb``);
* the parasitics of the level's sign-off run
  (``build/signoff/<level>/parasitics/<corner>.spef``), and fails unless every
  net with a load is annotated (the drivers without parasitics are the
  tree's dummy loads, unread inputs and open outputs: 447 in revision A);
* the committed constraints of the mode with ``SIGNOFF_MODE`` set, as
  sign-off reads them (the grade's own functional SDC for the grade), with
  every warning made an error, and clocks propagated.

It then takes, for hold and for setup, the worst path from each clock's
registers to the other's and counts the endpoints. Paths from or to a port
are left out, since the port budgets count from each clock's own registers
and do not bound the skew between the pins. ``flow/scripts/clock_window.py``
checks that every level has each check, direction, mode and corner once and
prints the tables below. A late ``cfg_clk`` takes from the hold of the
crossings into ``cfg_clk`` (and the setup of those out of it), an early one
from the other two; the window on each side is the worst of those slacks.

Run release-1.3c
----------------

On the databases and sign-off parasitics of run ``release-1.3c``
(``runs/release-1.3.rst``), made at d7a621e; the scripts were those of the
commit that adds this record. ``make -j6 clock-window`` took 3 min 8 s for
the five levels. The SDC reading was then moved into a procedure shared
with the hand-off SDC sessions (``read_sdc_checked`` in
``flow/scripts/handoff_libs.tcl``); a second ``make -j6 clock-window``
printed the same tables, and revision A's hand-off ``dce_func.sdc`` and
model SDC written with it equal those of the release run's views. The tables below are the output of
``flow/scripts/clock_window.py`` for that run, unedited.

Worst slack of the register crossings between the clocks (ps), run release-1.3c

.. csv-table::
   :header: "Level", "Mode", "Check", "Crossing", "SS", "TT", "FF", "Endpoints"

   "A", "func", "hold", "core_clk to cfg_clk", "+48.5", "+31.4", "+19.0", "41"
   "A", "func", "hold", "cfg_clk to core_clk", "+62.5", "+43.1", "+26.9", "337"
   "A", "func", "setup", "core_clk to cfg_clk", "+214.1", "+451.5", "+575.3", "41"
   "A", "func", "setup", "cfg_clk to core_clk", "+308.0", "+522.1", "+643.9", "337"
   "A", "shift", "hold", "core_clk to cfg_clk", "+48.5", "+31.4", "+19.0", "41"
   "A", "shift", "hold", "cfg_clk to core_clk", "+62.5", "+43.1", "+26.9", "337"
   "A", "shift", "setup", "core_clk to cfg_clk", "+9103.1", "+9340.5", "+9464.3", "41"
   "A", "shift", "setup", "cfg_clk to core_clk", "+9197.0", "+9411.1", "+9532.9", "337"
   "B", "func", "hold", "core_clk to cfg_clk", "+48.7", "+31.2", "+19.0", "41"
   "B", "func", "hold", "cfg_clk to core_clk", "+62.6", "+43.2", "+27.0", "338"
   "B", "func", "setup", "core_clk to cfg_clk", "+182.6", "+419.1", "+552.2", "41"
   "B", "func", "setup", "cfg_clk to core_clk", "+307.6", "+521.6", "+643.6", "338"
   "B", "shift", "hold", "core_clk to cfg_clk", "+48.7", "+31.2", "+19.0", "41"
   "B", "shift", "hold", "cfg_clk to core_clk", "+62.6", "+43.2", "+27.0", "338"
   "B", "shift", "setup", "core_clk to cfg_clk", "+9071.6", "+9308.1", "+9441.2", "41"
   "B", "shift", "setup", "cfg_clk to core_clk", "+9196.6", "+9410.6", "+9532.6", "338"
   "A1", "func", "hold", "core_clk to cfg_clk", "+48.6", "+31.5", "+19.1", "41"
   "A1", "func", "hold", "cfg_clk to core_clk", "+62.5", "+43.1", "+26.9", "338"
   "A1", "func", "setup", "core_clk to cfg_clk", "+190.9", "+425.0", "+548.7", "41"
   "A1", "func", "setup", "cfg_clk to core_clk", "+307.9", "+522.0", "+643.9", "338"
   "A1", "shift", "hold", "core_clk to cfg_clk", "+48.6", "+31.5", "+19.1", "41"
   "A1", "shift", "hold", "cfg_clk to core_clk", "+62.5", "+43.1", "+26.9", "338"
   "A1", "shift", "setup", "core_clk to cfg_clk", "+9079.9", "+9314.0", "+9437.7", "41"
   "A1", "shift", "setup", "cfg_clk to core_clk", "+9196.9", "+9411.0", "+9532.9", "338"
   "G1", "func", "hold", "core_clk to cfg_clk", "+35.6", "+20.4", "+10.7", "41"
   "G1", "func", "hold", "cfg_clk to core_clk", "+77.3", "+47.1", "+20.2", "337"
   "G1", "func", "setup", "core_clk to cfg_clk", "+263.6", "+464.8", "+575.6", "41"
   "G1", "func", "setup", "cfg_clk to core_clk", "+108.4", "+356.2", "+497.2", "337"
   "G1", "shift", "hold", "core_clk to cfg_clk", "+35.6", "+20.4", "+10.7", "41"
   "G1", "shift", "hold", "cfg_clk to core_clk", "+77.3", "+47.1", "+20.2", "337"
   "G1", "shift", "setup", "core_clk to cfg_clk", "+9263.6", "+9464.8", "+9575.6", "41"
   "G1", "shift", "setup", "cfg_clk to core_clk", "+9108.4", "+9356.2", "+9497.2", "337"
   "C", "func", "hold", "core_clk to cfg_clk", "+33.7", "+19.9", "+10.6", "41"
   "C", "func", "hold", "cfg_clk to core_clk", "+68.1", "+47.1", "+19.6", "337"
   "C", "func", "setup", "core_clk to cfg_clk", "+207.9", "+461.8", "+596.9", "41"
   "C", "func", "setup", "cfg_clk to core_clk", "+313.3", "+529.5", "+652.8", "337"
   "C", "shift", "hold", "core_clk to cfg_clk", "+33.7", "+19.9", "+10.6", "41"
   "C", "shift", "hold", "cfg_clk to core_clk", "+68.1", "+47.1", "+19.6", "337"
   "C", "shift", "setup", "core_clk to cfg_clk", "+9096.9", "+9350.8", "+9485.9", "41"
   "C", "shift", "setup", "cfg_clk to core_clk", "+9202.3", "+9418.5", "+9541.8", "337"

Window of each level, the worst over modes and corners (ps), run release-1.3c

.. list-table::
   :header-rows: 1
   :widths: 10 45 45

   * - Level
     - cfg_clk at most this late
     - cfg_clk at most this early
   * - A
     - 19.0: hold, core_clk to cfg_clk, func at FF, ``u_encode/tbl_rdata[1]$_DFFE_PP_/QN`` to ``u_regs.s_axil_rdata[1]$_SDFF_PN0_/D``
     - 26.9: hold, cfg_clk to core_clk, func at FF, ``u_regs.cmd_toggle$_SDFFE_PN0P_/QN`` to ``u_regs.u_core/toggle_copy$_DFF_P_/D``
   * - B
     - 19.0: hold, core_clk to cfg_clk, func at FF, ``u_encode/tbl_rdata[18]$_DFFE_PP_/QN`` to ``u_regs.s_axil_rdata[18]$_SDFF_PN0_/D``
     - 27.0: hold, cfg_clk to core_clk, func at FF, ``u_regs.cmd_toggle$_SDFFE_PN0P_/QN`` to ``u_regs.u_core/toggle_copy$_DFF_P_/D``
   * - A1
     - 19.1: hold, core_clk to cfg_clk, func at FF, ``u_encode/tbl_rdata[1]$_DFFE_PP_/QN`` to ``u_regs.s_axil_rdata[1]$_SDFF_PN0_/D``
     - 26.9: hold, cfg_clk to core_clk, func at FF, ``u_regs.cmd_toggle$_SDFFE_PN0P_/QN`` to ``u_regs.u_core/toggle_copy$_DFF_P_/D``
   * - G1
     - 10.7: hold, core_clk to cfg_clk, func at FF, ``u_encode/tbl_rdata[10]$_DFFE_PP_/QN`` to ``u_regs.s_axil_rdata[10]$_SDFF_PN0_/D``
     - 20.2: hold, cfg_clk to core_clk, func at FF, ``u_regs.cmd_data[0]$_SDFFE_PN0N_/QN`` to ``u_encode/g_table[1].u_table/u_macro/wd_in[0]``
   * - C
     - 10.6: hold, core_clk to cfg_clk, func at FF, ``u_encode/tbl_rdata[28]$_DFFE_PP_/QN`` to ``u_regs.s_axil_rdata[28]$_SDFF_PN0_/D``
     - 19.6: hold, cfg_clk to core_clk, func at FF, ``u_regs.cmd_data[28]$_SDFFE_PN0N_/QN`` to ``u_encode/g_table[1].u_table/u_macro/wd_in[28]``

Every bound is a hold at FF. The slacks are beyond the 8 ps hold
uncertainty, so a skew up to the figure keeps every crossing at or above
its 8 ps. Revision A's 19.0 and 26.9 ps equal those read on route-6; B and
A1 are within 0.1 ps of them. The grade and the compact derivative have
8.3 and 8.4 ps less on the late side and 6.7 and 7.3 ps less on the early
side. On the late side their tightest path, as in revision A, runs from the
register of the literal table's read data (core_clk) to ``s_axil_rdata``
(cfg_clk), and keeps 10.7 and 10.6 ps at FF. On the early side it ends on a
literal table's write-data pin (``wd_in``), whose hold comes from the
macro's typical-only view with its 10% derate, so those two bounds are
estimates like every macro path (integration notes, *Estimates*); in
revisions A, B and A1 the early bound is a flop, the core's copy of the
command toggle.
The narrowest window over all levels is therefore 10.6 ps after and 19.6 ps
before, and the integration notes give it with each level's own.

The functional and shift modes give the same hold figures, since the scan
flops' data pins keep their checks under scan_en's case analysis; in shift
the 10 ns period leaves setup far away.

The parasitics of the sign-off run and the flow's own extraction
(``6_final.spef``) differ only in the SPEF's hierarchy divider and escaping
(revision A, compared line by line), and revision A read with the flow's
SPEF gives the same 19.0 and 26.9 ps.

Checks of the check
-------------------

* Read with the parasitics of an earlier stage (``build/flow/5_route.spef``,
  before the post-route repair) on revision A's final database, the session
  stops: "4 loaded drivers and 4 partly without parasitics", naming the
  repair's buffers (``hold8436/Y`` and three more).
* With a copy of the functional SDC that names a port that does not exist,
  the session stops at reading it ("has 1 warnings: STA-366 port
  'no_such_port' not found").
* ``make clock-window`` with a level whose sign-off folder holds no
  parasitics stops before any session ("no parasitics at ...").
* ``clock_window.py`` fails on a CSV with one row missing ("1 rows missing,
  first ('shift', 'FF', 'setup', 'cfg_clk', 'core_clk')").
* A crossing direction with no path is written "none" and accepted only in
  the shift mode; none occurred.

Not done: the low-power revision (``dce_lp``) is not signed off, so its
window is not read; revision A's does not carry over to it.
