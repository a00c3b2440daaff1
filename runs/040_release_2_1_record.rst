==============================================
Run 040: record of release 2.1's main figures
==============================================

``signoff run signoff/rideau_tnr_eco2.toml --record --out
build/signoff/record_039 -j 8`` ran on run 039's build, with the layout,
synthesis and patched sources of commit 3045df3. The ECO's configuration had no rows in the record of main figures, so
the run wrote them beside the grade's. It took 27 minutes and ended as
follows.

.. code-block:: text

   PASS  frozen       6 of 6 items passed, 245 s
   PASS  equiv        6 of 6 items passed, 399 s
   PASS  mutants      2 of 2 items passed, 1605 s
   PASS  goals        7 of 7 items passed, 0 s
   N/A   record       21 figures were written to runs/signoff.csv, not compared
   SIGNOFF PASS rideau_tnr_eco2: 29 passed; not applicable: antenna, rebuilt, levels, faults, record

1. Figures against release 2.0
==============================

The figures of release 2.1 are compared with release 2.0's record (run 035)
in the following table.

==============================  ==============  ==============
Figure                          Release 2.0     Release 2.1
==============================  ==============  ==============
Setup slack, SS, func           +16.2 ps        +16.1 ps
Hold slack, FF                  +3.5 ps         +3.6 ps
Power, sign-off figure          81.68 mW        81.69 mW
Static IR drop                  0.87%           0.87%
Die area                        32,414.8 um2    32,414.8 um2
Cells added, removed, moved     n/a             0, 0, 0
Cells resized                   n/a             0
Nets rerouted                   n/a             25
Wire length                     351,816 um      352,155 um
Synthesized cells               60,696          61,874
Registers                       18,651          18,652
Timed endpoints                 75,475          75,479
Mutants, sign-off draw          29 of 30,       29 of 30,
                                20 of 20        20 of 20
Coverage, lines and branches    99.8%, 99.6%    99.8%, 99.6%
==============================  ==============  ==============

The synthesized cell count is that of the patched RTL's synthesis, built
operator for operator as release 2.0's. It is 1,178 cells above release
2.0's although only the bypass register and the ``dp_quad`` cone differ as
logic (run 039): synthesis maps the netlist anew around the changed
operators. The layout holds release 2.0's 71,438 placed cells.

The frozen item read no cell added, removed, moved or resized, and the base
layers kept. Every goal of the configuration passed: no cell added,
removed, moved or resized, and the sign-off power at 81.69 mW against at
most 82.5 mW. The mutant draw's only survivor is no. 14 of the sign-off
draw, the skid buffer's count compare, which ``make prove-buffer-mutant``
proves equal. The uncovered lines and branch are the decoder's default state branch,
which no reachable state takes.

2. Hold of the new paths on sign-off's extraction
=================================================

``make closure`` on the ECO's block with this run's parasitics gave the
worst paths into and through the 11 used cells as follows.

.. code-block:: text

   worst setup path into and through the ECO's 11 cells at slow in func
   into        273.7 ps  u_tile_stats.stage_kind[1]$_SDFF_PP0_/QN -> spare_2_4_flop_0/D
   through     208.8 ps  spare_2_4_flop_0/QN -> u_blender.dp_quad[19]$_DFF_P_/D
   worst hold path into and through the ECO's 11 cells at fast in func
   into         32.3 ps  u_packet_decoder.word_index[7]$_SDFFE_PP0P_/QN -> spare_2_4_flop_0/SI
   worst hold path into and through the ECO's 11 cells at fast in shift
   into         32.3 ps  u_packet_decoder.word_index[7]$_SDFFE_PP0P_/QN -> spare_2_4_flop_0/SI

The new scan hop is on one clock leaf with both its neighbours, so its hold
(+32.3 ps) is far from the block's worst (+3.6 ps at ``scan_in``), and the
stage's own extraction read the same hop at +32.4 ps. No clock wire moved, so
no sink's arrival changed and no clock arrival table is needed.
