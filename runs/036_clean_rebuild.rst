==================================================
Run 036: release 2.0 rebuilt from a clean checkout
==================================================

Release 2.0's commit, 3c73b06, was cloned into a new folder with an empty
build folder and an empty home, and ``make signoff THREADS=8`` ran once in
it. It synthesized and laid out the block, ran the proofs and every own
check with its failing cases, then the whole sign-off command, the closure
report and the views' port timing. It took 54 minutes (3,262 s) and ended
as follows.

.. code-block:: text

   PASS  ir           2 of 2 items passed, 1380 s
   PASS  mutants      2 of 2 items passed, 1430 s
   N/A   levels       no macro is a hardened block with a gds and no netlist
   PASS  goals        3 of 3 items passed, 0 s
   N/A   faults       no [[fault]] is listed for this run
   PASS  record       23 of 23 items passed, 0 s
   SIGNOFF PASS rideau_tnr_1200: 28 passed; not applicable: lock, frozen, antenna, rebuilt, levels, faults
   ...
   PASS view-ports: every port at SS, TT, FF within 16 ps
   signoff: own checks exit 0, sign-off command exit 0, view ports exit 0

The lock item was not applicable, because the clone lay outside the folder
that holds the lock. ``signoff lock`` and ``signoff run ... --only lock``,
run in the same clone with the lock beside it afterwards, passed (3 of 3
files equal, no pending row).

1. Figures
==========

The layout is run 033's: the synthesized netlist, the DEF and netlist after
the ECO stage and its SPEF are equal byte for byte to that build's, so the
figures equal the record of run 035, as the following table gives.

=========================  ==============  ==============
Figure                     Record          Run 036
=========================  ==============  ==============
Setup slack, SS            +16.215 ps      +16.215 ps
Hold slack, FF             +3.489 ps       +3.489 ps
Power                      81.68 mW        81.68 mW
Static IR drop             n/a             0.87%
Die area                   32,414.8 um2    32,414.8 um2
Synthesized cells          60,696          60,696
Placed cells               n/a             71,438
Wire length                351,816 um      351,816 um
Mutants, sign-off draw     n/a             29 of 30, 20 of 20
Coverage                   n/a             99.8%, 99.6%
Testbench, 12 runs         n/a             26.4 s
=========================  ==============  ==============

2. Own checks
=============

Every own check passed and every failing case failed as it must. The
main lines of the log are these.

.. code-block:: text

   PASS utilization: 54.01% of the core after the scan swap, with 112.3 um2 of spare cells
   PASS chains: 30 chains for SCAN_CHAINS = 30, broken: {}
   PASS chains: longest chain 622 flops
   PASS keep-out layout: nothing on M1 to M5 inside the keep-out
   PASS keep-out abstract: nothing on M1 to M5 inside the keep-out
   PASS gating: 99.51% of 18728 flops gated
   PASS slvt: 5.44% of 71438 cells
   PASS power workload: 72.73 mW, at most 74.80 mW
   PASS power preview: 22.06 mW, at most 22.90 mW
   PASS power idle: 3.12 mW, at most 3.46 mW
   PASS power_preview: 31.4% of full load (limit 40%)
   PASS power_idle: 4.2% of full load (limit 15%)
   PASS lead: 8 SRAMs, 48.1 to 51.6 ps
   check_top: open nets 0
   top_trial: router violations 0

The proofs (stripe-number wrap, equivalent mutants, row search, aligner
pair and SRAM access) passed with their failing variants. The clock table
of the ECO stage is run 033's, with 7 of 341 gated groups more than 5 ps
early against their neighbours (5.1 to 6.1 ps).

3. Not checked
==============

- The rebuild ran on the machine that built run 033, with the same tools.
  A rebuild on another machine or with other tool versions was not made.
- The command's own notes stand as in run 035.
