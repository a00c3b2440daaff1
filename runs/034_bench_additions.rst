=====================================================
Run 034: testbench additions and both mutant draws
=====================================================

The testbench of the grade was opened for additions. Its existing runs,
stimuli, checks, cycle bounds and watchdogs are unchanged, and the RTL is
release 2.0's frozen RTL of commit 2285d3e. Both draws were then run again
on the testbench alone, each with ``signoff run
signoff/rideau_tnr_1200.toml --only mutants`` and an output folder of its
own (``build/signoff/draw_sign_034`` and ``build/signoff/draw_seed2_034``
with ``--seed 2``), at ``-j 6``, on commit 9d2377f.

1. What was added
=================

The sign-off command allows at most 12 runs in a testbench, and the
testbench has 12. A thirteenth run fails its design check ("bench/runs: 13
runs (at most 12)"), so each addition is a task hooked into an existing run.

- The flow-control cases a, b and c (``out_ready`` held low behind the last
  STATS word of a stripe, behind quads outside a stripe and in mid-stripe)
  now run at the end of the stall run, with their port monitor in
  ``tb/flow_control_monitor.sv``. They were a separate testbench that the
  sign-off command counted as an extra bench, which a release does not
  count. The extra bench is removed from the configuration, and ``make
  check-flow-control`` runs the testbench's stall run.
- A reset of one edge while the statistics unit prefetches the gains of a
  stripe start, followed by a GAINS packet, runs at the end of the control
  run (``control_prefetch_reset``). The GAINS words must be taken at most 3
  cycles apart (interface, Section 4.3).
- ``make bench-assertions`` builds the testbench with the RTL's own
  concurrent assertions on and runs all 12 runs of ``design.json``. A run
  fails on a non-zero exit, on a last line other than BENCH PASS, or on any
  ``$error`` or failed assertion in its log. The checker
  ``tb/tnr_stripe_rows_check.sv`` is bound into the packet decoder in that
  build only, because the sign-off testbench may not reach inside the
  block. It asserts that the stripe height S is 2 or more and unchanged in
  every cycle while a stripe runs, the assumption of the proof of
  ``cur_mem1``'s access register.

The diff of the testbench against the testbench of commit 2d8022a adds
lines only, as ``git diff --stat 2d8022a -- tb design.json`` gives.

.. code-block:: text

    design.json                 |   1 +
    tb/flow_control_monitor.sv  |  72 +++++++++++++++++++++
    tb/tb_rideau_tnr.sv         | 148 ++++++++++++++++++++++++++++++++++++++++++++
    tb/tnr_stripe_rows_check.sv |  28 +++++++++
    4 files changed, 249 insertions(+)

No existing line was changed or removed. The hooks are the two new call
lines ``stall_flow_control();`` at the end of ``test_stall`` and
``control_prefetch_reset();`` at the end of ``test_control``, and the
monitor's file in the testbench's file list of ``design.json``. The monitor
was moved from ``tests/flow``, whose separate testbench was removed.

2. Failing cases
================

Each new check was seen to fail on a bad copy of the RTL, as the following
table gives. Every case is a make target in CI.

.. list-table::
   :header-rows: 1

   * - Check
     - Bad copy
     - What the target reads
   * - flow-control cases (``make test-check-flow-control``)
     - a refused output word no longer stalls the input
       (``flow_control_no_refused.patch``)
     - case a: 512 reference and 82 current quads taken while a word
       waited; case b: 0 and 600; limit 16; case c still passes
   * - prefetch reset (``make test-bench-survivors``)
     - ``prefetch_left`` without its reset, the sign-off draw's no. 93
     - "GAINS words 8 cycles apart after a reset in the gain prefetch",
       BENCH FAIL; the same run passes on the RTL
   * - assertion build (``make test-bench-assertions``)
     - a write strobe on ``ref_mem0`` in steps that do not access it
     - every run ends in BENCH PASS and fails on ``a_write_is_access``
   * - stripe height, lower bound
     - a decoder that takes a STRIPE header with S = 0
     - "stripe_rows 0, ... one cycle before, while a stripe runs" in the
       packets run
   * - stripe height, unchanged
     - a decoder that reloads S from every quad word
     - a change between two heights of 2 or more in the workload run

3. Draws
========

The draws before and after are listed in the following table. Before is
run 031 on the testbench of commit 2285d3e, where the flow-control test was
an extra bench. After is this run on the testbench alone, with no extra
bench in the configuration.

==================  ============  ============  ============  ============
Draw                All, before   All, after    Control,      Control,
                    (bar 26)                    before        after
                                                (bar 14)
==================  ============  ============  ============  ============
sign-off            29 of 30      29 of 30      19 of 20      20 of 20
seed 2              30 of 30      30 of 30      13 of 20      14 of 20
==================  ============  ============  ============  ============

Both draws pass their bars on the testbench alone (PASS, 250 s and 377 s).
Seed 2's no. 96 is now caught by the stall run and the sign-off draw's no.
93 by the control run.

4. Survivors
============

The survivors after this run are listed in the following table.

.. list-table::
   :header-rows: 1

   * - Draw
     - No.
     - Change
     - Status
   * - sign-off
     - 14
     - ``u_ref_buffer.count[0]`` stuck at 1 in ``count >= 2'd2``
     - proved equal, ``make prove-buffer-mutant``
   * - seed 2
     - 91
     - ``stats_last`` inverted in ``stats_take & stats_last``
     - miss: the step runs on through the STATS packet with every pipeline
       valid clear
   * - seed 2
     - 93
     - ``ref_mem3``'s access register set by reset
     - miss: one stale read after a reset that no valid output uses
   * - seed 2
     - 99
     - ``stage_kind[2]`` stuck at 1 in ``stats_rmw_busy``
     - miss: the STATS header leaves 2 cycles early with the same words, a
       latency that the interface leaves free
   * - seed 2
     - 102
     - ``cur_mem1``'s access register set by reset
     - proved equal, ``make prove-sram-access``, counted as a survivor by
       the command
   * - seed 2
     - 106
     - ``row_search`` loaded with 1 at reset and stripe start
     - proved equal, ``make prove-row-search``, counted as a survivor by
       the command
   * - seed 2
     - 109
     - ``quads_done`` stuck at 0 in ``finished``
     - miss: as no. 91, over a longer window

For the four misses a patched copy was run beside the RTL in a two-copy
testbench outside the project, with every output compared in every cycle,
unknowns included, over all 12 runs. Nos. 91, 109 and 93 changed no port in
any cycle, the tall run's 526,233 edges included, although each changed an
internal signal (``step_ready`` in 870 and 1,344 cycles of the control run,
``ref_mem3``'s read register in 1,025 to 2,370 cycles of a case that resets
it after 1,100 to 1,300 reference quads). No. 99 first differs at edge
1,895, where the STATS header is offered 2 edges early with the same word.
No proof was made of any of the four, which would need two copies of the
whole block. Their patches are kept under ``tests/cases/`` so that each can
be reproduced.

5. Run time
===========

The 12 runs took 26.3 s together in ``signoff run ... --only
lock,design,bench,coverage`` on commit 9d2377f, against 23.6 s in run 033,
on a machine shared with other runs. Coverage is 99.8% of lines and 99.6%
of branches as before, and the workload run measures 1000 quads per
kcycle. ``make bench-assertions`` took 14 s for the 12 runs, with no
assertion failed, and ``make test-bench-survivors`` about 3 s.

6. Not done
===========

- The new tests cannot be runs of their own, as the command's limit of 12
  runs is reached, so a release counts them inside the stall and control
  runs.
- The prefetch reset test reaches the prefetch through the three-entry
  input buffer and the stripe-start latency, with about 12 prefetch reads
  still pending at the reset. A change to either can move the reset out of
  the prefetch. ``make test-bench-survivors`` then fails, because the
  mutant passes.
- The mutant copy of the prefetch test starts every register at 0, since
  in four states the count without its reset stays unknown and the run
  ends on the watchdog instead of the test. The RTL runs in four states.
- The two-copy comparison of the four misses is not part of the project.
