==============================
Rideau-TNR integration notes
==============================

Rideau-TNR is a flat ASAP7 hard macro. The head of this repository builds
release 3.0, the 1.2 GHz grade with release 2.1's function in release 1.x's
outline: a macro of 211.518 x 142.56 um that runs at 833 ps, with the
monitor keep-out and every functional pin where releases 1.1 and 1.2 have
them. Releases 2.0 and 2.1 (219.078 x 147.96 um, commits 3c73b06 and
288de42) and releases 1.0 to 1.2, the 1.0 GHz grade, are built from their
own commits (release notes, Section 9). The processor holds two instances
of ``rideau_tnr``, one for each concurrent sensor stream, and the instances
share nothing.

The figures of release 3.0 come from run 044, its build from scratch at
``THREADS=8``, with the views and the block checks of that build and the
sign-off command's run with the record on it. Figures of other releases are
marked with the release and the run. ``python3 scripts/view_summary.py``
prints the figures of Sections 2, 3, 7 and 8 that come from the views and
the routed DEF, so that the tables can be refreshed from a later run.
Section 13 sets release 3.0 against the release 1.x instance that it
replaces.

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
     - ``func`` at 1.2 GHz (833 ps), ``shift`` at 100 MHz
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
On run 044's views it passed, with 9.5 ps as the widest difference of any
one port (a scan input at SS). The differences of each group's worst slack
are listed in the following table. A positive difference means that the
model is optimistic.

.. list-table::
   :header-rows: 1

   * - Ports
     - Setup, SS (ps)
     - Hold, SS (ps)
     - Hold, FF (ps)
   * - ``cur_data``
     - -5.9
     - +3.0
     - +3.2
   * - ``cur_valid``
     - -7.6
     - +5.2
     - +4.1
   * - ``cur_ready``
     - +1.7
     - -2.8
     - -2.1
   * - ``ref_data``
     - -4.6
     - +4.4
     - +3.0
   * - ``ref_valid``
     - -4.0
     - +5.1
     - +3.2
   * - ``ref_ready``
     - +1.4
     - -2.4
     - -2.0
   * - ``out_data``
     - -2.0
     - -0.5
     - -1.0
   * - ``out_valid``
     - -0.5
     - -0.1
     - -0.7
   * - ``out_ready``
     - -2.5
     - +3.1
     - +1.2
   * - ``rst_n``
     - -4.8
     - +5.4
     - +2.8
   * - ``scan_in``
     - -1.8
     - +7.0
     - +4.4
   * - ``scan_out``
     - +0.4
     - -1.2
     - -1.5

The models lump each long ``scan_in`` net (up to 16.7 fF at SS) into its
pin capacitance, which slows the top's driver more than the real wire does,
so they give a scan input up to 9.0 ps more hold margin than the block has
at SS and 6.8 ps at FF (``scan_in[13]``). The top must time the scan
inputs' hold against the figure of Section 9.1, not against the models.
The models are written from the ECO stage's own extraction, not sign-off's.
Timed against the ECO stage's extraction in the same way, every group but
``scan_in`` agreed within 0.6 ps at every corner, so that extraction
accounts for most of the other differences.

The hand-off views include three power reports at TT (0.70 V, 25 C), one for
each testbench run that the power ratios are taken from:
``rideau_tnr_power_workload.rpt`` (one quad every cycle),
``rideau_tnr_power_preview.rpt`` (one quad every fourth cycle) and
``rideau_tnr_power_idle.rpt`` (input idle). For one instance of release 3.0
(run 044) they give 72.57 mW, 22.04 mW and 3.17 mW, of which the SRAMs
draw 22.83 mW, 6.40 mW and 1.03 mW. Release 2.1's views gave 72.73 mW,
22.07 mW and 3.12 mW (run 041), and release 1.1's 56.70 mW, 17.33 mW and
2.62 mW at 1.0 GHz (run 021). Each SRAM is clocked only in a cycle in which
it is read or written, so at idle the SRAMs draw only their leakage, where
the idle block of release 1.0 drew 24.16 mW. Each report begins with its
activity source, that is the bench test and its time window in ns, together
with the share of the block's pins that took their activity from the dump
and the SHA-256 digests of the netlist and SPEF, which equal those of
``rideau_tnr.v`` and ``rideau_tnr.spef`` among the views. The power follows
by group (internal, switching, leakage and total) as the timing analysis
reports it. The SRAM macros have a typical view only, so the Macro group is
an estimate, as are the standard-cell figures to the extent of the SRAM pin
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
     - 36.108 to 61.980
     - 50
   * - ``cur_*`` (current stream)
     - west
     - M4
     - 87.324 to 114.252
     - 52
   * - ``scan_*``
     - south
     - M5
     - 154.380 to 209.292
     - 61
   * - ``rst_n``
     - south
     - M5
     - 158.076
     - 1
   * - ``clk``
     - south
     - M5
     - 169.164
     - 1
   * - ``out_*`` (output stream)
     - east
     - M4
     - 25.548 to 52.476
     - 52

Every functional pin lies at the place and on the layer that it has in
releases 1.1 and 1.2 (Section 13.1). The output pins end 70 um below the
keep-out. The scan ports follow the chain count of Section 9.2, one
``scan_in`` and one ``scan_out`` for each chain, with ``scan_en`` among
them, and Section 13.2 gives each chain's pins. The supply pins are given
in Section 8.

3. Clock
========

``clk`` is the only clock. The timing models carry the insertion delay of the
block's tree as a minimum and a maximum clock tree path from the ``clk`` pin.
The figures in the following table are the rising-edge values of those tables
at a clock slew of 20 ps at the pin. The mean arrival at the registers and the
port skew are the sign-off figures of release 3.0 (run 044).

.. list-table::
   :header-rows: 1
   :widths: 16 21 21 21 21

   * - Corner
     - Min clock tree path (ps)
     - Max clock tree path (ps)
     - Mean arrival at the registers (ps)
     - Port skew (ps)
   * - SS
     - 237.7
     - 322.4
     - 303.8
     - 14.1
   * - TT
     - 170.9
     - 237.8
     - 224.0
     - 10.8
   * - FF
     - 133.6
     - 191.8
     - 179.1
     - 9.7

The minimum comes from the SRAM clock pins, which the tree clocks ahead of
the registers through each SRAM's own clock gate, and the maximum from the
latest register. The top's tree must treat each instance's ``clk`` pin as a
sink with the mean arrival as its insertion delay, because the port budgets
of Section 4 count from that mean. The pin is then reached earlier than the
top's registers that exchange data with the block, by 303.8 ps at SS, and
both see the edge together.

3.1 SRAM clock lead
-------------------

Each SRAM's clock pin is reached ahead of the registers that drive its
address, data and enables, through a clock gate of its own beside the macro.
The lead is measured at SS against the median clock arrival of those
registers and must lie in 40 to 60 ps (specification, Section 9.1). The
lower edge keeps the macro's 50 ps hold at FF met, and the upper edge keeps
the setup margin of the SRAM gates' enables. The leads of release 3.0 (run
044) are listed in the following table, from the ECO stage's clock report.

.. list-table::
   :header-rows: 1

   * - SRAM
     - Registers' median arrival, SS (ps)
     - Clock pin, SS (ps)
     - Lead, SS (ps)
     - Lead, FF (ps)
   * - ``cur_mem0``
     - 299.1
     - 245.6
     - 53.5
     - 38.6
   * - ``cur_mem1``
     - 307.2
     - 260.3
     - 46.9
     - 29.1
   * - ``ref_mem0``
     - 304.9
     - 254.7
     - 50.2
     - 27.1
   * - ``ref_mem1``
     - 308.4
     - 259.7
     - 48.7
     - 33.6
   * - ``ref_mem2``
     - 301.9
     - 252.9
     - 48.9
     - 29.1
   * - ``ref_mem3``
     - 297.6
     - 247.8
     - 49.8
     - 34.9
   * - ``ref_mem4``
     - 298.8
     - 248.9
     - 49.8
     - 31.0
   * - ``u_tile_stats.tile_mem``
     - 293.7
     - 243.5
     - 50.2
     - 39.2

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
  256 S quads of the previous output frame, in raster order. Its first 515
  quads go into the stripe before the first current quad. The input buffer
  takes up to 3 quads ahead of that, so up to 518 are taken before the first
  current quad, and up to 3 can be taken before the stripe's STRIPE packet
  (interface, Section 3).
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
(2.16 um) and at its highest (140.40 um) alike, because the outline is 528
rows high. With its origin on a multiple of 0.54 um the block keeps the rail
order of the top's rows in every orientation.

The M9 supply pins decide. The top feeds the block through its own M9 straps
laid over the block's M9 pins (Section 8), and the pins of both instances must
fall on one pattern of the top's mesh. The pins come in pairs at a pitch of
21.6 um, with VSS at 4.16 um and VDD at 6.76 um from the west edge. The VSS
centre is the power grid's strap offset of 2.0 um from the core edge at
2.16 um. A mirror about the vertical axis turns each pair into VDD then VSS
and would put VDD pins under VSS straps of the top's mesh. MX reverses the M8
pairs in the same way, which does no harm because the top keeps its M8
outside the outline. The four orientations are listed in the following
table.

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
multiple of 21.6 um. The outline is 211.518 um wide, and the gap between
them must therefore be 4.482 um plus a multiple of 21.6 um. A gap of 26.082
um is recommended, which keeps the origins 237.6 um apart as in releases
1.x and 2.x. It holds one VDD and VSS pair of the top's M9 mesh over the
rows of the gap, which supplies the top's own cells there. The gap carries
the wiring of the 52 pins on the east edge of one instance, of the 102
stream pins on the west edge of the other, and of the first instance's
monitor, which can leave the keep-out through its east edge. A gap of 4.482
um keeps the pitch but holds no strap of the top's mesh.

The top-level trial (``make top-trial``, run 044 on release 3.0's views)
placed the two instances at R0 with origins 237.6 um apart, which is the
recommended gap, put a stand-in monitor of 15.12 x 15.12 um in each
keep-out and routed the monitors' signals north through the keep-outs' open
edges on M5, from the views alone. It ended with no router violation and no
open net. It routes the monitors alone and has no timing, power grid or DRC
at the top.

7. Keep-out
===========

The keep-out is the box from x 191.518 to 211.518 um and y 122.56 to
142.56 um in the block's own coordinates (R0). No cell, pin, obstruction or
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
between M7 and M8 and 2 between M8 and M9, all above M5. One signal wire of
the block enters the box, above M5. The clock net ``clknet_leaf_4__019235_``
of the blender runs on M7 at x 191.568 um, 0.05 um inside the box's west
edge, from below the box up to y 124.496 um, where one via joins it to an
M6 segment that comes from the west. The abstract carries it within its M6
and M7 obstructions, and it does not restrict the monitor, which stays on
M1 to M5.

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
     - y 2.151 to 140.409
   * - VSS
     - M9
     - vertical
     - 10
     - 1.6
     - 21.6
     - x 4.16
     - y 2.151 to 140.409
   * - VDD
     - M8
     - horizontal
     - 7
     - 1.6
     - 21.6
     - y 6.76
     - x 2.16 to 209.358
   * - VSS
     - M8
     - horizontal
     - 7
     - 1.6
     - 21.6
     - y 4.16
     - x 2.16 to 209.358

The top feeds the block on the M9 pins and keeps its own M8 outside the
outline. The static drop inside the block (run 044) is 1.05% (7.34 mV) on
VDD and 1.01% (7.05 mV) on VSS, with ideal supplies at the 10 M9 pin shapes
of each net, at TT, 0.70 V, with the 81.55 mW of the workload bench run and
at least the 2.5 mW that the specification sets for each SRAM. Of the 3%
limit per rail, the top's grid therefore has 1.95% on VDD and 1.99% on VSS,
measured to the M9 pin shapes. The SRAM power is an estimate, since its
view is typical only. Section 13.4 sets these figures beside release 1.x's.

9. Reset and test
=================

In the functional mode ``clk`` runs at 1.2 GHz (833 ps) in release 3.0, as
in releases 2.0 and 2.1, and at 1.0 GHz in releases 1.0 to 1.2, with
``scan_en`` low. In scan shift it runs at 100 MHz with ``scan_en`` high.
``rst_n`` is synchronous and is sampled directly by 13 reset registers, one
beside each unit, so it needs no synchronizer in the block. The source of
``rst_n`` must be synchronous to ``clk``.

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

The functional mode's hold margin at a scan input is +7.8 ps at FF, from
``scan_in[2]`` into the first flop of its chain (run 044). The block's
worst hold is +7.6 ps, on a scan hop between two of its own flops. The
margin at the scan input assumes a minimum input delay of 0 ps after the
mean clock arrival of Section 3, as on every port, and 8 ps of hold
uncertainty. A top whose scan inputs can change earlier than the clock
edge at the block's registers must add delay on them. The shift mode's
hold margins at FF are the same, on the same paths.

9.2 Scan chains
---------------

Every flop is a mux-scan flop. The flops are stitched into NC chains, chain
``i`` running from ``scan_in[i]`` to ``scan_out[i]``, and shift at 100 MHz
with ``scan_en`` high. NC is set at the RTL freeze from the flop count, with
10% room on chains of at most 700 flops (specification, Section 6.1).
Release 3.0's RTL has 18,652 flops in 30 chains, 8 of 621 flops and 22 of
622 (run 044), with ``scan_in[29:0]`` and ``scan_out[29:0]`` on the south
edge (Sections 2 and 13.2). Releases 1.0 to 1.2 have 26 chains. The spare
flops of Section 11 are on no chain until a change puts one to use. The
scan flop has only an inverted output, and timing repair may place
inverters on the scan path. The inversions of each chain are therefore
given with its order.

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
1.1. Releases 2.0 to 3.0 carry the stripe number in their own RTL.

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
it without a new clock wire, and its scan pins are tied low, so it is on no
chain and not in the scan description. The layout of release 3.0 (run 044)
holds the cells in the following table, 112.3 um2 in all, 0.94% of the
other cells' 11,900 um2.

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
regions over the core, each about 18.8 x 19.7 um, counted from the
south-west corner. Every region holds one group near its centre, except the
regions that the SRAM pairs cover, whose groups lie in the nearest channel,
so that a region holds at most two groups. ``rideau_tnr_spares.txt`` among
the views lists every spare cell with its group, master and place, 1,078
cells in release 3.0, none of them in use.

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

Release 2.1's views are built from its own commit, 288de42, where ``make
views-eco2`` writes them to ``build/flow/eco2/views/`` with the names of
Section 1, and release 2.0's by ``make views`` at 3c73b06 (release notes,
Section 8). The head has no such target, because release 3.0 carries the
bypass in its RTL. Release 2.1's views differ from release 2.0's as the
following table gives.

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

13. Release 3.0 in a release 1.x slot
=====================================

Release 3.0 takes the place of an instance of release 1.1 or 1.2 in a
processor that was floorplanned around it. The outline, the keep-out, the
functional pins and the supply pins are those of release 1.x, so the top's
floorplan and its functional wiring stay as they are. The scan wiring, the
timing views and the supply current change, and the top's supply drop must
be checked again at the new current (Section 13.4).

13.1 Equal to release 1.x
-------------------------

The items that release 3.0 shares with releases 1.1 and 1.2 are listed in
the following table, with the check that holds each on run 044's views.

.. list-table::
   :header-rows: 1
   :widths: 22 40 38

   * - Item
     - Release 1.1, 1.2 and 3.0
     - Checked by
   * - Outline
     - 211.518 x 142.56 um
     - ``make check-abstract-pins``
   * - Keep-out
     - x 191.518 to 211.518 um, y 122.56 to 142.56 um, on M1 to M5, the
       abstract open below M6
     - ``make check-abstract-pins``, ``make check-keepout``
   * - Functional pins
     - ``clk``, ``rst_n``, ``scan_en`` and the ``cur_*``, ``ref_*`` and
       ``out_*`` ports, 157 pins, each at the same place and on the same
       layer (Section 2)
     - ``make check-abstract-pins``
   * - Supply pins
     - 10 M9 and 7 M8 shapes of each rail (Section 8)
     - compared once, outside the make targets
   * - Orientation and spacing
     - Section 6, origins 237.6 um apart
     - ``make top-trial`` (Section 6.2)

``make check-abstract-pins`` compares the abstract's outline, keep-out and
functional pins with a pin table that ``scripts/pin_table.py`` generates
from the floorplan stage of release 1.1's commit 641e0ea
(``flow/release_1_pins.csv``, ``make pin-table``). Release 1.2 kept release
1.1's pins. On run 044's abstract the check passed with 157 of 157
functional pins equal to the table, and it fails on a copy with one output
pin moved by a track (``make test-abstract-pins``). The pin table holds no
supply pin. The M8 and M9 pins of run 044's abstract were therefore
compared once, outside the make targets, with those of the abstract of
release 1.1's floorplan stage, and all 17 shapes of each rail are equal.

13.2 Scan pins
--------------

Release 3.0 has 30 scan chains where releases 1.0 to 1.2 have 26, so it has
60 scan pins where they have 52. Every scan pin is on M5 on the south edge,
on the same 0.528 um track pattern and within the same span, 154.380 to
209.292 um, with ``scan_en`` at 168.636 um in both. Of release 1.1's 52 scan
pins, 22 keep their name and place (``scan_in[2]`` to ``[9]``, ``[11]`` and
``[12]``, ``scan_out[1]``, ``[11]`` and ``[16]`` to ``[25]``), 30 move, and
chains 26 to 29 are new. The top's scan wiring must therefore be redone
from the abstract. The pins of each chain are listed in the following
table, as centres in um from the south-west corner in R0. Release 1.2 has
release 1.1's scan pins.

=====  ==============  ==============  ==============  ==============
Chain  ``scan_in``,    ``scan_out``,   ``scan_in``,    ``scan_out``,
       release 3.0     release 3.0     release 1.1     release 1.1
=====  ==============  ==============  ==============  ==============
0      171.804         157.020         169.692         155.436
1      177.612         160.716         201.900         160.716
2      205.596         166.524         205.596         164.412
3      206.124         167.052         206.124         164.940
4      206.652         167.580         206.652         165.468
5      207.180         168.108         207.180         165.996
6      207.708         169.692         207.708         166.524
7      208.236         170.220         208.236         167.052
8      208.764         170.748         208.764         167.580
9      209.292         171.276         209.292         168.108
10     172.332         156.492         170.220         154.908
11     172.860         155.964         172.860         155.964
12     173.388         155.436         173.388         154.380
13     173.916         154.908         170.748         156.492
14     174.444         157.548         171.276         157.020
15     174.972         154.380         171.804         157.548
16     175.500         158.604         172.332         158.604
17     176.028         159.132         200.316         159.132
18     176.556         159.660         200.844         159.660
19     177.084         160.188         201.372         160.188
20     178.140         161.244         202.428         161.244
21     178.668         161.772         202.956         161.772
22     179.196         162.300         203.484         162.300
23     179.724         162.828         204.012         162.828
24     180.252         163.356         204.540         163.356
25     180.780         163.884         205.068         163.884
26     203.484         164.412         none            none
27     204.012         164.940         none            none
28     204.540         165.468         none            none
29     205.068         165.996         none            none
=====  ==============  ==============  ==============  ==============

The chains themselves differ too. Release 3.0 has 30 chains of 621 and 622
flops (Section 9.2), where release 1.1 has 26 chains of up to 624 flops and
release 1.2 up to 639, so the test patterns are generated afresh from
release 3.0's ``rideau_tnr_scan.txt``.

13.3 Timing, function and power
-------------------------------

Release 3.0 is signed off at 833 ps where release 1.x was signed off at
1,000 ps, and its SDC files and timing models are written at 833 ps. The
port budgets in ps are release 1.x's (Section 4), so the top's paths to
and from the block keep the budgets that they were closed to. A top that
keeps ``clk`` at 1.0 GHz runs release 3.0 at release 1.x's throughput, with
more setup margin inside the block. The timing models, the clock insertion
delay and the hold margins are release 3.0's own (Sections 1, 3 and 9.1),
and the top must time each instance with release 3.0's views. Because the
budgets count from the mean clock arrival at the registers, the top's tree
must take release 3.0's mean arrival as the insertion delay of each
``clk`` pin and be balanced again. Its function at the ports is release
2.1's (release notes, Sections 2 and 3). ``cur_ready`` and ``ref_ready``
rise at F + 1 after a reset, so the first word is taken at F + 2
(interface, Section 6), a filtered quad leaves later than in release 1.2,
and bit [15] of the STRIPE word is ``filter_bypass`` (Section 12), which
software written for release 1.x must keep at zero. Its main figures are
listed beside release 1.1's in the following table.

.. list-table::
   :header-rows: 1
   :widths: 46 27 27

   * - Figure
     - Release 1.1 (run 021)
     - Release 3.0 (run 044)
   * - Functional period
     - 1,000 ps
     - 833 ps
   * - Mean clock arrival at the registers, SS
     - 274.6 ps
     - 303.8 ps
   * - Port skew, SS
     - 17.1 ps
     - 14.1 ps
   * - Power at TT, workload, preview and idle bench runs
     - 56.70, 17.33 and 2.62 mW
     - 72.57, 22.04 and 3.17 mW
   * - Sign-off power, workload at TT
     - 68.2 mW
     - 81.55 mW

13.4 Supply drop
----------------

The top's grid was drawn for release 1.x's 68.2 mW an instance, and release
3.0 draws 81.55 mW through the same M9 pins, 20% more current. The 3% limit
of static drop per rail is shared between the block and the top, because
their drops add. The block's own drop and the share left to the top
are listed in the following table, for each release at its own sign-off
power. Each drop is static, at TT, 0.70 V, with ideal supplies at the 10 M9
pin shapes of the rail.

.. list-table::
   :header-rows: 1
   :widths: 40 30 30

   * - Figure
     - Release 1.1 (run 021)
     - Release 3.0 (run 044)
   * - Sign-off power
     - 68.2 mW
     - 81.55 mW
   * - Power of each SRAM in the analysis
     - 4.6 mW
     - 4.96 mW on average
   * - Block's own drop, VDD
     - 0.87% (6.10 mV)
     - 1.05% (7.34 mV)
   * - Block's own drop, VSS
     - 0.80% (5.63 mV)
     - 1.01% (7.05 mV)
   * - Share of the 3% left to the top, VDD
     - 2.13%
     - 1.95%
   * - Share of the 3% left to the top, VSS
     - 2.20%
     - 1.99%

The block's own drop is larger than release 1.1's, with 20% more current
through the same pins and the same power grid. Release 2.1, at nearly the
same power in its larger core, dropped 0.87% on VDD and 0.76% on VSS (run
040). The worst point of both rails in release 3.0 is a clock buffer near
the south-west corner (x 23.3 um, y 24.0 um).

The top's own drop to the M9 pins rises with the current that it carries
to each instance. A top grid that used the whole of release 1.1's share at
68.2 mW (2.13% on VDD and 2.20% on VSS) would drop about 2.55% and 2.63% at
81.55 mW, if its drop scales with the block's current, which with the
block's own drop gives 3.60% and 3.64%, over the 3% limit. The top must
therefore check its static drop to the M9 pin shapes of each instance
again at 81.55 mW an instance, on both rails, against the 1.95% on VDD and
1.99% on VSS now left to it. Under the same scaling, a top whose drop at
68.2 mW was at most 1.63% on VDD and 1.67% on VSS keeps within the limit
without a change to its grid.

13.5 Slots drawn around release 1.0
-----------------------------------

Release 1.0's pins are not release 1.1's. Release 1.1 moved the output pins
10.032 um towards the keep-out, the reference pins 1.056 um northwards and
the current pins 0.528 um southwards as groups, so that 150 of the 154
stream pins changed place, and it moved 11 scan pins within the same span.
It kept ``clk``, ``rst_n``, ``scan_en``, the outline and the keep-out.
Release 3.0 has release 1.1's pins, so a slot whose wiring was drawn to
release 1.0's abstract must move those wires as release 1.1 would have
required, and its scan wiring is redone in any case (Section 13.2).

Note that Section 2 of the integration notes of releases 1.0 to 1.2 gives
release 1.0's spans for all three releases (reference 35.052 to 60.924 um,
current 87.852 to 114.780 um, output 15.516 to 42.444 um), because that
table was not refreshed when release 1.1 moved the pins. A top wired to
those figures rather than to the abstract of release 1.1 or 1.2 has release
1.0's positions, and must be checked against Section 2 of this document.
