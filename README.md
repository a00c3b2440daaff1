# Rideau-TNR

Rideau-TNR is the raw Bayer temporal noise reduction engine of a phone
camera ISP. It filters 512-pixel-wide stripes of 12-bit Bayer data against the
previous output frame, one 2x2 quad per cycle, with a motion search over
3 x 7 offsets, a per-plane aligner, a variance-stabilized blend and per-tile
statistics. It is a flat ASAP7 hard macro, one level (`rideau_tnr`), with
eight 256x64 SRAMs, clock gating on every pipeline stage, 30 scan chains and
spare cells. The processor carries two instances.

<img src="doc/images/layout.png" width="480" alt="Routed layout of the 1.2 GHz grade">

The picture is the routed layout of the 1.2 GHz grade from run 033 (RTL of
commit 2285d3e, layout scripts of commit c67db6f), drawn by `flow/picture.py`:
flops coloured by unit, SRAMs in tan, spare cells in black and the monitor
keep-out in red.

## Status

**Release 2.0, a 1.2 GHz grade (833 ps), is in progress. It is not signed
off.** Its function is release 1.2's, bit for bit, at one quad per cycle, so
one instance carries 4.8 Gpixel/s. The grade is signed off by
`signoff/rideau_tnr_1200.toml`, with release 1.2's testbench locked.

- Closed: the trial of release 1.2's RTL at 833 ps by path class (run 029),
  the RTL cuts by class (run 030), both mutant draws on the cut RTL with
  every survivor answered or listed (run 031), and the **RTL freeze of the
  grade at commit 2285d3e**, whose outline at 54% is a core of 214.758 x
  143.640 um and a die of 219.078 x 147.960 um (32,415 um2).
- First full pass (run 032): the frozen RTL routed to GDS and the whole
  sign-off command run on it, with idle power over its goal (3.70 against
  3.46 mW).
- Idle power (run 033): the spare flops take gated clocks, so the trunk
  above the clock gates shrank from 189 to 113 buffers and idle power fell
  to 3.12 mW. Every check of the sign-off command and every own check
  passes but the record, since no record of the grade is written yet. The
  record stands in `signoff/pending`, with which the run ends in SIGNOFF
  OPEN.
- Open: the grade's record, and closure to SIGNOFF PASS and the release
  bars.

Releases 1.0 (dc563b3), 1.1 (641e0ea) and 1.2 (203f49b) are the 1.0 GHz
grade, signed off and rebuilt from their own commits. Their changes, power
and rebuild steps are in the release notes, `doc/release_notes.rst`.

## Targets and results

Figures are from run 033 unless the row names another run. The SRAM has a
typical view only, so its paths and power are estimates.

| Target | Limit | Result | Source |
|---|---|---|---|
| Clock, functional mode | 833 ps at SS, 0.63 V, 100 C | setup +16.2 ps | sign-off slack |
| Hold | FF, 8 ps uncertainty | +3.5 ps | sign-off slack |
| Scan shift mode | 100 MHz | setup +6,649 ps, hold met | sign-off slack |
| Port budgets | 400 / 500 ps in, 450 ps out | met, port skew 29.5 ps | sign-off clocks |
| SRAM clock lead | 40 to 60 ps | 48.1 to 51.6 ps | `make check-limits` |
| Throughput | 1000 quads per kcycle | 1000 | testbench run `workload` |
| Cells | about 48,000 (55,000 at H = 3, specification) | 60,696 synthesized, 71,438 placed | sign-off size |
| Die area, goal | at most 34,000 um2 | 32,415 um2 | sign-off goals |
| Monitor keep-out | nothing on M1 to M5 in 20 x 20 um | clear, monitor routed at the top | `make check-keepout`, `make top-trial` |
| SLVT share | at most 32% of cells | 5.44% | `make check-gating` |
| Flops behind clock gates | at least 90% | 99.51% of 18,728 | `make check-gating` |
| Scan chains | at most 700 flops | 30 chains, 622 at most | `make check-scan` |
| Power, one instance at TT | idle 3.46, preview 22.9, workload 74.8 mW | 3.12, 22.06, 72.73 mW | `make check-limits` |
| Sign-off power, goal | at most 90.0 mW | 81.7 mW | sign-off goals |
| Power ratios | idle 15%, quarter load 40% of full load | 4.2%, 31.4% | `make check-power` |
| Static IR drop | at most 3% per rail | 0.87% | sign-off ir |
| Routing, DRC, LVS | no violation | 0, pass, pass | sign-off |
| Mutants, sign-off draw | 26 of 30, 14 of 20 | 29 of 30, 19 of 20 | sign-off mutants |
| Mutants, draw of seed 2 | the same bars | 30 of 30, 14 of 20 (13 by the testbench alone) | run 031, in CI |
| Coverage | 90% of lines and branches | 99.8% of lines, 99.6% of branches | sign-off coverage |

## Building and testing

Point `build/` at a scratch folder first, for example
`ln -s /var/cache/rideau_build build`. The test command, which CI runs, is

    make ci

It runs the sign-off command's lock, design, bench, mutants and coverage
checks of the grade's configuration, the mutant draw of seed 2, the proofs
with their failing variants, and the flow to legalized placement with the
floorplan, spare cell, keep-out, equivalence, SRAM clock, testbench
exit-status and flow-control checks and their failing cases. It took 12
minutes on 15 cores for commit 2d8022a, from a clean clone with an empty
home and build folder.

`make signoff THREADS=8` builds the layout, runs the proofs and the project's
own checks and then the whole sign-off command, which runs even where an own
check failed; the target then fails at its end. `make final eco views`,
`make classes`, `make outline`, `make scan-chains`, `make own-checks` and
`make closure` build parts of it. `BUILD_DIR` moves a whole build.

## Tools

The project needs the machine's `signoff` command (the sign-off), the ASAP7
platform of OpenROAD-flow-scripts in `$FLOW_HOME`, OpenROAD, KLayout,
Verilator, Yosys and SymbiYosys. The synthesis, layout, simulation and
equivalence tools, their versions and which one runs each step are listed in
`tools/README.rst`.

## Open items

- The sign-off record of the grade is not written yet.
- The testbench is locked, so mutant survivors that change an output are
  listed as its misses (run 031): the sign-off draw's no. 93 and seed 2's
  nos. 91, 93, 96, 99 and 109. No. 96 is caught by the project's
  flow-control test, which the sign-off command counts as an extra bench but
  not at a release, where seed 2's control draw stands at 13 of 20.
- The sign-off command counts the survivors that the project proves equal as
  survivors (seed 2 nos. 102 and 106).
- The testbench is built without the RTL's assertions, so the units' own
  assertions run only in builds made by hand.
- The layout flow's constraints give `scan_en` the shift mode's time by a
  multicycle path, which the sign-off constraints do not hold
  (specification, Section 7.2).
- The hold margin at FF is +3.5 ps in func, on a scan input into its
  chain's first flop (run 033).
- The proof for `cur_mem1` assumes that S is 2 or more and constant while a
  stripe runs, properties of the packet decoder that it does not prove.
- The control run sends stripe numbers up to 64. Header bits 23 to 31 rest
  on the proof of the header field.
- The top-level trial has no timing, power grid or DRC at the top, and its
  monitor is a stand-in with the monitor's pins (run 013).

## Documents

- `doc/specification.rst`: function, implementation, floorplan, clocking,
  timing and size
- `doc/interface.rst`: ports, packets, registers, reset and ordering
- `doc/integration.rst`: notes for the top-level owner
- `doc/release_notes.rst`: the releases, their changes, power and rebuild
- `doc/design_review.rst`: review findings and what covers each
- `runs/`: the run table and a record of each run that decided something
