=====================================================
 Run 033: idle power of the grade, spare flops gated
=====================================================

Run 032 missed the idle goal by 0.24 mW, and its idle report put 1.83 mW in
the clock buffers above the gates and 0.12 mW in the spare flops on the
trunk. The trunk of run 032 reached the 349 gates, 92 ungated flops and the
77 spare flops through 189 buffers in eight levels. Of its leaf nets, 22
drove spare flops alone and 19 drove spare and ungated flops, because the
spare groups are spread evenly over the core, where few gates lie.

Each spare flop now takes the gated clock of the flop nearest it (commit
c67db6f, specification Section 7.1). A first tree build with that change
came out 85 ps later at every register. The SRAM tap search had put
``cur_mem0``'s clock buffer on the clock port's own net, which the top's
driver feeds, and the root buffer's input slowed from 41 to 124 ps at SS.
The port's net is no longer a tap (commit 5266ffe).

The layout was built from the frozen RTL (commit 2285d3e) with the layout
scripts of commit c67db6f by ``make signoff THREADS=8`` in an empty build
folder. This ran the flow, the proofs, the project's own checks and the
whole sign-off command, 51 minutes in all. The block is one flat level.

1. Verdict
==========

Every check of the sign-off command passed in both modes but the record,
which has no row for the grade yet and stands in ``signoff/pending``. The
verdict lines are given below.

.. code-block:: text

   PASS  lock         3 of 3 items passed, 0 s
   PASS  placement    4 of 4 items passed, 46 s
   PASS  size         2 of 2 items passed, 51 s
   PASS  structure    6 of 6 items passed, 61 s
   PASS  grid         7 of 7 items passed, 65 s
   PASS  design       14 of 14 items passed, 78 s
   PASS  macros       7 of 7 items passed, 141 s
   PASS  crossings    2 of 2 items passed, 143 s
   PASS  equiv        6 of 6 items passed, 212 s
   PASS  lvs          7 of 7 items passed, 254 s
   PASS  parasitics   3 of 3 items passed, 272 s
   PASS  electrical   13 of 13 items passed, 273 s
   PASS  slack        33 of 33 items passed, 275 s
   PASS  corners      11 of 11 items passed, 275 s
   PASS  rtl          7 of 7 items passed, 557 s
   PASS  coverage     3 of 3 items passed, 609 s
   PASS  exceptions   3 of 3 items passed, 690 s
   PASS  clocks       10 of 10 items passed, 691 s
   PASS  sdc          20 of 20 items passed, 692 s
   PASS  constrained  19 of 19 items passed, 692 s
   PASS  power        3 of 3 items passed, 812 s
   PASS  routing      6 of 6 items passed, 939 s
   PASS  ir           2 of 2 items passed, 1029 s
   PASS  bench        15 of 15 items passed, 1117 s
   PASS  drc          3 of 3 items passed, 1296 s
   PASS  gatesim      24 of 24 items passed, 1360 s
   PASS  mutants      2 of 2 items passed, 1400 s
   PASS  goals        3 of 3 items passed, 0 s
   OPEN  record       0 of 1 items passed, 0 s
   SIGNOFF OPEN rideau_tnr_1200 (not signed off): 28 passed; open: record;
                not applicable: frozen, antenna, rebuilt, levels, faults

The main figures of the two runs are compared in the following table.

=====================================  ======================  ======================
Figure                                 Run 032                 Run 033
=====================================  ======================  ======================
Setup at SS, func                      +12.9 ps                +16.2 ps
Hold at FF, func                       +2.9 ps                 +3.5 ps
Setup, shift                           +6,645.8 ps             +6,649.2 ps
Clock latency, skew, port skew         317.6, 60.0, 32.3 ps    298.9, 58.7, 29.5 ps
Cells placed                           72,152                  71,438
Cell area, SRAM area                   12,008 um2, 5,618 um2   11,963 um2, 5,618 um2
Sign-off power                         82.0 mW                 81.7 mW
Static IR drop, VDD and VSS            0.84%, 0.76%            0.87%, 0.76%
Mutants, sign-off draw                 29 of 30, 19 of 20      29 of 30, 19 of 20
=====================================  ======================  ======================

2. Worst paths by class
=======================

The setup endpoints of the routed block at SS on sign-off's extraction
(``make classes-routed`` with ``parasitics/SS.spef``) are listed by class
below. Every class is positive, and no port path ends at a gate enable.

.. code-block:: text

   Class                  Endpoints   Failing   Worst ps       TNS ps
   feed_forward_datapath      22528         0       16.0          0.0
   quasi_static_operands       2040         0       17.7          0.0
   loops                      11704         0       31.6          0.0
   stall                        361         0       83.8          0.0
   reset                        286         0      203.7          0.0
   port_to_register             281         0       26.3          0.0
   port_to_gate_enable            0         0        n/a          0.0
   sram                        1083         0      298.9          0.0

The worst path runs from the current noise model's level register into its
product (+16.0 ps). The worst quasi-static path starts at the same unit's
stripe copy of ``vst_scale``. The closure report gives the stall register's
worst path to a gate enable as +211.2 ps and the SRAM gates' enables
+185.9 ps or more. The worst hold paths at FF, +3.8 ps in func and +3.2 ps
in shift on the closure report's extraction, run from ``scan_in[14]`` into
its chain's first flop.

3. Own checks
=============

The project's own checks and their failing cases ran in the same build
(``make -k block-checks``), and every failing case failed for its own
reason. The results are listed below.

=====================================  ======================  ======================
Check                                  Limit                   Result
=====================================  ======================  ======================
Power, workload window, TT             at most 74.8 mW         72.73 mW
Power, preview window, TT              at most 22.9 mW         22.06 mW
Power, idle window, TT                 at most 3.46 mW         3.12 mW
Idle and quarter load, share of full   15%, 40%                4.2%, 31.4%
Flops behind clock gates               at least 90%            99.51% of 18,728
SLVT share, routed                     at most 32% of cells    5.44% of 71,438
Scan chains                            at most 700 flops       30, longest 622
Starting utilization                   54%                     54.01%
Monitor keep-out, M1 to M5             clear                   clear
SRAM clock lead at SS                  40 to 60 ps             48.1 to 51.6 ps
Spare cells                            Section 8.5             77 groups, each flop
                                                               behind one gate
Four-state reset check                 no unknown control      pass
Flow-control test                      at most 16 quads        pass
Top-level trial                        no router violation     pass
=====================================  ======================  ======================

A split of the idle report by instance is compared below, in mW at TT.

=====================================  ==========  ==========
Part                                   Run 032     Run 033
=====================================  ==========  ==========
Clock buffers that toggle at idle      1.83        1.43
Clock gates                            0.16        0.18
Input port registers                   0.14        0.14
Spare cells                            0.12        0.003
SRAM leakage                           1.03        1.03
Whole block                            3.70        3.12
=====================================  ==========  ==========

The trunk now drives the gates and the 92 ungated flops through 113 buffers
in seven levels, and 1,373 buffers lie below the gates.

4. Pending list
===============

``signoff/pending`` holds the record alone. The row of the idle power is
removed, since the check passes.

5. Not checked
==============

- The release bars were not applied, and the record was not written.
- The DRC deck ran on 66 of the die's 330 windows, as in every run.
- Paths through the SRAMs rest on a typical-only view, so they and the
  SRAMs' power are estimates.
- The idle split by instance was made by hand from the idle report's
  inputs. It is not a make target.
