=============================================
Run 037: closure of the grade by path class
=============================================

The worst paths of release 2.0 were sorted by class on the build of run
036, the clean rebuild of the release commit, with the sign-off command's
extraction of each corner. ``make classes-routed`` sorts the setup
endpoints at SS within one period, and ``make classes-routed-hold`` the
hold endpoints at FF within 100 ps, both in the functional mode
(``CLASSES_SPEF`` and ``CLASSES_SPEF_FAST`` set to the run's
``parasitics/SS.spef`` and ``FF.spef``). The closure report of ``make
signoff`` lists the worst endpoints of each check with their units.

1. Setup at SS
==============

The classes at SS are listed in the following table. No endpoint fails.

======================  =========  ==========  ====================================================
Class                   Endpoints  Worst (ps)  Worst path
======================  =========  ==========  ====================================================
feed-forward datapath   22,528     +16.0       ``u_noise_cur.lane_g[3].level[1]`` to
                                               ``product_low[17]``
quasi-static operands   2,040      +17.7       ``u_noise_cur.stripe_vst_scale[31]`` to
                                               ``lane_g[2].product_high[17]``
loops                   11,704     +31.6       ``u_blender.dp_diff[0]`` to
                                               ``u_tile_stats.g_column[4].column_sum[25]``
stall                   361        +83.8       ``u_packet_decoder.word_index[5]`` to the events
                                               clock gate's enable
reset                   286        +203.7      ``reset_copy[2]`` to a configuration clock gate's
                                               enable
port to register        281        +30.4       ``ref_valid`` to ``u_ref_buffer.port_data[25]``
port to gate enable     0          n/a         none
SRAM                    1,083      +298.9      ``ref_mem0.write_data_q[57]`` to the macro's data
                                               pin
======================  =========  ==========  ====================================================

The ten worst endpoints all lie in the two noise models, the square root
stages and the stripe-start copies of the transform's scale and offset, at
+16.0 to +21.1 ps. The 40 worst lie 2.6 to 18.2 um from start to end, so
none of them is a path across the floorplan. The registered stall reaches 5
of the 349 clock gates directly, with +211.2 ps at worst
(``u_tile_stats.u_cg_stage``), and the SRAM gates' enables keep +185.9 ps
or more.

2. Hold at FF
=============

The classes at FF are listed in the following table. No endpoint fails.

======================  =========  ==========  ====================================================
Class                   Endpoints  Worst (ps)  Worst path
======================  =========  ==========  ====================================================
feed-forward datapath   21,047     +8.9        ``u_aligner.macro_g[0].pair_g[4].entries[15]`` to
                                               ``pair_g[2].entries[69]``, scan path
quasi-static operands   1,739      +11.5       ``u_noise_ref.stripe_black_level[1]`` to
                                               ``u_noise_cur.stripe_black_level[1]``, scan path
loops                   13,385     +11.2       ``u_blender.difference_pipe[76]`` to
                                               ``difference_pipe[71]``, scan path
stall                   67         +13.1       ``stall_copy[8]`` to ``u_blender.side_g[6].held[52]``,
                                               scan path
reset                   145        +12.2       ``reset_copy[4]`` to
                                               ``u_line_control.stage_search[2]``, scan path
port to register        238        +3.8        ``scan_in[14]`` to ``u_blender.side_g[8].held[36]``
port to gate enable     0          n/a         none
SRAM                    589        +14.3       ``ref_mem3.access_q`` to the macro's enable
======================  =========  ==========  ====================================================

Every worst hold path but the SRAM's ends at a scan input (SI), because
the scan paths run from flop to flop with no logic. The worst is the scan
input of chain 14 into its first flop, 126 um from the pin. The closure
report gives +3.8 ps for it in the functional mode and +3.2 ps in the
shift mode, against +3.5 ps from the sign-off command in both. The reports
differ by 0.3 ps, which was not traced.

3. Not done
===========

- The hold sort reads endpoints within 100 ps only, and finds a loop by its
  register's name alone, without tracing each endpoint's fan-in.
- The shift mode was sorted by the closure report's worst endpoints only,
  not by class.
