==========================================
Run 022: release 1.1 with the release bars
==========================================

``signoff run signoff/rideau_tnr.toml -D flow=build/flow --release --out
build/signoff/release -j 8`` ran once on the build of run 021, in the same
clean checkout of commit 641e0ea. It took 21 minutes (1,263 s). The pending
list is empty, and the record check compared the run with the record of run
020.

.. code-block:: text

   PASS  drc          3 of 3 items passed, 1134 s
   PASS  gatesim      22 of 22 items passed, 1231 s
   PASS  mutants      2 of 2 items passed, 1255 s
   N/A   levels       no macro is a hardened block with a gds and no netlist
   PASS  goals        2 of 2 items passed, 0 s
   N/A   faults       no [[fault]] is listed for this run
   PASS  record       23 of 23 items passed, 0 s
   SIGNOFF PASS rideau_tnr: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults

The figures are those of run 021, and the same mutant survived (run 021,
Section 2). Release 1.1 is signed off at commit 641e0ea, built at
``THREADS=8``.
