==================================================
Run 009: full rebuild and sign-off, commit 1eee74a
==================================================

``make signoff THREADS=8`` rebuilt the layout from the synthesized netlist
with the flow SDC that leaves ``scan_en`` free, ran the ECO stage, the views,
the floorplan check, the project's own checks and the power ratios, and then
the whole sign-off command in both modes at SS, TT and FF. The synthesized
netlist was the one of commit 1eee74a, whose synthesis inputs equal those of
the frozen RTL.

The ECO stage found nothing left to repair (0 cells added or resized, 0 nets
rerouted), because every repair stage now sees the ``scan_en`` tree.

Every check that had something to judge passed but one, ``record``, which
needs a first ``runs/signoff.csv``:

.. code-block:: text

   PASS  placement    4 of 4 items passed
   PASS  size         2 of 2 items passed
   PASS  structure    6 of 6 items passed
   PASS  grid         7 of 7 items passed
   PASS  design       14 of 14 items passed
   PASS  crossings    2 of 2 items passed
   PASS  equiv        6 of 6 items passed
   PASS  macros       7 of 7 items passed
   PASS  lvs          7 of 7 items passed
   PASS  parasitics   3 of 3 items passed
   PASS  electrical   13 of 13 items passed
   PASS  slack        36 of 36 items passed
   PASS  corners      11 of 11 items passed
   PASS  routing      6 of 6 items passed
   PASS  rtl          7 of 7 items passed
   PASS  power        3 of 3 items passed
   PASS  coverage     3 of 3 items passed
   PASS  exceptions   3 of 3 items passed
   PASS  constrained  19 of 19 items passed
   PASS  clocks       10 of 10 items passed
   PASS  sdc          20 of 20 items passed
   PASS  bench        14 of 14 items passed
   PASS  ir           2 of 2 items passed
   PASS  gatesim      22 of 22 items passed
   PASS  drc          3 of 3 items passed
   PASS  mutants      2 of 2 items passed
   PASS  goals        1 of 1 items passed
   ERROR record       0 of 1 items passed
           error run: runs/signoff.csv has no row for rideau_tnr: run once with --record, and commit it

The main figures are listed in the following table.

==================================  ==========================
Figure                              Value
==================================  ==========================
Setup slack, func, SS               +25.0 ps
Hold slack, func, FF                +8.4 ps
Setup slack, shift, SS              +6,579 ps
Flow setup WNS at SS, TNS           +17.9 ps, 0
Flow hold WNS at FF                 +9.8 ps
Global route overflow               7 tracks
Router and DRC violations           0, 0
Clock latency at SS, skew           271 ps, 52.1 ps
Port skew                           30.0 ps
Clock slew at TT                    26.1 ps
SRAM clock lead at CTS              37.8 to 57.4 ps
Hold buffers added on SRAM inputs   19 at FF
Power, workload at TT               74.3 mW (macros 42.6 mW)
Static IR drop                      0.83% (5.8 mV)
Synthesized cells                   55,890
Placed cells                        64,774
Flops, clock gates                  16,256, 276
Die, utilization                    211.518 x 142.56 um, 57.2%
Gated flops, SLVT cells             99.61%, 4.81%
Longest scan chain                  626 flops, 26 chains
Idle and quarter-load power         4.2% and 31.6% of full load
==================================  ==========================

The notes of the run are those of run 005: the SRAM's typical-only view
makes its paths and power estimates, LVS traced metal to cell pins because
the kit has no LVS deck, the DRC deck sampled 66 of 330 windows, and 1,148
of 49,421 rtl compare points (blender products) rest on 20,000 random
cycles. ``ref_mem0`` is clocked 37.8 ps ahead of its registers, 2.2 ps short
of the 40 ps that the specification plans, with hold met.

A run with ``--record`` on the same build wrote ``runs/signoff.csv`` (run
010).
