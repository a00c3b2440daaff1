==================
Rideau-TNR runs
==================

Each run that decided something is listed in the following table, with its
record. Slack is in ps at SS for setup and at FF for hold, after the stage
named. Area is the standard-cell and macro area with the utilization of the
core. A figure that a stage does not give is marked n/a.

.. list-table::
   :header-rows: 1

   * - Run
     - Inputs from commit
     - Stage reached
     - WNS
     - TNS
     - Hold
     - Overflow
     - DRC
     - Area (um2)
   * - 001
     - e549e78 (RTL), at H = 3, 5, 7, 9
     - synthesis
     - -106 (ideal)
     - n/a
     - n/a
     - n/a
     - n/a
     - 14,079 at H = 3
   * - 002
     - 96a612c
     - global placement
     - -17.1
     - -17.1
     - -6.4 (ideal clock)
     - n/a
     - n/a
     - 15,669 (55%)
   * - 003
     - 028e2c5 (flow), 96a612c (RTL)
     - routed, GDS
     - +13.1
     - 0
     - +9.3
     - 1
     - 0
     - not recorded
   * - 004
     - 028e2c5
     - routed, GDS, views
     - +20.0
     - 0
     - +8.7
     - 1
     - 0
     - 16,347 (57%)
   * - 005
     - 028e2c5, layout of run 004
     - full sign-off, SIGNOFF FAIL (electrical)
     - +24.6 (sign-off)
     - 0
     - +9.0 (sign-off)
     - 1
     - 0
     - 16,347 (57%)
   * - 006
     - 183b18a (RTL), testbench of 56777bf
     - mutants and coverage
     - n/a
     - n/a
     - n/a
     - n/a
     - n/a
     - n/a
   * - 007
     - 840d4c7 (ECO stage) on run 004
     - ECO, routed
     - +24.6 (sign-off)
     - 0
     - +9.0 (sign-off)
     - n/a
     - 0
     - 64,704 cells
   * - 008
     - 028e2c5
     - power ratios on run 004
     - n/a
     - n/a
     - n/a
     - n/a
     - n/a
     - n/a
   * - 009
     - 1eee74a
     - routed, ECO, GDS, views, full sign-off
     - +17.9 (flow), +25.0 (sign-off)
     - 0
     - +9.8 (flow), +8.4 (sign-off)
     - 7
     - 0
     - 16,384 (57%)
   * - 010
     - 6bc4dff, layout of run 009
     - full sign-off with record, SIGNOFF PASS
     - +25.0
     - 0
     - +8.4
     - 7
     - 0
     - 16,384 (57%)
   * - 011
     - ac4737b, clean checkout
     - make signoff, SIGNOFF PASS
     - +25.0
     - 0
     - +8.4
     - 7
     - 0
     - 16,384 (57%)

   * - 012
     - b3eefc0, build r012
     - ECO with SRAM clock trim, views; sign-off slack, electrical, clocks
     - +25.4 (sign-off), +18.7 (flow)
     - 0
     - +9.2 (sign-off), +9.9 (flow)
     - 0 (7 before the extra iterations)
     - 0
     - 16,384 (57%)
   * - 013
     - 8fd7736, views of run 012
     - top-level trial, two blocks and two monitors routed
     - n/a
     - n/a
     - n/a
     - 0
     - 0 router violations
     - n/a
   * - 014
     - 1e0ead8 and 05ed762, clean checkout
     - make signoff, SIGNOFF OPEN (locked die-area goal, pending)
     - +25.4
     - 0
     - +9.2
     - 0 (7 before the extra iterations)
     - 0
     - 16,384 (57%)
   * - 015
     - 05ed762, build of run 014
     - sign-off with the release bars, SIGNOFF FAIL (locked die-area goal only)
     - +25.4
     - 0
     - +9.2
     - 0 (7 before the extra iterations)
     - 0
     - 16,384 (57%)
   * - 016
     - dc563b3, clean checkout, THREADS=8
     - make signoff, release 1.0, SIGNOFF PASS
     - +25.4
     - 0
     - +9.2
     - 0 (7 before the extra iterations)
     - 0
     - 16,384 (57%)
   * - 017
     - dc563b3, build of run 016
     - sign-off with record, SIGNOFF PASS (record written)
     - +25.4
     - 0
     - +9.2
     - 0
     - 0
     - 16,384 (57%)
   * - 018
     - dc563b3, build of run 016
     - sign-off with the release bars, release 1.0, SIGNOFF PASS
     - +25.4
     - 0
     - +9.2
     - 0
     - 0
     - 16,384 (57%)
   * - 019
     - ef06641 (RTL, SRAM clock gates), 59bba3d (flow), build r019
     - full sign-off, SIGNOFF FAIL (record: power fell from 74.3 to 68.2 mW)
     - +20.1
     - 0
     - +4.6
     - 0 (4 before the extra iterations)
     - 0
     - 16,208 (57%)
   * - 020
     - 83b7839, build of run 019
     - sign-off with record, SIGNOFF PASS (record written)
     - +20.1
     - 0
     - +4.6
     - 0
     - 0
     - 16,208 (57%)
   * - 021
     - 641e0ea, clean checkout, THREADS=8
     - make signoff, release 1.1, SIGNOFF PASS
     - +20.1
     - 0
     - +4.6
     - 0 (4 before the extra iterations)
     - 0
     - 16,208 (57%)
   * - 022
     - 641e0ea, build of run 021
     - sign-off with the release bars, release 1.1, SIGNOFF PASS
     - +20.1
     - 0
     - +4.6
     - 0
     - 0
     - 16,208 (57%)
   * - 023
     - 6bde13f, THREADS=8, ECO on the build of release 1.1
     - stripe number ECO, whole sign-off of release 1.2 (29 passed, record
       missing)
     - +20.1
     - 0
     - +5.1
     - 0
     - 0
     - 16,222 (57%)
   * - 024
     - 0c1e353, build of run 023
     - record of release 1.2, SIGNOFF PASS
     - +20.1
     - 0
     - +5.1
     - 0
     - 0
     - 16,222 (57%)
   * - 025
     - 203f49b, clean checkout, THREADS=8
     - make signoff, release 1.1 then release 1.2, both SIGNOFF PASS
     - +20.1
     - 0
     - +5.1
     - 0
     - 0
     - 16,222 (57%)
   * - 026
     - 203f49b, build of run 025
     - sign-off with the release bars, release 1.2, SIGNOFF PASS
     - +20.1
     - 0
     - +5.1
     - 0
     - 0
     - 16,222 (57%)
   * - 027
     - 8602145 and 0793ca3, RTL only
     - mutant draws of seeds 1 to 5 on the block and 1 and 2 on release 1.2, before and after the new tests
     - n/a
     - n/a
     - n/a
     - n/a
     - n/a
     - n/a
   * - 028
     - 2f99b1a, clean checkout, THREADS=8
     - make signoff with the new bench, release 1.1 then release 1.2, both SIGNOFF PASS
     - +20.1
     - 0
     - +5.1
     - 0
     - 0
     - 16,222 (57%)
   * - 029
     - 1808fd1 (RTL), 2a001b8 (class report), THREADS=8
     - trial of release 1.2's RTL at 833 ps, after the tree
     - -68.2
     - -2,484
     - +2.1
     - n/a
     - n/a
     - 16,699 (58%)
   * - 030
     - 2285d3e (joined cuts), THREADS=4
     - RTL cuts by class, after the tree on the release 1.0 outline
     - -35.4
     - -837
     - +7.0
     - n/a
     - n/a
     - 17,580 (61%)
   * - 031
     - 2285d3e and 80e02ca, RTL only
     - mutant draws on the cut RTL, the sign-off draw and seed 2, with and without the flow-control test
     - n/a
     - n/a
     - n/a
     - n/a
     - n/a
     - n/a
   * - 032
     - 2285d3e (RTL), f91d2af (outline), 80e02ca (sign-off), THREADS=8
     - first full pass: routed, GDS, whole sign-off, 28 checks passed, record missing
     - +12.9
     - 0
     - +2.9
     - 0
     - 0
     - 17,626 (57%)
   * - 033
     - 2285d3e (RTL), c67db6f (layout scripts), THREADS=8
     - spare flops on gated clocks: routed, GDS, whole sign-off, 28 checks passed, record missing
     - +16.2
     - 0
     - +3.5
     - 0
     - 0
     - 17,580 (57%)
   * - 034
     - 9d2377f, RTL of 2285d3e, testbench only
     - testbench additions; sign-off draw 29 of 30 and 20 of 20, seed 2 30 of 30 and 14 of 20, on the testbench alone
     - n/a
     - n/a
     - n/a
     - n/a
     - n/a
     - n/a
   * - 035
     - 3b58091 and afd6e59 on the build of run 033
     - record of the grade, then the release bars: SIGNOFF PASS both times, 28 and 29 checks passed
     - +16.2
     - 0
     - +3.5
     - 0
     - 0
     - 17,580 (57%)
   * - 036
     - 3c73b06 (release 2.0), clean checkout, THREADS=8
     - clean rebuild with make signoff: SIGNOFF PASS, every own check and failing case passed, layout equal to run 033's
     - +16.2
     - 0
     - +3.5
     - 0
     - 0
     - 17,580 (57%)
   * - 037
     - build of run 036
     - closure by path class, setup at SS and hold at FF, on sign-off's extraction
     - +16.0
     - 0
     - +3.8
     - n/a
     - n/a
     - n/a
   * - 038
     - build of run 036
     - hand-off views, their port timing against sign-off, top-level trial with two blocks and monitors
     - n/a
     - n/a
     - n/a
     - 0
     - 0
     - n/a
   * - 039
     - 3045df3 on release 2.0's database of run 033
     - metal-only ECO of the filter bypass: 11 spare cells, 25 nets routed with every other net held, own checks on the ECO's layout and views
     - +10.3 (stage's extraction)
     - 0
     - +4.8 (stage's extraction)
     - 0
     - 0
     - 17,580 (57%)
   * - 040
     - 3045df3 on the build of run 039
     - record of release 2.1: SIGNOFF PASS, 29 checks passed, no cell added, removed, moved or resized
     - +16.1
     - 0
     - +3.6
     - 0
     - 0
     - 17,580 (57%)
   * - 041
     - 288de42 (release 2.1), clean checkout, THREADS=8; 3c73b06 beside it
     - clean rebuild with make signoff: SIGNOFF PASS for both configurations, every own check and failing case passed, release bars of rideau_tnr_eco2 passed; release 2.0's layout equal byte for byte from both commits
     - +16.1
     - 0
     - +3.6
     - 0
     - 0
     - 17,580 (57%)
   * - 042
     - 8ef0d22 (release 2.1's patches folded), sign-off checks only
     - folded sources: lock, design, bench, coverage passed; sign-off draw 29 of 30 and 20 of 20, seed 2 30 of 30 and 14 of 20, no new survivor
     - n/a
     - n/a
     - n/a
     - n/a
     - n/a
     - 16,680 at synthesis, 58.24% of release 1.x's core
   * - 043
     - 8ef0d22 (RTL and layout scripts), 10dc8df, THREADS=4 to the tree, 8 after
     - trial in release 1.x's outline: placed slack +1.6 with every class passing, routed and ECO stage, sign-off slack, electrical and clocks passed
     - +12.0
     - 0
     - +7.6
     - 0
     - n/a
     - 17,734 (62%)
   * - 044
     - 1af9230 (layout scripts), b3a57a5 (record), THREADS=8
     - record of release 3.0: routed, GDS, whole sign-off with the record, SIGNOFF PASS with 28 checks; own checks and proofs passed
     - +12.0
     - 0
     - +7.6
     - 0
     - 0
     - 17,630 (61.9%)
   * - 045
     - b3a57a5 (release 3.0), clean checkout, THREADS=8; run 044's build
     - release bars on run 044's build, SIGNOFF PASS with 29 checks; clean rebuild with make signoff, SIGNOFF PASS, every own check and failing case passed, layout equal to run 044's
     - +12.0
     - 0
     - +7.6
     - 0
     - 0
     - 17,630 (61.9%)
   * - 046
     - 164ae0e (release 3.0's RTL), at H = 3, 5, 7, 9
     - RTL simulation at the ports, ``make probe-interface``: cycles and error counts quoted by the interface document
     - n/a
     - n/a
     - n/a
     - n/a
     - n/a
     - n/a

Run 003 was made before the aligner's window taps were corrected, so its
layout is not of the released RTL. Its figures show that the correction moved
the timing by a few picoseconds only.

Runs 016 to 018 are release 1.0 (commit dc563b3). Runs 019 to 022 are of the
RTL of release 1.1, in which each SRAM has a clock gate of its own, and runs
021 and 022 are release 1.1 (commit 641e0ea). Runs 023 to 026 are of release
1.2, the stripe number ECO on release 1.1's layout. Runs 027 and 028 change
the testbench only, and run 028 rebuilt both releases' layouts as released.
Runs 029 to 038 are of the 1.2 GHz grade (833 ps), release 2.0, runs 039 to
041 of release 2.1, the filter bypass ECO in metal on release 2.0, and runs
from 042 on of release 3.0, the grade with release 2.1's function in release
1.x's outline. Run 046 simulates release 3.0's RTL at its ports and builds
no layout.
The proofs of the stripe number and of the equivalent mutants have records
of their own, "Proof: stripe number wrap", "Proof: the surviving mutant of
run 021" and "Mutant survivors: memory wrapper, blender, aligner and search".
