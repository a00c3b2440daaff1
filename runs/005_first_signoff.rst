=======================================
Run 005: first full sign-off, run 004
=======================================

The sign-off command ran on the routed layout of run 004 (inputs of commit
028e2c5) in both modes at SS, TT and FF, with every check but coverage and
mutants, which ran on their own against the same RTL (run 006). It took 33
minutes at 8 cores. The verdict was SIGNOFF FAIL on one check.

The checks ended as follows (lines from the run's summary).

.. code-block:: text

   PASS  placement    4 of 4 items passed
   PASS  size         2 of 2 items passed
   PASS  structure    6 of 6 items passed
   PASS  grid         7 of 7 items passed
   PASS  design       14 of 14 items passed
   PASS  macros       7 of 7 items passed
   PASS  parasitics   3 of 3 items passed
   FAIL  electrical   11 of 13 items passed
           fail slew/func/SS: 9 pins over; worst rebuffer3549/A 0.3205 ns (at most 0.32)
           fail slew/shift/SS: 9 pins over; worst rebuffer3549/A 0.3205 ns (at most 0.32)
   PASS  slack        36 of 36 items passed
   PASS  corners      11 of 11 items passed
   PASS  lvs          7 of 7 items passed
   PASS  crossings    2 of 2 items passed
   PASS  routing      6 of 6 items passed
   PASS  rtl          7 of 7 items passed
   PASS  bench        14 of 14 items passed
   PASS  equiv        6 of 6 items passed
   PASS  exceptions   3 of 3 items passed
   PASS  clocks       10 of 10 items passed
   PASS  constrained  19 of 19 items passed
   PASS  sdc          20 of 20 items passed
   PASS  power        3 of 3 items passed
   PASS  gatesim      22 of 22 items passed
   PASS  ir           2 of 2 items passed
   PASS  drc          3 of 3 items passed
   PASS  goals        1 of 1 items passed

Antenna, frozen, rebuilt, levels and faults had nothing to judge.

The main figures of the run are listed in the following table.

==============================  ======================
Figure                          Value
==============================  ======================
Setup slack, func, SS           +24.6 ps
Hold slack, func, FF            +9.0 ps
Setup slack, shift, SS          +6,587 ps
Clock latency at SS             274 ps
Clock skew                      42.5 ps
Port skew                       21.4 ps
Clock slew at TT                30.3 ps
Power, workload at TT           74.0 mW (macros 42.6 mW)
Static IR drop                  0.89% (6.2 mV)
Die                             211.518 x 142.56 um, 30,154 um2
Utilization                     57.1%
Placed cells                    64,696
Router and DRC violations       0
==============================  ======================

The notes of the run say what was left out or estimated: the SRAM has a
typical view only, so its paths and its power (2.5 mW each from the limits)
are estimates; LVS traced the GDS's metal to the cells' pins, because the kit
has no LVS deck; the DRC deck ran on 66 of 330 windows; 1,154 of 49,421 rtl
compare points (blender products) rest on 20,000 random cycles; the IR drop
feeds each rail over its ten M9 pin shapes.

The slew misses sit behind two repair buffers that drive long nets, and are
0.5 ps over. They are fixed by an ECO stage on the routed database (run 007).
