=====================================
Run 006: mutants and coverage, RTL
=====================================

The sign-off command's mutant and coverage checks ran on the RTL of commit
183b18a with the testbench of that time, each with its own output folder.

The first mutant run caught 30 of 30 mutants over all modules and 19 of 20 in
control logic. The survivor removed the reset of ``prefetch_left`` in the tile
statistics. It changes no data, because the next stripe start refills both
gain banks, but a prefetch left running through a reset delays the first gain
writes. The bench now resets the block for one edge just after a stripe has
started, sends a GAINS packet at full rate and requires its words to be taken
at most three cycles apart. The good RTL takes them two cycles apart, and a
copy of the RTL without that reset takes them nine apart and fails.

Coverage was 98.88% of lines and 95.83% of branches. Malformed CONFIG, GAINS
and STRIPE headers, packets cut short by quads, the saturation of the error
count at 65,535 and dark pixels that fall below zero before the clamp were
added to the runs, each checked against the model.

The results after the changes are listed in the following table.

==========================  ==============================  ==========
Check                       Result                          Limit
==========================  ==============================  ==========
Mutants, all modules        30 of 30 caught                 26 of 30
Mutants, control logic      20 of 20 caught                 14 of 20
Lines                       803 of 805 (99.75%)             90%
Branches                    263 of 264 (99.62%)             90%
Bench time, all runs        27.3 s in the sign-off's build  40 s
==========================  ==============================  ==========

The one branch left is the default arm of the decoder's state case, which
no input reaches, because the 3-bit state never holds code 7 after reset. It
has no exclusion. The ``tall`` run takes about 19 s of the 27.3 s, because it
simulates a full 2048-row stripe.
