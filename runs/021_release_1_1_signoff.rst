==========================================
Run 021: release 1.1 from a clean checkout
==========================================

``make signoff THREADS=8`` ran on a clean checkout of commit 641e0ea, with an
empty build folder and an empty home. It rebuilt the block from the RTL with
the SRAM clock gates, wrote the views, ran the floorplan and keep-out checks,
the project's own checks with their failing cases (the SRAM wrapper's clock
test among them), the power ratios and reports, the top-level trial and the
whole sign-off command, and then the closure report. It took 37 minutes
(2,213 s). The record check compared the run with the record of run 020.

1. Verdict
==========

.. code-block:: text

   PASS  gatesim      22 of 22 items passed, 1160 s
   PASS  drc          3 of 3 items passed, 1242 s
   PASS  mutants      2 of 2 items passed, 1312 s
           note: survivor 29 (all): rtl/tnr_line_control.sv:209: u_line_control.row_next[5] stuck at 0 in 'row_next >= 0', in the logic of u_line_control.row_in_stripe (Yosys's $ge, pin A, bit 5 of 14)
   N/A   levels       no macro is a hardened block with a gds and no netlist
   PASS  goals        2 of 2 items passed, 0 s
   N/A   faults       no [[fault]] is listed for this run
   PASS  record       23 of 23 items passed, 0 s
   SIGNOFF PASS rideau_tnr: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults

The routed DEF and the layout picture equal those of run 019 byte for byte,
and every figure of the sign-off report equals run 019's but the simulator's
run time.

2. The surviving mutant
=======================

The mutants check drew a new set from the changed RTL and the testbench
caught 29 of 30 (85% needed) and 20 of 20 in control logic. The survivor
forces bit 5 of ``row_next`` to 0 at the input of ``row_next >= 0``.
``row_next`` is a signed 14-bit position, so that comparison reads its sign
bit alone, and the mutant cannot change any output. No test can catch it,
and the testbench, which is locked, was not changed for it. A SAT proof of a
14-bit signed model (Yosys ``sat -prove``) found the two comparisons equal,
and the same proof with the sign bit forced to 0 found a counterexample. That
proof was run once by hand and is not part of the build.

3. Power
========

The power reports of the views give the figures in the following table for
one instance at TT, against the targets of release 1.1.

===========  ===============  ===============  ==========  ==========
Run          Release 1.0      Run 021          Target      Result
===========  ===============  ===============  ==========  ==========
idle         24.16 mW         2.62 mW          3.0 mW      met
preview      34.49 mW         17.33 mW         20.0 mW     met
workload     60.22 mW         56.70 mW         61.4 mW     met
sign-off     74.3 mW          68.2 mW          75.8 mW     met
===========  ===============  ===============  ==========  ==========

.. code-block:: text

   run          total_mw   macro_mw   cells_mw  share_pct  limit_pct  result
   workload      56.6998    19.1992    37.5006      100.0          -  -
   preview       17.3280     5.4976    11.8304       31.5         40  PASS
   idle           2.6213     1.0312     1.5901        4.2         15  PASS

4. Own checks and clock
=======================

.. code-block:: text

   PASS utilization: 53.90% of the core after the scan swap
   PASS keep-out cells: 0 of 150320 instances inside the keep-out
   PASS keep-out layout: nothing on M1 to M5 inside the keep-out
   PASS keep-out abstract: nothing on M1 to M5 inside the keep-out
   PASS scan: 26 chains, 16200 flops, longest 624, as described in build/flow/views/rideau_tnr_scan.txt
   PASS gating: 99.61% of 16200 flops gated
   PASS slvt: 6.04% of 63952 cells
   PASS sram-clock: 1892 accesses, 1892 macro edges, idle 0, stalled 0, shift 0, 801 reads checked, 727 stall holds checked
   top_trial: router violations 0
   check_top: open nets 0

   SRAM                           registers     clock    lead  drivers
   cur_mem0.u_macro                   285.5     235.5    50.0       74
   cur_mem1.u_macro                   285.4     236.7    48.7       74
   ref_mem0.u_macro                   278.4     229.3    49.1       74
   ref_mem1.u_macro                   288.4     237.8    50.6       74
   ref_mem2.u_macro                   279.1     228.9    50.2       74
   ref_mem3.u_macro                   264.5     215.5    48.9       74
   ref_mem4.u_macro                   264.7     213.8    50.9       74
   u_tile_stats.tile_mem.u_macro      263.1     212.8    50.3       74

The closure report gives the slack of run 019: 296.9 to 408.6 ps from the
registered ready to the seven stepped SRAM gates, 238.7 ps at worst to the
227 gate enables that it reaches, and +20.1 ps setup and +4.6 ps hold at
worst overall.

5. Not checked, estimated or sampled
====================================

The notes of run 016 stand, with release 1.1's counts: the SRAM's
typical-only view, the DRC deck on 66 of 330 windows, LVS by tracing metal to
the cells' pins, 1,119 of 49,261 compare points of the final netlist against
the RTL (blender products) on 20,000 random cycles, and the static drop fed
at the M9 pin shapes. The limits of the SRAM wrapper's clock test are listed in run 019.
