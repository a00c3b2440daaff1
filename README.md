# Rideau-TNR

Rideau-TNR is the raw Bayer temporal noise reduction engine of a phone
camera ISP. It filters 512-pixel-wide stripes of 12-bit Bayer data against the
previous output frame, one 2x2 quad per cycle, with a motion search over
3 x 7 offsets, a per-plane aligner, a variance-stabilized blend and per-tile
statistics. It is a flat ASAP7 hard macro, one level (`rideau_tnr`), with
eight 256x64 SRAMs, clock gating on every pipeline stage, 30 scan chains and
spare cells. The processor carries two instances.

<img src="doc/images/layout_3_0.png" width="480" alt="Routed layout of release 3.0">

The picture is the routed layout of release 3.0, drawn by `flow/picture.py`
from run 044, in release 1.x's outline. Flops are coloured by unit, SRAMs
are tan, spare cells are black, pins are green and the monitor keep-out is
red. The pictures of releases 2.1 and 2.0 are `doc/images/layout_2_1.png`
and `doc/images/layout.png`.

## Status

**Release 3.0 is the 1.2 GHz grade with release 2.1's function in release
1.x's outline.** Its die is release 1.x's 211.518 x 142.560 um (30,154
um2, 7% less than the grade's 32,415 um2), with the monitor keep-out and
every functional pin where releases 1.1 and 1.2 have them, so an instance
can take a release 1.x slot without a change to the top level's floorplan
or functional wiring. The scan pins (30 chains against 26), the timing
views at 833 ps and the supply current differ (integration notes, Section
13). The plan is the specification, Section 14.

**Release 3.0 is signed off at commit b3a57a5** (runs 042 to 045). Its
figures below come from its record (run 044), which the clean rebuild of
that commit (run 045) repeated in every figure.

- The record run (run 044) gave SIGNOFF PASS with 28 checks, and the
  release bars (`--release`) on its build gave SIGNOFF PASS with 29.
- `make signoff THREADS=8` from a clean checkout of b3a57a5 with an empty
  build folder and home gave SIGNOFF PASS with every own check and failing
  case passing, and the same synthesized netlist, routed DEF and extraction
  byte for byte (run 045).
- The outline, keep-out and 157 functional pins of the abstract equal
  release 1.1's pin table (`make check-abstract-pins`).

The documents at the head state release 3.0's clock, scan ports and port
budgets, and its timing and error counts at the ports as simulated on its
RTL (run 046, `make probe-interface`). The RTL, constraints and layout are
those of b3a57a5.

Release 2.1 (commit 288de42, runs 039 to 041) and release 2.0 (commit
3c73b06, runs 029 to 038) stay as released and are rebuilt from their own
commits, as are releases 1.0 (dc563b3), 1.1 (641e0ea) and 1.2 (203f49b) of
the 1.0 GHz grade. Release 2.1's commit was rebuilt to its layout in
this job, and its DEFs of releases 2.0 and 2.1 equal run 041's byte for
byte (run 045). The changes, power and rebuild steps of every release
are in the release notes, `doc/release_notes.rst`.

## Targets and results

Figures of release 3.0 are from its record (run 044), which its clean
rebuild (run 045) repeated; release 2.1's are from its clean rebuild, run
041. The
SRAM has a typical view only, so its paths and power are estimates.

| Target | Limit | Release 3.0 | Release 2.1 | Source |
|---|---|---|---|---|
| Clock, functional mode | 833 ps at SS, 0.63 V, 100 C | setup +12.0 ps | +16.1 ps | sign-off slack |
| Hold | FF, 8 ps uncertainty | +7.6 ps | +3.6 ps | sign-off slack |
| Scan shift mode | 100 MHz | setup +6,590 ps, hold met | setup +6,649 ps, hold met | sign-off slack |
| Port budgets | 400 / 500 ps in, 450 ps out | met, port skew 14.1 ps | met, port skew 29.5 ps | sign-off clocks |
| SRAM clock lead | 40 to 60 ps | 46.9 to 53.5 ps | 48.1 to 51.6 ps | `make check-limits` |
| Throughput | 1000 quads per kcycle | 1000 within a stripe; 826 + N cycles between stripes, N the STATS length (run 046) | 1000 within a stripe | testbench run `workload`; `make probe-interface` |
| Die area, goal | at most 30,155 um2 (3.0), 32,415 um2 (2.1) | 30,154 um2 | 32,415 um2 | sign-off goals |
| Outline, keep-out, functional pins | release 1.x's | equal, 157 of 157 pins | n/a | `make check-abstract-pins` |
| Starting utilization | 54% (requirements); 58.2% (release 3.0, specification, Section 14.2) | 58.24% | 54.01% | `make check-floorplan` |
| Utilization after placement, final | none | 59.5%, 61.9% | n/a, 57.3% | run 044, sign-off placement |
| Cells | at most 96,000 (specification, Section 6.1) | 60,998 synthesized, 72,330 placed | 61,874 synthesized, 71,438 placed | sign-off size |
| Monitor keep-out | nothing on M1 to M5 in 20 x 20 um | clear | clear | `make check-keepout` |
| SLVT share | at most 32% of cells | 7.06% | 5.44% | `make check-gating` |
| Flops behind clock gates | at least 90% | 99.51% of 18,729 | 99.51% of 18,728 | `make check-gating` |
| Scan chains | at most 700 flops | 30 chains, 622 at most, 18,652 flops | 30 chains, 622 at most, 18,652 flops | `make check-scan` |
| Power, one instance at TT | idle 3.46, preview 22.9, workload 74.8 mW | 3.17, 22.04, 72.57 mW | 3.12, 22.07, 72.73 mW | `make check-limits` |
| Standard-cell power ratios at TT | idle at most 15%, preview at most 40% of full load | 4.3%, 31.5% | 4.2%, 31.4% (release 2.0, run 033) | `make check-power` |
| Sign-off power, goal | at most 90.0 mW (3.0), 82.5 mW (2.1) | 81.55 mW | 81.69 mW | sign-off goals |
| Static IR drop | at most 3% per rail | 1.05% VDD, 1.01% VSS | 0.87%, 0.76% | sign-off ir |
| Routing, DRC, LVS | no violation | 0, pass, pass | 0, pass, pass | sign-off |
| Mutants, sign-off draw | 26 of 30, 14 of 20 | 29 of 30, 20 of 20 | 29 of 30, 20 of 20 | sign-off mutants |
| Mutants, seed 2 | 26 of 30, 14 of 20 | 30 of 30, 14 of 20 | 30 of 30, 14 of 20 | `make ci-draw2` |
| Coverage | 90% of lines and branches | 99.8%, 99.6% | 99.8%, 99.6% | sign-off coverage |

The requirements' 54% starting utilization sized the block's first outline,
and releases 1.0 to 2.1 keep it. Release 3.0's outline is its slot, so it
starts at its own, denser figure, derived from its synthesis.

## Building and testing

Point `build/` at a scratch folder first, for example
`ln -s /var/cache/rideau_build build`. The test command, which CI runs, is

    make ci

It runs the sign-off command's lock, design, bench, mutants and coverage
checks of `rideau_tnr_compact`, the mutant draw of seed 2 with the check
that each of its survivors is listed in `signoff/pending`, the testbench with
the RTL's assertions and the bypass reset-clear check, the filter bypass
cases with their failing variants, the survivor tests, the proofs with their
failing variants, and the flow to legalized placement with the floorplan
(release 3.0's utilization figure, with a failing case at 54%), spare cell,
keep-out, equivalence, SRAM clock, testbench exit-status and flow-control
checks and their failing cases. On a clean clone of commit f4513e1 with an
empty home, `.ci/run` passed in 1,119 s (run 045).

`make signoff THREADS=8` builds release 3.0 to GDS, runs the proofs, the
project's own checks on its layout and views (the abstract against release
1.1's pin table among them) and the whole sign-off command of
`rideau_tnr_compact`, then the closure report and the views' port timing.
Every check runs even where another failed, and the target fails at its end
if anything failed. `make final eco views`, `make classes`, `make
own-checks`, `make closure` and `make view-ports` build parts of it, and
`BUILD_DIR` moves a whole build. `make probe-interface` prints the port
timing and error counts that the interface document quotes (`PROBE_H` sets
`SEARCH_POSITIONS`). Releases 2.1, 2.0 and 1.x are rebuilt from
their own commits with the same command (release notes, Section 9).

## Tools

The project needs the machine's `signoff` command (the sign-off), the ASAP7
platform of OpenROAD-flow-scripts in `$FLOW_HOME`, OpenROAD, KLayout,
Verilator, Yosys and SymbiYosys. The synthesis, layout, simulation and
equivalence tools, their versions and which one runs each step are listed in
`tools/README.rst`.

## Open items

Release 3.0:

- Three survivors of seed 2's draw change no output in a two-copy
  simulation (run 034) and have no proof: nos. 91 and 109 let the step run
  on while a STATS packet leaves, and a proof needs two copies of nearly the
  whole block over a stripe; no. 93 leaves one stale read register in
  `ref_mem3` after a reset, which can outlast any number of stripes that do
  not read that macro. Each is listed in `signoff/pending` as a miss of the
  locked testbench with its cause (run 042), as is no. 99 (the STATS header
  two cycles early with the same words). Seed 2's control draw stays at its
  bar, 14 of 20.
- The sign-off command counts the survivors that the project proves equal
  as survivors (seed 2's nos. 102 and 106).
- The supply pins of the abstract were compared with release 1.1's once,
  outside the make targets (run 043): the pin table holds no supply pin.
- Release 1.0's own pins are not release 1.1's: the pin placer moved 161 of
  209 pins between them (the output pins by 10.032 um). Release 3.0 has
  release 1.1's pins, and a slot drawn around release 1.0's pins needs new
  wiring (integration notes, Section 13.5). The integration notes of
  releases 1.1 and 1.2 still give release 1.0's pin spans.
- `ref_valid` stands at the north end of the reference pins in release
  1.1's order, and its path into the reference port registers is the worst
  setup path of the block (+12.0 ps at SS).
- A clock wire of the block crosses the keep-out on M6 and M7, which the
  requirements leave open above M5 (integration notes, Section 7).
- The top's grid was drawn for 68.2 mW an instance, and release 3.0 draws
  81.55 mW through the same supply pins. The top must check its own drop
  again (integration notes, Section 13.4).
- Draws of mutant seeds other than the sign-off draw and seed 2 were not
  run on the folded RTL.
- The clean rebuild (run 045) was made on the same machine with the same
  tool versions as the record run, not on another machine or version.
- `make probe-interface` is a measurement: its figures, which the interface
  document quotes, are read from its printout and compared by no script,
  and it is not in `make ci` (run 046).
- The clock report lists 13 of 341 gated groups more than 5 ps early
  against their neighbours (by up to 6.4 ps, `u_output_mux`'s spare gate the
  earliest), which the specification, Section 7.1, counts as findings.
  Timing is met with them (run 044).

Release 2.0, still open in release 3.0:

- The sign-off command allows 12 testbench runs, and the testbench has 12,
  so the flow-control cases, the prefetch reset test and the bypass cases
  run inside existing runs instead of as runs of their own.
- The testbench's bypass checks do not each fail on every variant: the
  check with the reference disabled can fail on none of the bypass removed
  or the difference sums cleared, by construction, and a variant with an
  XOR select stands in for it.
- The proofs assume the functional mode (`scan_en` low), and those of the
  aligner pair and the SRAM access start both copies from one state at a
  reset. The proof for `cur_mem1` also assumes that S is 2 or more and
  constant while a stripe runs. `make bench-assertions` checks this in
  every run of the testbench, but it is not proved for every input.
- The layout flow's constraints give `scan_en` 9 functional cycles by a
  multicycle path, which the sign-off constraints do not hold
  (specification, Section 7.2). The top must keep to it (integration notes,
  Section 9.1).
- The tolerance of `make view-ports`, 16 ps, was set from run 033's views,
  between their widest difference (13.6 ps) and that of a 20 ps arc error.
- The idle power split by instance (run 033) is a hand analysis, not a make
  target.
- The control run sends stripe numbers up to 64. Header bits 23 to 31 rest
  on the proof of the header field.
- The top-level trial routes the monitors alone, has no timing, power grid
  or DRC at the top, and its monitor is a stand-in with the monitor's pins.
- The survivor tests run each mutant copy with every register starting at
  0, because a copy whose register has lost its reset stays unknown in
  four states; the RTL itself runs from unknown.
- The prefetch reset test of the control run places its reset by counting
  reference quads, so it rests on the input buffer's depth (three entries)
  and the stripe-start latency: a change to either can move the reset out of
  the gain prefetch without the test failing.
- `make bench-assertions` and its failing cases run in `make ci`, not in
  `make signoff`.
- A dry run (`make -n`) of a target whose recipe calls `$(MAKE)` in a shell
  line is not dry: make runs such lines, with the other commands on them,
  and a line that expects the inner make to fail then fails.
- The scan and spare checks' failing cases for a used spare are made on
  release 3.0's netlist with release 2.1's spare names, and the check that
  every `scan_out` keeps its register tests that no spare ends a chain.

## Documents

- `doc/specification.rst`: function, implementation, floorplan, clocking,
  timing and size
- `doc/interface.rst`: ports, packets, registers, reset and ordering
- `doc/integration.rst`: notes for the top-level owner
- `doc/release_notes.rst`: the releases, their changes, power and rebuild
- `doc/design_review.rst`: review findings and what covers each
- `runs/`: the run table and a record of each run that decided something
