===================================================
Run 010: sign-off with the first record, run 009
===================================================

The whole sign-off command ran again on the layout of run 009, with
``--record``, which writes the run's main figures to ``runs/signoff.csv``
for later runs to be held to. It took 36 minutes at 8 cores.

Every check that had something to judge passed, and the run ended with:

.. code-block:: text

   N/A   record       21 figures were written to runs/signoff.csv, not compared
   SIGNOFF PASS rideau_tnr: 28 passed; not applicable: frozen, antenna, rebuilt, levels, faults, record

Antenna has nothing to judge on ASAP7, frozen and faults are not configured,
no view is listed for rebuilding, and the block has no hardened level. The
figures equal those of run 009: setup slack +25.0 ps at SS, hold slack
+8.4 ps at FF, 74.3 mW at TT, 55,890 synthesized cells, a die of 30,154 um2.
The notes of run 009 apply unchanged. A record run compares nothing, so the
sign-off of the block rests on the next full run from a clean checkout,
which is held to these figures (run 011).
