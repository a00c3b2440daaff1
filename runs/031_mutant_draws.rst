=========================================
Run 031: mutant draws on the cut RTL
=========================================

The sign-off draw and the draw of seed 2 ran on the cut RTL before the
freeze, each with ``signoff run signoff/rideau_tnr_1200.toml --only mutants``
and an output folder of its own, at ``-j 4`` and ``-j 6``. The first pair ran
on commit 2285d3e with the locked testbench alone. The second pair ran on
commit 80e02ca, whose RTL is the same, with the directed flow-control test
(``tests/flow``) added as an extra bench.

1. Verdicts
===========

The draws are summarized in the following table. Proved means that the
sign-off command proved the mutant equal and replaced it.

=======================  ===========  =============  ============  =========
Draw                     Bench        All (bar 26)   Control       Verdict
                                                     (bar 14)
=======================  ===========  =============  ============  =========
sign-off, 2285d3e        testbench    29 of 30       19 of 20      PASS
seed 2, 2285d3e          testbench    30 of 30       13 of 20      FAIL
sign-off, 80e02ca        + extra      29 of 30       19 of 20      PASS
seed 2, 80e02ca          + extra      30 of 30       14 of 20      PASS
=======================  ===========  =============  ============  =========

With the extra bench the sign-off command notes that the testbench alone,
which binds at a release, catches 29 of 30 and 19 of 20 in the sign-off draw
and 30 of 30 and 13 of 20 in the draw of seed 2.

2. Survivors and their answers
==============================

Each survivor of the cut RTL and its answer are listed below. The draw of
seed 2 keeps the six survivors of release 1.2 (run 027), renumbered by the
new lines, and adds one.

.. list-table::
   :header-rows: 1

   * - Draw
     - No.
     - Unit
     - Change
     - Answer
   * - sign
     - 14
     - input buffer
     - ``count[0]`` stuck at 1 in ``count >= 2'd2`` (``u_ref_buffer``)
     - changes no output, since the compare reads bit 1 alone:
       ``make prove-buffer-mutant`` proves it and fails on bit 1 stuck at 1
   * - sign
     - 93
     - tile stats
     - reset of ``prefetch_left`` lost
     - miss of the locked testbench: the trial's RTL failed it through a
       GAINS gap of 9 cycles, and no run fails on the cut RTL, probably
       because the deeper input buffer hides the gap (not confirmed)
   * - 2
     - 91
     - tile stats
     - ``stats_last`` inverted in ``stats_take & stats_last``
     - miss, as release 1.2's no. 91: the step runs on through the STATS
       packet, no port change seen; a proof needs two copies of the block
   * - 2
     - 93
     - SRAM wrapper
     - ``ref_mem3``'s access register set by reset
     - miss, as release 1.2's no. 93: one stale read after reset that no
       output uses by analysis; no proof made
   * - 2
     - 96
     - line control
     - drop of quads outside a stripe no longer held by the stall
     - miss of the locked testbench, caught by the flow-control test (case
       b), new in this RTL
   * - 2
     - 99
     - tile stats
     - ``stage_kind[2]`` stuck at 1 in ``stats_rmw_busy``
     - miss, as release 1.2's no. 97: the STATS header leaves two cycles
       early, a latency that the interface leaves free
   * - 2
     - 102
     - SRAM wrapper
     - ``cur_mem1``'s access register set by reset
     - proved equal (``make prove-sram-access``), counted as a survivor by
       the command
   * - 2
     - 106
     - line control
     - ``row_search`` loaded with 1 at reset and stripe start
     - proved equal (``make prove-row-search``), counted as a survivor by the
       command
   * - 2
     - 109
     - line control
     - ``quads_done`` stuck at 0 in ``finished``
     - miss, as release 1.2's no. 107

Neither the RTL nor the draw was changed for any of them. The proofs of nos.
102 and 106 were carried over to the cut RTL and pass with their failing
variants (``make proofs``).

3. Not done
===========

The misses of the locked testbench (sign-off no. 93, seed 2 nos. 91, 93, 96,
99 and 109) wait for the testbench to be reopened for additions. No. 96 is
caught by the project's flow-control test, which counts for the draws but
not at a release. Draws of other seeds were not run on the cut RTL.
