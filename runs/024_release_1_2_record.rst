=================================
Run 024: record of release 1.2
=================================

``signoff run signoff/rideau_tnr_eco1.toml --record --out
build/signoff/record_eco1 -j 8`` ran once on the build of run 023, whose
inputs are those of commit 0c1e353. The record of main figures had no rows
for the ECO's configuration, so this run writes them beside release 1.1's,
which stay as run 020 wrote them. The release bars refuse ``--record``, so
the record is written in a run of its own, before the release build is held
to it. It took 22 minutes (1,342 s).

.. code-block:: text

   PASS  goals        6 of 6 items passed, 0 s
   N/A   faults       no [[fault]] is listed for this run
   N/A   record       21 figures were written to runs/signoff.csv, not compared
   SIGNOFF PASS rideau_tnr_eco1: 29 passed; not applicable: antenna, rebuilt, levels, faults, record

The figures that differ from release 1.1's record are listed in the
following table.

=====================  ==============  ==============
Figure                 Run 020 (1.1)   Run 024 (1.2)
=====================  ==============  ==============
Power                  68.2009 mW      68.2038 mW
Hold slack             +4.640 ps       +5.129 ps
Cell area              10,590.6 um2    10,604.5 um2
Synthesized cells      55,674          55,705
Timed endpoints        65,533          65,599
Wire length            314,192 um      315,123 um
=====================  ==============  ==============

Setup slack (+20.134 ps), the bench's figures, the die and core areas, and
the two exceptions are the same in both. The goals of the ECO gave 99 cells
added, none moved or removed, and 68.2 mW of sign-off power against 68.9 mW.
