Planted faults: tail resets and counter events
==============================================

Two runs: ``faults-1`` (the tail-reset case of ``reset_edges``) and, at
the end, ``faults-2`` (a core reset against each counter's event, and the
faults as ``[[fault]]`` entries of the sign-off configuration).

Run ``faults-1``, 2026-12-27, on the files of commit b2f33a2, while the
flows of the sign-off run below were building in a clone beside it (so the
times are of a loaded machine).

Why
---

With the reset of ``done_valid`` removed from ``rtl/dce_packer.sv`` (line
171 at d50c182), all twelve bench runs at d50c182 passed: ``signoff run
signoff/dce.toml --only design,bench`` in a clone of d50c182 with that one
line changed gave bench 16 of 16 items passed. The flag is high for one
cycle per good block, the cycle that ends at edge n+15, where edge n took
the block's last beat. Only a core reset first sampled low at edge n+14
keeps it high through the reset, so that a packet with no block behind it
starts after the reset, and no run had a core reset at that edge.

The case
--------

``reset_edges`` (``tests/cases/scenarios.py``) gains a case after its beat
cases: for k = 1 to 18, a good block of sparse delta, then ``core_rst_n``
low for two cycles from cycle L+k, where cycle L took the block's last beat.
The model gives the expected outputs: every block is dropped or its packet
cut, and no beat comes out after the reset until the next block. Cycle L+18
is the cycle of the block's first output beat (interface, *Output stream*).
The run grew from 9,470 to 30,406 cycles (revision B's, which plays every
run twice, to 60,812); the other eleven runs' vectors are unchanged. The
twelve runs of revision A took 3.3 s together on the bench that the sign-off
command built, revision B's 5.6 s.

The resets of the case start in these cycles (from the model's run that
wrote the vectors):

.. list-table::
   :header-rows: 1

   * - k
     - 11
     - 14
     - 15
   * - last beat L
     - 20,048
     - 23,546
     - 24,714
   * - ``core_rst_n`` low from
     - 20,059
     - 23,560
     - 24,729

Results
-------

Function groups with the new vectors (``signoff run ... --only
[lock,]design,bench,coverage,mutants``, four jobs):

.. list-table::
   :header-rows: 1

   * - Level (target)
     - Bench
     - Lines
     - Branches
     - Mutants
     - Control
   * - revision A (``make function``)
     - 16 of 16 items
     - 100% (854 of 854)
     - 99.653% (287 of 288)
     - 29 of 30
     - 20 of 20
   * - revision B (``make eco-function``)
     - 16 of 16
     - 100% (873 of 873)
     - 99.662% (295 of 296)
     - 29 of 30
     - 20 of 20
   * - revision A1 (``make a1-function``)
     - 16 of 16
     - 100% (862 of 862)
     - 99.658% (291 of 292)
     - 29 of 30
     - 20 of 20
   * - 1 GHz grade (``make g1ghz-function``)
     - 16 of 16
     - 100% (856 of 856)
     - 99.653% (287 of 288)
     - 29 of 30
     - 20 of 20
   * - low-power revision (``make lp-function``)
     - 16 of 16
     - 100% (856 of 856)
     - 99.653% (287 of 288)
     - 27 of 30
     - 20 of 20

The figures of revisions A and A1, the grade and the low-power revision
equal those that the verification notes, the README and the low-power
record give from before the case, with the same survivors. Revision B's
coverage had not been written down before.

``make fault-negative`` (two jobs), each fault in a copy of the tree, the
design check and ``reset_edges`` alone:

.. list-table::
   :header-rows: 1

   * - Fault
     - Design
     - ``reset_edges``
     - At d50c182, all runs
   * - ``packer_done_valid_reset``
     - pass
     - fails, first error at cycle 23,566: ``m_axis_tvalid expected 0 got 1``
     - 16 of 16 pass
   * - ``encode_eob_pending_reset``
     - pass
     - fails at cycle 20,068, the same line
     - 16 of 16 pass
   * - ``buffer_pending_reset``
     - pass
     - fails at cycle 24,734, the same line
     - 16 of 16 pass

In each failing log the bench's own check also reports that
``m_axis_tvalid`` rises with no good block due 18 cycles after its last
beat. The target itself failed, as it must, with
``FAULT_RUN_packer_done_valid_reset=workload`` ("the bench did not fail on
the faulted tree") and with another line asked for ("failed without the
line").

Probe
-----

The reset of each one-bit flag that ``rtl/dce_encode.sv``,
``rtl/dce_packer.sv``, ``rtl/dce_buffer.sv`` and ``rtl/dce_output.sv``
reset to 0 (13 flags) was removed, one at a time, in a scratch copy outside
the repository, and all twelve runs played with the new vectors:

.. list-table::
   :header-rows: 1

   * - Flag
     - Result
   * - packer ``done_valid``, encoder ``eob_pending``, buffer ``pending``
     - fail ``reset_edges``; planted above
   * - buffer ``active``, output ``m_axis_tvalid``
     - fail ``resets``
   * - packer ``p1_valid``, ``comp_we``; encoder ``read_pending``,
       ``e0_valid``, ``enc_valid``, ``enc_eob``; output ``m_axis_tlast``,
       ``block_sent``, ``raw_sent``
     - pass every run; open, and whether an output can show them was not
       worked out

None of the 13 lost resets is in the sign-off command's draw for revision
A (``build/signoff/function/mutants/mutants.csv`` of this run).

Run faults-2: counter events and the faults check
-------------------------------------------------

Run ``faults-2``, 2026-12-27, on the files of commit 9f93a58. Its runs
shared the machine with each other, so the times are approximate.

Why
~~~

In a clone of eae7f7c, the four patches of ``tests/faults`` for
``block_sent`` and ``raw_sent`` (``rtl/dce_output.sv``) and
``framing_error`` and ``length_error`` (``rtl/dce_input.sv``), each as a
``[[fault]]`` with ``fails = "bench:run/test=counters"``, gave ``FAIL
faults 0 of 4 items passed``, each "no item of bench:run/test=counters went
from pass to fail" (``signoff run signoff/dce.toml --only faults``, 46 s).
No run read a counter after a core reset first sampled low one edge before
that counter's event.

The case
~~~~~~~~

``counters`` gains a core reset of minimum length against each counter's
event, before the run's last core reset. Cycles from the model's run that
wrote the vectors (c is the first cycle with ``core_rst_n`` low):

.. list-table::
   :header-rows: 1

   * - Counter
     - Event
     - c
     - Read in the sweep
     - After the next block
   * - BLOCKS
     - last beat 9,794, first output beat 9,812
     - 9,811
     - 0
     - 1
   * - RAW_BLOCKS (THRESHOLD 0)
     - last beat 12,098, first output beat 12,116
     - 12,115
     - 0
     - 1
   * - FRAMING_ERRORS
     - one-beat block taken at 13,827
     - 13,827
     - 0
     - 1
   * - LENGTH_ERRORS
     - 1,024th beat without tlast taken at 15,036
     - 15,036
     - 0
     - 1

The run grew from 8,926 to 16,412 cycles, its first 8,926 vectors are
unchanged, and so are the other eleven runs. Revision B's ``counters``
(both passes) is 32,824 cycles and revision A1's 25,724.

The generator stops when an event misses its edge. It was seen to stop
twice in a scratch copy: with the BLOCKS reset one cycle earlier ("the
first output beat in cycle 8231, not 9811") and with the 1,024th beat
offered one cycle after the reset starts ("the 1,024th beat in cycle None,
not 15036").

The cases were first written after the run's last core reset. There
``eco/reva1.patch`` applied with fuzz and put them inside revision A1's
``error_flag`` cases, where the generator stopped on a name that is not
defined there. They now stand before that reset, with THRESHOLD set back to
0, as it was, so the patch applies with an offset only and every case after
them sees the same registers as before.

Results
~~~~~~~

``make faults`` (``signoff run signoff/dce.toml --only faults``, four
jobs): PASS, 8 of 8 items, 193 s. The seven bench faults take under a
minute; the four-state fault synthesises the netlist in the clean copy and
in the faulted one (about 70 s each).

.. list-table::
   :header-rows: 1

   * - Fault
     - Caught by
     - First error
   * - ``encode_eob_pending_reset``
     - ``reset_edges``
     - cycle 20,068: ``m_axis_tvalid expected 0 got 1``
   * - ``packer_done_valid_reset``
     - ``reset_edges``
     - cycle 23,566, the same line
   * - ``buffer_pending_reset``
     - ``reset_edges``
     - cycle 24,734, the same line
   * - ``output_block_sent_reset``
     - ``counters``
     - cycle 9,843: ``s_axil_rdata expected 0 got 1``
   * - ``output_raw_sent_reset``
     - ``counters``
     - cycle 12,147, the same line
   * - ``input_framing_error_reset``
     - ``counters``
     - cycle 13,859, the same line
   * - ``input_length_error_reset``
     - ``counters``
     - cycle 15,069, the same line
   * - ``output_tlast_reset``
     - ``make four-state-synth``
     - "unknown control output: tready 0 m_tvalid 0 m_tlast x" at 8,888 ps
       and 9,999 ps, 2 of 400 cycles

The four-state run on release-1.3d's synthesised netlist of revision A,
without the fault, passes (0 of 400 cycles unknown). The first entry for
``output_tlast_reset`` asked for the text "unknown control output", which
the run's summary line prints without the fault too, and the command ran
the four-state script on a netlist that the clean copy did not hold; the
check reported both as errors, and the entry now names ``make
four-state-synth`` and the text of an unknown cycle.

Function groups with the new vectors (``--only [lock,]design,bench,coverage,
mutants``, four jobs, three levels at a time):

.. list-table::
   :header-rows: 1

   * - Level (target)
     - Bench
     - Lines
     - Branches
     - Mutants
     - Control
   * - revision A (``make function``)
     - 16 of 16 items
     - 100% (854 of 854)
     - 99.653% (287 of 288)
     - 29 of 30
     - 20 of 20
   * - revision B (``make eco-function``)
     - 16 of 16
     - 100% (873 of 873)
     - 99.662% (295 of 296)
     - 29 of 30
     - 20 of 20
   * - revision A1 (``make a1-function``)
     - 16 of 16
     - 100% (862 of 862)
     - 99.658% (291 of 292)
     - 29 of 30
     - 20 of 20
   * - 1 GHz grade (``make g1ghz-function``)
     - 16 of 16
     - 100% (856 of 856)
     - 99.653% (287 of 288)
     - 29 of 30
     - 20 of 20
   * - low-power revision (``make lp-function``)
     - 16 of 16
     - 100% (856 of 856)
     - 99.653% (287 of 288)
     - 27 of 30
     - 20 of 20

All equal ``faults-1``'s, with the same survivors.

The other six flags
~~~~~~~~~~~~~~~~~~~

The resets of packer ``p1_valid`` and ``comp_we`` and encoder
``read_pending``, ``e0_valid``, ``enc_valid`` and ``enc_eob`` were removed,
one at a time, in scratch clones of eae7f7c with the new scenarios and
vectors. Each passed design and bench (16 of 16 items) and
the four-state run on its synthesised netlist (0 of 400 cycles unknown).
The reason that no output can show each one is in the verification notes,
*Planted faults*; it was worked out from the RTL and is not a proof.
