=======================================
Run 027: mutant draws, before and after
=======================================

The sign-off command's mutants check draws 30 mutants over all modules and 20
more in control logic. Without a seed it makes the sign-off draw, which
caught 29 of 30 and 20 of 20 in release 1.2 (run 025). ``--seed N`` makes
another draw, and a probe with seed 2 on the patched RTL had caught 12 of 20
control mutants, under the bar of 14. The bench was therefore run against
five more draws on the block (``signoff/rideau_tnr.toml``, seeds 1 to 5) and
two on release 1.2's patched copy (``signoff/rideau_tnr_eco1.toml``, seeds 1
and 2), each with ``--only mutants --seed N`` and its own output folder.
Seed 1 is not the sign-off draw, since the two have no mutant in common.

1. Draws before
===============

The draws ran at commit 8602145, whose bench is release 1.2's with an empty
twelfth run. Their results are given in the following table. A mutant that
the command proved equivalent or set aside (RAM pins while idle, unused reads,
scan mode) is replaced by another, so each draw still counts 30 and 20.

===========  ==========  ============  ========================  ======
Draw         All         Control       Proved equal, set aside   Check
===========  ==========  ============  ========================  ======
block, none  29 of 30    20 of 20      1, 0 (run 025)            PASS
block, 1     29 of 30    18 of 20      3, 1                      PASS
block, 2     27 of 30    12 of 20      2, 0                      FAIL
block, 3     29 of 30    19 of 20      2, 1                      PASS
block, 4     29 of 30    19 of 20      0, 1                      PASS
block, 5     30 of 30    19 of 20      1, 0                      PASS
1.2, 1       29 of 30    18 of 20      3, 1                      PASS
1.2, 2       27 of 30    12 of 20      2, 0                      FAIL
===========  ==========  ============  ========================  ======

The first row is the sign-off draw of run 025, whose one survivor, bit 5 of
``row_next`` in a signed compare with 0 (``tnr_line_control``, line 209), is
proved equal by ``make prove-equivalent-mutant``. Release 1.2's draws hold
the same survivors as the block's draws of the same seed, with the
statistics unit's line numbers moved by the patch. The probe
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

2. Tests and proofs
===================

Each survivor was simulated against the RTL with a bench that prints every
port at every edge, to find the output that it changes and the stimulus that
shows it. The new tests were written from the interface and specification
documents by engineers other than the RTL's authors. Except for the reset
check of the output flags, which applies to every run, they are stimulus of
the twelfth run, ``+test=control +seed=6``. The eleven other runs keep their
stimulus, so each ends at the same edge as before and the power windows and
the throughput figure do not move. The answer to each survivor is given in
the following table.

====  ===  ========================================================  =====================
Seed  No.  Answer                                                    Document
====  ===  ========================================================  =====================
1     8    malformed STRIPE packets inside a stripe, caught          interface 4.4
1     102  a GAINS header of the wrong length after a complete       interface 4.3, 4.4
           GAINS packet, caught
1     106  open: a GAINS word is taken one cycle later when a gain   interface 4.3
           write meets the STATS readout of its tile, which the
           interface allows
2     3    a reset right after a CONFIG write of vst_scale[1],       interface 4.2, 6
           caught
2     4    a falling weight table swept by a ramp in positions 0     interface 4.2,
           and 3, caught                                             specification 4.4
2     21   a CONFIG packet of 2,049 words, caught                    interface 4.1, 4.6
2     91   open: the step runs on through the STATS packet with no
           valid flag, and no port changed in any compared run
2     93   open: one stale read of ref_mem3 after reset, which no
           output uses by analysis; not proved
2     97   open: the STATS header leaves two cycles early, a         interface 3
           latency that the documents leave free
2     100  proved equal from reset, ``make prove-sram-access``
2     102  GAINS packets offered in the flush of five short          interface 7,
           stripes, caught                                           specification 5.6
2     104  proved equal, ``make prove-row-search``
2     107  open: as no. 91
2     110  as no. 102, caught                                        interface 7
3     23   proved equal from reset, ``make prove-aligner-pair``
3     95   current rows that match the reference best with column    specification 4.2,
           255 repeated past the edge, caught                        4.3
4     10   out_packet and out_last low from E + 1 until the first    interface 6
           word, checked at every edge of every run, caught
4     96   open: the last gain write repeated after a reset into a
           bank that must be rewritten before use; no port changed
           in any compared run
5     92   a CONFIG packet directly behind a STRIPE word, caught     interface 7
====  ===  ========================================================  =====================

The rule of the output flags was added to the interface description,
Section 6, from the output buffer's reset, and the bench checks it. The
proofs have records of their own, "Proof: the surviving mutant of run 021",
"Mutant survivors: memory wrapper, blender, aligner and search", and the
row search proof's make target, each seen to fail on a variant that changes
an output. The sign-off command does not read them, so it still counts those
mutants as survivors.

The twelfth run also holds the two cases that release 1.2 left unseen. It
sends 65 stripes of two rows after a reset, so that the STATS headers carry
stripe numbers 0 to 64 and header bits 16 to 22 are each seen at 1 in the
patched bench. It then holds ``out_ready`` low while a STATS header waits,
resets the block and checks two stripes after the restart, whose numbers in
the patched bench are 0 and 1. The patched bench fails on a three-bit header
field (``tests/cases/stripe_number_header_low_bits.patch``) at stripe 8 and on
a stripe number gate without the reset at the first header after that reset.
The bench now ends a failing run with a non-zero exit status, and a run that
ends with work outstanding fails. ``make test-bench-exit`` sees a copy of the
RTL with ``out_last`` on column 254 exit with status 1 and the RTL with 0.

3. Draws after
==============

The same seven draws ran again at commit 0793ca3, whose bench is the one
that later commits keep, and the sign-off draw ran in run 028 with the same
bench. Their results are given in the following table.

===========  ==========  ============  =======================================  ======
Draw         All         Control       Survivors                                Check
===========  ==========  ============  =======================================  ======
block, none  29 of 30    20 of 20      29 (proved), run 028                     PASS
block, 1     30 of 30    19 of 20      106                                      PASS
block, 2     30 of 30    14 of 20      91, 93, 97, 100 (proved), 104 (proved),  PASS
                                       107
block, 3     29 of 30    20 of 20      23 (proved)                              PASS
block, 4     30 of 30    19 of 20      96                                       PASS
block, 5     30 of 30    20 of 20      none                                     PASS
1.2, 1       30 of 30    19 of 20      106                                      PASS
1.2, 2       30 of 30    14 of 20      as the block's seed 2                    PASS
===========  ==========  ============  =======================================  ======

Every draw now passes, and every caught survivor was caught by the control
run, except no. 10 of seed 4, which the idle run catches through the reset
check. Seed 2's control draw passes at 14 of 20, exactly its bar, because
the sign-off command counts the three proved mutants as survivors. CI runs
the draw of seed 2 beside the sign-off draw (``make ci-draw2``).

Coverage on the block stayed at 802 of 804 lines (99.75%) and 263 of 264
branches (99.62%), and on the patched copy at 99.75% and 99.62%. In run 028
all twelve runs took 18.5 s of simulation on the block and 20.5 s on the
patched copy, in the sign-off's build, against the bar of 40 s. The tall run
takes most of it and the control run about 2 s.

4. Not checked
==============

- Six survivors have neither a test nor a proof: nos. 106 and 97 change only
  latencies that the documents leave free, and nos. 91, 107, 93 and 96
  changed no port in any compared run. A proof of nos. 91 and 107 needs a
  two-copy model of the whole block, no. 93 the reference rows' schedule on
  top of the proof of no. 100, and no. 96 the decoder and the statistics
  unit with a symbolic tile memory.
- The proof of no. 100 assumes that S is 2 or more and constant while a
  stripe runs, which it does not prove.
- The draws of seeds 3, 4 and 5 were not run on the patched copy.
