==========================================
Run 016: release 1.0 from a clean checkout
==========================================

``make signoff THREADS=8`` ran on a clean checkout of commit dc563b3, with an
empty build folder and an empty home. The commit takes the locked limits as
corrected, whose die-area goal is now the outline at freeze rounded up (at
most 30,155 um2), and leaves the pending list empty. Nothing else differs
from the release build of run 014. The run rebuilt the block from the RTL,
wrote the views, ran the floorplan and keep-out checks, the project's own
checks with their failing cases, the power ratios and reports, the top-level
trial and the whole sign-off command, and then the closure report. It took
35 minutes (2,122 s), of which the sign-off command took 21.

1. Verdict
==========

Every check that had something to judge passed.

.. code-block:: text

   PASS  drc          3 of 3 items passed, 1174 s
   PASS  mutants      2 of 2 items passed, 1207 s
   N/A   levels       no macro is a hardened block with a gds and no netlist
   PASS  goals        2 of 2 items passed, 0 s
   N/A   faults       no [[fault]] is listed for this run
   PASS  record       23 of 23 items passed, 0 s
   SIGNOFF PASS rideau_tnr: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults

The record check compared the run with the figures of run 010 in
``runs/signoff.csv``. Antenna has nothing to judge on ASAP7, frozen and
faults are not configured, no view is listed for rebuilding, and the block
has no hardened level.

2. Own checks
=============

The project's own checks passed, and each of their failing cases failed for
its own reason, as in run 014.

.. code-block:: text

   PASS utilization: 54.01% of the core after the scan swap
   PASS keep-out cells: 0 of 151658 instances inside the keep-out
   PASS keep-out layout: nothing on M1 to M5 inside the keep-out
   PASS keep-out abstract: nothing on M1 to M5 inside the keep-out
   PASS scan: 26 chains, 16256 flops, longest 626, as described in build/flow/views/rideau_tnr_scan.txt
   PASS gating: 99.61% of 16256 flops gated
   PASS slvt: 4.81% of 64774 cells
   run          total_mw   macro_mw   cells_mw  share_pct  limit_pct  result
   workload      60.2245    22.6381    37.5864      100.0          -  -
   preview       34.4936    22.6026    11.8909       31.6         40  PASS
   idle          24.1591    22.5512     1.6079        4.3         15  PASS
   top_trial: router violations 0
   check_top: open nets 0

3. Figures
==========

The figures equal those of run 014: setup slack +25.4 ps at SS, hold slack
+9.2 ps at FF, shift setup +6,578 ps, port skew 32.8 ps, clock skew 55.4 ps,
74.3 mW on the workload at TT, static drop 0.83% on VDD, 316,081 um of wire,
64,774 placed cells, 55,890 synthesized cells, and no router or DRC
violation. The closure report gives the same ten setup and five hold
endpoints, and the registered ready reaches 220 of the 276 clock-gate
enables with 240.3 ps to spare.

4. Not checked, estimated or sampled
====================================

The notes of run 014 stand: the SRAM's typical-only view, the DRC deck on 66
of 330 windows, LVS by tracing metal to the cells' pins, 1,148 of 49,421
compare points on random cycles, and the static drop fed at the M9 pin
shapes.
