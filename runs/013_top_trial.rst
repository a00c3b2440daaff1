===================================================================
Run 013: top-level trial, two blocks and a monitor in each keep-out
===================================================================

1. Run
======

``make top-trial THREADS=4`` places the two ``rideau_tnr`` instances that the
processor carries, puts a stand-in monitor into each keep-out and routes the
monitors and the engine clocks to top-level pins. It reads the kit's
technology LEF, the engine's abstract and typical Liberty model from the
hand-off views, the stand-in monitor abstract and the top netlist in
``tests/cases``, and nothing from the block's flow or ECO databases. The
layout script ``tests/top/top_trial.tcl`` runs in the layout tool, and
``tests/top/check_top.tcl`` then checks the routed DEF for overlaps, the
keep-out, the monitor supply and the connectivity of every signal net.
``make test-top-trial`` runs the same two scripts on three bad cases, each of
which must fail for its own reason.

The trial ran on the views of run 012 (flow of commit b3eefc0), whose
abstract is written with the keep-out cut out of every obstruction below M6
and the M6 to M9 shapes over it kept (commit be91691). It was run again in
the release build of run 014.

2. Floorplan
============

Both engines are placed at R0, side by side, with their origins at
(12.96, 12.96) um and (250.56, 12.96) um on a die of 475.2 x 168.48 um. The
step of 237.6 um is eleven pitches of the engine's M8/M9 mesh (21.6 um). The
mesh is offset 2.0 um from the engine's core, so the VSS straps of both
engines are centred at 17.12 um plus a whole number of pitches in x and y,
and one top-level mesh at the same pitch lands on both. Ten pitches would
leave a channel of 4.482 um for the 154 signals that meet there (52 outputs
on the east edge of ``u_tnr0`` and 102 inputs on the west edge of
``u_tnr1``), under two vertical tracks per signal on M3, M5 and M7 together.
Eleven pitches leave 26.082 um.

The engine origins are kept on a grid of 0.432 um in x and 4.32 um in y, the
least common multiples of the 0.054 um site, a pair of 0.27 um rows and the
0.048 um pitch of the M4 and M5 tracks, so that the engine's pins fall on the
top's tracks. The 12.96 um margin is three steps of that grid.

Each orientation of the engine is judged in the following table.

=================  =======  ==================================================
Orientation        Legal    Reason
=================  =======  ==================================================
R0                 yes      Chosen. Strap order and phase equal in both engines
MY                 yes      M9 order reversed (VDD at 10.358 um, VSS at
                            12.958 um, modulo 21.6 um), so one top mesh
                            cannot serve an R0 and an MY engine together
MX, R180           yes      M8 order reversed, and the keep-out and the
                            clock, reset and scan pins move to the other edge
R90 and mirrors    no       211.518 um is 783.4 rows of 0.27 um, and pins and
                            straps would run against their layers' direction
=================  =======  ==================================================

The engine is 528 rows high, an even number, so every orientation that keeps
the rows horizontal leaves the row pattern at its edges unchanged.

The monitor stand-in is a 15.12 x 15.12 um block with four signal pins and a
VDD/VSS pair on M3 at its north edge, and obstructions on M1 to M4 elsewhere.
Each monitor takes its engine's orientation. Its box is the keep-out
transformed by the engine's instance transform, entered 2.0 um from the
engine's sides and snapped to the grid. Its clearances to the keep-out edges
are given in the following table.

============  ======  ======  ======  ======
Monitor       West    South   East    North
============  ======  ======  ======  ======
u_monitor0    2.018   2.180   2.862   2.700
u_monitor1    2.018   2.180   2.862   2.700
============  ======  ======  ======  ======

The monitor's supply is the SoC's. Each of its supply pins is joined to its
own top-level pin on the north edge by a 0.234 um M3 strap drawn by the
script as a special wire, through the keep-out's open north edge. The
router leaves these straps alone. Monitor signals are routed by the router to
pins on the north edge over each monitor, and each engine clock to a pin on
the south edge under the engine's clock pin.

3. Router figures
=================

The router's figures for the ten signal nets are given in the following
table.

==========================  ==========================
Figure                      Result
==========================  ==========================
Signal nets routed          10 (8 monitor, 2 clock)
Global route wire length    154 um
Detailed route wire length  153 um, 20 vias
Router violations           0
Open nets                   0
Detailed route time         0.1 s (whole trial 1.5 s)
==========================  ==========================

The monitor routes leave each monitor by a V3 and V4 just below its north
edge and run north on M5 through the keep-out's open side, so they never
cross the engine's obstructions. The script also ran unchanged in OpenROAD
itself, with the same placement, no violation and 153 um of wire.

Lines from the trial and the check follow.

.. code-block:: text

   top_trial: u_monitor0 at (206.496, 137.700) to (221.616, 152.820) R0, keep-out of u_tnr0 (204.478, 135.520) to (224.478, 155.520)
   top_trial: u_monitor1 at (444.096, 137.700) to (459.216, 152.820) R0, keep-out of u_tnr1 (442.078, 135.520) to (462.078, 155.520)
   top_trial: detailed route took 0.1 s
   top_trial: router violations 0
   PASS overlap: u_tnr0 and u_monitor0 share no shape below M6
   PASS overlap: u_tnr1 and u_monitor1 share no shape below M6
   PASS supply: monitor0_vdd from u_monitor0/VDD to its top-level pin
   PASS connectivity: monitor0_reading joins 2 of 2 pins
   check_top: open nets 0
   check_top: signal wire length 153.2 um

4. Bloated abstract
===================

The old abstract obstructs every layer, M1 to M5 included, over the whole
outline of the engine. With it the monitors lie on the engine's obstructions,
their pins are covered on M3 and the router finds no way in. The bad abstract
is made from the view by ``tests/top/bloat_abstract.tcl``, which turns every
obstruction back into one rectangle over the whole outline. Made from the new
view, it is byte for byte the abstract of run 011.

.. code-block:: text

   top_trial: global route stopped: GRT-0116
   FAIL overlap: u_monitor0 lies on shapes of u_tnr0 on 11 layers (LVTN LVTP RVTN RVTP SLVTN SLVTP M1 M2 M3 M4 M5)
   FAIL overlap: u_monitor1 lies on shapes of u_tnr1 on 11 layers (LVTN LVTP RVTN RVTP SLVTN SLVTP M1 M2 M3 M4 M5)

The global router stopped with its congestion error, because the four
signal nets of each monitor must cross into the engine's obstructed area and
it counted no track across that edge. The two abstracts are compared in the
following table.

==========================  ====================  ====================
Figure                      Bloated abstract      Keep-out cut out
==========================  ====================  ====================
Monitor overlaps            2 of 2                0 of 2
Global route                stopped               10 nets, 154 um
Router violations           no count              0
Open nets                   not reached           0
==========================  ====================  ====================

The other two bad cases are edits of the routed DEF. Moving ``u_monitor1``
8 um west fails the keep-out and overlap checks. Cutting the route of
``monitor0_reading`` and the strap of ``monitor1_vss`` fails the connectivity
check (``monitor0_reading joins 1 of 2 pins``) and the supply check.

5. Not checked
==============

The trial has no timing at the top, so the engines' Liberty models are read
only to link the netlist. It builds no top-level power grid, so the claim that
one mesh at 21.6 um pitch lands on both engines rests on the strap positions
above and was not drawn. No DRC deck was run on a top-level GDS, and no GDS
was merged. The engine pins other than the clock are left open, so the
channel between the engines was not routed. The monitor is a stand-in of
15.12 um with six pins, and the SoC's own monitor abstract must be placed
again when it is known.
