=================================================
Run 012: SRAM clock lead trimmed in the ECO stage
=================================================

Run 011 met every sign-off check, but its SRAM clock leads were set only
when the tree was built, on estimated wires and before timing repair and
routing. The clock tree hook reported 37.8 to 57.4 ps there, and
``ref_mem0`` lay 2.2 ps under the 40 to 60 ps of the specification
(Section 7). Timed on the routed and extracted block of run 011, the leads
were different again, 46.7 to 65.0 ps, with ``ref_mem1`` and ``ref_mem2`` over
the window.

The build of this run (folder ``r012``) was made with ``make final eco
THREADS=6`` from the flow of commit b3eefc0, followed by ``make views``, the
keep-out check, the closure report and the top-level trial (run 013), and
``signoff run --only slack,electrical,clocks`` on its layout. The full
sign-off of the same flow is run 014.

1. A second tuning pass at the tree
===================================

The first attempt measured every lead again after all eight SRAM buffers had
been connected and legalized, and tuned the ones that had left the 45 to
55 ps window, up to three more times. It did not converge. Each buffer
loads a tree net on which other registers and taps were measured, so each
pass moved the arrivals that the others had been tuned on. After four passes
one lead had fallen to 9.3 ps and timing repair added 45 hold buffers on the
SRAM inputs instead of 19. That change was dropped and never committed.

.. code-block:: text

   cts_finish: pass 0 tuned 8 SRAM clock taps
   cts_finish: pass 1 tuned 5 SRAM clock taps
   cts_finish: pass 2 tuned 6 SRAM clock taps
   cts_finish: pass 3 tuned 4 SRAM clock taps
   cur_mem1.u_macro                   292.2     282.9     9.3       96
   Buffers on SRAM inputs: 38 before repair, 83 after, 45 added for hold at fast

2. Trim on the extracted block
==============================

The lead is now set where it is measured. The tree hook chooses each tap as
before, and the ECO stage sizes each SRAM's clock buffer again (BUFx2 to
BUFx24, LVT or RVT) on the routed block with the flow's extraction, towards
the target of 50 ps. Seven buffers changed size, and their nets were routed
again with the ECO stage's other changes.

.. code-block:: text

   eco: SRAM clock ref_mem1.u_macro lead 63.1 -> 49.4 ps with BUFx12_ASAP7_75t_R
   eco: SRAM clock ref_mem2.u_macro lead 64.6 -> 48.9 ps with BUFx3_ASAP7_75t_L
   eco: 7 cells added or resized
   eco: 11 nets rerouted

The clock report of the ECO stage, after extraction of the changed block,
gives the following leads, at SS, in ps.

===============================  ==============  ==============
SRAM                             Run 011 routed  Run 012 routed
===============================  ==============  ==============
``cur_mem0``                     49.2            50.0
``cur_mem1``                     50.8            51.3
``ref_mem0``                     57.0            53.8
``ref_mem1``                     65.0            52.7
``ref_mem2``                     64.6            49.7
``ref_mem3``                     59.6            48.4
``ref_mem4``                     46.7            45.4
``tile_mem``                     49.8            50.1
===============================  ==============  ==============

3. Global route overflow
========================

Runs 009 to 011 recorded an overflow of 7 tracks. The flow's log gives it
after the router's first routes, before the extra iterations that it runs to
remove congestion. The final congestion report of the same step has no
overflow on any layer, and detailed routing ended with no violation.

.. code-block:: text

   [INFO GRT-9038] Overflow: 7 tracks on 7 gcell edges, 0 edges short of tracks.
   [INFO GRT-0101] Running extra iterations to remove congestion.
   M2              518719         56437           10.88%             0 /  0 /  0
   Total          3665901        557696           15.21%             0 /  0 /  0
   [INFO GRT-9011] Tightest area (110.6, 136.8) (112.9, 139.1) um: 85% of what detailed routing can fill; 0.0% of the die is above 100%.

``build/.../congestion.rpt`` (``scripts/congestion_report.tcl``) routes the
tree's database again with the flow's layer settings and no extra
iterations, and lists every overflowing edge. All of them are on M2, each one
track over capacity, at five gcells spread over the die, at (175.0, 16.0),
(126.5, 61.0), (189.8, 81.5), (120.8, 88.4) and (79.8, 91.8) um, and each
edge carries a clock tree net among its four to nine nets. The overflow is
scattered and one track deep, with M3 and M4 under 22% used, and the flow's
extra iterations cleared it, as its final congestion report shows. It is
not a hot spot of the floorplan.

4. Figures
==========

The figures of the two layouts are compared in the following table. The
sign-off figures of run 012 come from the partial run (slack, electrical and
clocks).

===============================  ==============  ==============
Figure                           Run 011         Run 012
===============================  ==============  ==============
Setup slack, func, SS            +25.0 ps        +25.4 ps
Hold slack, FF                   +8.4 ps         +9.2 ps
Flow setup, ECO report           +17.9 ps        +18.7 ps
Flow hold, ECO report            +9.8 ps         +9.9 ps
SRAM clock lead, routed          46.7 to 65.0    45.4 to 53.8
Slew, capacitance                met             met
Clock checks                     10 of 10        10 of 10
===============================  ==============  ==============

The closure report on sign-off's extraction of this layout lists the same
worst setup endpoint as sign-off (+25.1 ps, ``u_noise_ref``) and a worst hold
of +9.1 ps into ``ref_mem3``'s write data. The registered downstream ready
reaches 220 of the 276 clock-gate enables, with +240.3 ps at worst.

Not run here: the rest of the sign-off command, which run 014 ran on the same
flow from a clean checkout.
