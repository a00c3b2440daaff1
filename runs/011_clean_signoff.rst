====================================================
Run 011: make signoff from a clean checkout, PASS
====================================================

``make signoff THREADS=6`` ran on a clean checkout of commit ac4737b, with a
fresh build folder and an empty home, and with ``runs/signoff.csv`` of commit
d6c5c8c in place before the sign-off command began. It rebuilt the block from
the RTL: synthesis, floorplan, placement, clock tree, routing, the ECO stage,
the views, the floorplan check, the project's own checks and the power ratios,
then the whole sign-off command. The build took about 18 minutes and the sign-off
command 38 minutes.

The project's own checks passed, each with its failing case seen to fail:

.. code-block:: text

   PASS utilization: 54.01% of the core after the scan swap
   PASS keep-out: 0 instances inside
   PASS scan: 26 chains, 16256 flops, longest 626
   PASS gating: 99.61% of 16256 flops gated
   PASS slvt: 4.81% of 64774 cells
   run          total_mw   macro_mw   cells_mw  share_pct  limit_pct  result
   preview       34.4765    22.6026    11.8738       31.6         40  PASS
   idle          24.1420    22.5512     1.5908        4.2         15  PASS

The sign-off command ended as follows.

.. code-block:: text

   N/A   frozen       the configuration freezes nothing
   N/A   rebuilt      no [[rebuilt]] view is listed
   PASS  lock         2 of 2 items passed
   N/A   antenna      the kit has no antenna rules
   PASS  placement    4 of 4 items passed
   PASS  size         2 of 2 items passed
   PASS  structure    6 of 6 items passed
   PASS  grid         7 of 7 items passed
   PASS  design       14 of 14 items passed
   PASS  equiv        6 of 6 items passed
   PASS  macros       7 of 7 items passed
   PASS  crossings    2 of 2 items passed
   PASS  lvs          7 of 7 items passed
   PASS  electrical   13 of 13 items passed
   PASS  parasitics   3 of 3 items passed
   PASS  slack        36 of 36 items passed
   PASS  corners      11 of 11 items passed
   PASS  bench        14 of 14 items passed
   PASS  routing      6 of 6 items passed
   PASS  rtl          7 of 7 items passed
   PASS  power        3 of 3 items passed
   PASS  coverage     3 of 3 items passed
   PASS  exceptions   3 of 3 items passed
   PASS  clocks       10 of 10 items passed
   PASS  constrained  19 of 19 items passed
   PASS  sdc          20 of 20 items passed
   PASS  ir           2 of 2 items passed
   PASS  gatesim      22 of 22 items passed
   PASS  drc          3 of 3 items passed
   PASS  mutants      2 of 2 items passed
   N/A   levels       no macro is a hardened block with a gds and no netlist
   PASS  goals        1 of 1 items passed
   N/A   faults       no [[fault]] is listed for this run
   PASS  record       23 of 23 items passed
   SIGNOFF PASS rideau_tnr: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults

The layout equals run 009's figure for figure (setup +25.0 ps at SS, hold
+8.4 ps at FF, 74.3 mW, 316,075 um of wire, global route overflow 7, no
router or DRC violation), although this build ran at 6 threads and run 009
at 8. The record check held all 23 figures within 2% of run 010.

The block is signed off by this run. The estimates and samples in the notes
stay as run 009 lists them: the SRAM's typical-only view, LVS traced to cell
pins only, the DRC deck on 66 of 330 windows, and 1,148 rtl compare points
resting on random cycles.
