=============================================
Run 038: hand-off views and top-level trial
=============================================

The hand-off views of release 2.0 are those that ``make views`` wrote in
the clean rebuild of run 036, from the block after the ECO stage, and the
top-level trial and the views' port timing ran in the same ``make
signoff``. The figures below are read from that build.

1. Views
========

The views are listed in the following table.

=============================  ===========================================
View                           Content
=============================  ===========================================
``rideau_tnr.gds``             the routed block, 82.0 MB, with the kit's
                               cells merged
``rideau_tnr.lef``             219.078 x 147.96 um, open on M1 to M5 over
                               the monitor keep-out (``make check-keepout``)
``rideau_tnr.v``               the netlist after the ECO stage
``rideau_tnr.spef``            its extraction
``rideau_tnr_func.sdc``        833 ps, port budgets from the reference
                               register
``rideau_tnr_shift.sdc``       10 ns, 3.0 ns on every port
``rideau_tnr_slow.lib``        SS, 0.63 V, 100 C
``rideau_tnr_typ.lib``         TT, 0.70 V, 25 C
``rideau_tnr_fast.lib``        FF, 0.77 V, 0 C
``rideau_tnr_power_*.rpt``     workload 72.73, preview 22.06 and idle
                               3.12 mW at TT, each with its bench run,
                               stimulus, window and digests
``rideau_tnr_scan.txt``        30 chains, 18,651 flops, 622 at most
``rideau_tnr_spares.txt``      77 groups of 14 cells
=============================  ===========================================

The timing models were written at 833 ps from the functional constraints
without the port drivers, one corner to a session. The power reports'
digests of the netlist and SPEF equal those of the views, and each names
its activity source: the testbench run (workload, preview or idle, seed
1, at 0.833 ns), its stimulus and its window.

2. Port timing of the models
============================

``make view-ports`` timed each corner's model alone in a wrapper and the
routed block with sign-off's extraction of that corner, both under the
functional constraints, and compared every port. It passed: "every port
at SS, TT, FF within 16 ps". The differences of the worst slack of each
port group at SS are listed in the following table, model minus block, so
that a positive figure is an optimistic model.

==========  ==========  ==========  ==========  ==========
Ports       Setup (ps)  Hold (ps)   Hold, TT    Hold, FF
==========  ==========  ==========  ==========  ==========
cur_data    -2.90       +3.63       +3.11       +2.80
cur_valid   -6.07       +5.42       +4.49       +3.72
cur_ready   +0.95       -1.77       -1.49       -1.67
ref_data    -2.81       +2.41       +2.26       +1.84
ref_valid   -3.48       +2.59       +4.39       +3.58
ref_ready   +1.02       -1.93       -1.82       -1.88
out_data    +0.49       -2.54       -2.28       -2.21
out_valid   +0.29       -0.99       -1.19       -1.53
out_ready   -6.02       +4.86       +3.29       +2.67
rst_n       -0.77       +1.93       +2.08       +2.08
scan_in     +1.84       +11.19      +9.42       +7.36
scan_out    +0.18       -2.50       -1.68       -2.24
==========  ==========  ==========  ==========  ==========

``scan_en`` is held constant in the functional mode both ways. The block
holds +13.2, +8.6 and +3.8 ps of hold at ``scan_in`` at SS, TT and FF,
where the models give +24.4, +18.0 and +11.1 ps. The models lump each long
scan input net into its pin capacitance, so the top's driver is slowed
more than the real wire slows it. The integration notes, Section 1, tell
the top to time the scan inputs' hold against the block's figure.

3. Top-level trial
==================

``make top-trial`` placed two instances of the abstract at R0, with
origins 237.6 um apart, and a stand-in monitor of 15.12 x 15.12 um inside
each keep-out, and routed the monitors' signals and supply through the
keep-outs' open edges from the views alone. It ended as follows.

.. code-block:: text

   top_trial: u_monitor0 at (214.272, 143.100) to (229.392, 158.220) R0, keep-out of u_tnr0 (212.038, 140.920) to (232.038, 160.920)
   top_trial: u_monitor1 at (451.872, 143.100) to (466.992, 158.220) R0, keep-out of u_tnr1 (449.638, 140.920) to (469.638, 160.920)
   top_trial: router violations 0
   check_top: open nets 0
   check_top: signal wire length 178.9 um
   check_top: every check passed

Its failing cases failed for their own reasons: an abstract obstructed
over the keep-out stopped global routing, a monitor moved across its
keep-out's edge overlapped the block, and a cut route and strap gave an
open net.

4. Not done
===========

- The trial connects the monitors alone. The blocks' own pins are not
  routed at the top, and the top has no timing, power grid or DRC.
- The monitor is a stand-in with the monitor's pins.
- The port timing's tolerance of 16 ps was set from run 033's models,
  between their widest difference and that of a 20 ps arc error, not
  derived from a requirement.
- The shift mode's port timing was not compared.
