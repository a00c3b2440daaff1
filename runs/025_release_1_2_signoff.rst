==========================================
Run 025: release 1.2 from a clean checkout
==========================================

``make signoff THREADS=8`` ran on a clean checkout of commit 203f49b, with an
empty build folder and an empty home. It rebuilt release 1.1's block from the
RTL, wrote its views, ran its own checks and the whole sign-off command of
``signoff/rideau_tnr.toml`` with the closure report. It then made the patched
sources, synthesized them like release 1.1's run, compared the two syntheses,
proved the stripe number and saw its failing cases fail, applied the layout
ECO, wrote release 1.2's views, ran the same own checks on the ECO's layout
and views, the top-level trial on those views, the whole sign-off command of
``signoff/rideau_tnr_eco1.toml`` and its closure report. It took 69 minutes
(4,150 s). Each record check compared its run with the record: release 1.1's
with run 020 and release 1.2's with run 024.

1. Verdicts
===========

.. code-block:: text

   PASS  record       23 of 23 items passed, 0 s
   SIGNOFF PASS rideau_tnr: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults

   PASS  frozen       5 of 5 items passed, 202 s
   PASS  equiv        6 of 6 items passed, 213 s
   PASS  slack        33 of 33 items passed, 236 s
   PASS  power        3 of 3 items passed, 736 s
   PASS  mutants      2 of 2 items passed, 1269 s
   PASS  goals        6 of 6 items passed, 0 s
   PASS  record       23 of 23 items passed, 0 s
   SIGNOFF PASS rideau_tnr_eco1: 30 passed; not applicable: antenna, rebuilt, levels, faults

Release 1.1's 21 main figures equal those of its record (run 020) to four
digits, and its layout is that of run 021. The ECO's routed DEF and its
synthesized netlist equal those of run 023, and every figure of its sign-off
report equals run 023's but the simulator's run time.

2. Own checks of release 1.2
============================

The lines below are from the checks on the ECO's layout and views. Each
check's failing cases failed as written, in the same run.

.. code-block:: text

   compare: 33867 points proved equal, 80 differ (64 changed, 16 new registers, 1 new clock gate), all inside u_tile_stats (expected)
   PASS compare
   summary: successful proof by k-induction.
   PASS scan: 26 chains, 16216 flops, longest 639, as described in build/flow/eco1/views/rideau_tnr_scan.txt
   PASS reset-x: control outputs known in 406 cycles after reset, 170 transfers
   PASS gating: 99.61% of 16216 flops gated
   PASS slvt: 6.03% of 64051 cells
   PASS keep-out layout: nothing on M1 to M5 inside the keep-out
   PASS keep-out abstract: nothing on M1 to M5 inside the keep-out
   PASS power_preview: 31.6% of full load (limit 40%)
   PASS power_idle: 4.2% of full load (limit 15%)
   PASS power workload: 56.70 mW, at most 61.4 mW
   PASS power preview: 17.33 mW, at most 20.0 mW
   PASS power idle: 2.62 mW, at most 3.0 mW
   PASS lead: 8 SRAMs, 48.7 to 50.9 ps
   top_trial: router violations 0
   check_top: open nets 0

3. Figures
==========

The main figures of the two releases are compared in the following table,
release 1.1 from this run's first sign-off and release 1.2 from its second.

=========================================  ==============  ==============
Figure                                     Release 1.1     Release 1.2
=========================================  ==============  ==============
Setup, SS, func                            +20.1 ps        +20.1 ps
Hold, FF                                   +4.6 ps         +5.1 ps
Cells added, moved, removed, resized       n/a             99, 0, 0, 0
Nets rerouted                              n/a             139
Sign-off power                             68.20 mW        68.20 mW
Port skew, clock skew                      17.1, 40.8 ps   17.2, 51.5 ps
Register clock arrival at SS, min to max   250.3 to 289.7  242.0 to 289.7
IR drop                                    0.87%           0.87%
Worst setup through the new logic, SS      n/a             +87.4 ps
Worst hold through the new logic, FF       n/a             +22.2 ps
=========================================  ==============  ==============

The closure report of release 1.2 lists the worst paths through the ECO's 99
cells.

.. code-block:: text

   worst setup path into and through the ECO's 99 cells at slow in func
   into         87.4 ps  u_tile_stats.stripe_number[0]$_SDFF_PP0_/QN -> u_tile_stats.stripe_number[15]$_SDFF_PP0_/D
   worst hold path into and through the ECO's 99 cells at fast in func
   through      22.2 ps  u_tile_stats.stripe_number[15]$_SDFF_PP0_/QN -> u_tile_stats.g_entry[3].entry[47]$_DFF_P_/SI

The clock skew rose by 10.7 ps, and only the 16 new flops account for it.
The new gate takes its clock from the leaf that feeds the STATS buffer's
gates, as planned, but it drives its flops directly, where the buffer's
gates drive theirs through a buffer. The new flops are the 16 earliest
registers, clocked 8.3 ps before any register of release 1.1 at SS in the
clock report (9.2 ps at FF). Sign-off's clocks check passed, and the paths
through the new logic keep +87.4 ps of setup and +22.2 ps of hold. A buffer behind the new gate would match the buffer's
flops, and is left for a later change.

The mutants check drew from the patched RTL and caught 29 of 30, and 20 of
20 in control logic. The survivor is the equivalent mutant of release 1.1,
which ``make prove-equivalent-mutant`` proves equal to the RTL in every run
of ``make signoff``.
