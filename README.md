# Rideau-TNR

Rideau-TNR is the raw Bayer temporal noise reduction engine of a phone
camera ISP. It filters 512-pixel-wide stripes of 12-bit Bayer data against the
previous output frame, one 2x2 quad per cycle at 1.0 GHz (4 Gpixel/s), with a
motion search over 3 x 7 offsets, a per-plane aligner, a variance-stabilized
blend and per-tile statistics. It is a flat ASAP7 hard macro with eight
256x64 SRAMs, clock gating on every pipeline stage and 26 scan chains. The
processor carries two instances.

![Placed and routed block: flops coloured by unit, SRAMs in tan, the monitor keep-out in red](doc/images/layout.png)

The picture is the routed layout of release 1.0 after the ECO stage of run
016 (commit dc563b3, the same picture as run 014), 211.5 x 142.6 um, drawn
by `flow/picture.py`. Flops are coloured by unit: search green, aligner
blue, noise models purple, blender red, statistics brown, decoder pink, line
control orange, output cyan. Combinational cells are grey.

**RTL freeze:** the RTL was frozen at commit 183b18a for release 1.0. The die
at freeze is 211.518 x 142.56 um (30,154.006 um2), which the locked limits
hold as a goal of at most 30,155 um2.

**Status: release 1.0 signed off.** Release 1.0 is commit dc563b3, built at
`THREADS=8`. `make signoff THREADS=8` from a clean checkout of that commit,
with an empty build folder, ended in SIGNOFF PASS, with the project's own
checks, their failing cases and the top-level trial passing (run 016). The
record of main figures was then written from that build (run 017), and the
run with the release bars ended in SIGNOFF PASS (run 018). Every figure below
comes from runs 016 to 018 unless the row names another. The SRAM has a
typical view only, so its paths and its power are estimates.

Release 1.1 is in progress on main after that commit: each SRAM gets a clock
gate of its own, for idle and preview power (Section 2.3 of the
specification). It is not signed off yet, and the figures of this page are
release 1.0's until the release 1.1 section says otherwise.

The block is implemented flat, as one level, so flat timing across a
hierarchy does not apply to it.

## Targets and results

Records of the runs are in `runs/`.

| Target | Limit | Result | Source |
|---|---|---|---|
| Clock, functional mode | 1.0 GHz at SS, 0.63 V, 100 C, 5% OCV, 30 ps | setup +25.4 ps | sign-off slack |
| Hold | FF, 8 ps uncertainty | +9.2 ps | sign-off slack |
| Scan shift mode | 100 MHz | setup +6,578 ps, hold met | sign-off slack |
| Port budgets | 400 / 500 ps in, 450 ps out, from the mean clock arrival | met, port skew 32.8 ps | sign-off slack, clocks |
| SRAM clock lead | 40 to 60 ps ahead of the registers that drive the SRAM | 45.4 to 53.8 ps, routed | ECO clock report |
| Throughput | 1000 quads per kcycle | 1000 | bench run `workload` |
| Cells | about 48,000 asked, corrected to 55,000 at H = 3 | 55,890 synthesized, 64,774 placed | runs 001, 016 |
| Starting utilization | 54% | 54.0% after the scan swap, 57.2% routed | floorplan check, sign-off |
| Die area, locked goal | at most 30,155 um2 | 30,154.006 um2 (211.518 x 142.56 um, the outline at freeze) | sign-off goals |
| Monitor keep-out | 20 x 20 um at the north-east corner, nothing on M1 to M5 | clear in the routed DEF and the abstract; a monitor placed and routed at the top | `make check-keepout`, `make top-trial` |
| SLVT share | at most 32% of cells | 4.8% | `make check-gating` |
| Flops behind clock gates | at least 90% | 99.6% of 16,256 | `make check-gating` |
| Scan chains | at most 700 flops | 26 chains, 626 at most, all shifted as the scan view describes | `make check-scan` |
| Idle power ratio | at most 15% of full load | 4.3% (1.6 of 37.6 mW) | `make check-power` |
| Quarter-load power ratio | at most 40% of full load | 31.6% (11.9 of 37.6 mW) | `make check-power` |
| Static IR drop | at most 3% per rail | 0.83% on VDD, 0.73% on VSS | sign-off ir |
| Slew, capacitance | Liberty and SDC limits | met | sign-off electrical |
| Routing, DRC, LVS | no violation | 0 router and 0 DRC violations, LVS pass | sign-off |
| Mutants, coverage | 26 of 30 and 14 of 20; 90% | 30 of 30, 20 of 20; 99.75% lines, 99.62% branches | sign-off |

The power ratios are of standard-cell power, as the targets define them. The
SRAM power in the reports is an estimate on the SRAM's typical-only view.

## Release 1.0

The release hands over the following views, built by `make views` into
`build/flow/views/` and described in the integration notes, Section 1:

- `rideau_tnr.gds`, the layout after the ECO stage
- `rideau_tnr.lef`, the abstract, open over the monitor keep-out on every
  layer below M6
- `rideau_tnr.v`, the final netlist, and `rideau_tnr.spef`
- `rideau_tnr_func.sdc` and `rideau_tnr_shift.sdc`
- `rideau_tnr_slow.lib`, `_typ.lib` and `_fast.lib`, one corner to a session
- `rideau_tnr_power_workload.rpt`, `_preview.rpt` and `_idle.rpt` at TT, each
  naming its bench run, time window, netlist, SPEF and annotated share
- `rideau_tnr_scan.txt`, the scan chains in shift order with their lengths
  and inversions

Changes since the first sign-off (run 011):

- The abstract was written with every layer obstructed over the whole
  outline, so a monitor could not be placed in the keep-out. It now leaves
  the keep-out open below M6 and keeps the M6 to M9 shapes over it. A new
  check reads the routed DEF and the abstract for anything on M1 to M5 in the
  keep-out, and a top-level trial places two blocks and a stand-in monitor in
  each keep-out from the views alone and routes them without violation
  (run 013).
- The SRAM clock leads, set on estimated wires when the tree is built, ended
  at 46.7 to 65.0 ps once routed. The ECO stage now sizes each SRAM's clock
  buffer on the extracted block, which gives 45.4 to 53.8 ps (run 012).
- The scan chain description, the power reports and the closure report
  (`make closure`: worst endpoints by unit and class, and the slack from the
  registered ready to the clock-gate enables) were added.
- The locked limits gained the outline goal, at most 30,155 um2, the outline
  at freeze rounded up. The pending list is empty.

Estimates and samplings that stand, each as the sign-off command reports it:

- The SRAM has a typical-only view, so every path through it and its power
  are estimates. Its arcs carry twice the cell derate.
- The DRC deck ran on 66 of 330 windows of the layout, not on all of it.
- LVS traced the GDS's metal to the cells' pins, because the kit has no LVS
  deck.
- 1,148 of 49,421 compare points of the final netlist against the RTL (blender
  products) rest on random cycles. The project's own two-step proof covers
  the placed netlist in full, and sign-off's equiv check proves the final
  netlist against the synthesized one.
- The static IR drop feeds each rail at its M9 pin shapes, since a block has
  no bump map.

## What is closed and what is open

Closed: the specification, interface and review documents, the reference
model and the self-checking testbench, synthesis, the floorplan with its
keep-out and pin edges, scan insertion and stitching, clock tree, routing,
the ECO stage, GDS and the hand-off views, equivalence of the placed netlist
to the RTL, the project's own scan, reset, gating, keep-out and power checks,
the top-level trial and the release 1.0 views.

Open, and not part of release 1.0:

- The top-level trial has no timing, power grid or DRC at the top, and its
  monitor is a stand-in with the monitor's pins (run 013).
- An MY or R180 instance needs a top-level mesh of its own phase, because the
  block's M9 straps come in VSS then VDD pairs (integration notes, Section
  6.1).
- Setup slack from the ECO stage's own extraction reads about 7 ps below
  sign-off's, so the ECO stage's report is not a sign-off figure.
- The locked cell count is a ceiling, and the planned size of 55,000 cells at
  H = 3 is the specification's (Section 6).

The pending list is empty.

## Rebuilding release 1.0

Release 1.0 is rebuilt exactly from its commit at the thread count of its
runs:

    git checkout dc563b3
    mkdir -p /var/cache/rideau_build_1_0 && ln -s /var/cache/rideau_build_1_0 build
    make signoff THREADS=8

The stages repeat exactly only at the same thread count. The commit stays
buildable as it is through the work that follows it on main.

## Building

The test command, which CI runs, is

    make ci

It runs the sign-off command on the lock, the design description, the
testbench, its mutants and coverage, and beside it the flow through global
placement and legalization with the floorplan and scan check, the early
sign-off on the placed DEF, and the equivalence of the placed netlist to the
RTL, and the keep-out check's failing cases. It took 7 minutes on 15 cores
for commit 1e0ead8.

Other targets: `make final eco views` (routed GDS, the ECO stage and the
hand-off views), `make signoff` (everything, the project's own checks and
their failing cases, the top-level trial, the whole sign-off command, then
the closure report), `make own-checks` (scan shift, reset-X, gating and
SLVT), `make check-keepout`, `make check-power`, `make top-trial` and
`make closure`. `BUILD_DIR` moves a whole build, which the sign-off
configuration follows (`-D flow=...`).

Point `build/` at a scratch folder before the first build, for example
`ln -s /var/cache/rideau_build build`.

## Tools

The project needs the machine's `signoff` command (the sign-off), the ASAP7
platform of OpenROAD-flow-scripts in `$FLOW_HOME`, OpenROAD, KLayout,
Verilator and Yosys. The synthesis, layout, simulation and equivalence tools,
their versions and which one runs each step are listed in `tools/README.rst`.

## Documents

- `doc/specification.rst`: function, implementation, floorplan, clocking,
  timing and size
- `doc/interface.rst`: ports, packets, registers, reset and ordering
- `doc/design_review.rst`: review findings and what covers each
- `doc/integration.rst`: notes for the top-level owner
- `runs/`: the run table and a record of each run that decided something
