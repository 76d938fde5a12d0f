Tail-reset case and planted faults
==================================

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
