=================================
Run 020: record of release 1.1
=================================

``signoff run signoff/rideau_tnr.toml -D flow=build/flow --record --out
build/signoff/record -j 6`` ran once on build r019 of run 019, whose flow
inputs are those of commit 83b7839. The SRAM clock gates move the power by
more than the record's 2%, so the record of release 1.0 is replaced by this
build's figures before the release build is held to them. It took 29 minutes
(1,733 s).

.. code-block:: text

   PASS  goals        2 of 2 items passed, 0 s
   N/A   faults       no [[fault]] is listed for this run
   N/A   record       21 figures were written to runs/signoff.csv, not compared
   SIGNOFF PASS rideau_tnr: 28 passed; not applicable: frozen, antenna, rebuilt, levels, faults, record

The figures that moved against release 1.0 are listed in the following
table.

=====================  ==============  ==============
Figure                 Run 017 (1.0)   Run 020 (1.1)
=====================  ==============  ==============
Power                  74.3183 mW      68.2009 mW
Setup slack            +25.398 ps      +20.134 ps
Hold slack             +9.162 ps       +4.640 ps
Cell area              10,664 um2      10,590.6 um2
Synthesized cells      55,890          55,674
Timed endpoints        66,832          65,533
Wire length            316,081 um      314,192 um
=====================  ==============  ==============

Every other check gave the figures of run 019.
