============================================
Run 014: release build from a clean checkout
============================================

``make signoff THREADS=8`` ran on a clean checkout of commit 1e0ead8, with an
empty build folder and an empty home. It rebuilt the block from the RTL
(synthesis, floorplan, placement, clock tree, routing and the ECO stage with
its SRAM clock trim), wrote the views, ran the floorplan and keep-out checks,
the project's own checks with their failing cases, the power ratios and
reports, the top-level trial, and then the whole sign-off command. It took
49 minutes, of which the sign-off command took 30.

1. Verdict
==========

Every check passed but one goal. The locked limits hold the die area at
freeze as a goal of at most 30,154 um2, while the outline at freeze, which
has not changed since commit 183b18a, is 211.518 x 142.56 um = 30,154.006 um2.

.. code-block:: text

   FAIL  goals        1 of 2 items passed, 0 s
           fail die_area_um2: 30154 (at most 30154)
   PASS  record       23 of 23 items passed, 0 s
   SIGNOFF FAIL rideau_tnr (not signed off): 28 passed; failed: goals; not applicable: frozen, antenna, rebuilt, levels, faults

The goal rounds the outline that it was taken from down by 0.006 um2. The
floorplan was not changed for it. The item stands in ``signoff/pending`` with
its figure (commit 05ed762), and ``make signoff THREADS=8`` was run again in
the same checkout, brought forward to that commit. Nothing was rebuilt, since
no input of a stage had changed; the own checks and the sign-off command ran
again and gave the same figures.

.. code-block:: text

   OPEN  goals        1 of 2 items passed, 0 s
   PASS  record       23 of 23 items passed, 0 s
   SIGNOFF OPEN rideau_tnr (not signed off): 28 passed; open: goals; not applicable: frozen, antenna, rebuilt, levels, faults

The block is therefore not signed off by the command's verdict. Every check
that judges the layout, the function and the timing passed; the open item is
the locked goal's rounding.

2. Own checks
=============

The project's own checks passed, and each of their failing cases failed for
its own reason.

.. code-block:: text

   PASS utilization: 54.01% of the core after the scan swap
   PASS keep-out cells: 0 of 151658 instances inside the keep-out
   PASS keep-out layout: nothing on M1 to M5 inside the keep-out
   PASS keep-out abstract: nothing on M1 to M5 inside the keep-out
   PASS scan: 26 chains, 16256 flops, longest 626, as described in build/flow/views/rideau_tnr_scan.txt
   PASS reset-x: control outputs known in 406 cycles after reset, 170 transfers
   PASS gating: 99.61% of 16256 flops gated
   PASS slvt: 4.81% of 64774 cells
   run          total_mw   macro_mw   cells_mw  share_pct  limit_pct  result
   preview       34.4936    22.6026    11.8909       31.6         40  PASS
   idle          24.1591    22.5512     1.6079        4.3         15  PASS
   top_trial: router violations 0
   check_top: open nets 0

The layout equals that of run 012 (the same DEF, byte for byte), so the SRAM
clock leads are 45.4 to 53.8 ps and the top-level trial ends as in run 013.

3. Figures
==========

The main figures are compared with run 011 in the following table.

==================================  ================  ================
Figure                              Run 011           Run 014
==================================  ================  ================
Setup slack, func, SS               +25.0 ps          +25.4 ps
Hold slack, FF                      +8.4 ps           +9.2 ps
Setup slack, shift, SS              +6,579 ps         +6,578 ps
Port skew, SS                       30.0 ps           32.8 ps
Clock skew                          52.1 ps           55.4 ps
Power, workload, TT                 74.3 mW           74.3 mW
Static IR drop, VDD                 0.83%             0.83%
Wire length                         316,075 um        316,081 um
Placed cells                        64,774            64,774
Router and DRC violations           0                 0
==================================  ================  ================

4. Closure
==========

``make closure`` ran after the sign-off command on its own extraction (one
corner and mode to a session). The ten worst setup endpoints at SS in func
are all datapath paths, and none is an SRAM, port or gating path:

.. code-block:: text

   setup at slow in func, 10 worst endpoints

   rank  slack_ps  class     start_unit        end_unit         startpoint                                                                      endpoint
      1      25.1  datapath  u_noise_ref       u_noise_ref      u_noise_ref.lane_g[0].level[1]$_DFF_P_/QN                                       u_noise_ref.lane_g[0].product_low[16]$_DFF_P_/D
      2      26.2  datapath  u_blender         u_blender        u_blender.lane_g[0].blend_weight[3]$_DFF_P_/QN                                  u_blender.lane_g[0].blended[12]$_DFF_P_/D
      3      27.1  datapath  u_motion_search   u_motion_search  u_motion_search.group_g[2].offset_g[4].u_match.bottom_difference[0]$_DFF_P_/QN  u_motion_search.group_g[2].offset_g[4].u_match.sad[15]$_DFF_P_/D
      4      27.2  datapath  u_blender         u_blender        u_blender.lane_g[3].delta_pipe[42]$_DFF_P_/QN                                   u_blender.lane_g[3].blended[12]$_DFF_P_/D
      5      27.2  datapath  u_packet_decoder  u_blender        u_packet_decoder.vst_offset[20]$_DFF_P_/QN                                      u_blender.lane_g[1].offset_square[25]$_DFF_P_/D
      6      27.9  datapath  u_packet_decoder  u_blender        u_packet_decoder.vst_offset[20]$_DFF_P_/QN                                      u_blender.lane_g[1].offset_square[26]$_DFF_P_/D
      7      28.3  datapath  u_noise_cur       u_noise_cur      u_noise_cur.lane_g[3].level[7]$_DFF_P_/QN                                       u_noise_cur.lane_g[3].product_high[16]$_DFF_P_/D
      8      29.5  datapath  u_packet_decoder  u_blender        u_packet_decoder.inverse_scale[39]$_DFF_P_/QN                                   u_blender.lane_g[2].inverse_bottom[32]$_DFF_P_/D
      9      29.8  datapath  u_packet_decoder  u_blender        u_packet_decoder.inverse_scale[32]$_DFF_P_/QN                                   u_blender.lane_g[1].inverse_top[32]$_DFF_P_/D
     10      30.3  datapath  u_packet_decoder  u_blender        u_packet_decoder.inverse_scale[32]$_DFF_P_/QN                                   u_blender.lane_g[1].inverse_top[23]$_DFF_P_/D

The known risk of the block, the registered downstream ready through the
stage-valid logic to the clock-gate enables, keeps a wide margin, because the
gates sit at the top of their branches and their enables are timed against a
clock that arrives some 100 ps ahead of the register's:

.. code-block:: text

   stall register to clock-gate enables at slow in func

   register           u_output_mux.stall$_SDFF_PP0_
   gates_reached      220 of 276
   worst_slack        240.3 ps
   worst_endpoint     u_cur_buffer.u_cg_head.u_icg/ENA

The five worst hold endpoints at FF are the same in both modes, because the
shift mode changes the period and not the hold paths. The worst are the
write data of ``ref_mem3``, whose clock is led by 48.4 ps:

.. code-block:: text

   hold at fast in func, 5 worst endpoints

   rank  slack_ps  class     start_unit  end_unit     startpoint                               endpoint
      1       9.1  SRAM      ref_mem3    ref_mem3     ref_mem3.write_data_q[0]$_DFF_P_/QN      ref_mem3.u_macro/wd_in[0]
      2       9.4  SRAM      ref_mem3    ref_mem3     ref_mem3.write_data_q[1]$_DFF_P_/QN      ref_mem3.u_macro/wd_in[1]
      3       9.4  SRAM      ref_mem3    ref_mem3     ref_mem3.write_data_q[8]$_DFF_P_/QN      ref_mem3.u_macro/wd_in[8]
      4       9.7  datapath  ref_mem1    u_noise_ref  ref_mem1.read_data[27]$_DFF_P_/QN        u_noise_ref.lane_g[1].product_high[13]$_DFF_P_/SI
      5      10.2  datapath  u_blender   u_blender    u_blender.side_g[8].held[44]$_DFF_P_/QN  u_blender.lane_g[1].restored[8]$_DFF_P_/SI

   hold at fast in shift, 5 worst endpoints

   rank  slack_ps  class     start_unit  end_unit     startpoint                               endpoint
      1       9.1  SRAM      ref_mem3    ref_mem3     ref_mem3.write_data_q[0]$_DFF_P_/QN      ref_mem3.u_macro/wd_in[0]
      2       9.4  SRAM      ref_mem3    ref_mem3     ref_mem3.write_data_q[1]$_DFF_P_/QN      ref_mem3.u_macro/wd_in[1]
      3       9.4  SRAM      ref_mem3    ref_mem3     ref_mem3.write_data_q[8]$_DFF_P_/QN      ref_mem3.u_macro/wd_in[8]
      4       9.7  datapath  ref_mem1    u_noise_ref  ref_mem1.read_data[27]$_DFF_P_/QN        u_noise_ref.lane_g[1].product_high[13]$_DFF_P_/SI
      5      10.2  datapath  u_blender   u_blender    u_blender.side_g[8].held[44]$_DFF_P_/QN  u_blender.lane_g[1].restored[8]$_DFF_P_/SI

5. Not checked, estimated or sampled
====================================

- The SRAM has a typical-only view, so every path through it and its power
  are estimates; its arcs carry twice the cell derate.
- The DRC deck ran on 66 of the die's 330 windows.
- LVS traced the GDS's metal to the cells' pins, because the kit has no LVS
  deck.
- 1,148 of 49,421 compare points of the final netlist against the RTL
  (blender products) rest on 20,000 random cycles; the project's own
  two-step proof covers the placed netlist.
- The static IR drop feeds each rail at its ten M9 pin shapes.
