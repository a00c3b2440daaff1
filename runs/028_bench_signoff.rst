=============================================
Run 028: both releases with the new testbench
=============================================

``make signoff THREADS=8`` ran on a clean checkout of commit 2f99b1a, with an
empty build folder and an empty home. Its testbench is that of commit
0793ca3, with the twelfth run ``control``, the port check of the output
flags after a reset and the exit status that follows the verdict (run 027).
The RTL, release 1.2's patches and the layout scripts are those of release
1.2. The run rebuilt release 1.1's block, ran its own checks, the proofs and
the whole sign-off command of ``signoff/rideau_tnr.toml``, then applied
release 1.2's patches and ECO and ran the same on
``signoff/rideau_tnr_eco1.toml``. It took 91 minutes (5,460 s), of which the
proofs added before the first sign-off took about 17 minutes, the proof of
the SRAM access register alone 15. The record of main figures was not
renewed, since no main figure moved.

1. Verdicts
===========

.. code-block:: text

   PASS  bench        15 of 15 items passed, 640 s
   PASS  coverage     3 of 3 items passed, 756 s
   PASS  gatesim      24 of 24 items passed, 1130 s
   PASS  mutants      2 of 2 items passed, 1260 s
   PASS  record       23 of 23 items passed, 0 s
   SIGNOFF PASS rideau_tnr: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults

   PASS  frozen       5 of 5 items passed, 184 s
   PASS  bench        15 of 15 items passed, 596 s
   PASS  coverage     3 of 3 items passed, 632 s
   PASS  gatesim      24 of 24 items passed, 1174 s
   PASS  mutants      2 of 2 items passed, 1299 s
   PASS  goals        6 of 6 items passed, 0 s
   PASS  record       23 of 23 items passed, 0 s
   SIGNOFF PASS rideau_tnr_eco1: 30 passed; not applicable: antenna, rebuilt, levels, faults

Gate-level simulation ran all twelve runs, the control run included, on the
synthesized and the final netlists of each release from three random starts
and from all ones, and every run passed. The sign-off draw of mutants caught
29 of 30 and 20 of 20 in each configuration. Its survivor is bit 5 of
``row_next`` in a signed compare with 0, which ``make prove-equivalent-mutant``
proves equal in this run too.

2. Own checks and proofs
========================

Every own check and its failing cases passed as in run 025, and the proofs
ran before the first sign-off, each with its failing variant. Lines from the
log follow.

.. code-block:: text

   summary: successful proof by k-induction.          (prove-row-search)
   summary: successful proof by k-induction.          (prove-aligner-pair)
   summary: successful proof by k-induction.          (prove-sram-access)
   PASS scan: 26 chains, 16200 flops, longest 624, as described in build/flow/views/rideau_tnr_scan.txt
   PASS gating: 99.61% of 16200 flops gated
   PASS scan: 26 chains, 16216 flops, longest 639, as described in build/flow/eco1/views/rideau_tnr_scan.txt
   PASS power workload: 56.70 mW, at most 61.4 mW
   PASS power preview: 17.33 mW, at most 20.0 mW
   PASS power idle: 2.62 mW, at most 3.0 mW
   PASS lead: 8 SRAMs, 48.7 to 50.9 ps
   top_trial: router violations 0
   check_top: open nets 0

3. Figures
==========

The main figures are compared with release 1.2's runs in the following
table.

=========================================  ==============  ==============
Figure                                     Run 025         Run 028
=========================================  ==============  ==============
Setup, SS, release 1.1 and 1.2             +20.1, +20.1    +20.1, +20.1
Hold, FF, release 1.1 and 1.2              +4.6, +5.1      +4.6, +5.1
Sign-off power, release 1.2                68.20 mW        68.20 mW
Clock skew, release 1.2                    51.5 ps         51.5 ps
Mutants, sign-off draw                     29/30, 20/20    29/30, 20/20
Lines, branches, release 1.1               99.75, 99.62%   99.75, 99.62%
Bench time, release 1.1 and 1.2            n/a             18.5, 20.5 s
=========================================  ==============  ==============

The layout pictures of release 1.2 drawn in this run equal the committed ones
byte for byte, so the ECO's layout is that of run 025. The power reports of
the three bench windows give the same figures, because the runs that they
are cut from keep their stimulus.

4. Not checked
==============

- The release bars were not applied in a run of their own with the new
  bench. Run 026 applied them to release 1.2 with its bench.
- Release 1.1's routed DEF was compared with run 025's through its sign-off
  figures only, which equal run 025's. No checksum of run 025's DEF was kept.
