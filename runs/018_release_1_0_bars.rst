==========================================
Run 018: release 1.0 with the release bars
==========================================

``signoff run signoff/rideau_tnr.toml -D flow=build/flow --release --out
build/signoff/release -j 8`` ran once on the build of run 016, in the same
clean checkout of commit dc563b3, after the record of run 017 had been
written there. It took 22 minutes (1,322 s). The release bars allow nothing
open, and the pending list is empty.

.. code-block:: text

   PASS  drc          3 of 3 items passed, 1267 s
   PASS  gatesim      22 of 22 items passed, 1268 s
   PASS  mutants      2 of 2 items passed, 1310 s
   N/A   levels       no macro is a hardened block with a gds and no netlist
   PASS  goals        2 of 2 items passed, 0 s
   N/A   faults       no [[fault]] is listed for this run
   PASS  record       23 of 23 items passed, 0 s
   SIGNOFF PASS rideau_tnr: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults

The record check compared the run with the record of run 017, that is with
release 1.0 itself, and every figure matched. Release 1.0 is signed off at
commit dc563b3, built at ``THREADS=8``.

A first attempt to write the record in this run ended at once with SIGNOFF
ERROR ("CI and releases compare figures with the record; write it in a run
of your own"), which is why run 017 comes first.
