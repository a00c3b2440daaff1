=======================================
Run 029: trial of release 1.2 at 833 ps
=======================================

Release 1.2's RTL, folded into ``rtl/`` (commit 1808fd1), was synthesized,
placed and given its clock tree at 833 ps with the grade's constraints
(``constraints/func.sdc``: 5% OCV, 30 ps setup and 8 ps hold uncertainty,
port budgets unchanged in ns), with scan flops swapped in, clock gates and the
release 1.0 outline of 207.198 x 138.24 um. The build ran at ``THREADS=8``
with ``make cts``, and ``make classes`` (commit 2a001b8) sorted the setup
endpoints at SS into the path classes of the specification. The testbench,
locked as release 1.2's with the stripe number, passed all twelve runs on the
folded RTL at 833 ps (``signoff run --only lock,design,bench``: 15 of 15
items, 1000 quads per kcycle).

1. Size
=======

Synthesis mapped for the 833 ps clock and estimated it met with 1 ps to
spare. Its ideal-clock report and the placed design are summarized below.

=====================================  ===============================
Figure                                 Trial
=====================================  ===============================
Cells, synthesis                       57,564 (16,216 registers)
Cell area, synthesis                   8,857 um2 (14,361 with SRAMs)
Threshold mix, synthesis               74% RVT, 15% LVT, 11% SLVT
Worst slack, synthesis (ideal)         -192.9 ps, TNS -23,691 ps
Instances after placement              61,658, SLVT 10.05%
Design area after placement            15,886 um2, 55%
Instances after the tree and repair    68,888, SLVT 8.9%
Design area after the tree             16,699 um2, 58%
Hold buffers inserted by the tree      4,132
=====================================  ===============================

2. Paths by class
=================

At placement, with an ideal clock, every class had positive slack. The
tree's repair then left 204 endpoints failing. The classes after placement
and after the tree are listed in the following tables (slack in ps at SS).

.. code-block:: text

   After placement (ideal clock)
   Class                  Endpoints   Failing   Worst ps       TNS ps
   feed_forward_datapath      19183         0        6.8          0.0
   quasi_static_operands       1288         0       14.9          0.0
   loops                      10648         0       21.1          0.0
   stall                        258         0       75.4          0.0
   reset                        571         0      181.4          0.0
   port_to_register             310         0       52.1          0.0
   port_to_gate_enable            4         0      129.6          0.0
   sram                        1083         0      481.3          0.0

   After the tree and repair (propagated clock)
   Class                  Endpoints   Failing   Worst ps       TNS ps
   feed_forward_datapath      19274        53      -35.2       -623.3
   quasi_static_operands       1264        23      -55.8       -257.7
   loops                      10588        64      -68.2      -1534.9
   stall                        246         0       75.8          0.0
   reset                        575         0       90.9          0.0
   port_to_register             311         0        5.8          0.0
   port_to_gate_enable            4         2      -30.4        -42.0
   sram                        1083         0      384.7          0.0

The worst register groups after the tree were these.

=========  =====  ========================================================
Slack ps   Ends   Start and end
=========  =====  ========================================================
-68.2      73     ``u_match.bottom_difference`` to ``u_match.sad`` (loop)
-55.8      23     decoder ``inverse_scale`` to blender ``inverse_top``
-35.2      6      blender ``inverse_middle`` to ``restored``
-34.5      16     ``u_match.top_difference`` to ``u_match.sad`` (loop)
-33.9      9      blender ``blend_weight`` to ``blended``
-30.4      1      ``out_ready`` to ``u_output_mux.u_cg_head`` enable
-24.9      16     blender ``gain`` to ``table_input``
-24.4      27     decoder ``inverse_scale`` to blender ``inverse_middle``
-24.1      6      reference noise model ``level`` to ``product_low``
-17.0      3      decoder ``vst_scale`` to the current noise model's product
-16.7      6      search window taps to ``u_match.top_difference``
-11.5      1      ``out_ready`` to ``u_output_mux.u_cg_spare`` enable
+5.8       1      ``ref_valid`` to ``u_ref_buffer.count`` (port budget 303 ps)
=========  =====  ========================================================

3. Diagnosis
============

The block-match accumulator adds two magnitudes and their carries to itself
in one step, and that loop is the worst path. The blender's inverse
transform multiplies by the decoder's ``inverse_scale``, which is placed with
the decoder, so its products start with a wire across the block. The other
datapath misses are stages of about 20 levels cut for 1.0 GHz. The output
buffer's gates take their enable from ``out_ready``, whose budget leaves 303
ps less the gates' early clock. The stall, reset and SRAM classes have margin.

The cuts follow the classes as Section 12 of the plan gives them: the
accumulate loop is restructured, the quasi-static operands are loaded into
registers beside the blender and the noise models at stripe start, the
datapath stages are cut again, and the port paths end at registers and
multiplexer selects.

4. Not checked
==============

Routing, hold at FF after routing and power were not run on the trial. The
tree's repair log names ``scan_en`` to an SRAM gate enable as its worst path
(-72.5 ps), a shift-mode path that the flow's constraints leave free. It is
not a functional path, and sign-off holds ``scan_en`` at 0 in ``func``.
