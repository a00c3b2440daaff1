=======================================
Run 015: sign-off with the release bars
=======================================

``signoff run signoff/rideau_tnr.toml -D flow=build/flow --release --out
build/signoff/release -j 6`` ran once on the build of run 014, in the same
clean checkout at commit 05ed762, with its own output folder. It took 40
minutes. The release bars allow nothing open, so the pending die-area goal
fails here, and every other check passed as in run 014.

.. code-block:: text

   PASS  drc          3 of 3 items passed, 2318 s
   PASS  mutants      2 of 2 items passed, 2395 s
   FAIL  goals        1 of 2 items passed, 0 s
           fail die_area_um2: 30154 (at most 30154) [open: the locked goal (at most 30,154 um2) is the outline at RTL freeze rounded down; ...]
   PASS  record       23 of 23 items passed, 0 s
   SIGNOFF FAIL rideau_tnr (not signed off): 28 passed; failed: goals; not applicable: frozen, antenna, rebuilt, levels, faults

The figures are those of run 014. The release is not signed off by the
command until the locked goal states the outline at freeze (30,154.006 um2)
and the pending row is removed. Nothing in the layout was changed for the
goal.
