===============================================
Run 032: first full pass of the 1.2 GHz grade
===============================================

The frozen RTL of the grade (commit 2285d3e, Section 10 of the
specification) was taken to a routed GDS with the grade's outline of 214.758
x 143.640 um (commit f91d2af) by ``make final eco THREADS=8``, which took 5.5
minutes from synthesis to the ECO stage. The project's own checks ran with
``make -k block-checks THREADS=4`` (11 minutes), and the whole sign-off
command ran once on the same build with ``signoff run
signoff/rideau_tnr_1200.toml --out build/signoff/rideau_tnr_1200 -j 8`` at
commit 80e02ca, whose RTL and layout scripts are those of the build (23
minutes). The block is one flat level.

1. Verdict
==========

Every check of the sign-off command passed in both modes except the record,
which has no row for the grade yet. The verdict lines are given below.

.. code-block:: text

   PASS  lock         3 of 3 items passed, 0 s
   PASS  placement    4 of 4 items passed, 37 s
   PASS  size         2 of 2 items passed, 45 s
   PASS  structure    6 of 6 items passed, 50 s
   PASS  grid         7 of 7 items passed, 54 s
   PASS  design       14 of 14 items passed, 95 s
   PASS  crossings    2 of 2 items passed, 154 s
   PASS  equiv        6 of 6 items passed, 209 s
   PASS  parasitics   3 of 3 items passed, 253 s
   PASS  electrical   13 of 13 items passed, 253 s
   PASS  slack        33 of 33 items passed, 257 s
   PASS  corners      11 of 11 items passed, 257 s
   PASS  lvs          7 of 7 items passed, 262 s
   PASS  macros       7 of 7 items passed, 384 s
   PASS  bench        15 of 15 items passed, 497 s
   PASS  exceptions   3 of 3 items passed, 597 s
   PASS  clocks       10 of 10 items passed, 598 s
   PASS  sdc          20 of 20 items passed, 599 s
   PASS  constrained  19 of 19 items passed, 599 s
   PASS  power        3 of 3 items passed, 856 s
   PASS  coverage     3 of 3 items passed, 858 s
   PASS  rtl          7 of 7 items passed, 919 s
   PASS  routing      6 of 6 items passed, 949 s
   PASS  ir           2 of 2 items passed, 1036 s
   PASS  drc          3 of 3 items passed, 1287 s
   PASS  gatesim      24 of 24 items passed, 1350 s
   PASS  mutants      2 of 2 items passed, 1400 s
   PASS  goals        3 of 3 items passed, 0 s
   FAIL  record       runs/signoff.csv has no row for rideau_tnr_1200
   SIGNOFF FAIL rideau_tnr_1200 (not signed off): 28 passed; failed: record;
                not applicable: frozen, antenna, rebuilt, levels, faults

The sign-off command ran a second time on the same build at commit e993e77,
with the two rows of ``signoff/pending`` (the record and the idle power of
Section 3) in place (28 minutes). It gave the same items and figures and
ended as follows.

.. code-block:: text

   OPEN  record       0 of 1 items passed, 0 s
   SIGNOFF OPEN rideau_tnr_1200 (not signed off): 28 passed; open: record;
                not applicable: frozen, antenna, rebuilt, levels, faults

The main figures of the run are listed in the following table.

=====================================  =====================================
Figure                                 Run 032
=====================================  =====================================
Setup at SS, func                      +12.9 ps
Hold at FF, func                       +2.9 ps
Setup and hold, shift                  +6,645.8 ps, +2.9 ps
Clock latency, skew, port skew         317.6 ps, 60.0 ps, 32.3 ps
Cells placed, synthesis                72,152, 60,696
Cell area, SRAM area                   12,008 um2, 5,618 um2
Die, core                              32,415 um2, 30,848 um2
Sign-off power                         82.0 mW (goal at most 90.0)
Static IR drop                         0.84%
Coverage, lines and branches           99.8%, 99.6% (testbench alone)
Mutants, sign-off draw                 29 of 30, 19 of 20
=====================================  =====================================

2. Worst paths by class
=======================

The setup endpoints of the routed block at SS on sign-off's extraction
(``make classes-routed`` with ``parasitics/SS.spef``) are listed by class
below. Every class is positive, and no port path ends at a gate enable.

.. code-block:: text

   Class                  Endpoints   Failing   Worst ps       TNS ps
   feed_forward_datapath      22474         0       12.8          0.0
   quasi_static_operands       1974         0       21.8          0.0
   loops                      11741         0       16.8          0.0
   stall                        362         0       81.1          0.0
   reset                        368         0      220.2          0.0
   port_to_register             281         0       20.4          0.0
   port_to_gate_enable            0         0        n/a          0.0
   sram                        1083         0      283.3          0.0

The worst path is in the reference noise model's last root stage
(``root_g[5].held`` to ``out_stab``, +12.8 ps). The worst quasi-static path
runs from the blender's stripe copy of ``vst_offset``, the worst loop is the
block-match sum, and the worst port path is ``out_ready`` into the output
registers' hold multiplexer (+20.4 ps). The closure report gives the stall
register's worst path to a gate enable as +170.9 ps, and the SRAM gates'
enables +137.8 ps or more. The worst hold paths at FF, +2.7 ps in func and
+2.6 ps in shift, run from ``scan_in[6]`` into its chain's first flop.

3. Own checks
=============

The project's own checks at 833 ps and their results are listed below. The
failing cases that the Makefile holds for them (power reports, power limits
and SRAM lead, gating and SLVT, scan, reset, keep-out, floorplan, spare
cells, flow control and the top-level trial) ran in the same build, and each
failed for its own reason. The power ratios had no failing case in that
build. One was added after it (``make test-check-power-ratios``: the preview
run held to the idle limit and the full-load run taken as an idle run), and
it failed on both on this run's power results.

=====================================  ======================  ====================
Check                                  Limit                   Result
=====================================  ======================  ====================
Power, workload window, TT             at most 74.8 mW         73.03 mW
Power, preview window, TT              at most 22.9 mW         22.58 mW
Power, idle window, TT                 at most 3.46 mW         **3.70 mW, FAIL**
Idle and quarter load, share of full   15%, 40%                5.3%, 32.2%
Flops behind clock gates               at least 90%            99.10% of 18,728
SLVT share, placed and routed          at most 32% of cells    6.71%, 4.92% of 72,152
Scan chains                            at most 700 flops       30, longest 622
Starting utilization                   54%                     54.01%
Monitor keep-out, M1 to M5             clear                   clear
SRAM clock lead at SS                  40 to 60 ps             48.2 to 55.6 ps
Four-state reset check                 no unknown control      pass, RTL and netlist
Flow-control test                      at most 16 quads        pass
Top-level trial                        no router violation     0, no open net
=====================================  ======================  ====================

The idle window misses its goal by 0.24 mW. Of its 3.70 mW, the SRAMs' leakage
is 1.03 mW, as in release 1.2, and the standard cells draw 2.67 mW. A split of
the idle report by instance gives 1.83 mW to the clock buffers that toggle
above the gates, 0.16 mW to the 349 clock gates, 0.14 mW to the 98 input port
registers, whose gate is open while ready is high, and 0.12 mW to the spare
cells, whose flops hang on the ungated trunk. The goal was scaled from
release 1.2's idle figure as a whole, but the SRAMs' leakage does not grow
with the clock, so the cells have 2.43 mW. The layout's next steps are the
spare flops' clock, the trunk's buffers and the wire above the gates.

4. Pending list
===============

``signoff/pending`` holds the two items that failed, each with its figure.

.. code-block:: text

   rideau_tnr_1200:record   no record of the grade's figures yet; run 032 is a first pass, ...
   check-limits             idle power 3.70 mW at TT against 3.46 mW (run 032): ...

5. Not checked
==============

- The release bars were not applied.
- The DRC deck ran on 66 of the die's 330 windows, as in every run.
- 832 of 56,614 compare points of the RTL check (blender products) rest on
  random cycles, not on a proof.
- Paths through the SRAMs rest on a typical-only view, so they and the
  SRAMs' power are estimates.
