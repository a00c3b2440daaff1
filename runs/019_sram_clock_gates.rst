===============================================
Run 019: each SRAM clocked on its own accesses
===============================================

The power reports of release 1.0 (run 016, TT) gave 24.16 mW for one idle
instance, of which 22.55 mW was the SRAMs': 21.52 mW of clock energy (1.345
pJ an edge, both edges, eight macros) and 1.03 mW of leakage. The macro
wrapper wired the core clock to the macro and, in a cycle with no step,
repeated the previous read, so every macro took two edges a cycle whatever
the block did. Commit ef06641 gives each macro a clock gate enabled by its
access register and the step, drops the repeated read and its address
registers, and closes the gate in scan shift (specification, Section 2.3).

The flow ran at ``THREADS=8`` on build r019, with the flow of commit 59bba3d,
and the whole sign-off command ran on it without ``--record``.

1. SRAM clock lead and slew
===========================

The tree step took the macros' clock pins off the tree in release 1.0. The
first build of the new RTL took the new gates off in their place and tapped
each back through its buffer, with the synthesized ICGx2 driving the macro.
That build showed two faults. The ICGx2 drove the macro's 25 fF with a slew of
119 ps at slow and 78 ps at typical, over sign-off's clock-pin limit of 60 ps
at typical. One macro, ``cur_mem0``, had been tapped at the root's first
buffer over a long wire, and its lead ended at 96 ps after routing, where
sizing its buffer alone could not bring it back.

The gate now starts at ICGx5 beside the macro's clock pin, and the tree step
and the ECO stage size the gate (ICGx4 to ICGx8DC, LVT and RVT) together with
its buffer, within 75 ps of slew at slow. The routed leads are listed in the
following table, from the ECO stage's clock report.

.. code-block:: text

   eco: SRAM clock cur_mem0.u_macro lead 59.2 -> 50.1 ps with BUFx12f_ASAP7_75t_L and ICGx5_ASAP7_75t_R
   eco: SRAM clock cur_mem1.u_macro lead 49.1 -> 50.3 ps with BUFx4_ASAP7_75t_L and ICGx5_ASAP7_75t_L
   eco: SRAM clock ref_mem0.u_macro lead 57.5 -> 49.2 ps with BUFx16f_ASAP7_75t_L and ICGx4_ASAP7_75t_L
   eco: SRAM clock ref_mem1.u_macro lead 46.7 -> 50.0 ps with BUFx4f_ASAP7_75t_R and ICGx5p33DC_ASAP7_75t_L
   eco: SRAM clock ref_mem2.u_macro lead 50.2 -> 50.2 ps with BUFx4_ASAP7_75t_L and ICGx8DC_ASAP7_75t_R
   eco: SRAM clock ref_mem3.u_macro lead 52.5 -> 49.1 ps with BUFx6f_ASAP7_75t_L and ICGx6p67DC_ASAP7_75t_R
   eco: SRAM clock ref_mem4.u_macro lead 50.9 -> 50.9 ps with BUFx16f_ASAP7_75t_L and ICGx6p67DC_ASAP7_75t_R
   eco: SRAM clock u_tile_stats.tile_mem.u_macro lead 43.2 -> 49.7 ps with BUFx5_ASAP7_75t_L and ICGx5p33DC_ASAP7_75t_L

   SRAM                           registers     clock    lead  drivers
   cur_mem0.u_macro                   285.5     235.5    50.0       74
   ...
   u_tile_stats.tile_mem.u_macro      263.1     212.8    50.3       74

Every lead lies between 48.7 and 50.9 ps, against 40 to 60 ps.

2. Power
========

The power reports of the views give the figures in the following table for
one instance at TT, over the same bench windows as release 1.0.

===========  ===============  ===============  ==========  ==============
Run          Release 1.0      Run 019          Target      SRAM part
===========  ===============  ===============  ==========  ==============
idle         24.16 mW         2.62 mW          3.0 mW      1.03 mW
preview      34.49 mW         17.33 mW         20.0 mW     5.50 mW
workload     60.22 mW         56.70 mW         61.4 mW     19.20 mW
===========  ===============  ===============  ==========  ==============

The sign-off command's power figure on its own workload fell from 74.3 mW to
68.2 mW, against the target of 75.8 mW. The standard-cell ratios are 4.2% at
idle (limit 15%) and 31.5% at quarter load (limit 40%). The SRAM part is an
estimate on the SRAM's typical-only view.

3. Sign-off
===========

Every check passed but the record, which holds release 1.0's figures and
fails on the power drop, as it must for a change that moves a main figure.

.. code-block:: text

   PASS  goals        2 of 2 items passed, 0 s
   N/A   faults       no [[fault]] is listed for this run
   FAIL  record       22 of 23 items passed, 0 s
           fail power_mw: 68.201, recorded as 74.301 (within 1.49)
   SIGNOFF FAIL rideau_tnr (not signed off): 28 passed; failed: record; not applicable: frozen, antenna, rebuilt, levels, faults

The main figures are compared with release 1.0 in the following table.

==================================  ================  ================
Figure                              Run 016           Run 019
==================================  ================  ================
Setup slack, func, SS               +25.4 ps          +20.1 ps
Hold slack, FF                      +9.2 ps           +4.6 ps
Setup slack, shift, SS              +6,578 ps         +6,581 ps
Port skew, SS                       32.8 ps           17.1 ps
Clock skew                          55.4 ps           40.8 ps
Static IR drop, VDD                 0.83%             0.87%
Wire length                         316,081 um        314,192 um
Placed cells                        64,774            63,952
Synthesized cells                   55,890            55,674
Registers                           16,256            16,200
Mutants caught                      30 of 30          29 of 30
==================================  ================  ================

The worst hold endpoints are now scan inputs into the first flop of their
chain (+4.0 ps in shift, +5.3 ps in func), no longer the SRAM write data.
The closure report, on sign-off's extraction, gives the slack from the
registered ready to each SRAM gate's enable:

.. code-block:: text

   stall register to clock-gate enables at slow in func

   register           u_output_mux.stall$_SDFF_PP0_
   gates_reached      227 of 284
   worst_slack        238.7 ps
   worst_endpoint     u_cur_buffer.u_cg_spare.u_icg/ENA

   sram             gate                           stall_ps   worst_ps  clock_ps  worst_start
   cur_mem0.u_macro cur_mem0.u_cg_macro.u_icg         296.9      257.5     188.4  u_packet_decoder.state[0]$_SDFFE_PP0P_/QN
   cur_mem1.u_macro cur_mem1.u_cg_macro.u_icg         356.4      323.8     200.9  u_packet_decoder.state[0]$_SDFFE_PP0P_/QN
   ref_mem0.u_macro ref_mem0.u_cg_macro.u_icg         343.5      311.0     190.3  u_packet_decoder.state[0]$_SDFFE_PP0P_/QN
   ref_mem1.u_macro ref_mem1.u_cg_macro.u_icg         311.6      272.3     213.9  u_packet_decoder.state[0]$_SDFFE_PP0P_/QN
   ref_mem2.u_macro ref_mem2.u_cg_macro.u_icg         408.6      369.2     202.2  u_packet_decoder.state[0]$_SDFFE_PP0P_/QN
   ref_mem3.u_macro ref_mem3.u_cg_macro.u_icg         382.9      343.5     185.8  u_packet_decoder.state[0]$_SDFFE_PP0P_/QN
   ref_mem4.u_macro ref_mem4.u_cg_macro.u_icg         357.2      317.9     183.5  u_packet_decoder.state[0]$_SDFFE_PP0P_/QN
   u_tile_stats.tile_mem.u_macro u_tile_stats.tile_mem.u_cg_macro.u_icg       none      618.5     186.9  u_tile_stats.tile_mem.access_q$_SDFF_PP0_/QN

``tile_mem`` runs free of the step, so its gate has no path from the stall
register.

4. Own checks
=============

.. code-block:: text

   PASS utilization: 53.90% of the core after the scan swap
   PASS keep-out cells: 0 of 150320 instances inside the keep-out
   PASS keep-out layout: nothing on M1 to M5 inside the keep-out
   PASS keep-out abstract: nothing on M1 to M5 inside the keep-out
   PASS scan: 26 chains, 16200 flops, longest 624, as described in build/flow/views/rideau_tnr_scan.txt
   PASS reset-x: control outputs known in 406 cycles after reset, 170 transfers
   PASS gating: 99.61% of 16200 flops gated
   PASS slvt: 6.04% of 63952 cells
   PASS sram-clock: 1892 accesses, 1892 macro edges, idle 0, stalled 0, shift 0, 801 reads checked, 727 stall holds checked
   top_trial: router violations 0
   check_top: open nets 0

The scan check first stopped on the resized SRAM gates, which had no
simulation model; every clock gate of the kit now gets the bench's model
(commit c09a353). The SRAM wrapper's test fails, as it must, on a gate held
open and on a gate enabled by the unregistered access.

5. Not checked
==============

- The wrapper test runs without delays, so a late enable or a glitch on the
  gated clock is left to timing.
- It checks held data across stalled cycles only, not across steps without an
  access, which the specification does not require.
- It sees writes in shift only by reading back the words written before the
  shift, so a write in shift to a word never written would be missed.
- A capture cycle that clocks a macro is not simulated.
- Before the first reset, the access register of ``tile_mem``, which runs free
  of the step, is unknown, so its macro may take an edge then, as it did in
  release 1.0.
