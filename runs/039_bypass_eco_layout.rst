==================================================
Run 039: filter bypass in metal on release 2.0
==================================================

The ECO stage (``flow/bypass_eco.tcl``, specification, Section 13.2) ran on
release 2.0's database after its timing ECO stage, the build of run 033,
whose DEF equals run 036's. It took the 11 spare cells of the following
list, with ``THREADS=8``, in about 3 minutes for the stage, the splice and
the finish.

.. code-block:: text

   bypass_eco: spare_2_4_flop_0 (52.8, 94.1) as filter_bypass register
   bypass_eco: chain u_packet_decoder.word_index\[7\]$_SDFFE_PP0P_ -> spare_2_4_flop_0 -> u_packet_decoder.word_index\[6\]$_SDFFE_PP0P_
   bypass_eco: 14 dp_quad select pins read the reference enable, 48 its complement
   bypass_eco: spare_5_3_buffer_1 (110.3, 73.6) as filter_bypass repeater
   bypass_eco: spare_7_2_nand_0 (147.0, 53.3) as dp_quad select
   bypass_eco: 11 spare cells used
   bypass_eco: 25 nets rerouted
   bypass_eco: 75388 nets held
   def-splice: 75490 nets held as in the start, 25 rerouted, 11 of them new

1. Routing that keeps release 2.0's nets
========================================

Three routes were made, each judged by comparing every net's wiring in the
DEF with release 2.0's.

=====================================  ===========  ===========================
Route                                  Nets of 2.0  Of them moved by the router
                                       rerouted     with no rewired pin
=====================================  ===========  ===========================
incremental, as the timing ECO stage   20           5
the same with the other nets           20           5
``dont_touch``
other nets held as special wiring,     14           0
then spliced into release 2.0's DEF
=====================================  ===========  ===========================

In the first two the router moved five neighbours to make way
(``_000524_``, ``_027765_``, ``_045579_``, ``_055487_``, ``_055488_``), and
``dont_touch`` did not hold them. The first stage also wrote the rerouted
list after the select pins had moved, so it named their new nets and missed
four nets of the reference enable's tree that had lost pins. The list is now
kept as each pin is rewired, and the third route was made with every other
signal net converted to special wiring of exactly its own shapes: the router
went from 14 violations to none in three passes without touching them, and
the splice took only the 25 listed nets from its DEF. The frozen item of the
sign-off command passed on that layout (6 of 6 items, placement and base
layers kept), and so did its placement, routing, electrical, slack and clocks
items (setup +16.1 ps at SS, hold +3.6 ps at FF, before the record).

The database is read back from the spliced DEF. The first such database
lacked the keep-out's routing obstructions, which the DEF does not carry, and
the abstract stopped (``write_abstract: no keep-out obstruction in the
block``). The stage now keeps them for the finish step.

2. Timing of the new paths
==========================

The stage's own extraction gave the following slacks, in ps. The sign-off
extraction's figures are in runs 040 and 041.

==========================================================  ===========  ===========
Path                                                        SS, setup    FF, hold
==========================================================  ===========  ===========
bypass register to ``dp_quad``, through the select           +208.8       n/a
``word_index[7]`` to the register's scan input               +81.5        +32.4
register to ``word_index[6]``'s scan input                   +104.7       +50.5
into the register's data input (worst)                      +144.1       +62.7
==========================================================  ===========  ===========

3. Layers and own checks
========================

``make check-gds-layers`` compared the merged GDS with release 2.0's, cell by
cell and layer by layer: M1 to M7 and V1 to V6 differ, and no layer below
the first metal, the implant and threshold layers and the cell boundary
among them. M1 differs only in the via cells that reach the rewired pins.
The failing cases (an Active box added, a cell moved by a site) fail on the
layers below M1.

``make block-checks-eco2`` ran every own check on the ECO's layout and views
with the list of used spares. Every check passed and every failing case
failed as required. The main lines are these.

.. code-block:: text

   PASS scan: 30 chains, 18652 flops, longest 622, as described in build/flow/eco2/views/rideau_tnr_scan.txt
   PASS spares: 0 inputs of used cells on a tie net or open
   PASS spares: 0 outputs of spares not listed as used drive a load
   PASS gating: 99.51% of 18728 flops gated
   PASS slvt: 5.44% of 71438 cells
   PASS power workload: 72.73 mW, at most 74.80 mW
   PASS power preview: 22.07 mW, at most 22.90 mW
   PASS power idle: 3.12 mW, at most 3.46 mW
   PASS lead: 8 SRAMs, 48.1 to 51.6 ps
   PASS keep-out layout: nothing on M1 to M5 inside the keep-out
   PASS keep-out abstract: nothing on M1 to M5 inside the keep-out
   PASS lef-compare: rideau_tnr, outline and 219 pins as before
   PASS gds-layers: 13 layers differ, all of them the first metal or above

The synthesis of the patched RTL, built as release 2.0's, differed from
release 2.0's netlist in exactly the new register and ``dp_quad[0..47]``
(``make eco2-compare``: 38,984 points proved equal with the register free,
39,032 with it held at 0), and the sign-off command's equivalence of the
ECO's netlist with that synthesis passed (6 of 6 items).

Not run here: the views' port timing and the top-level trial, which follow
the whole sign-off run (run 041).
