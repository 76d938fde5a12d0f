Speed grade at 1 GHz
====================

The grade ``dce_1ghz`` runs revision A's function at core_clk 1.000 ns
(specification, *Speed grade at 1 GHz*). This record holds the baseline from
which its fixes were chosen, and each run of the grade with a table by path
class before and after. Path classes come from ``make g1ghz-classes``
(``grade/path_classes.tcl`` and ``grade/path_classes.py``): the worst path to
each endpoint below a slack at the slow corner, grouped by start unit and
launch (flop, macro or port) and end unit and capture, with the count, worst
slack and TNS of each, the median logic levels (cells other than buffers and
inverters) and the mean shares of wire delay and of buffer and inverter delay
in the data path. The script fails when the number of paths it reads differs
from the timer's count or a summary line does not parse; both were seen to
fail on a file with one path taken out and on a summary with a stray word.

Baseline: revision A's netlist at 1.000 ns (``g1ghz-base``)
------------------------------------------------------------

``make g1ghz-baseline`` ran revision A's synthesized netlist (``1_synth.odb``
of route-6, copied into ``build/g1ghz_base`` in place of a synthesis run, with
the stamp that make writes for it) through floorplan, placement, clock trees
and global route with the flow's own scripts, the grade's constraints and
revision A's pins from the pin table, at six threads. Revision A's floorplan
is that of the flow's scripts, unchanged.

.. list-table::
   :header-rows: 1
   :widths: 22 13 13 13 13 13 13

   * - Stage
     - setup WNS
     - setup TNS
     - hold WNS
     - cells
     - utilization
     - SLVT
   * - placement (ideal clocks)
     - +61.7 ps
     - 0
     - -8.8 ps
     - 35,315
     - 48.3%
     - 0
   * - clock trees, after repair
     - -7.0 ps
     - -40.5 ps
     - +7.1 ps
     - 38,357
     - 49.4%
     - 100
   * - global route, after repair
     - +9.0 ps
     - 0
     - -12.3 ps
     - 39,394
     - 49.7%
     - 136

Global routing had no overflow on any layer (19.4% of the resources used).
cfg_clk's alignment chain came out at six buffers, as in revision A, since
the insertion delays are the same tree's. Before repair at global route, 117
endpoints failed setup (WNS -43.1 ps); repair met them with its 10 ps margin.

The same run's clock-tree database, with the clock-tree stage's estimate,
gives these classes below 30 ps of slack (114 endpoints):

.. code-block:: text

   ==============  ===============  =========  ======  ======  ======  ======  ========
   start (launch)  end (capture)    endpoints  WNS ps  TNS ps  levels  wire %  buffer %
   ==============  ===============  =========  ======  ======  ======  ======  ========
   hash (flop)     hash (flop)      41         -7.0    -27.9   11      3       27
   slot (flop)     history (macro)  7          -4.1    -8.5    8       2       51
   slot (flop)     slot (flop)      4          -4.1    -4.1    8       4       43
   input (flop)    encode (macro)   33         8.5     0.0     9       7       25
   buffer (flop)   output (flop)    9          13.8    0.0     5       9       49
   s_axis (port)   input (flop)     19         15.0    0.0     4       16      49
   hash (macro)    hash (flop)      1          27.7    0.0     11      2       14
   ==============  ===============  =========  ======  ======  ======  ======  ========

and at global route, after repair (69 endpoints):

.. code-block:: text

   ==============  ==============  =========  ======  ======  ======  ======  ========
   start (launch)  end (capture)   endpoints  WNS ps  TNS ps  levels  wire %  buffer %
   ==============  ==============  =========  ======  ======  ======  ======  ========
   slot (flop)     history (flop)  11         9.0     0.0     6       2       49
   slot (flop)     slot (flop)     4          10.1    0.0     7.5     4       45
   hash (flop)     hash (flop)     13         10.7    0.0     11      5       24
   hash (macro)    hash (flop)     22         10.8    0.0     11.5    3       8
   buffer (flop)   output (flop)   7          15.5    0.0     5       7       60
   s_axis (port)   input (flop)    12         21.9    0.0     4       12      51
   ==============  ==============  =========  ======  ======  ======  ======  ========

No setup endpoint fails at global route. Three hold endpoints fail at the
fast corner, all on the address of history bank 0, launched by compare-slot
registers (``g_slot[3].u_slot/req_base[11]`` -12.3 ps, ``req_base[8]``
-2.6 ps, ``g_slot[4].u_slot/rd_word_hi[3]`` -2.1 ps). Hold repair stopped
there (RSZ-0064) after 13 delay cells, because the same pins have only about
9 ps of setup, against its 10 ps setup margin: the case of review G4. The
clock hookup could advance bank 0's clock by only 5.8 ps at the slow corner
(2.5 ps at the fast one), since no register-tree tap within its 60 um reach
gave more, against about 25 ps of hold wanted at placement.

For comparison, revision A's own routed-and-repaired global-route database
timed at 1.000 ns without new repair gives WNS -101.7 ps, TNS -10,826.6 ps
over 274 endpoints, the largest classes being the DMA input port to the raw
data lanes (91 endpoints, -101.7 ps, 55% buffer delay) and the sweep flag to
the hash banks' write data (54 endpoints, -100.0 ps, 75% buffer delay). Both
are buffer trees that repair at 1.000 ns rebuilt within budget in the
baseline.

What the baseline decided
~~~~~~~~~~~~~~~~~~~~~~~~~

- The failing class is hold on the history banks' address from the compare
  slots, with setup nearly met on the same pins. Hold repair in every stage
  of the grade may take setup further where it misses
  (``-allow_setup_violations``, in the grade's ``load.tcl``), per review G4.
- The sweep flag gets one copy per hash bank (review G3). In the baseline the
  flag's class does not appear within 30 ps after repair, so this change
  follows the plan rather than a failing class; it takes the 512 write-data
  loads off one flop, so that repair has no deep tree to build there.
- The raw-data lanes were written as a change (a lane takes the port data
  whenever its beat is due, so its enables hang on registers only), and the
  bench passed on it, but the baseline shows the port class at +15 to +22 ps,
  so it was left out of the grade's patch.
- No floorplan change: no class is wire-dominated (wire at most 16% of the
  path), and global routing has no overflow.

Attempt 1 (``g1ghz-1``): sweep copies, mapping at 1,000 ps, hold past setup everywhere
---------------------------------------------------------------------------------------

The grade's own flow (``make g1ghz-global-route``, eight threads) from
synthesis of the patched tree, with the sweep flag copied per hash bank, the
mapping's delay target at 1,000 ps (``ABC_CLOCK_PERIOD_IN_PS``), and every
hold repair (clock trees, global route, post-route) allowed to take setup
below its margin. The synthesized netlist holds the eight copies
(``g_bank[0].sweep_copy`` to ``g_bank[7].sweep_copy``, DFFHQNx1 before the
scan swap) beside the input stage's own flag (``u_input.sweeping``): review
G3 is met.

.. list-table::
   :header-rows: 1
   :widths: 22 13 13 13 13 13 13

   * - Stage
     - setup WNS
     - setup TNS
     - hold WNS
     - cells
     - utilization
     - SLVT
   * - placement (ideal clocks)
     - +23.5 ps
     - 0
     - -8.8 ps
     - 36,106
     - 48.6%
     - 1
   * - clock trees, after repair
     - -158.1 ps
     - -1,900.8 ps
     - +8.3 ps
     - 39,278
     - 49.6%
     - 126

The run was stopped in global route's repair, since it was not converging
toward the baseline. Classes at the clock-tree stage (failing endpoints
only), against the baseline's at the same stage above:

.. code-block:: text

   ==============  ===============  =========  ======  =======  ======  ======  ========
   start (launch)  end (capture)    endpoints  WNS ps  TNS ps   levels  wire %  buffer %
   ==============  ===============  =========  ======  =======  ======  ======  ========
   input (flop)    history (macro)  18         -158.1  -1430.0  8       3       51
   input (flop)    hash (macro)     14         -28.3   -350.7   10      2       31
   s_axis (port)   input (flop)     23         -21.4   -244.2   4       11      59
   input (flop)    history (flop)   6          -29.3   -117.6   8       1       48
   hash (macro)    hash (flop)      1          -0.7    -0.7     12      3       5
   input (flop)    hash (flop)      2          -0.1    -0.1     10      1       31
   ==============  ===============  =========  ======  =======  ======  ======  ========

Causes, read from the paths and the summaries:

- The clock-tree stage's hold repair, allowed past setup, put 1,233 delay
  cells in (the baseline's stage 69, held back by the setup margin), among them
  chains on the history banks' write inputs from the input stage, which need
  about 50 ps of hold at the fast corner on estimated wires. That class went
  from absent to -158.1 ps.
- The grade's netlist has 791 more placed cells than revision A's and 38 ps
  less slack after placement with ideal clocks; the placement summary's worst
  unit pair, the hash unit's own paths, fell from +81.4 to +27.4 ps. The
  first guess, the mapping's delay target of 1,000 ps, was wrong: attempt 2
  mapped at revision A's 1,111 ps and got the same netlist, cell for cell (the
  mapping script does not use the target). Synthesis of the patched tree
  differs from revision A's in units that the patch does not touch (history
  +37 um2, hash +71 um2 with its copies, packer, select and slot allocation a
  few um2 each), which points at the order in which Yosys numbers and maps
  cells after any change to the tree, not at the patch's logic.

What it decided: attempt 2 lets only the post-route repair, on extracted
wires, take setup below its margin for hold (it also kept revision A's
mapping target, which turned out to change nothing).

Attempt 2 (``g1ghz-2``): sweep copies, hold past setup only after routing
-------------------------------------------------------------------------

The same patch and flow as attempt 1, with revision A's mapping target and
the clock-tree and global-route stages' hold repair back under revision A's
setup margin; only the post-route repair, in both modes, may take setup
below its margin for hold (review G4). The synthesized netlist is attempt
1's, cell for cell.

.. list-table::
   :header-rows: 1
   :widths: 22 13 13 13 13 13 13

   * - Stage
     - setup WNS
     - setup TNS
     - hold WNS
     - cells
     - utilization
     - SLVT
   * - placement (ideal clocks)
     - +23.5 ps
     - 0
     - -8.8 ps
     - 36,106
     - 48.6%
     - 1
   * - clock trees, after repair
     - -1.8 ps
     - -2.4 ps
     - +8.3 ps
     - 39,284
     - 49.6%
     - 126
   * - global route, after repair
     - +9.9 ps
     - 0
     - +9.4 ps
     - 40,238
     - 50.0%
     - 188

Global routing had no overflow (20.0% of the resources used). One pin is
over the slew limit at global route, a scan input in the hash unit
(``u_hash/write_older[50]`` SI, 328.7 ps against 320 ps), left to the
post-route repair. cfg_clk's alignment chain is again six buffers.

Classes below 30 ps at global route (143 endpoints), against the baseline's
69 endpoints in six classes above; no endpoint fails:

.. code-block:: text

   ==============  ===============  =========  ======  ======  ======  ======  ========
   start (launch)  end (capture)    endpoints  WNS ps  TNS ps  levels  wire %  buffer %
   ==============  ===============  =========  ======  ======  ======  ======  ========
   s_axis (port)   input (flop)     43         9.9     0.0     4       20      45
   hash (macro)    hash (flop)      27         10.3    0.0     12      3       7
   hash (flop)     hash (flop)      18         11.9    0.0     12      4       21
   input (flop)    hash (macro)     17         13.5    0.0     10      3       21
   slot (flop)     history (flop)   6          14.7    0.0     8       2       42
   slot (flop)     slot (flop)      7          15.0    0.0     9       5       29
   input (flop)    hash (flop)      9          16.7    0.0     10      2       21
   hash (flop)     slot (flop)      2          18.3    0.0     7.5     6       46
   top (flop)      encode (macro)   8          18.4    0.0     6       12      50
   slot (flop)     select (flop)    12         22.0    0.0     9       3       17
   slot (flop)     history (macro)  1          24.7    0.0     8       1       51
   ==============  ===============  =========  ======  ======  ======  ======  ========

The history bank 0 hold misses of the baseline are gone at global route
(+9.4 ps at the fast corner): the slots' address paths were placed and
repaired differently, and this time the stage's hold repair fitted its 9
delay cells within the setup margin. At the clock-tree stage the class tool,
which reads the constraints afresh on the stage's database, gives -21.4 ps on
the DMA input class, where the stage's own report gives -1.8 ps; that stage
sets its port delays before its repair. At global route, where both read the
constraints after the stage's changes, they agree.

Global route met setup and hold with no overflow, so detailed routing
started from this database (``make g1ghz``).

A comment was added to the grade's synthesis settings while the run stood
at global route, and the content stamp then made ``make g1ghz`` synthesize
and lay out the floorplan again. The new synthesis report is the same as
the run's, line for line; the run was stopped in placement, and attempt 2's
placement, clock-tree and global-route databases were put back in order of
their dates (``touch``), so that routing started from the database measured
above. A rebuild from the committed files redoes every stage.

Detailed routing of attempt 2
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

The router cleared the design in eight passes (20,059, 5,129, 4,318, 129, 2,
1, 1 and 0 violations; revision A's route-6 took six). On the extracted
wires (flow's extraction) the routed database gives setup -16.9 ps at one
endpoint, the address of history bank 0 from ``g_slot[0].u_slot/rd_word_hi[8]``
(the slots-to-history class of the baseline), hold +2.3 ps, and two pins over
the slew limit in the buffer unit (``u_buffer/_1300_/C`` 348.4 ps and
``_1299_/Y`` 340.7 ps, against 320 ps).

The post-route repair (functional mode) then met them on the extracted
wires: four threshold-voltage swaps to SLVT on that path (setup to +6.4 ps),
``u_buffer/_1299_`` up a size for the slew, and two delay cells for hold
(+2.3 to +6.3 ps). Its detailed route, run as in revision A on the nets of
the changed cells only, failed twice:

- The router stopped with DRT-1231, "pin does not have access point", on
  the scan-enable pins of two flops that the repair had not touched
  (``u_tag_pipe.cmp_window[13]`` and ``g_slot[1].u_slot/word_hi[43]``), 25 to
  30 um from the nearest changed cell. The grade's repair script then removed those
  two nets' wires (``net1154``, ``net7567``) and ran the router again. The
  first version of that step looked the instances up with the escapes
  removed and stopped; the router prints the names as the database stores
  them, brackets escaped.
- The second round ran through but left 124 violations that 60 passes did
  not clear: shorts of ``rd_word_hi[8]`` against a VSS strap on M6 and of
  ``u_history/_00584_`` against its neighbours on M2 to M4, around history
  bank 0, on the nets of cells that had only changed their threshold
  voltage. The stage was stopped before the scan-shift repair.

The grade's repair script now removes every signal and clock wire before
its detailed route and routes the whole design again on the global routes,
as a route stage does; that costs one detailed route each time the repair
changes anything.

With the whole reroute, the functional repair's router cleared the design in
eight passes (20,295, 4,995, 4,326, 202, 9, 2, 2, 0), the scan-shift repair
changed nothing (0 cells, 0 nets), and the fill and final stage ran as in
revision A (``make g1ghz``). The flow's final report: setup +8.1 ps, hold
+9.0 ps, 40,240 cells, 50.0% utilization, 192 SLVT cells.

Sign-off of attempt 2 (``signoff run signoff/dce_1ghz.toml --record``)
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

SIGNOFF FAIL with 28 checks passed and one failed, ``clocks``:

.. code-block:: text

   FAIL  clocks       14 of 16 items passed
         fail slew/func/TT: 83.782 ps (at most 60), u_output.m_axis_tdata[15]$_DFFE_PP_/CLK; 1 of 3989 pins over
         fail slew/shift/TT: 83.782 ps (at most 60), u_output.m_axis_tdata[15]$_DFFE_PP_/CLK; 1 of 3989 pins over
   PASS  slack        36 of 36 items passed
   PASS  frozen       4 of 4 items passed
   PASS  drc          3 of 3 items passed
   PASS  lvs          7 of 7 items passed
   PASS  ir           2 of 2 items passed
   SIGNOFF FAIL dce_1ghz (not signed off): 28 passed; failed: clocks; not applicable: antenna, rebuilt, levels, faults, record

.. list-table::
   :header-rows: 1
   :widths: 40 30 30

   * - Figure
     - dce_1ghz (``g1ghz-2``)
     - revision A (release-1.1)
   * - period
     - 1.000 ns
     - 1.111 ns
   * - setup, func SS
     - +8.1 ps
     - +13.5 ps
   * - hold, FF, func and shift
     - +9.0 ps and +9.0 ps
     - +5.1 ps
   * - ports, pins, pin order, outline (frozen against revision A's routed
       database)
     - kept, 4 of 4
     - (the start)
   * - die, utilization
     - 35,001 um2, 50.0%
     - 35,001 um2, 49.7%
   * - placed cells, SLVT (own check)
     - 40,240, 192 (0.48%)
     - 39,424, 145 (0.37%)
   * - static drop (limit 3%)
     - 2.76%
     - 2.49%
   * - wire length
     - 464,871 um
     - 446,191 um
   * - clock latency, skew (sign-off figures)
     - 277 ps, 59 ps
     -
   * - bench
     - 1,036 and 18 cycles
     - 1,036 and 18 cycles

The clock-pin slew that fails is that of an output-port flop of the output
stage hung directly on a branch net of the register tree,
``clknet_5_20__leaf_core_clk_regs``, whose BUFx8 drives twelve leaf buffers
over 60 um and the flop 66 um away at the far end. Revision A has one such
flop too (``u_output.m_axis_tdata[6]`` on ``clknet_5_21_0_core_clk_regs``,
68 um) and passes; here the net's wires came from the post-route repair's
whole reroute. Timed in the flow's sessions, a faster or stronger driver
does not reach the limit: 89.7 ps at SS now, 85.7 ps with BUFx8 in SLVT, 79.8
ps with BUFx12f in SLVT (74.9 ps now at FF). The fix is to take such a flop
onto the nearest leaf before routing; it was not made in this session.
Every other check of the grade passes.

Own checks on the grade (``make own-checks-1ghz``): 3 of 3 pass. Scan shift
runs through all 16 chains, with each of the eight sweep copies in a chain
(``g_bank[0]`` is flop 220 of 255 in chain 0, ``g_bank[7]`` flop 112 of 255 in
chain 3); the four-state run passes; utilization 50.0% and SLVT 0.48% pass;
the grade's constraints set no clock-path transition, so the clock slew item
is N/A there. The first run of the own checks failed, because the sweep
copies were named for the scan check with plain brackets, and the chains
list names as the database stores them, brackets escaped; the target now
names them so.

Power, from the sign-off runs' power reports on the same workload
(``make g1ghz-power``, revision A from release-1.1's run):

.. code-block:: text

   mW                                             A      dce_1ghz
   standard cells, internal                   7.443         8.217
   standard cells, switching                  5.474         6.151
   standard cells, leakage                    0.028         0.029
   standard cells, total                     12.945        14.397
   macro views, internal                     96.944       107.706
   macro views, switching                     0.169         0.200
   macro views, leakage                       3.094         3.094
   macro views, total                       100.207       111.000
   macro estimates (limits)                  66.000        73.400
   sign-off total                           179.152       198.796

Sign-off reads power at TT, where the standard cells' leakage is small;
leakage at SS is about seven times that at TT on this kit (not measured
here).

Hand-off (``make handoff-1ghz``, ``make handoff-compare-1ghz``): every view
was written, and the grade's abstract equals revision A's in size, class,
all 302 pins (direction, use, layer, rectangles), pin layers and
obstruction layers (``grade/lef_compare.py``, 0 of 6 items differ; it was
seen to fail on a copy of revision A's LEF with ``cfg_clk`` moved by 2 um).
The pin tables (``dce_pins.csv``, ``dce_pins.rst``) are equal files. Every
Liberty view differs, as it must: up to 338 ps at SS.

Review G1 to G4 outcomes on this run: G1, the frozen ports, pins, pin order
and outline pass against revision A's routed database and the LEF
comparison is clean; G2, ``dce_select`` is unchanged and its proof passes on
the grade's copy; G3, the eight sweep copies are in the synthesized netlist
and in the scan chains; G4, hold at FF is +9.0 ps in both modes.

Clock-pin slew: flops on branch nets moved to leaves
----------------------------------------------------

Cause. The tree builder (``clock_tree_synthesis -sink_clustering_enable``)
leaves a few flops on its branch nets, driven by a buffer that also drives
leaf buffers. Read from the clock-tree stage's log of the grade's placed
database (rebuilt from an empty folder in ``build/g1ghz`` with the scripts
of 5748237; whether it equals ``g1ghz-2``'s was not compared): 16 flops sit on
such nets more than 20 um from the branch's driver, among them
``u_output.m_axis_tdata[15]`` at 66.0 um on ``clknet_5_20__leaf_core_clk_regs``,
the one pin that failed sign-off. The others are compare-slot registers on
the level-4 branches of the slots' gated trees (22 to 53 um) and one
``u_tag_pipe`` register (29.4 um).

Fix (``grade/scripts/load.tcl``, 78ca5f9). The grade's clock-tree stage
calls the tree builder through a wrapper that, once the tree is built,
moves each flop on a branch net more than 20 um from that net's driver to
the nearest leaf net of the same root whose buffer is within 20 um of the
flop, and leaves it where it is otherwise. The choice depends only on
places and names. Revision A's scripts are unchanged.

On the grade's placed database (scratch run at four threads in
``build/g1fix``, the clock-tree stage only, against the same stage without the
wrapper in ``build/g1ghz``), 6 of the 16 flops moved: the output flop from
66.0 um to 4.1 um (``clknet_leaf_282_core_clk_regs``), four slot-3 word
registers from about 22 um to about 5 um, and ``u_tag_pipe.cmp_window[41]``
from 29.4 um to 6.8 um. The other ten, slot registers on gated branches,
have no leaf of their tree within 20 um and stay (25 to 53 um). The stage's
figures:

.. list-table::
   :header-rows: 1
   :widths: 40 30 30

   * - clock-tree stage, estimated wires
     - without the wrapper
     - with the wrapper
   * - setup WNS / TNS (SS)
     - -1.8 / -2.4 ps
     - -1.8 / -2.4 ps
   * - hold WNS (FF)
     - +8.3 ps
     - +8.3 ps
   * - cells added by the stage, hold buffers
     - 3,178, 626
     - 3,172, 621
   * - slow-corner setup skew (report_clock_skew)
     - 202.2 ps
     - 202.2 ps

The same scratch run's global route (``build/g1fix``, four threads, the
flow's global-route stage with its repair) had no overflow (20.0% of the
resources used) and gave setup +11.1 ps and hold +10.3 ps, against +9.9 ps
and +9.4 ps in ``g1ghz-2``'s global route. The scratch folder is not part of
the flow; the release run builds the grade with the wrapper from an empty
folder.

Release 1.2 run at 78ca5f9 (``release-1.2a``)
----------------------------------------------

``make signoff SIGNOFF_FLAGS=--record`` was started from an empty ``build/``
in a fresh clone at 78ca5f9, with revision A's flow and the grade's flow side
by side at eight threads each. The grade's stages, from its log and reports:

.. list-table::
   :header-rows: 1
   :widths: 40 30 30

   * - stage
     - setup WNS / TNS (SS)
     - hold WNS (FF)
   * - clock trees (6 of 16 branch flops moved, as in the scratch run; the
       stage's summary equals the scratch run's file)
     - -1.8 / -2.4 ps
     - +8.3 ps
   * - global route (no overflow, 20.0% used)
     - +11.1 / 0 ps
     - +10.3 ps
   * - detailed route (0 violations)
     - -12.0 / -29.2 ps (18 endpoints slot 0 to history, -12.0 ps)
     - +0.4 ps
   * - functional post-route repair (3 cells added, whole reroute in six
       passes: 19,964, 4,848, 4,284, 147, 2, 0 violations)
     - +6.5 / 0 ps
     - +2.9 ps

The scan-shift post-route repair then stopped on an unrouted net. It had
added no cell and removed no wire, so it did not route, and the check after
it found the scan-out net ``u_hash/_00472_`` (from ``write_older[83]`` to the
output buffer ``output5531``) without its wire. Replaying the stage's steps one
by one in a scratch session (``build/g1dbg``) on the same database showed the
wire present after the setup repair and gone after the hold repair, which
reported no change. The grade's repair wrapper now counts, after the
incremental global route, every signal or clock net of two pins or more
without a wire as removed, lists it, and so makes the router run
(``grade/scripts/repair_postroute.tcl``, c1a4af7). Revision A's script is
unchanged; its runs have not met the case.

The release run went on with revisions A, B and A1 and their sign-offs; the
grade's sign-off in that run had no database. Release 1.2 is not declared
from it.

Run ``g1ghz-3``: scan-shift repair again, and sign-off
------------------------------------------------------

``g1ghz-3`` is release-1.2a's grade database through the functional
post-route repair, copied into ``build/g1ghz`` of the working checkout, with
the scan-shift repair run again by the flow's own command line for that
stage and the scripts of c1a4af7 (``make g1ghz-scripts``), then the final
stage, GDS and netlist by the flow's rules, with ``make -o`` holding the
repaired databases as they stand. It is not a ``make`` rebuild from empty:
the repair stamp covers both modes, so ``make g1ghz`` would run the
functional repair again. That stage's result should not change with
c1a4af7, since its whole reroute had already routed every net; this is
reasoned, not shown by a run.

The scan-shift repair listed the one net without a wire
(``u_hash/_00472_``), routed the whole design again (six passes: 19,964,
4,848, 4,284, 147, 2, 0 violations, the same counts as the functional
repair's reroute) and wrote its database. The final stage's report: setup
+6.5 ps, hold +2.9 ps, 40,276 cells, 50.0% utilization.

Sign-off (``signoff run signoff/dce_1ghz.toml -j 10 --record``): **SIGNOFF
PASS dce_1ghz, 29 checks passed** (not applicable: antenna, rebuilt,
levels, faults, record). A first sign-off run on the same database failed
only one item, that ``signoff/pending`` still held the clock-pin slew row
while nothing failed under it; the row was taken out and the run made again.

.. list-table::
   :header-rows: 1
   :widths: 40 30 30

   * - Figure (sign-off)
     - ``g1ghz-3``
     - ``g1ghz-2``
   * - setup, func SS
     - +6.5 ps
     - +8.1 ps
   * - hold, FF
     - +2.9 ps
     - +9.0 ps
   * - worst clock-pin slew at TT (limit 60 ps)
     - 47.6 ps
     - 83.8 ps
   * - clock latency, skew
     - 277 ps, 55 ps
     - 277 ps, 59 ps
   * - frozen ports, pins, pin order, outline
     - kept, 4 of 4
     - kept, 4 of 4
   * - static drop (limit 3%)
     - 2.76% (VDD), 2.59% (VSS)
     - 2.76%
   * - power
     - 198.8 mW
     - 198.8 mW
   * - wire length
     - 464,873 um
     - 464,871 um
   * - bench
     - 1,036 and 18 cycles
     - 1,036 and 18 cycles

Own checks (``make own-checks-1ghz``): 3 of 3 pass. Scan shift runs through
all 16 chains with each of the eight sweep copies in a chain (``g_bank[0]``
flop 220 of 255 in chain 0, ``g_bank[7]`` flop 112 of 255 in chain 3); the
four-state run passes; utilization 50.0% and SLVT 203 of 40,276 cells
(0.50%) pass; the clock-slew item is N/A, as before.

Hand-off on ``g1ghz-3`` (``make handoff-compare-1ghz -j4``, run in the
working checkout at fba1b39 against the revision A database of that
checkout's ``build/flow``): every view of both written (14 each); the
grade's abstract equals revision A's in size, class, all 302 pins
(direction, use, layer and rectangles), pin layers and obstruction layers
(``lef_compare: 0 of 6 items differ``); the pin tables are equal files;
the Liberty views differ in 4,787 of 9,027 numbers at SS (by at most
332.6 ps), 4,816 at TT (193.8 ps) and 4,837 at FF (113.6 ps). Each Liberty
view took 32 to 40 s in a session of its own.

Not run on ``g1ghz-3``: the power table beside revision A's (``make
g1ghz-power``), which reads revision A's sign-off report from the same
build; the figures above are ``g1ghz-2``'s, and sign-off's total is
198.8 mW on both.
