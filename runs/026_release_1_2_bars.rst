==========================================
Run 026: release 1.2 with the release bars
==========================================

``signoff run signoff/rideau_tnr_eco1.toml --release --out
build/signoff/release_eco1 -j 8`` ran once on the build of run 025, in the
same clean checkout of commit 203f49b, with an empty home. It took 21
minutes (1,250 s). The pending list is empty, and the record check compared
the run with the record of run 024.

.. code-block:: text

   PASS  frozen       5 of 5 items passed, 191 s
   PASS  slack        33 of 33 items passed, 217 s
   PASS  equiv        6 of 6 items passed, 273 s
   PASS  drc          3 of 3 items passed, 1168 s
   PASS  mutants      2 of 2 items passed, 1240 s
   N/A   levels       no macro is a hardened block with a gds and no netlist
   PASS  goals        6 of 6 items passed, 0 s
   N/A   faults       no [[fault]] is listed for this run
   PASS  record       23 of 23 items passed, 0 s
   SIGNOFF PASS rideau_tnr_eco1: 30 passed; not applicable: antenna, rebuilt, levels, faults

The figures are those of run 025, and the same equivalent mutant survived.
Release 1.2 is signed off at commit 203f49b, built at ``THREADS=8``.
