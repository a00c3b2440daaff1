====================================
Run 017: record of release 1.0
====================================

``signoff run signoff/rideau_tnr.toml -D flow=build/flow --record --out
build/signoff/record -j 8`` ran once on the build of run 016, in the same
clean checkout of commit dc563b3. The run with the release bars compares the
figures with the record and cannot write it, so the record is written in a
run of its own. It took 22 minutes (1,337 s).

.. code-block:: text

   PASS  goals        2 of 2 items passed, 0 s
   N/A   faults       no [[fault]] is listed for this run
   N/A   record       21 figures were written to runs/signoff.csv, not compared
   SIGNOFF PASS rideau_tnr: 28 passed; not applicable: frozen, antenna, rebuilt, levels, faults, record

``runs/signoff.csv`` now holds the figures of release 1.0 in place of those
of run 010. Four figures moved, all within the record's 2%, as the following
table shows.

=====================  ==============  ==============
Figure                 Run 010         Run 017
=====================  ==============  ==============
Setup slack            +24.964 ps      +25.398 ps
Hold slack             +8.387 ps       +9.162 ps
Power                  74.3008 mW      74.3183 mW
Cell area              10,663.3 um2    10,664 um2
Wire length            316,075 um      316,081 um
=====================  ==============  ==============

The other checks gave the figures of run 016.
