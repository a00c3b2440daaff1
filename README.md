# Rideau-TNR

Rideau-TNR is the raw Bayer temporal noise reduction engine of a phone
camera ISP. It filters 512-pixel-wide stripes of 12-bit Bayer data against the
previous output frame, one 2x2 quad per cycle, with a motion search over
3 x 7 offsets, a per-plane aligner, a variance-stabilized blend and per-tile
statistics. It is a flat ASAP7 hard macro, one level (`rideau_tnr`), with
eight 256x64 SRAMs, clock gating on every pipeline stage, 30 scan chains and
spare cells. The processor carries two instances.

<img src="doc/images/layout.png" width="480" alt="Routed layout of the 1.2 GHz grade">

The picture is the routed layout of release 2.0, drawn by `flow/picture.py`
from run 033 (RTL of commit 2285d3e, layout scripts of commit c67db6f),
whose layout the clean rebuild of run 036 repeated exactly: flops coloured
by unit, SRAMs in tan, spare cells in black and the monitor keep-out in
red.

## Status

**Release 2.0, the 1.2 GHz grade (833 ps), is signed off at commit
3c73b06.** Its function is release 1.2's, bit for bit, at one quad per
cycle, so one instance carries 4.8 Gpixel/s. The RTL is frozen at commit
2285d3e.

- The sign-off command gave SIGNOFF PASS with the release bars (run 035),
  with the pending list empty and the figures held to the record that run
  035 wrote.
- `make signoff THREADS=8` from a clean checkout of commit 3c73b06 with an
  empty build folder gave SIGNOFF PASS with every own check and failing
  case passing, and the same layout and figures (run 036).
- Closed on the way: the trial by path class (run 029), the RTL cuts (run
  030), the mutant draws on the cut RTL (run 031), the first full pass
  (run 032), the idle power (run 033), the testbench additions with both
  draws at their bars on the testbench alone (run 034), the closure by
  path class at SS and FF (run 037), and the hand-off views with their port
  timing and the top-level trial (run 038).
- Open: the items listed under Open items below.

Releases 1.0 (dc563b3), 1.1 (641e0ea) and 1.2 (203f49b) are the 1.0 GHz
grade, signed off and rebuilt from their own commits. The changes, power
and rebuild steps of every release are in the release notes,
`doc/release_notes.rst`.

## Targets and results

Figures are from the release run, run 035, and equal those of the clean
rebuild, run 036, unless the row names another run. The SRAM has a
typical view only, so its paths and power are estimates.

| Target | Limit | Result | Source |
|---|---|---|---|
| Clock, functional mode | 833 ps at SS, 0.63 V, 100 C | setup +16.2 ps | sign-off slack |
| Hold | FF, 8 ps uncertainty | +3.5 ps | sign-off slack |
| Scan shift mode | 100 MHz | setup +6,649 ps, hold met | sign-off slack |
| Port budgets | 400 / 500 ps in, 450 ps out | met, port skew 29.5 ps | sign-off clocks |
| SRAM clock lead | 40 to 60 ps | 48.1 to 51.6 ps | `make check-limits`, run 036 |
| Throughput | 1000 quads per kcycle | 1000 | testbench run `workload` |
| Cells | about 48,000 planned, at most 96,000 (specification, Section 6.1) | 60,696 synthesized, 71,438 placed | sign-off size |
| Die area, goal | at most 32,415 um2 | 32,415 um2 | sign-off goals |
| Monitor keep-out | nothing on M1 to M5 in 20 x 20 um | clear, monitor routed at the top | `make check-keepout`, `make top-trial`, run 038 |
| SLVT share | at most 32% of cells | 5.44% | `make check-gating`, run 036 |
| Flops behind clock gates | at least 90% | 99.51% of 18,728 | `make check-gating`, run 036 |
| Scan chains | at most 700 flops | 30 chains, 622 at most | `make check-scan`, run 036 |
| Power, one instance at TT | idle 3.46, preview 22.9, workload 74.8 mW | 3.12, 22.06, 72.73 mW | `make check-limits`, run 036 |
| Sign-off power, goal | at most 90.0 mW | 81.7 mW | sign-off goals |
| Power ratios | idle 15%, quarter load 40% of full load | 4.2%, 31.4% | `make check-power`, run 036 |
| Static IR drop | at most 3% per rail | 0.87% | sign-off ir |
| Routing, DRC, LVS | no violation | 0, pass, pass | sign-off |
| Mutants, sign-off draw | 26 of 30, 14 of 20 | 29 of 30, 20 of 20 | sign-off mutants |
| Mutants, draw of seed 2 | the same bars | 30 of 30, 14 of 20 | run 034, in CI |
| Coverage | 90% of lines and branches | 99.8% of lines, 99.6% of branches | sign-off coverage |

## Building and testing

Point `build/` at a scratch folder first, for example
`ln -s /var/cache/rideau_build build`. The test command, which CI runs, is

    make ci

It runs the sign-off command's lock, design, bench, mutants and coverage
checks of the grade's configuration, the mutant draw of seed 2, the
testbench with the RTL's assertions, the survivor tests, the proofs with
their failing variants, and the flow to legalized placement with the
floorplan, spare cell, keep-out, equivalence, SRAM clock, testbench
exit-status and flow-control checks and their failing cases. It took 13
minutes on 15 cores for commit 3c73b06, release 2.0, from a clean clone
with an empty home and build folder.

`make signoff THREADS=8` builds the layout, runs the proofs and the project's
own checks and then the whole sign-off command, which runs even where an own
check failed, and then the closure report and the views' port timing; the
target fails at its end if anything failed. `make final eco views`,
`make classes`, `make outline`, `make scan-chains`, `make own-checks`,
`make closure` and `make view-ports` build parts of it. `BUILD_DIR` moves a
whole build.

## Tools

The project needs the machine's `signoff` command (the sign-off), the ASAP7
platform of OpenROAD-flow-scripts in `$FLOW_HOME`, OpenROAD, KLayout,
Verilator, Yosys and SymbiYosys. The synthesis, layout, simulation and
equivalence tools, their versions and which one runs each step are listed in
`tools/README.rst`.

## Open items

- The testbench's survivors that change no output, or only a latency that
  the interface leaves free, stay listed (run 034): seed 2's no. 91 and no.
  109 (the step runs on through the STATS packet with every valid clear),
  no. 93 (one stale read of `ref_mem3` after a reset that no output uses)
  and no. 99 (the STATS header two cycles early with the same words). None
  is proved.
- The sign-off command counts the survivors that the project proves equal
  as survivors (seed 2's nos. 102 and 106).
- The sign-off command allows 12 testbench runs, and the testbench has 12,
  so the flow-control cases and the prefetch reset test run inside the
  stall and control runs instead of as runs of their own.
- The proofs assume the functional mode (`scan_en` low), and those of the
  aligner pair and the SRAM access start both copies from one state at a
  reset. The proof for `cur_mem1` also assumes that S is 2 or more and
  constant while a stripe runs. `make bench-assertions` checks this in
  every run of the testbench, but it is not proved for every input.
- The layout flow's constraints give `scan_en` 9 functional cycles by a
  multicycle path, which the sign-off constraints do not hold
  (specification, Section 7.2). The top must keep to it (integration notes,
  Section 9.1).
- The hold margin at FF is +3.5 ps in both modes, on a scan input into its
  chain's first flop. The timing models give that input up to 11 ps more
  (integration notes, Section 1).
- The tolerance of `make view-ports`, 16 ps, was set from run 033's views,
  between their widest difference (13.6 ps) and that of a 20 ps arc error.
- The clock report of runs 033 and 036 lists 7 of 341 gated groups more
  than 5 ps early against their neighbours (5.1 to 6.1 ps), which the
  specification, Section 7.1, counts as findings. Timing is met with them.
- A spare flop used in a later change is clocked only while the gate it
  borrows is open, unless its clock pin is moved in metal.
- The idle power split by instance (run 033) is a hand analysis, not a make
  target.
- The control run sends stripe numbers up to 64. Header bits 23 to 31 rest
  on the proof of the header field.
- The top-level trial routes the monitors alone, has no timing, power grid
  or DRC at the top, and its monitor is a stand-in with the monitor's pins
  (run 038).

## Documents

- `doc/specification.rst`: function, implementation, floorplan, clocking,
  timing and size
- `doc/interface.rst`: ports, packets, registers, reset and ordering
- `doc/integration.rst`: notes for the top-level owner
- `doc/release_notes.rst`: the releases, their changes, power and rebuild
- `doc/design_review.rst`: review findings and what covers each
- `runs/`: the run table and a record of each run that decided something
