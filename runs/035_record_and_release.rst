===================================================
Run 035: record of the grade and the release bars
===================================================

Both runs of the sign-off command were made on the build of run 033, the
routed block of the frozen RTL (commit 2285d3e) with the layout scripts of
commit c67db6f, whose flow stages repeat exactly from a clean clone of the
head at ``THREADS=8``: the synthesized netlist, the final DEF and the
netlist after the ECO stage came out equal byte for byte, and the GDS
differs only in the date stamps of its library and 258 structure records. The testbench is
that of run 034, and the pending list is empty.

1. Record
=========

``signoff run signoff/rideau_tnr_1200.toml --record --out
build/signoff/record_035 -j 8`` ran on commit 3b58091. The grade had no
rows in the record of main figures, so the run writes them beside those of
the retired configurations. It took 24 minutes (1,464 s) and ended as
follows.

.. code-block:: text

   PASS  gatesim      24 of 24 items passed, 1355 s
   PASS  drc          3 of 3 items passed, 1409 s
   PASS  mutants      2 of 2 items passed, 1455 s
   N/A   levels       no macro is a hardened block with a gds and no netlist
   PASS  goals        3 of 3 items passed, 0 s
   N/A   faults       no [[fault]] is listed for this run
   N/A   record       21 figures were written to runs/signoff.csv, not compared
   SIGNOFF PASS rideau_tnr_1200: 28 passed; not applicable: frozen, antenna, rebuilt, levels, faults, record

The recorded figures are listed in the following table. They equal run
033's to the digits that run gave.

=========================  ===================
Figure                     Record
=========================  ===================
Setup slack, SS            +16.215 ps
Hold slack, FF             +3.489 ps
Power                      81.68 mW
Die area                   32,414.8 um2
Core area                  30,847.8 um2
Cell area                  11,962.6 um2
Synthesized cells          60,696
Wire length                351,816 um
Timed endpoints            75,475
Exceptions                 2, on 0 endpoints
Throughput                 1000 quads per kcycle
=========================  ===================

The bench's windows (idle 504 to 3,836 ns, preview 3,692 to 9,761 ns,
workload 1,151 to 7,974 ns and the tall run's 1,151 to 437,882 ns) are
recorded too. The mutant draw of the command caught 29 of 30 and 20 of 20,
with the buffer count mutant no. 14 as the one survivor, proved equal by
``make prove-buffer-mutant``.

2. Release bars
===============

``signoff run signoff/rideau_tnr_1200.toml --release --out
build/signoff/release_035 -j 8`` ran next on the same build, on commit
afd6e59, which holds the record. The release bars count the testbench
alone, with no extra bench, and refuse an open item. It took 26 minutes
(1,577 s) and ended as follows.

.. code-block:: text

   PASS  gatesim      24 of 24 items passed, 1238 s
   PASS  drc          3 of 3 items passed, 1428 s
   PASS  mutants      2 of 2 items passed, 1478 s
   PASS  exceptions   3 of 3 items passed, 1565 s
   PASS  clocks       10 of 10 items passed, 1566 s
   PASS  sdc          20 of 20 items passed, 1567 s
   PASS  constrained  19 of 19 items passed, 1567 s
   N/A   levels       no macro is a hardened block with a gds and no netlist
   PASS  goals        3 of 3 items passed, 0 s
   N/A   faults       no [[fault]] is listed for this run
   PASS  record       23 of 23 items passed, 0 s
   SIGNOFF PASS rideau_tnr_1200: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults

Every release bar passed at the first run, so nothing was mended. The
figures equal the record's, and the goals give 32,415 um2 of die against
the locked 32,415 um2 and 81.7 mW of sign-off power against 90.0 mW.

3. Not checked
==============

- Both runs read run 033's build, made before the testbench additions. The
  testbench does not enter the layout, and the flow repeated exactly from
  the head. The clean rebuild of the release commit is run 036.
- The command's own notes stand as in run 033: the SRAM's typical-only
  view, LVS traced from the GDS's metal without a deck, 830 of 56,614
  compare points of the RTL check on random cycles, and static IR drop
  with ideal supplies at the M9 pins.
