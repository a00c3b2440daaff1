# Rideau-TNR

Rideau-TNR is the raw Bayer temporal noise reduction engine of a phone
camera ISP. It filters 512-pixel-wide stripes of 12-bit Bayer data against the
previous output frame, one 2x2 quad per cycle at 1.0 GHz (4 Gpixel/s), with a
motion search over 3 x 7 offsets, a per-plane aligner, a variance-stabilized
blend and per-tile statistics. It is a flat ASAP7 hard macro with eight
256x64 SRAMs, clock gating on every pipeline stage and 26 scan chains. The
processor carries two instances.

![Placed and routed block: flops coloured by unit, SRAMs in tan, the monitor keep-out in red](doc/images/layout.png)

The picture is the routed layout of run 004 (inputs of commit 028e2c5), 211.5
x 142.6 um. Flops are coloured by unit: search green, aligner blue, noise
models purple, blender red, statistics brown, decoder pink, line control
orange, output cyan. Combinational cells are grey.

**RTL freeze:** the RTL is frozen at commit 183b18a. The die at freeze is
211.518 x 142.56 um (30,154 um2).

**Status: not signed off.** The design is routed to GDS and the full sign-off
command has run on it once (run 005); the open items are listed below and in
`signoff/pending`.

The block is implemented flat, as one level, so flat timing across a
hierarchy does not apply to it.

## Targets and results

Figures are from run 004 and its sign-off run 005, both made from commit
028e2c5, unless the row names another run. Records are in `runs/`.

| Target | Limit | Result | Source |
|---|---|---|---|
| Clock, functional mode | 1.0 GHz at SS, 0.63 V, 100 C, 5% OCV | setup +20.0 ps, TNS 0 | run 004, sign-off slack PASS |
| Hold | FF, 8 ps uncertainty | +8.7 ps | run 004, sign-off slack PASS |
| Scan shift mode | 100 MHz | slack PASS | run 005 |
| Throughput | 1000 quads per kcycle | 1000 | bench run `workload` |
| Cells | about 48,000 planned, corrected to 55,000 at H = 3 | 55,890 synthesized, 64,696 placed (taps and fill aside) | runs 001, 005 |
| Starting utilization | 54% | 54.0% after the scan swap, 57% routed | runs 002, 004 |
| SLVT share | at most 32% of cells | 5.3% | `make check-gating`, run 004 |
| Flops behind clock gates | at least 90% | 99.6% | `make check-gating`, run 004 |
| Scan chains | at most 700 flops | 26 chains, 626 at most, all shifted | `make check-scan`, run 004 |
| Idle power ratio | at most 15% of full load | 4.4% (1.6 of 37.2 mW) | `make check-power`, run 008 |
| Quarter-load power ratio | at most 40% of full load | 31.7% (11.8 of 37.2 mW) | `make check-power`, run 008 |
| Static IR drop | at most 3% per rail | 0.89% | sign-off ir, run 005 |
| Routing, DRC, LVS | no violation | 0 router and 0 DRC violations, LVS pass | run 005 |
| Slew | Liberty and SDC limits | 9 pins 0.5 ps over | sign-off electrical, run 005 |
| Mutants, coverage | 26 of 30 and 14 of 20; 90% | 30 of 30, 20 of 20; 99.75% lines, 99.62% branches | run 006 |

## What is closed and what is open

Closed: the specification, interface and review documents, the reference
model and the self-checking testbench (eleven runs, all passing on the RTL),
synthesis, the floorplan with its keep-out and pin edges, scan insertion and
stitching, clock tree, routing and GDS, equivalence of the placed netlist to
the RTL, and the project's own scan, reset and gating checks.

Open: the slew item in `signoff/pending`, which an ECO stage on the routed
database is to close. See the sign-off record in `runs/`.

## Building

The test command, which CI runs, is

    make ci

It runs the sign-off command on the lock, the design description, the
testbench, its mutants and coverage, then the flow through global placement with the
floorplan and scan check, the early sign-off on the placed DEF, and the
equivalence of the placed netlist to the RTL.

Other targets: `make final views` (routed GDS and the hand-off views: LEF,
Liberty per corner, netlist, SPEF, SDC by mode), `make signoff` (everything,
then the whole sign-off command), `make own-checks` (scan shift, reset-X,
gating and SLVT), `make check-power`.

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
