=======================================
Run 027: mutant draws, before and after
=======================================

The sign-off command's mutants check draws 30 mutants over all modules and 20
more in control logic, and a seed picks another draw. Release 1.2's sign-off
draw (seed 1, run 025) caught 29 of 30 and 20 of 20, but a probe with seed 2
on the patched RTL caught 12 of 20 control mutants, under the bar of 14. The
bench was therefore run against five draws on the block
(``signoff/rideau_tnr.toml``, seeds 1 to 5) and two on release 1.2's patched
copy (``signoff/rideau_tnr_eco1.toml``, seeds 1 and 2), each with
``--only mutants --seed N`` and its own output folder. The sign-off command
now installed (1.6d) draws seed 1 differently from the one of run 025, so its
seed-1 figures are not those of run 025.

1. Draws before
===============

The draws ran at commit 8602145, whose bench is release 1.2's with an empty
twelfth run. Their results are given in the following table. A mutant that
the command proved equivalent or set aside (RAM pins while idle, unused reads,
scan mode) is replaced by another, so each draw still counts 30 and 20.

===========  ==========  ============  ========================  ======
Draw         All         Control       Proved equal, set aside   Check
===========  ==========  ============  ========================  ======
block, 1     29 of 30    18 of 20      3, 1                      PASS
block, 2     27 of 30    12 of 20      2, 0                      FAIL
block, 3     29 of 30    19 of 20      2, 1                      PASS
block, 4     29 of 30    19 of 20      0, 1                      PASS
block, 5     30 of 30    19 of 20      1, 0                      PASS
1.2, 1       29 of 30    18 of 20      3, 1                      PASS
1.2, 2       27 of 30    12 of 20      2, 0                      FAIL
===========  ==========  ============  ========================  ======

Release 1.2's draws hold the same survivors as the block's draws of the same
seed, with the statistics unit's line numbers moved by the patch. The probe
of seed 2 made on release 1.2 before (12 of 20) is the draw in the last row.
The survivors of the block's draws are listed in the following table, with
the RTL line and the mutation as the command printed them.

====  ===  =======  ====================  ====  =================================================
Seed  No.  Draw     Module                Line  Mutation
====  ===  =======  ====================  ====  =================================================
1     8    all      tnr_packet_decoder    212   ``rows_ok & head_last`` stuck at 1 (early_stripe)
1     102  control  tnr_packet_decoder    132   ``header_type == PKT_GAINS`` stuck at 0 as the
                                                condition of clearing gains_complete
1     106  control  tnr_tile_stats        251   ``~stage_kind[k][1]`` stuck at 1 (stage_rmw)
2     3    all      tnr_packet_decoder    467   config_valid stuck at 1 in the vst_scale[1]
                                                register's gate enable
2     4    all      tnr_blender           220   weight[70] stuck at 0 in
                                                ``weight[entry + 1]`` (lane 3)
2     21   all      tnr_packet_decoder    93    word_index[11] stuck at 0 in
                                                ``word_index == last_index``
2     91   control  tnr_tile_stats        494   stats_last inverted in
                                                ``stats_take & stats_last`` (quads_done)
2     93   control  tnr_sram_256x64       39    access_q's reset value inverted (ref_mem3)
2     97   control  tnr_tile_stats        405   stage_kind[2] stuck at 1 in
                                                ``~stage_kind[2][0]`` (stats_rmw_busy)
2     100  control  tnr_sram_256x64       39    access_q's reset value inverted (cur_mem1)
2     102  control  tnr_tile_stats        251   ``~stage_kind[k][1]`` inverted (stage_rmw)
2     104  control  tnr_line_control      196   row_search loaded with 1 at reset and
                                                stripe start
2     107  control  tnr_line_control      116   quads_done stuck at 0 in
                                                ``quads_done & row_past`` (finished)
2     110  control  tnr_tile_stats        260   ``stage_tile[1] == gain_tile`` stuck at 0
                                                (want_gain)
3     23   all      tnr_aligner           103   tag_valid stuck at 1 in the enable of
                                                pair 6's clock gate (SRAM 2)
3     95   control  tnr_search_window     48    pad stuck at 0 in
                                                ``pad ? top_taps[TAPS-1] : ref_top``
4     10   all      tnr_output_mux        106   reset stuck at 0 for out_packet and out_last
4     96   control  tnr_tile_stats        221   gain_pending's clear inverted
5     92   control  tnr_packet_decoder    127   head_take forced in the START state
====  ===  =======  ====================  ====  =================================================
