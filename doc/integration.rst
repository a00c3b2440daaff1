==============================
Rideau-TNR integration notes
==============================

Rideau-TNR is a flat ASAP7 hard macro. The head of this repository builds
the 1.2 GHz grade (release 2.0), a macro of 219.078 x 147.96 um that runs
at 833 ps. Releases 1.0 to 1.2, the 1.0 GHz
grade, are built from their own commits (release notes). The processor holds
two instances of ``rideau_tnr``, one for each concurrent sensor stream, and
the instances share nothing.

Figures of the grade come from run 033, a full pass of its frozen RTL with
the spare flops on gated clocks, where a section names that run. The clean
rebuild of release 2.0 (run 036) repeated that layout byte for byte, and
its views are recorded in run 038. Every other figure is of release 1.1
from run 021 and is marked as such. ``python3 scripts/view_summary.py``
prints the figures of Sections 2, 3, 7 and 8 that come from the views and
the routed DEF, so that the tables can be refreshed from a later run.

1. Views
========

``make views`` writes the hand-off views of the block after the ECO stage to
``build/flow/views/``. They are listed in the following table.

.. list-table::
   :header-rows: 1
   :widths: 22 38 40

   * - View
     - File
     - Corner or mode
   * - Layout
     - ``rideau_tnr.gds``
     - any
   * - Abstract
     - ``rideau_tnr.lef``
     - any
   * - Netlist
     - ``rideau_tnr.v``
     - any
   * - Parasitics
     - ``rideau_tnr.spef``
     - one extraction, used at every corner
   * - Constraints
     - ``rideau_tnr_func.sdc``, ``rideau_tnr_shift.sdc``
     - ``func`` at 1.2 GHz, ``shift`` at 100 MHz
   * - Timing model
     - ``rideau_tnr_slow.lib``
     - SS, 0.63 V, 100 C
   * - Timing model
     - ``rideau_tnr_typ.lib``
     - TT, 0.70 V, 25 C
   * - Timing model
     - ``rideau_tnr_fast.lib``
     - FF, 0.77 V, 0 C
   * - Power reports
     - ``rideau_tnr_power_workload.rpt``, ``rideau_tnr_power_preview.rpt``,
       ``rideau_tnr_power_idle.rpt``
     - TT, from the workload, preview and idle bench runs
   * - Scan chains
     - ``rideau_tnr_scan.txt``
     - ``shift``
   * - Spare cells
     - ``rideau_tnr_spares.txt``
     - any

The voltages and temperatures are those that the Liberty files state. The
timing models were written from the functional constraints, derates included,
without the port drivers. The top's own drivers are therefore timed against
the models' pin capacitances. The SDC files tie the port budgets to a register
of the routed tree and need no helper script. Because the SRAM has a typical
view only, every arc that passes through an SRAM and the SRAM share of the
power reports are estimates.

``make view-ports`` times each corner's timing model alone in a wrapper
and the routed block with sign-off's extraction, both under the functional
constraints, and compares the worst setup and hold slack of every port. It
fails when one port's two slacks lie more than 16 ps apart or when a port
has a path one way only, and it is seen to fail on a model with one
clock-to-output arc made 20 ps late and on one with a port's arcs removed.
The largest differences on run 033's views are listed in the following
table. A positive difference means that the model is optimistic.

.. list-table::
   :header-rows: 1

   * - Ports
     - Setup, SS (ps)
     - Hold, SS (ps)
     - Hold, FF (ps)
   * - ``scan_in``
     - +1.8
     - +11.2
     - +7.4
   * - ``cur_valid``
     - -6.1
     - +5.4
     - +3.7
   * - ``out_ready``
     - -6.0
     - +4.9
     - +2.7
   * - every other group
     - within 3.5
     - within 3.7
     - within 3.6

The models lump each long ``scan_in`` net (up to 23 fF) into its pin
capacitance, which slows the top's driver more than the real wire does, so
they give the scan inputs up to 11 ps more hold margin than the block has.
The top must time the scan inputs' hold against the figure of Section 9.1,
not against the models. The models are written from the ECO stage's own
extraction, not sign-off's. Timed by hand against the ECO stage's
extraction on run 033's build, every group but ``scan_in`` agreed within
0.8 ps, so that extraction accounts for most of the other differences.

The hand-off views include three power reports at TT (0.70 V, 25 C), one for
each testbench run that the power ratios are taken from:
``rideau_tnr_power_workload.rpt`` (one quad every cycle),
``rideau_tnr_power_preview.rpt`` (one quad every fourth cycle) and
``rideau_tnr_power_idle.rpt`` (input idle). For one instance of the grade
(run 033) they give 72.73 mW, 22.06 mW and 3.12 mW, against 56.70 mW,
17.33 mW and 2.62 mW for release 1.1 at 1.0 GHz, and the SRAMs draw 1.03 mW
of the idle figure. Each SRAM is clocked only in a cycle in which it is read
or written, so at idle the SRAMs draw only their leakage, where the idle
block of release 1.0 drew 24.16 mW. Each report begins with its activity
source, that is the bench test and its time window in ns, together with the
share of the block's pins that took their activity from the dump and
the SHA-256 digests of the netlist and SPEF, which equal those of
``rideau_tnr.v`` and ``rideau_tnr.spef`` among the views. The power follows by
group (internal, switching, leakage and total) as the timing analysis reports
it. The SRAM macros have a typical view only, so the Macro group is an
estimate, as are the standard-cell figures to the extent of the SRAM pin
loads. A report is written only for a run that passed, with at least 95% of
the pins annotated from the dump.

2. Pins
=======

Every signal pin sits on an edge of the outline, on M4 on the west and east
edges and on M5 on the south edge. The north edge holds no pin. The pin groups
are listed in the following table, with their span measured along the edge
from the south-west corner in R0.

.. list-table::
   :header-rows: 1
   :widths: 30 12 10 30 18

   * - Ports
     - Edge
     - Layer
     - Span (um)
     - Count
   * - ``ref_*`` (reference stream)
     - west
     - M4
     - 33.996 to 59.868
     - 50
   * - ``cur_*`` (current stream)
     - west
     - M4
     - 87.324 to 114.780
     - 52
   * - ``rst_n``
     - south
     - M5
     - 155.964
     - 1
   * - ``scan_*``
     - south
     - M5
     - 156.492 to 211.404
     - 53
   * - ``clk``
     - south
     - M5
     - 170.748
     - 1
   * - ``out_*`` (output stream)
     - east
     - M4
     - 19.740 to 46.668
     - 52

The output pins end 77 um below the keep-out. The scan ports follow the chain
count of Section 9.2, one ``scan_in`` and one ``scan_out`` for each chain, so
their count and span change if the frozen RTL gives another count. The supply pins are given in
Section 8.

3. Clock
========

``clk`` is the only clock. The timing models carry the insertion delay of the
block's tree as a minimum and a maximum clock tree path from the ``clk`` pin.
The figures in the following table are the rising-edge values of those tables
at a clock slew of 20 ps at the pin. The mean arrival at the registers and the
port skew are the sign-off figures of the grade (run 033).

.. list-table::
   :header-rows: 1
   :widths: 16 21 21 21 21

   * - Corner
     - Min clock tree path (ps)
     - Max clock tree path (ps)
     - Mean arrival at the registers (ps)
     - Port skew (ps)
   * - SS
     - 233.1
     - 334.8
     - 298.9
     - 29.5
   * - TT
     - 171.5
     - 251.8
     - 221.0
     - 16.6
   * - FF
     - 136.1
     - 203.3
     - 176.7
     - 11.1

The minimum comes from the SRAM clock pins, which the tree clocks ahead of
the registers through each SRAM's own clock gate, and the maximum from the latest register. The top's tree must
treat each instance's ``clk`` pin as a sink with the mean arrival as its
insertion delay, because the port budgets of Section 4 count from that mean.
The pin is then reached earlier than the top's registers that exchange data
with the block, by 298.9 ps at SS, and both see the edge together.

3.1 SRAM clock lead
-------------------

Each SRAM's clock pin is reached ahead of the registers that drive its
address, data and enables, through a clock gate of its own beside the macro.
The lead is measured at SS against the median clock arrival of those
registers and must lie in 40 to 60 ps (specification, Section 9.1). The
lower edge keeps the macro's 50 ps hold at FF met, and the upper edge keeps
the setup margin of the SRAM gates' enables. The leads of the grade (run
033) are listed in the following table, from the ECO stage's clock report.

.. list-table::
   :header-rows: 1

   * - SRAM
     - Registers' median arrival, SS (ps)
     - Clock pin, SS (ps)
     - Lead, SS (ps)
     - Lead, FF (ps)
   * - ``cur_mem0``
     - 288.0
     - 239.4
     - 48.7
     - 33.5
   * - ``cur_mem1``
     - 290.3
     - 240.3
     - 50.0
     - 37.2
   * - ``ref_mem0``
     - 303.8
     - 253.6
     - 50.2
     - 27.4
   * - ``ref_mem1``
     - 306.8
     - 255.2
     - 51.6
     - 34.7
   * - ``ref_mem2``
     - 292.6
     - 243.9
     - 48.7
     - 32.2
   * - ``ref_mem3``
     - 300.7
     - 251.6
     - 49.1
     - 31.5
   * - ``ref_mem4``
     - 300.2
     - 252.1
     - 48.1
     - 37.6
   * - ``u_tile_stats.tile_mem``
     - 291.5
     - 242.8
     - 48.7
     - 30.8

The lead lies wholly inside the block and needs nothing from the top. It is
the reason for the minimum clock tree path of the timing models (Section 3),
which is an SRAM clock pin and not a register.

4. Port budgets
===============

The port budgets of the functional mode are listed in the following table.
An input delay is the latest arrival of a signal at the pin after the clock
edge, and an output delay is the time that the top needs after the pin before
its own capturing edge. Both count from the mean arrival of Section 3.

.. list-table::
   :header-rows: 1
   :widths: 50 25 25

   * - Ports
     - Input delay (ps)
     - Output delay (ps)
   * - ``cur_valid``, ``cur_data``, ``cur_packet``, ``cur_last``, and
       ``cur_ready`` out
     - 400
     - 450
   * - ``ref_valid``, ``ref_data``, and ``ref_ready`` out
     - 500
     - 450
   * - ``out_ready``, and ``out_valid``, ``out_data``, ``out_packet``,
       ``out_last`` out
     - 500
     - 450
   * - ``rst_n``, ``scan_en``, ``scan_in``, and ``scan_out`` out
     - 400
     - 450

In the ``shift`` mode every port has 3,000 ps each way at a period of 10 ns.
The minimum delays are 0 ps on every port in both modes. The block was closed
with a ``BUFx4_ASAP7_75t_R`` driving every input and a load of 10 fF on every
output. The clock reaches the registers next to the ports within the port
skew of Section 3 from the mean arrival, against a sign-off limit of 5% of
the period, 41.65 ps.

5. Streams
==========

The three streams follow the interface document. The upstream ISP stage and
the read DMA must keep to these rules.

- The reference stream of a stripe with the reference enabled carries exactly
  256 S quads of the previous output frame, in raster order. It starts with
  the stripe, and the block takes up to 515 of them before the first current
  quad.
- A reset of the block alone discards every accepted word. Before the first
  transfer after a reset, the upstream stage must restart at a packet boundary
  and the read DMA at the first quad of a stripe. The streams carry no position
  marker, so the block cannot realign them.
- A GAINS packet carries 256 gains. Gains and configuration take effect at the
  next STRIPE packet.
- The write DMA may wait for ``out_valid`` before it raises ``out_ready``.

6. Placement
============

6.1 Orientation
---------------

The rails do not restrict the orientation. The block's M1 and M2 rails put
VSS at every even multiple of 0.27 um from its lower edge, at its lowest rail
(2.16 um) and at its highest (141.48 um) alike, because the outline is 532
rows high. With its origin on a multiple of 0.54 um the block keeps the rail
order of the top's rows in every orientation.

The M9 supply pins decide. The top feeds the block through its own M9 straps
laid over the block's M9 pins (Section 8), and the pins of both instances must
fall on one pattern of the top's mesh. The pins come in pairs at a pitch of
21.6 um, with VSS at 4.16 um and VDD at 6.76 um from the west edge. The VSS
centre is the power grid's strap offset of 2.0 um from the core edge at
2.16 um. A mirror about the vertical axis turns each pair into VDD then VSS and would put
VDD pins under VSS straps of the top's mesh. MX reverses the M8 pairs in the
same way, which does no harm because the top keeps its M8 outside the outline.
The four orientations are listed in the following table.

.. list-table::
   :header-rows: 1
   :widths: 11 11 14 22 20 12 10

   * - Orientation
     - On the mesh of an R0 instance
     - Keep-out corner
     - Current and reference pins
     - Output pins
     - Clock, reset and scan pins
     - M9 pair from the west
   * - R0
     - yes
     - north-east
     - west, current above reference
     - east, below the keep-out
     - south
     - VSS, VDD
   * - MX
     - yes
     - south-east
     - west, current below reference
     - east, above the keep-out
     - north
     - VSS, VDD
   * - MY
     - no
     - north-west
     - east, current above reference
     - west, below the keep-out
     - south
     - VDD, VSS
   * - R180
     - no
     - south-west
     - east, current below reference
     - west, above the keep-out
     - north
     - VDD, VSS

An instance is placed so that a VSS strap centre of the top's M9 mesh lies
4.16 um east of its west edge. An MY or R180 instance can be placed too, but
only on a mesh of its own phase.

6.2 Spacing
-----------

Two instances side by side keep one M9 mesh when their origins differ by a
multiple of 21.6 um. The grade's outline is 219.078 um wide, and the gap
between them must therefore be 18.522 um plus a multiple of 21.6 um. A gap
of 18.522 um is recommended, which keeps the origins 237.6 um apart as in
release 1.1. It holds one VDD and VSS pair of the top's M9 mesh over the
rows of the gap, which supplies the top's own cells there. The gap carries the
wiring of the 52 pins on the east edge of one instance, of the 102 stream pins
on the west edge of the other, and of the first instance's monitor, which
can leave the keep-out through its east edge.

The top-level trial (``make top-trial``, run 038 on release 2.0's views)
placed the two instances at R0 with origins 237.6 um apart, which is the
recommended gap, put a stand-in monitor of 15.12 x 15.12 um in each
keep-out and routed the monitors' signals north through the keep-outs' open
edges on M5, from the views alone. It ended with no router violation and no
open net. It routes the monitors alone and has no timing, power grid or DRC
at the top.

7. Keep-out
===========

The keep-out is the box from x 193.786 to 213.786 um and y 123.64 to
143.64 um in the block's own coordinates (R0). No cell, pin, obstruction or
wire of the block lies in it on M1 to M5, and the abstract leaves it open on
every layer below M6, the implant layers included. ``make check-keepout``
reads the routed DEF, with the cells' own shapes, and the abstract, and fails
on any shape on M1 to M5 inside the box. Over the keep-out the abstract keeps
the block's M6 to M9 shapes as obstructions, and its M8 and M9 pins.

The block's supply straps cross the keep-out on M6 to M9. They are listed in
the following table, read from the routed DEF.

.. list-table::
   :header-rows: 1
   :widths: 10 10 16 14 50

   * - Layer
     - Net
     - Direction
     - Width (um)
     - Centres (um)
   * - M6
     - VDD
     - horizontal
     - 0.288
     - y 127.257, 132.657, 138.057
   * - M6
     - VSS
     - horizontal
     - 0.288
     - y 126.873, 132.273, 137.673
   * - M7
     - VDD
     - vertical
     - 0.544
     - x 198.36, 209.16
   * - M7
     - VSS
     - vertical
     - 0.544
     - x 197.56, 208.36
   * - M8
     - VDD
     - horizontal
     - 1.6
     - y 136.36
   * - M8
     - VSS
     - horizontal
     - 1.6
     - y 133.76
   * - M9
     - VDD
     - vertical
     - 1.6
     - x 201.16
   * - M9
     - VSS
     - vertical
     - 1.6
     - x 198.56

The straps are joined over the keep-out by 12 vias between M6 and M7, 4
between M7 and M8 and 2 between M8 and M9, all above M5. No signal wire of
the block crosses the keep-out on any layer.

The monitor is supplied from the SoC's own grid, not from the block. The
top-level owner routes the monitor's signals and supply on M1 to M5 through
the keep-out's north and east edges, which are open. The block offers no pin
to the monitor, and nothing of the monitor may rise to M6, where it would
meet the block's straps.

8. Supply
=========

``VDD`` and ``VSS`` are pins on M8 and M9 only, as listed in the following
table. Signals use M1 to M7.

.. list-table::
   :header-rows: 1
   :widths: 9 9 14 10 11 11 18 18

   * - Net
     - Layer
     - Direction
     - Straps
     - Width (um)
     - Pitch (um)
     - First centre (um)
     - Extent (um)
   * - VDD
     - M9
     - vertical
     - 10
     - 1.6
     - 21.6
     - x 6.76
     - y 2.151 to 141.489
   * - VSS
     - M9
     - vertical
     - 10
     - 1.6
     - 21.6
     - x 4.16
     - y 2.151 to 141.489
   * - VDD
     - M8
     - horizontal
     - 7
     - 1.6
     - 21.6
     - y 6.76
     - x 2.16 to 211.626
   * - VSS
     - M8
     - horizontal
     - 7
     - 1.6
     - 21.6
     - y 4.16
     - x 2.16 to 211.626

The top feeds the block on the M9 pins and keeps its own M8 outside the
outline. The static drop inside the grade's block (run 033) is 0.87%
(6.05 mV) on VDD and 0.76% (5.30 mV) on VSS, with ideal supplies at the 10
M9 pin shapes of each net, at TT, 0.70 V, with the 81.7 mW of the workload
bench run and at least the 2.5 mW that the specification sets for each SRAM.
Of the 3% limit per rail, the top's grid therefore has 2.13% on VDD and
2.24% on VSS, measured to the M9 pin shapes. The SRAM power is an
estimate, since its view is typical only.

9. Reset and test
=================

In the functional mode ``clk`` runs at 1.2 GHz in the grade (1.0 GHz in
releases 1.0 to 1.2) with ``scan_en`` low. In scan shift it runs at 100 MHz
with ``scan_en`` high. ``rst_n`` is synchronous and is sampled directly by 13
reset registers, one beside each unit, so it needs no synchronizer in the
block. The source of ``rst_n`` must be synchronous to ``clk``.

Each SRAM is clocked through a gate of its own, only in a cycle in which it is
read or written. The SRAMs are on no chain. In scan shift their gates are
closed, so they take no clock edge, nothing is written, and their contents are
those from before the shift. In a capture cycle ``scan_en`` is low, and an SRAM
whose captured access register is set is clocked as in function, so it may be
written at the captured address. The pattern tool must therefore treat the
SRAMs' outputs as unknown until they have been read in capture, and their
contents as unknown after a capture.


9.1 Scan enable and scan inputs
-------------------------------

``scan_en`` must be settled before the first functional capture edge after a
shift. The layout flow times the paths from ``scan_en`` into the clock gates'
enables and the flops' scan selects with 9 functional cycles (7.497 ns at
833 ps, from a 400 ps input delay), as the specification gives in Section
7.2. The top must therefore change ``scan_en`` at least 9 cycles of ``clk``
before the first functional edge that is to capture. One period of the
shift clock (10 ns) is longer than that. The sign-off constraints hold
``scan_en`` constant in each mode, so this settling time is an assumption of
the flow that the sign-off timing does not check.

The functional mode's hold margin is smallest at a scan input: +3.5 ps at FF
from ``scan_in[14]`` into the first flop of its chain (run 033). It assumes a
minimum input delay of 0 ps after the mean clock arrival of Section 3, as on
every port, and 8 ps of hold uncertainty. A top whose scan inputs can
change earlier than the clock edge at the block's registers must add delay
on them. The shift mode's hold margin at FF is the same +3.5 ps, on the
same path.

9.2 Scan chains
---------------

Every flop is a mux-scan flop. The flops are stitched into NC chains, chain
``i`` running from ``scan_in[i]`` to ``scan_out[i]``, and shift at 100 MHz
with ``scan_en`` high. NC is set at the RTL freeze from the flop count, with
10% room on chains of at most 700 flops (specification, Section 6.1). The
grade's frozen RTL has 18,651 flops in 30 chains, 9 of 621 flops and 21 of
622 (run 033), with ``scan_in[29:0]`` and ``scan_out[29:0]`` on the south
edge (Section 2). The spare flops of Section 11 are on no chain until a
change puts one to use. The scan flop has only an inverted output, and
timing repair may place inverters on the scan path. The inversions of each
chain are therefore given with its order.

The chains are delivered with the views in ``rideau_tnr_scan.txt``. It is
written from the same netlist as ``rideau_tnr.v``, whose path and SHA-256
digest it names in its opening comments. The test pattern tool takes the chain
order, lengths and inversions from this file. It is plain text with one record
to a line, and lines that start with ``#`` are comments. Each chain opens with
a chain line, followed by one line for each of its flops in shift order from
``scan_in`` to ``scan_out``. The fields of both lines are separated by spaces
and are listed in the following table.

.. list-table::
   :header-rows: 1

   * - Field
     - Chain line
     - Flop line
   * - 1
     - the word ``chain``
     - position in the chain, 1 next to ``scan_in``
   * - 2
     - chain index, 0 to NC - 1
     - instance name, as in the netlist without the Verilog escape
   * - 3
     - scan input port (``scan_in[2]``)
     - scan data input pin (``SI``)
   * - 4
     - scan output port (``scan_out[2]``)
     - output pin on the chain (``QN``)
   * - 5
     - length in flops
     - inversions from ``scan_in`` to the flop's scan input, modulo 2
   * - 6
     - parity, the inversions from ``scan_in`` to ``scan_out``, modulo 2
     -

A bit shifted into ``scan_in`` leaves ``scan_out`` after as many clocks as the
chain has flops, inverted when the parity is 1. A flop loads the shifted bit
inverted when its inversion field is 1. A value captured in a flop reaches
``scan_out`` inverted when its inversion field differs from the chain's parity.

``make check-scan`` tests the file against the netlist. It traces each chain
in the netlist and requires the same flops, pins and inversions in the same
order. It then shifts 1,024 random cycles through all chains at once in the
simulator and requires each ``scan_out`` to repeat its ``scan_in``, delayed by
the stated length and inverted when the stated parity is 1.

10. Release 1.2
===============

Release 1.2 sends the stripe number in bits [31:16] of every STATS header:
the number of STATS packets that the block has sent since the end of the
last reset, modulo 65,536, so the first packet after a reset carries 0
(interface, Section 4.5). Releases up to 1.1 send zero in these bits.
Software can match each statistics packet to its stripe by the number and
see a lost packet as a gap. A reset of the block restarts the count, so the
driver must restart its own count with the reset. Nothing else changes at the
ports, and the streams, flow control and packet lengths are as in release
1.1. The 1.2 GHz grade carries the stripe number in its own RTL.

The change was made as an ECO on release 1.1's routed block. Every cell of
release 1.1 keeps its place, and 99 cells were added beside the STATS buffer
(specification, Section 11). At release 1.2's commit its views are written by
``make views-eco1`` to ``build/flow/eco1/views/``, with the same names as
those of Section 1. They differ from release 1.1's as the following table
gives, from the views of run 025.

.. list-table::
   :header-rows: 1
   :widths: 28 72

   * - View
     - Change from release 1.1
   * - ``rideau_tnr.lef``
     - none: the outline, the pins and the obstructions are the same
   * - ``rideau_tnr.gds``, ``rideau_tnr.v``, ``rideau_tnr.spef``
     - 99 more cells (16 scan flops, one clock gate, the incrementer and the
       header logic, and one hold buffer), 64,051 placed cells
   * - ``rideau_tnr_slow.lib``, ``_typ.lib``, ``_fast.lib``
     - rewritten from the new layout. The pin tables of Sections 2 to 4, the
       insertion delays and the port budgets that ``scripts/view_summary.py``
       prints are the same to the digit
   * - ``rideau_tnr_scan.txt``
     - chain 2 holds 639 flops, the 16 new ones among them between two flops
       of release 1.1, and every chain keeps its ``scan_out`` register. The
       longest chain was 624 flops
   * - ``rideau_tnr_power_*.rpt``
     - 56.70 mW at full load, 17.33 mW at preview and 2.62 mW at idle, as in
       release 1.1 to within 0.01 mW

The keep-out is clear on M1 to M5 in the new layout and its abstract, and the
top-level trial of Section 6.2 passed on the views of release 1.2.

11. Spare cells
===============

Groups of spare cells are spread over the core, so that a later functional
change can be made in the metal layers alone. Each group lies in one row and
holds four inverters, two NAND and two NOR gates, two AO22 gates (a
multiplexer with one inverter on its select), two buffers, one scan flop and
the tie cell that holds every input low. Every output is open. The flop's
clock pin is on the gated clock of the flops nearest it, so a change can use
it without a new clock wire, and its scan pins are tied low, so it is on no chain and not in the
scan description. The layout of the grade's frozen RTL (run 033) holds the
cells in the following table, 112.3 um2 in all, 1.01% of the other standard
cells.

.. list-table::
   :header-rows: 1
   :widths: 34 14 52

   * - Cell
     - Count
     - Instances
   * - ``INVx2_ASAP7_75t_L``
     - 308
     - ``spare_C_R_inverter_0`` to ``_3``
   * - ``NAND2x1_ASAP7_75t_L``
     - 154
     - ``spare_C_R_nand_0``, ``_1``
   * - ``NOR2x1_ASAP7_75t_L``
     - 154
     - ``spare_C_R_nor_0``, ``_1``
   * - ``AO22x1_ASAP7_75t_L``
     - 154
     - ``spare_C_R_mux_0``, ``_1``
   * - ``BUFx4_ASAP7_75t_L``
     - 154
     - ``spare_C_R_buffer_0``, ``_1``
   * - ``SDFHx1_ASAP7_75t_L``
     - 77
     - ``spare_C_R_flop_0``
   * - ``TIELOx1_ASAP7_75t_L``
     - 77
     - ``spare_C_R_tie_0``, driving the net ``spare_C_R_low``

C and R are the column and row of the group's region in a grid of 11 x 7
regions over the core, each about 19.5 x 20.5 um, counted from the
south-west corner. Every region holds one group near its centre, except the
regions that the SRAM pairs cover, whose groups lie in the nearest channel,
so that a region holds at most two groups. ``rideau_tnr_spares.txt`` among the views
lists every spare cell with its group, master and place.

A change in metal that uses spare cells connects their inputs to its own
logic and their outputs to their loads. A used flop joins a scan chain ahead
of the chain's last flop, and ``rideau_tnr_scan.txt`` lists it in its place
with its inversion. ``rideau_tnr_spares.txt`` then lists only the spares that
remain tied, and a comment in its opening lines gives the number left out.

12. Release 2.1
===============

Release 2.1 adds ``filter_bypass``, bit [15] of the STRIPE word (interface,
Section 4.4). With the reference enabled and the bit set, a stripe reads its
reference and sends the statistics of a filtered stripe, but its output
quads are the current quads unchanged. Camera software can use it to send a
frame unfiltered at a scene cut while the motion statistics go on. Software
written for release 2.0 must keep the bit at zero to keep that release's
output. Nothing else changes at the ports, and the streams, flow control,
packet lengths and latencies are release 2.0's.

The change is made in metal on release 2.0's layout (specification, Section
13). Every cell keeps its master and place, so the masks below the first
metal are release 2.0's, and only M1 to M7 and V1 to V6 change. The spare
cells used and left are given in the following table.

.. list-table::
   :header-rows: 1
   :widths: 34 10 10 46

   * - Cell
     - Used
     - Left
     - Used instances
   * - ``INVx2_ASAP7_75t_L``
     - 4
     - 304
     - ``spare_2_4_inverter_0`` to ``_2``, ``spare_7_2_inverter_1``
   * - ``NAND2x1_ASAP7_75t_L``
     - 1
     - 153
     - ``spare_7_2_nand_0``
   * - ``NOR2x1_ASAP7_75t_L``
     - 1
     - 153
     - ``spare_2_4_nor_1``
   * - ``AO22x1_ASAP7_75t_L``
     - 1
     - 153
     - ``spare_2_4_mux_1``
   * - ``BUFx4_ASAP7_75t_L``
     - 3
     - 151
     - ``spare_5_3_buffer_1``, ``spare_7_2_buffer_0``, ``spare_8_2_buffer_0``
   * - ``SDFHx1_ASAP7_75t_L``
     - 1
     - 76
     - ``spare_2_4_flop_0``
   * - ``TIELOx1_ASAP7_75t_L``
     - 0
     - 77
     - none; each still ties its group's cells that are left

Every group keeps its tie cell, and groups 2_4, 5_3, 7_2 and 8_2 keep their
other cells for a later change. ``rideau_tnr_spares.txt`` of release 2.1
lists the 1,067 cells left.

At the head, ``make views-eco2`` writes release 2.1's views to
``build/flow/eco2/views/``, with the names of Section 1. They differ from
release 2.0's as the following table gives.

.. list-table::
   :header-rows: 1
   :widths: 28 72

   * - View
     - Change from release 2.0
   * - ``rideau_tnr.lef``
     - none in the outline and the pins (``make check-lef-pins``)
   * - ``rideau_tnr.gds``
     - M1 to M7 and V1 to V6 only (``make check-gds-layers``)
   * - ``rideau_tnr.v``, ``rideau_tnr.spef``
     - 11 spare cells connected, 25 nets rerouted, 11 of them new; the
       same 71,438 placed cells
   * - ``rideau_tnr_slow.lib``, ``_typ.lib``, ``_fast.lib``
     - rewritten from the new layout. The pin tables of Sections 2 to 4, the
       insertion delays and the port budgets that ``scripts/view_summary.py``
       prints are the same to the digit
   * - ``rideau_tnr_scan.txt``
     - chain 21 holds 622 flops, ``spare_2_4_flop_0`` at position 527 among
       them, and every chain keeps its ``scan_out`` register. The longest
       chain stays at 622 flops
   * - ``rideau_tnr_spares.txt``
     - the 1,067 spare cells left
   * - ``rideau_tnr_power_*.rpt``
     - 72.73 mW at full load, 22.07 mW at preview and 3.12 mW at idle
