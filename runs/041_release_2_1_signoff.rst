===================================================================
Run 041: release 2.1 rebuilt from a clean checkout, with its bars
===================================================================

Commit 288de42 was cloned into a new folder with an empty build folder and
an empty home, and
``make signoff THREADS=8`` ran once in it. It synthesized and laid out
release 2.0's block, ran the proofs, every own check with its failing
cases and the grade's whole sign-off command, then applied the metal ECO of
release 2.1, compared its synthesis with release 2.0's, ran the same own
checks on the ECO's layout and views and the ECO's whole sign-off command.
Commit 288de42 differs from the record's commit, 4a094aa, only in the
text of ``doc/specification.rst``. The command ran from 09:39 to 11:57 UTC,
8,297 s; for 72 minutes of that it shared the machine's 15 cores with the
rebuild of release 2.0 from its own commit (Section 3). It ended as
follows (exit status 0).

.. code-block:: text

   SIGNOFF PASS rideau_tnr_1200: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults
   signoff: own checks exit 0, sign-off command exit 0, view ports exit 0
   ...
   PASS  frozen       6 of 6 items passed, 359 s
   PASS  mutants      2 of 2 items passed, 2246 s
   PASS  goals        7 of 7 items passed, 0 s
   PASS  record       23 of 23 items passed, 0 s
   SIGNOFF PASS rideau_tnr_eco2: 30 passed; not applicable: antenna, rebuilt, levels, faults
   signoff: own checks exit 0, sign-off command exit 0, view ports exit 0

Then, in the same clone and build,
``signoff run signoff/rideau_tnr_eco2.toml --release --out
build/signoff/release_041 -j 8`` gave the release bars of the ECO's
configuration in 1,932 s (exit status 0):

.. code-block:: text

   PASS  lock         3 of 3 items passed, 0 s
   PASS  frozen       6 of 6 items passed, 309 s
   PASS  mutants      2 of 2 items passed, 1919 s
   PASS  goals        7 of 7 items passed, 0 s
   PASS  record       23 of 23 items passed, 0 s
   SIGNOFF PASS rideau_tnr_eco2: 30 passed; not applicable: antenna, rebuilt, levels, faults

1. Figures
==========

The grade's layout is release 2.0's: the synthesized netlist, and the DEF,
netlist and extraction after its timing ECO stage, are equal byte for byte
to those of the rebuild of release 2.0 from its own commit (Section 3),
and every one of its 23 recorded figures equals its record (run 035). The
ECO's recorded figures all equal the record of run 040, so the layout of
release 2.1 came out as in run 039. No checksum of run 039's or run 036's
DEF was kept, and the build folders of those runs no longer exist, so the
layouts are compared by the sign-off figures, not by file. The checksums of this run
are kept below for later rebuilds.

==============================  ==============  ==============  ==============
Figure                          Release 2.0     Release 2.1     Release 2.1
                                (this run)      (record, 040)   (this run)
==============================  ==============  ==============  ==============
Setup slack, SS, func           +16.215 ps      +16.147 ps      +16.147 ps
Hold slack, FF                  +3.489 ps       +3.649 ps       +3.649 ps
Setup slack, SS, shift          +6,648.7 ps     n/a             +6,648.7 ps
Power, sign-off figure          81.682 mW       81.687 mW       81.687 mW
Static IR drop                  0.865%          0.87%           0.865%
Die area                        32,415 um2      32,415 um2      32,415 um2
Cells added, removed, moved,    n/a             0, 0, 0, 0      0, 0, 0, 0
resized
Nets rerouted                   n/a             25              25
Wire length                     351,816 um      352,155 um      352,155 um
Synthesized cells               60,696          61,874          61,874
Registers                       18,651          18,652          18,652
Router and DRC violations       0, 0            0, 0            0, 0
Mutants, sign-off draw          29 of 30,       29 of 30,       29 of 30,
                                20 of 20        20 of 20        20 of 20
Coverage, lines and branches    99.8%, 99.6%    99.8%, 99.6%    99.8%, 99.6%
==============================  ==============  ==============  ==============

.. code-block:: text

   sha256 of this run's files
   6847637f7aac27e796611490cd5aa17cde737cd1b7d4cd3ab8163cda87e402d9  flow/eco/6_final.def   (release 2.0)
   b28061814fe3d1c25d8dc9c054c3a38e4cc9714310dc439a22fcf48d2ffd9de5  flow/eco/6_final.spef  (release 2.0)
   24e71ce0db7ec502d2cc8c15d1c613d1063f4d800ab75c6231e28c247af71a3c  flow/synth/rideau_tnr.v (release 2.0)
   abfbc5d4a5a5eb987a30c2bdb0b3914389b575cf56940925001110dab56400db  flow/eco2/6_final.def  (release 2.1)

2. Own checks of release 2.1
============================

Every own check on the ECO's layout and views passed, and every failing
case failed as it must. The main lines of the log are these.

.. code-block:: text

   def-splice: 75490 nets held as in the start, 25 rerouted, 11 of them new
   bypass_eco: 11 spare cells used
   PASS compare
   PASS chains: 18651 of 18651 scan flops on a chain
   PASS scan: 30 chains, 18652 flops, longest 622, as described in build/flow/eco2/views/rideau_tnr_scan.txt
   PASS gating: 99.51% of 18728 flops gated
   PASS slvt: 5.44% of 71438 cells
   PASS spares: 77 of 77 groups, kinds short: {}, unknown: {}
   PASS spares: 0 inputs of used cells on a tie net or open
   PASS spares: 0 outputs of spares not listed as used drive a load
   PASS lef-compare: rideau_tnr, outline and 219 pins as before
   layers that differ: M1 drawing, M2 drawing, V1 drawing, V2 drawing, M3 drawing, V3 drawing, M4 drawing, V4 drawing, M5 drawing, V5 drawing, M6 drawing, V6 drawing, M7 drawing
   PASS gds-layers: 13 layers differ, all of them the first metal or above
   PASS keep-out layout: nothing on M1 to M5 inside the keep-out
   PASS keep-out abstract: nothing on M1 to M5 inside the keep-out
   PASS power workload: 72.73 mW, at most 74.80 mW
   PASS power preview: 22.07 mW, at most 22.90 mW
   PASS power idle: 3.12 mW, at most 3.46 mW
   PASS lead: 8 SRAMs, 48.1 to 51.6 ps
   check_top: open nets 0
   PASS view-ports: every port at SS, TT, FF within 16 ps

The closure report on this run's sign-off extraction gave the worst paths
into and through the 11 used cells as run 040 did: hold +32.3 ps at FF in
both modes (``word_index[7]`` into the register's scan input), setup
+273.7 ps into the register and +208.8 ps through it to ``dp_quad[19]``.

The lines ``PASS chains: 18651 of 18651 scan flops on a chain`` and
``PASS scan: 30 chains, 18652 flops`` count different sets: the first
counts the flops that the layout's scan swap made, which excludes the
spare flops, and the second the flops of the ECO's scan description, which
includes the used spare.

3. Release 2.0 from its own commit
==================================

Release 2.0's commit, 3c73b06, was cloned beside it with an empty build
folder and home and rebuilt with ``make signoff THREADS=8`` (10:05 to
11:18 UTC, 4,345 s, beside this run). Its synthesized netlist and its DEF,
netlist and extraction after the timing ECO stage are equal byte for byte
to this run's release 2.0 files (the checksums above). Every own check
passed (``own checks exit 0``, ``view ports exit 0``), and the sign-off
command passed every item but the lock:

.. code-block:: text

   FAIL  lock         2 of 3 items passed, 0 s
           fail files: 1 of 27 locked files are missing or changed: signoff/rideau_tnr_eco2.limits.toml
   PASS  record       23 of 23 items passed, 0 s
   SIGNOFF FAIL rideau_tnr_1200 (not signed off): 28 passed; failed: lock; not applicable: frozen, antenna, rebuilt, levels, faults

The lock now holds release 2.1's limits file, which release 2.0's commit
does not have, as the release notes, Section 8, say of every older
commit. Release 2.0's own SIGNOFF PASS with the lock of its time is run 035.

4. Continuous integration
=========================

``.ci/run`` ran on a clean clone of commit 26b5745, which adds this record's
first text to 288de42, with an empty home and no build folder. It passed
(exit status 0) in 1,163 s, with the ``--only`` runs of both
configurations (lock, design, bench, coverage, mutants) passing on their
own outputs.

5. Not checked
==============

- The layouts of runs 036 and 039 could not be compared file by file with
  this run's, since no checksum of them was kept; the sign-off figures are
  equal. The checksums above are kept for that purpose from now on.
- The tools reported the versions that ``tools/README.rst`` lists. A
  rebuild with other tool versions was not made.
- The time of the rebuild is that of a machine shared for half of it with
  a second rebuild, so it is not a measure of the flow alone.
