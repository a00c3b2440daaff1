# Rideau-TNR

Rideau-TNR is the raw Bayer temporal noise reduction engine of a phone
camera ISP. It filters 512-pixel-wide stripes of 12-bit Bayer data against the
previous output frame, one 2x2 quad per cycle at 1.0 GHz (4 Gpixel/s), with a
motion search over 3 x 7 offsets, a per-plane aligner, a variance-stabilized
blend and per-tile statistics. It is a flat ASAP7 hard macro with eight
256x64 SRAMs, clock gating on every pipeline stage and 26 scan chains. The
processor carries two instances.

![Placed and routed block of release 1.2: flops coloured by unit, SRAMs in tan, the monitor keep-out in red, the ECO's cells in magenta](doc/images/layout.png)

The picture is the routed layout of release 1.2 from run 025 (commit
203f49b), 211.5 x 142.6 um, drawn by `flow/picture.py`. Flops are coloured
by unit: search green, aligner blue, noise models purple, blender red,
statistics brown, decoder pink, line control orange, output cyan.
Combinational cells are grey. The 99 cells that the stripe number ECO added
are marked in magenta, each as a 1.8 um square so that it shows at this
scale. The second picture draws the STATS buffer's neighbourhood (x 140 to
175 um, y 10 to 40 um) with the new cells at their own size.

![The STATS buffer's neighbourhood with the ECO's cells in magenta](doc/images/layout_eco.png)

**RTL freeze:** the RTL was frozen at commit 183b18a for release 1.0, and
release 1.1 changes the SRAM wrapper alone, for power (specification,
Sections 2.3 and 10). Release 1.2 leaves `rtl/` and `tb/` as released: its
RTL and bench changes are patches in `eco/` that the build applies to a copy.
The die at freeze is 211.518 x 142.56 um (30,154.006 um2), which the locked
limits hold as a goal of at most 30,155 um2, and the core is kept at that
size.

**Status: release 1.2 signed off.** Release 1.2 is commit 203f49b, built at
`THREADS=8`. It adds the stripe number to the STATS header as an ECO on
release 1.1's routed block (specification, Section 11). `make signoff
THREADS=8` from a clean checkout of that commit, with an empty build folder,
rebuilt release 1.1, signed it off (`signoff/rideau_tnr.toml`), applied the
ECO and signed it off in its own configuration (`signoff/rideau_tnr_eco1.toml`):
both ended in SIGNOFF PASS, with the project's own checks, their failing
cases, the proofs and the top-level trial passing on each layout (run 025).
The run with the release bars of the ECO's configuration in the same
checkout ended in SIGNOFF PASS (run 026). Release 1.2's runs were held to
its record, written from the same sources in run 024, and release 1.1's to
its own, written in run 020. Every figure below is of
release 1.2 and comes from runs 025 and 026 unless the row names another.
The SRAM has a typical view only, so its paths and its power are estimates.

Release 1.1 (commit 641e0ea, runs 020 to 022) and release 1.0 (commit
dc563b3, runs 016 to 018) stay signed off and buildable, as the section on
rebuilding says.

The block is implemented flat, as one level, so flat timing across a
hierarchy does not apply to it.

## Targets and results

Records of the runs are in `runs/`.

| Target | Limit | Result | Source |
|---|---|---|---|
| Clock, functional mode | 1.0 GHz at SS, 0.63 V, 100 C, 5% OCV, 30 ps | setup +20.1 ps | sign-off slack |
| Hold | FF, 8 ps uncertainty | +5.1 ps (+4.6 ps in release 1.1) | sign-off slack |
| Scan shift mode | 100 MHz | setup +6,581 ps, hold met | sign-off slack |
| Port budgets | 400 / 500 ps in, 450 ps out, from the mean clock arrival | met, port skew 17.2 ps | sign-off slack, clocks |
| SRAM clock lead | 40 to 60 ps ahead of the registers that drive the SRAM | 48.7 to 50.9 ps, routed | clock report, `make check-limits` |
| Throughput | 1000 quads per kcycle | 1000 | bench run `workload` |
| Cells | about 48,000 asked, corrected to 55,000 at H = 3 | 55,705 synthesized, 64,051 placed | runs 001, 025 |
| Starting utilization | 54% | 53.9% after the scan swap in the core of release 1.0, 57.0% routed | floorplan check, sign-off |
| Die area, locked goal | at most 30,155 um2 | 30,154.006 um2 (211.518 x 142.56 um, the outline at freeze) | sign-off goals |
| Monitor keep-out | 20 x 20 um at the north-east corner, nothing on M1 to M5 | clear in the routed DEF and the abstract; a monitor placed and routed at the top | `make check-keepout`, `make top-trial` |
| SLVT share | at most 32% of cells | 6.0% | `make check-gating` |
| Flops behind clock gates | at least 90% | 99.6% of 16,216 | `make check-gating` |
| Scan chains | at most 700 flops | 26 chains, 639 at most, all shifted as the scan view describes | `make check-scan` |
| Idle power, one instance at TT | at most 3.0 mW | 2.62 mW | power report, idle run, `make check-limits` |
| Preview power, one instance at TT | at most 20.0 mW | 17.33 mW | power report, preview run, `make check-limits` |
| Workload power, one instance at TT | at most 61.4 mW (release 1.0 plus 2%) | 56.70 mW | power report, workload run, `make check-limits` |
| Sign-off power | at most 75.8 mW (release 1.0 plus 2%) | 68.2 mW | sign-off power |
| Idle power ratio | at most 15% of full load | 4.2% (1.6 of 37.5 mW) | `make check-power` |
| Quarter-load power ratio | at most 40% of full load | 31.5% (11.8 of 37.5 mW) | `make check-power` |
| Static IR drop | at most 3% per rail | 0.87% on VDD, 0.80% on VSS | sign-off ir |
| Slew, capacitance | Liberty and SDC limits | met | sign-off electrical |
| Routing, DRC, LVS | no violation | 0 router and 0 DRC violations, LVS pass | sign-off |
| Mutants, coverage | 26 of 30 and 14 of 20; 90% | 29 of 30 (the survivor is an equivalent mutant, `make prove-equivalent-mutant`), 20 of 20; 99.75% lines, 99.62% branches | sign-off |
| ECO: cells added | at most 300 | 99 (one of them a hold buffer) | sign-off goals (frozen check) |
| ECO: start cells moved, removed | none | 0 moved, 0 removed, 0 resized; ports, pins, pin order and outline kept | sign-off frozen and goals |
| ECO: sign-off power | at most 68.9 mW (release 1.1 plus 1%) | 68.2 mW | sign-off goals |
| ECO: stripe number wrap | next state modulo 2^16, header field | proved; fails on a saturating counter, a gate without reset and a three-bit header | `make prove-stripe-number` |

The power ratios are of standard-cell power, as the targets define them. The
SRAM power in the reports is an estimate on the SRAM's typical-only view.

The power of one instance at TT, from the power reports of the views over
the same bench windows, is compared in the following table.

| Run (window) | Release 1.0, run 016 | Release 1.1, run 021 | Release 1.2, run 025 | Target | SRAMs, 1.0 | SRAMs, 1.1 and 1.2 |
|---|---|---|---|---|---|---|
| idle (606 to 4,606 ns) | 24.16 mW | 2.62 mW | 2.62 mW | 3.0 mW | 22.55 mW | 1.03 mW |
| preview (4,419 to 11,719 ns) | 34.49 mW | 17.33 mW | 17.33 mW | 20.0 mW | 22.60 mW | 5.50 mW |
| workload (1,377 to 9,568 ns) | 60.22 mW | 56.70 mW | 56.70 mW | 61.4 mW | 22.64 mW | 19.20 mW |
| sign-off power figure | 74.3 mW | 68.2 mW | 68.2 mW | 75.8 mW | 42.6 mW | 36.6 mW |

At idle the SRAMs draw only their leakage, 1.03 mW, since release 1.1. The
standard cells draw about what they drew in release 1.0 (1.59 against 1.61 mW
at idle). The stripe number adds 0.003 mW to the sign-off figure.

## Release 1.2

Release 1.2 hands over the views of release 1.1, rebuilt from the ECO's
layout (`make views-eco1`, into `build/flow/eco1/views/`; integration notes,
Section 10). It changes the following:

- Bits [31:16] of every STATS header carry the stripe number: the STATS
  packets sent since the end of the last reset, modulo 65,536 (interface,
  Section 4.5). Releases up to 1.1 send zero there.
- The RTL change is `eco/rtl.patch`: a 16-bit register in the statistics
  unit behind a clock gate of its own, opened by the header or the reset, an
  incrementer, and the header field. `eco/tb.patch` makes the model and the
  bench expect the number in every STATS header, with the bench's runs as
  released. `make eco1-sources` applies both to a copy in
  `build/flow/eco1/src/`.
- The wrap at 65,536 is proved, not simulated: `make prove-stripe-number`
  proves the register's next state modulo 2^16 and that the header takes
  all 16 bits, and `make test-prove-stripe-number` sees the proof fail on a
  saturating counter, on a gate without the reset and on a three-bit header.
- Synthesis of the patched RTL builds its operators as release 1.1's run
  recorded them (`make eco1-synth`). `make eco1-compare` proves it equal to
  release 1.1's synthesis at 33,867 points and finds the 80 expected
  differences, all inside the statistics unit, and fails on a netlist with
  one blender gate changed (`make test-eco1-compare`). A plain synthesis
  of the patched RTL, compared once the same way, was decided in full too
  (run 023).
- `flow/stripe_number_eco.tcl` is the layout ECO, a stage on release 1.1's
  final database that finds every object by query. It adds 99 cells in free
  sites beside the STATS buffer with every start cell locked, puts the
  header logic in front of the buffer's data inputs so that no start cell
  goes, taps the buffer's clock leaf for the new gate, stitches the new flops
  into chain 2 between two of its flops, routes incrementally (139 nets), and
  repairs hold on the new nets only (one buffer). Run 023 gives the faults
  met on the way.
- `make signoff` now rebuilds and signs off release 1.1, then applies the
  ECO and signs off `rideau_tnr_eco1` with the project's own checks on the
  ECO's layout and views. CI runs the ECO configuration's lock, design,
  bench, mutants and coverage on the patched copy, and the proofs.
- The closure report lists the worst paths through the ECO's cells: +87.4 ps
  of setup at SS (the incrementer's carry chain) and +22.2 ps of hold at FF
  (the new scan path), on sign-off's extraction.

## Release 1.1

Release 1.1 hands over the views of release 1.0, rebuilt from the new RTL
(`make views`, integration notes, Section 1). It changes the following:

- Each SRAM is clocked through a clock gate of its own, enabled in a step
  that reads or writes it. Without an edge the SRAM holds its read data, so
  the stalled-read replay and its address registers were removed
  (specification, Section 2.3). The gate's test input is tied low and
  `scan_en` closes it, so no SRAM is clocked or written in scan shift.
- A unit test of the SRAM wrapper (`make check-sram-clock`) counts the
  macro's clock edges in idle, stalled, shift and access cycles and checks
  read data through stalls. It fails on a gate held open and on an access
  dropped (`make test-check-sram-clock`). Both run in the own checks and in
  CI. The testbench is the locked one, unchanged.
- The tree step places each SRAM's gate beside the macro's clock pin and
  taps it back on the tree through its buffer. The synthesized ICGx2 drove
  the macro's 25 fF with 119 ps of slew at slow, so the gate is sized with
  its buffer (ICGx4 to ICGx8DC) within 75 ps at slow. The ECO stage sizes
  both on the extracted block towards the 50 ps lead (run 019).
- The core is fixed at release 1.0's 207.198 x 138.24 um, because the smaller
  netlist would have shrunk the outline. Utilization is 53.9%.
- The closure report lists the slack from the registered ready to each
  SRAM's gate: 296.9 to 408.6 ps (run 019); `tile_mem` runs free of the step
  and has no such path.
- The record of main figures was renewed from the release 1.1 sources (run
  020), because the power moved by more than 2%.
- Hold slack fell from +9.2 to +4.6 ps. The worst hold endpoints are now
  scan inputs into the first flop of their chain, no longer the SRAM write
  data.

## Release 1.0

Release 1.0 handed over the following views, built by `make views` into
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
- 1,119 of 49,261 compare points of the final netlist against the RTL (blender
  products) rest on random cycles (1,148 of 49,421 in release 1.0). The project's own two-step proof covers
  the placed netlist in full, and sign-off's equiv check proves the final
  netlist against the synthesized one.
- The static IR drop feeds each rail at its M9 pin shapes, since a block has
  no bump map.

## What is closed and what is open

Closed: the specification, interface and review documents, the reference
model and the self-checking testbench, synthesis, the floorplan with its
keep-out and pin edges, scan insertion and stitching, clock tree, routing,
the ECO stage, GDS and the hand-off views, equivalence of the placed netlist
to the RTL, the project's own scan, reset, gating, keep-out, SRAM clock and
power checks, the top-level trial, releases 1.0 and 1.1 with their power
targets, and release 1.2 with the stripe number, its proofs and its ECO
targets.

Open, and not part of any release:

- The top-level trial has no timing, power grid or DRC at the top, and its
  monitor is a stand-in with the monitor's pins (run 013).
- An MY or R180 instance needs a top-level mesh of its own phase, because the
  block's M9 straps come in VSS then VDD pairs (integration notes, Section
  6.1).
- Setup slack from the ECO stage's own extraction reads 6 to 7 ps below
  sign-off's (+14.0 against +20.1 ps in run 019), so the ECO stage's report
  is not a sign-off figure.
- The SRAM wrapper test runs without delays, checks held data across stalled
  cycles only, sees a write in shift only through words written before the
  shift, and does not simulate a capture cycle that clocks an SRAM (run 019,
  Section 5).
- The locked cell count is a ceiling, and the planned size of 55,000 cells at
  H = 3 is the specification's (Section 6).
- The bench run `control` sends 65 STATS packets between resets, so the
  bench sees stripe numbers up to 64, that is header bits 16 to 22. The other
  bits rest on the proof of the header field and on the equivalence of the
  layout to the patched RTL. The same run resets the block while a STATS
  header waits in the output buffer untaken, and expects 0 in the next
  header.
- The 16 new flops are clocked 8.3 ps before any register of release 1.1 at
  SS, because their gate, which takes its clock where the STATS buffer's
  gates take theirs, drives them without the buffer that the buffer's gates
  have behind them. Sign-off's clock skew rose from 40.8 to 51.5 ps, and its
  clocks check passed (run 025).
- The base holds no spare cells. Release 1.2 placed new cells in free sites
  and rerouted their neighbourhood on every layer, so a later change cannot
  be made in the metal alone without a spare-cell pass first.
- Synthesis of the patched RTL maps the glue logic around the recorded
  operators anew (5,421 register and gate inputs outside the statistics unit
  are driven by other cells than in release 1.1), so the two netlists are
  equal by proof, not by structure (run 023).
- A mutant draw with another seed (2), run once as a probe on the patched
  RTL and bench, caught 12 of 20 control mutants, under the bar of 70%. All
  eleven survivors were in release 1.1's logic (tile memory arbitration, line
  control, packet decoder, blender, SRAM wrapper reset), none in the stripe
  number. The sign-off draw (29 of 30, 20 of 20) is the one that the
  sign-off command makes, and the survivors of the other draw are not yet
  answered with better tests.

The pending list is empty.

## Rebuilding a release

Each release is rebuilt exactly from its commit at the thread count of its
runs:

    git checkout 203f49b        # release 1.2; 641e0ea for release 1.1, dc563b3 for release 1.0
    mkdir -p /var/cache/rideau_build_1_2 && ln -s /var/cache/rideau_build_1_2 build
    make signoff THREADS=8

The stages repeat exactly only at the same thread count. At release 1.2,
`make signoff` rebuilds release 1.1's database from the same scripts, signs
it off, and then builds and signs off release 1.2 on it; at 641e0ea and
dc563b3 it builds and signs off that release alone. Each commit stays
buildable as it is through the work that follows it on main, and holds its
own record of main figures, so its sign-off compares with its own release.

## Building

The test command, which CI runs, is

    make ci

It runs the sign-off command on the lock, the design description, the
testbench, its mutants and coverage, and beside it the flow through global
placement and legalization with the floorplan and scan check, the early
sign-off on the placed DEF, the equivalence of the placed netlist to the
RTL, the keep-out check's failing cases, and the SRAM wrapper's clock test
with its failing cases. Beside them it applies release 1.2's patches and runs
the same sign-off checks on the patched copy (`make ci-eco1`), with the
stripe number proof, its failing cases and the equivalent-mutant proof. It
took 7.4 minutes on 15 cores for commit 0c1e353.

Other targets: `make final eco views` (routed GDS, the ECO stage and the
hand-off views of release 1.1), `make eco1-layout views-eco1` (the stripe
number ECO and release 1.2's views), `make signoff` (both releases: the
project's own checks and their failing cases, the top-level trial, the
whole sign-off command, then the closure report, for each), `make own-checks` (scan shift, reset-X, gating, SLVT
and the SRAM wrapper's clock), `make check-keepout`, `make check-power`, `make top-trial` and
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
