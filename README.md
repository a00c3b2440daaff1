# Rideau-TNR

Rideau-TNR is the raw Bayer temporal noise reduction engine of a phone
camera ISP. It filters 512-pixel-wide stripes of 12-bit Bayer data against the
previous output frame, one 2x2 quad per cycle at 1.0 GHz (4 Gpixel/s), with a
motion search over 3 x 7 offsets, a per-plane aligner, a variance-stabilized
blend and per-tile statistics. It is a flat ASAP7 hard macro with eight
256x64 SRAMs, clock gating on every pipeline stage and 26 scan chains. The
processor carries two instances.

![Placed and routed block: flops coloured by unit, SRAMs in tan, the monitor keep-out in red](doc/images/layout.png)

The picture is the routed layout of run 009 (commit 1eee74a), which run 011
rebuilt identically, 211.5 x 142.6 um, drawn by `flow/picture.py`. Flops are
coloured by unit: search green, aligner blue, noise models purple, blender
red, statistics brown, decoder pink, line control orange, output cyan.
Combinational cells are grey.

**RTL freeze:** the RTL is frozen at commit 183b18a. The die at freeze is
211.518 x 142.56 um (30,154 um2).

**Status: signed off.** `make signoff` from a clean checkout of commit
ac4737b rebuilt the block and ended in SIGNOFF PASS, with the project's own
checks passing (run 011, recorded in `runs/`). The SRAM has a typical view
only, so its paths and its power are estimates.

The block is implemented flat, as one level, so flat timing across a
hierarchy does not apply to it.

## Targets and results

Figures are from run 011 (clean checkout of commit ac4737b), which equals
run 009 figure for figure, unless the row names another run. Records are in
`runs/`.

| Target | Limit | Result | Source |
|---|---|---|---|
| Clock, functional mode | 1.0 GHz at SS, 0.63 V, 100 C, 5% OCV, 30 ps | setup +25.0 ps | sign-off slack |
| Hold | FF, 8 ps uncertainty | +8.4 ps | sign-off slack |
| Scan shift mode | 100 MHz | setup +6,579 ps, hold met | sign-off slack |
| Port budgets | 400 / 500 ps in, 450 ps out, from the mean clock arrival | met, port skew 30.0 ps | sign-off slack, clocks |
| Throughput | 1000 quads per kcycle | 1000 | bench run `workload` |
| Cells | about 48,000 asked, corrected to 55,000 at H = 3 | 55,890 synthesized, 64,774 placed | runs 001, 009 |
| Starting utilization | 54% | 54.0% after the scan swap, 57.2% routed | floorplan check, sign-off |
| SLVT share | at most 32% of cells | 4.8% | `make check-gating` |
| Flops behind clock gates | at least 90% | 99.6% of 16,256 | `make check-gating` |
| Scan chains | at most 700 flops | 26 chains, 626 at most, all shifted | `make check-scan` |
| Idle power ratio | at most 15% of full load | 4.2% (1.6 of 37.6 mW) | `make check-power` |
| Quarter-load power ratio | at most 40% of full load | 31.6% (11.9 of 37.6 mW) | `make check-power` |
| Static IR drop | at most 3% per rail | 0.83% | sign-off ir |
| Slew, capacitance | Liberty and SDC limits | met | sign-off electrical |
| Routing, DRC, LVS | no violation | 0 router and 0 DRC violations, LVS pass | sign-off |
| Mutants, coverage | 26 of 30 and 14 of 20; 90% | 30 of 30, 20 of 20; 99.75% lines, 99.62% branches | sign-off |

The SRAM has a typical view only, so its paths and its power are estimates,
as are the power ratios that include its pin loads.

## What is closed and what is open

Closed: the specification, interface and review documents, the reference
model and the self-checking testbench, synthesis, the floorplan with its
keep-out and pin edges, scan insertion and stitching, clock tree, routing,
the ECO stage, GDS and the hand-off views, equivalence of the placed netlist
to the RTL, and the project's own scan, reset, gating and power checks.

Open: nothing stands in `signoff/pending`. The locked cell count is a
ceiling, and the planned size of 55,000 cells at H = 3 is the
specification's (Section 6). Not measured by sign-off: the DRC deck samples 66 of 330
windows, LVS traces metal to cell pins because the kit has no LVS deck, and
1,148 of 49,421 compare points of the final netlist against the RTL
(blender products) rest on random cycles. The project's own two-step proof
covers the placed netlist in full, and sign-off's equiv check proves the final
netlist against the synthesized one.

## Building

The test command, which CI runs, is

    make ci

It runs the sign-off command on the lock, the design description, the
testbench, its mutants and coverage, and beside it the flow through global
placement and legalization with the floorplan and scan check, the early
sign-off on the placed DEF, and the equivalence of the placed netlist to the
RTL. It takes about 9 minutes on 15 cores.

Other targets: `make final views` (routed GDS and the hand-off views: LEF,
Liberty at SS, TT and FF, netlist, SPEF, SDC by mode), `make eco` (slew and
load repair on the routed database), `make signoff` (everything, the
project's own checks, then the whole sign-off command), `make own-checks`
(scan shift, reset-X, gating and SLVT) and `make check-power`.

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
