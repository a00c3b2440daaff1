=================================
Run 030: RTL cuts for 833 ps
=================================

The RTL was cut by path class from the trial of run 029, unit by unit, and
each unit's cut was built to the clock tree at ``THREADS=4`` with
``make cts classes`` on its own, before the units were joined. The joined RTL
(commit 2285d3e, 30 scan chains) was then built the same way on the release
1.0 outline. The testbench passed all twelve runs at 1000 quads per kcycle
after every cut.

1. Cuts by class
================

Each change and the path that called for it are listed below. Slack is the
worst of the class after the tree at SS, before and after the unit's cut, in
the unit's own build.

.. list-table::
   :header-rows: 1

   * - Class
     - Change
     - Trial
     - After the cut
   * - Loops
     - block-match pair sum registered ahead of the block-sum loop, a
       two-input add; vector latency 9, aligner lag 13
     - -68.2 (64 ends)
     - +19.8
   * - Feed-forward
     - one search window per reference row with rounded means, split
       adds; aligner selects from the registered shift
     - -16.7
     - +41.9 (search)
   * - Quasi-static operands
     - transform and table registers copied into each noise model and the
       blender at stripe start, with derived slopes, mask, half and three
       times the scale
     - -55.8 (23 ends)
     - +26.6
   * - Feed-forward
     - blender of 13 stages with its products split; noise-model scale
       products from multiples of the scale, one more root stage
     - -35.2 (53 ends)
     - +3.0 (blender)
   * - Port to gate enable
     - output buffer of three entries, out_ready only in its port
       register and the output registers' hold multiplexer (G1)
     - -30.4
     - none left
   * - Port to register
     - cur_valid and ref_valid registered before the push, three-entry
       input buffers (G1)
     - +5.8
     - +4.4 to +40.8
   * - Reset
     - reset register copied for each of 13 units and macro rows, each
       sampling rst_n (G2)
     - +90.9
     - +90.8 to +151.5
   * - Stall
     - stall register copied for each stepping unit, its next state from
       registers alone; stall register to any gate enable +152.4
     - +75.8
     - +47.8

The stall copies were made although the class stayed above 42 ps, because
the single stall register had moved to the east edge with the new output
buffer, and its path to the input buffer's gate at the west edge fell to
+9.3 ps in one build.

2. Joined RTL
=============

The joined RTL has 60,704 cells and 18,651 registers (16,216 in the trial),
so it needs 30 scan chains (1.1 x 18,651 / 700 rounded up). Its classes at
SS are listed below, after placement and after the tree.

.. code-block:: text

   After placement (ideal clock)
   Class                  Endpoints   Failing   Worst ps       TNS ps
   feed_forward_datapath      23131         2       -5.2         -9.7
   quasi_static_operands       1861         0        4.2          0.0
   loops                      11195         0       12.5          0.0
   stall                        355         0      129.8          0.0
   reset                        385         0      141.1          0.0
   port_to_register             273         0       70.4          0.0
   port_to_gate_enable            0         0        n/a          0.0
   sram                        1083         0      485.7          0.0

   After the tree and repair (propagated clock)
   Class                  Endpoints   Failing   Worst ps       TNS ps
   feed_forward_datapath      22956         3      -22.5        -41.1
   quasi_static_operands       2149        47      -35.4       -795.7
   loops                      11089         0       28.3          0.0
   stall                        351         0       76.5          0.0
   reset                        375         0      128.5          0.0
   port_to_register             280         0        1.0          0.0
   port_to_gate_enable            0         0        n/a          0.0
   sram                        1083         0      312.9          0.0

The figures before and after are compared in the following table.

=====================================  ================  ================
Figure                                 Trial (run 029)   Joined cuts
=====================================  ================  ================
Setup WNS at placement                 +6.8 ps           -5.2 ps
Setup WNS after the tree               -68.2 ps          -35.4 ps
Setup TNS after the tree               -2,484 ps         -837 ps
Hold at FF after the tree              +2.1 ps           +7.0 ps
Registers                              16,216            18,651
Cells, synthesis                       57,564            60,704
Flops behind clock gates, placed       99.61%            99.51%
SLVT share, placed                     10.05%            6.79% of 65,069
=====================================  ================  ================

Placed slack is within 42 ps of zero, and the stall, reset, port and SRAM
classes are positive at placement, so the cutting stopped here.

3. Diagnosis and what was not done
==================================

After the tree the worst paths move by 30 to 45 ps from one build to the
next with no RTL change in their unit, because the repair after the tree
trades slack across the whole block once the worst miss passes about 4% of
the period. Single builds therefore do not resolve differences under about
20 ps. The remaining misses after the tree are the blender's inverse
products from its stripe copy of ``inverse_scale``, which the repair of the
routed flow and the ECO stage are left to close. Synthesized alone at 400
ps, the blender's stages still miss by 77 ps, so a further cut is possible
there if routing calls for it.

The testbench builds the simulator without the RTL's assertions, so the
units' own assertions (the stripe copies idle at their load, the output
buffer never pushed when full) were run only in separate builds, not in CI.
