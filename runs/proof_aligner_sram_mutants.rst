==================================================================
Mutant survivors: memory wrapper, blender, aligner and search
==================================================================

The mutants check on seeds 2 and 3 (commit 8602145) left five survivors in
the SRAM wrapper, the blender, the aligner and the motion search. They are
listed as follows.

.. code-block:: text

   seed 2, 93 (control): rtl/tnr_sram_256x64.sv:39: bit 0 of a constant inverted in 'if (reset) begin', in the logic of ref_mem3.access_q
   seed 2, 100 (control): rtl/tnr_sram_256x64.sv:39: bit 0 of a constant inverted in 'if (reset) begin', in the logic of cur_mem1.access_q
   seed 2, 4 (all): rtl/tnr_blender.sv:220: u_blender.weight[70] stuck at 0 in 'weight[5'(entry) + 5'd1]', in the logic of u_blender.lane_g[3].entry_high
   seed 3, 23 (all): rtl/tnr_aligner.sv:103: u_aligner.tag_valid stuck at 1 in 'step & tag_valid', in the logic of u_aligner.macro_g[2].pair_g[6].u_cg_pair.enable
   seed 3, 95 (control): rtl/tnr_search_window.sv:48: u_motion_search.group_g[0].u_window.pad stuck at 0 as the condition of 'pad ? top_taps[TAPS-1] : ref_top'

Two of them change the filtered quads and now fail the control run
(``+test=control +seed=6``). Two are proved to change no output, and one,
mutant 93, is left open.

1. Blender table slope
======================

Mutant 4 clears bit 6 of ``weight[8]`` where lane 3 (position 3) reads it
as the upper entry of its slope, so it shows only for table entry 7 with a
fraction above 0 and ``weight[8]`` between 64 and 127. The realistic tables
put 17 in entry 8, and the random tables of the random runs did not meet the
case. After a reset, the control run now writes the table 128 - 6 i (entry
8 is 80) with a step of 16, and sends a stripe of two rows in CFA 0 whose
greens agree in both frames and whose positions 0 and 3 step the reference
up one code a column. The vector is (0, 0) everywhere, and the stabilized
difference of positions 0 and 3 runs from about 66 to 181, through every
fraction of entries 4 to 11. The mutant fails the run from row 0, column 91
on, in position 3.

2. Search window at the right edge
==================================

Mutant 95 lets the top row of the v = -1 window take the wrapped read of
column 0 instead of repeating column 255 for the three reads past the edge.
On a search row after the first band, the macro that holds row R - 2 is
written or idle in that period, so its read register still holds column 255
and the mutant changes nothing. In the first band the top row is clamped to row 0,
which is read at column 0, and the sums of block 63 at v = -1 and h > 0 go
wrong. The control run sends a second two-row stripe whose current rows are
both reference row 0 moved left by one quad (reference row 1 is far from
both), so every block matches exactly at (-1, 2). Block 63 keeps that match
only while column 255 is repeated. The mutant loses it, and the run fails at
columns 252 to 254 of both rows and on tile 7 of the statistics.

3. Aligner window pair
======================

Mutant 23 clocks entries 6 and 7 of macro 2's window in every step, also in
the prefill and the first three steps of a stripe, where no tag is valid.
Those entries then differ, but they reach the taps (entries 13 to 17) only
after seven or more valid steps and leave the window after twelve. A valid
output needs a tag of row 1 or later, 256 valid steps after the stripe's
first tag, so no output changes.

``make prove-aligner-pair`` proves this from reset with SymbiYosys (0.68,
Yosys 0.69, Yices) on ``scripts/prove_aligner_pair.sby``. The checker
``scripts/aligner_pair_check.sv`` drives the RTL aligner and a copy patched
by ``tests/cases/aligner_pair_gap.patch`` from one line control,
with every other input free. Registers of the two copies are split into
bits and merged where they take the same inputs, the clock gates keep their
latch model and the core clock is a free input, as in the stripe number
proof. The first core clock edge is taken in reset. A counter of valid steps since the last step without a tag
(held at 12) carries the argument, with the following invariants.

- The tag pipeline follows the line control's position one column a stage,
  and a stage that fills after a gap holds row 0, column 0.
- A valid tag of row r and column c has a count of at least 12, or at least
  c while r is 0.
- ``look_in_range`` and ``stage_b_valid`` imply a count of 12.
- Entry e of macro 2's window is equal in both copies when e < 6 + count,
  every other entry always, and so are the stage C samples.

Every output of the aligner is then equal in every cycle. A second copy,
``aligner_pair_stall.patch``, clocks the same pair in every cycle
with a valid tag, stalled or not, which shifts macro 2's window against the
others after a stall. It fails the window invariant in the induction step,
not in the base case, because no tag is valid within the proof's depth
after reset. The same copy built into the testbench fails the stall run
(``+test=stall +seed=3``) at row 1, column 29.

.. code-block:: text

   aligner_pair_gap:   summary: successful proof by k-induction.
   aligner_pair_stall: summary:   failed assertion aligner_pair_check.window_equal at aligner_pair_check.sv:252.7-252.45

The proof took 27 s and the failing copy 22 s.

4. Wrapper access after reset
=============================

Mutants 93 and 100 reset ``access_q`` of ``ref_mem3`` and ``cur_mem1`` to 1.
Reset holds the write register low, so the first step after the reset makes
one read at the stale address, and the second loads it into the read
register. The macro's contents do not change. In the RTL the read register
keeps the last read from before the reset instead. Both values are stale
data, and the first real read of the macro replaces them: ``cur_mem1`` at
row 2, and ``ref_mem3`` in period 2 if S is 4 or more. Until then the
aligner and the search take the stale word only into windows and delays
whose contents feed no valid output and no active block match. Neither
mutant is seen at the ports in the twelve runs, which also pass with both.

Mutant 100 is proved from reset by ``make prove-sram-access``, which runs
``scripts/prove_sram_pair.sby``. The
checker ``scripts/sram_pair_check.sv`` holds one line control, and two
copies of the ``cur_mem1`` wrapper, the motion search and the aligner, the
second copy with ``tests/cases/sram_access_reset.patch``. The
mutant copy's current word is selected as the line control selects its
own, from the mutant read register. ``cur_mem0`` and the reference macros
give free read data, shared by both copies. The macro itself is replaced
by ``scripts/sram_pair_macro.sv``, whose read data is a free input shared
by both copies. That covers every content, because the mutant's extra
access is a read and both copies write alike. Registers are split into
bits and merged where both copies give them the same inputs. Registers
with a feedback path (search taps, block sums, vectors) cannot be merged,
so they are held equal in the start state and asserted equal after it. Two
properties of the packet decoder are assumed and not proved here: S is 2
or more, and it does not change while a stripe runs (interface
description, Sections 3 and 4.4). The invariants are the following.

- Before the first read that reaches the read register after reset, the
  line control is at row -3 to row 2, column 2, and at row 2 the read is
  under way. No tag of row 2 or later is valid then.
- The tag pipeline follows the line control's position, fills only from row
  0, column 0, and drains only where the row wraps.
- The access, read-done, macro output and read registers of both copies
  agree from the first step, the second step, the first macro clock of both
  and the first completed read after reset.
- A count of valid tags in a row whose current words agree is at least 12
  from row 1, column 12 on, and 12 wherever the aligner's look-ahead or
  stage B is valid. Delay entries younger than the count agree.
- The search's current luma agrees wherever a block match is active, and
  every block sum, tree node and vector agrees.

``tests/cases/sram_read_early.patch`` clocks the read register with
the access, one step early. It fails the proof in the induction step, on
the read registers. The same copy built into the testbench for ``cur_mem1``
alone fails the workload run at row 31, column 255, and the control run on
tile 7 of the statistics.

.. code-block:: text

   sram_access_reset: summary: successful proof by k-induction.
   sram_read_early:   summary:   failed assertion sram_pair_check.read_equal at sram_pair_check.sv:405.9-405.101

The proof of the mutant took 14.5 minutes, the failing copy 2 minutes. Both
failing copies end as an error rather than a failure, because the base case
is stopped once the induction step has failed.

Mutant 93 was not proved. ``ref_mem3`` holds row 3, which is read from
period 2 only when S is 4 or more, and in a stripe of two rows window 3 of
the aligner and the search taps that select it keep stale words for the
whole stripe. A proof needs the reference row schedule (period, rotation
and slot flags) and the aligner's and the search's row selection on top of
the checker above, and was not attempted.

5. Result
=========

The counts before and after this part of the bench alone, from the same
commit, are given in the following table. Run 027 gives the draws with the
whole bench.

=======  ==========  ================  ================
Seed     Draw        Before            After
=======  ==========  ================  ================
2        all         27 of 30          28 of 30
2        control     12 of 20          12 of 20
3        all         29 of 30          29 of 30
3        control     19 of 20          20 of 20
=======  ==========  ================  ================

The proved survivors still count against their draws, since the sign-off
command does not read these proofs. The control draw of seed 2 fails on
survivors in the packet decoder, the statistics unit and the line control,
which are outside this work, and on mutants 93 and 100.
