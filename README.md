# Rideau-TNR

Rideau-TNR is the raw Bayer temporal noise reduction engine of a phone
camera ISP. It filters 512-pixel-wide stripes of 12-bit Bayer data against the
previous output frame, one 2x2 quad per cycle at 1.0 GHz (4 Gpixel/s), with a
motion search over 3 x 7 offsets, a per-plane aligner, a variance-stabilized
blend and per-tile statistics. It is a flat ASAP7 hard macro of 211.5 x 142.6
um with eight 256x64 SRAMs, clock gating on every pipeline stage and 26 scan
chains. The processor carries two instances.

<img src="doc/images/layout.png" width="480" alt="Routed layout of release 1.2">

The picture is the routed layout of release 1.2 from run 025 (commit
203f49b), drawn by `flow/picture.py`: flops coloured by unit, SRAMs in tan,
the monitor keep-out in red and the 99 cells of the stripe number ECO in
magenta.

## Status

**Release 1.2 is signed off** (commit 203f49b, runs 023 to 026). It adds the
stripe number to the STATS header as an ECO on release 1.1's routed block.
Releases 1.1 (641e0ea) and 1.0 (dc563b3) stay signed off. What each release
changed, its power and how to rebuild it exactly are in the release notes,
`doc/release_notes.rst`.

**The current testbench is that of commit 0793ca3.** It adds a twelfth run
(`control`), a port check of the output flags after each reset, and an exit
status that follows the verdict, to answer the mutant draws of run 027. The
RTL (`rtl/`, release 1.1), the patches of release 1.2 (`eco/`) and the layout
scripts are unchanged, so both releases' layouts are rebuilt as released.
`make signoff THREADS=8` from a clean checkout of 2f99b1a, with an empty build
folder, rebuilt both layouts and ran the whole sign-off command on each with
the new bench: both ended in SIGNOFF PASS, with every own check, failing
case, proof and the top-level trial passing, and with the same figures as
release 1.2's runs (run 028).

Every figure below is of release 1.2 from runs 025 and 026, unless the row
names another run. The SRAM has a typical view only, so its paths and power
are estimates.

## Targets and results

| Target | Limit | Result | Source |
|---|---|---|---|
| Clock, functional mode | 1.0 GHz at SS, 0.63 V, 100 C | setup +20.1 ps | sign-off slack |
| Hold | FF, 8 ps uncertainty | +5.1 ps | sign-off slack |
| Scan shift mode | 100 MHz | setup +6,581 ps, hold met | sign-off slack |
| Port budgets | 400 / 500 ps in, 450 ps out | met, port skew 17.2 ps | sign-off clocks |
| SRAM clock lead | 40 to 60 ps | 48.7 to 50.9 ps, routed | `make check-limits` |
| Throughput | 1000 quads per kcycle | 1000 | bench run `workload` |
| Cells | about 48,000, planned 55,000 at H = 3 | 55,705 synthesized, 64,051 placed | runs 001, 025 |
| Die area, locked goal | at most 30,155 um2 | 30,154.006 um2 | sign-off goals |
| Monitor keep-out | nothing on M1 to M5 in 20 x 20 um | clear, monitor routed at the top | `make check-keepout`, `make top-trial` |
| SLVT share | at most 32% of cells | 6.0% | `make check-gating` |
| Flops behind clock gates | at least 90% | 99.6% of 16,216 | `make check-gating` |
| Scan chains | at most 700 flops | 26 chains, 639 at most | `make check-scan` |
| Power, one instance at TT | idle 3.0, preview 20.0, workload 61.4 mW | 2.62, 17.33, 56.70 mW | power reports, `make check-limits` |
| Sign-off power | at most 68.9 mW (ECO goal) | 68.2 mW | sign-off goals |
| Power ratios | idle 15%, quarter load 40% of full load | 4.2%, 31.5% | `make check-power` |
| Static IR drop | at most 3% per rail | 0.87% VDD, 0.80% VSS | sign-off ir |
| Routing, DRC, LVS | no violation | 0, 0, pass | sign-off |
| ECO cells | at most 300 added, none moved or removed | 99 added, 0 moved, 0 removed | sign-off frozen, goals |
| Mutants, sign-off draw | 26 of 30, 14 of 20 | 29 of 30 (the survivor proved equal, `make prove-equivalent-mutant`), 20 of 20 | sign-off mutants, run 028 |
| Mutants, draws of seeds 1 to 5 | the same bars | 30, 30, 29, 30, 30 of 30; 19, 14, 20, 19, 20 of 20 | run 027, seed 2 in CI |
| Coverage | 90% of lines and branches | 99.75% of lines, 99.62% of branches | sign-off coverage, run 028 |

## Building and testing

Point `build/` at a scratch folder first, for example
`ln -s /var/cache/rideau_build build`. The test command, which CI runs, is

    make ci

It runs the sign-off command's lock, design, bench, mutants and coverage
checks on the block, the mutant draw of seed 2 beside them, the same checks
on release 1.2's patched copy with the stripe number and mutant proofs, and
the flow to legalized placement with the floorplan, keep-out, equivalence,
SRAM clock and bench exit-status checks and their failing cases. It took
17 minutes (1,032 s) on 15 cores for commit 98de9aa.

`make signoff THREADS=8` builds and signs off release 1.1's layout and then
release 1.2's ECO on it, with the project's own checks, their failing cases,
the proofs, the top-level trial and the closure reports. `make final eco
views`, `make eco1-layout views-eco1`, `make own-checks` and `make closure`
build parts of it. `BUILD_DIR` moves a whole build.

## Tools

The project needs the machine's `signoff` command (the sign-off), the ASAP7
platform of OpenROAD-flow-scripts in `$FLOW_HOME`, OpenROAD, KLayout,
Verilator, Yosys and SymbiYosys. The synthesis, layout, simulation and
equivalence tools, their versions and which one runs each step are listed in
`tools/README.rst`.

## Open items

Open, and not part of any release:

- Six mutants of the draws in run 027 have neither a test nor a proof:
  - seed 1 no. 106 and seed 2 no. 97 change only when a GAINS word is taken
    (one cycle later) or when the STATS header leaves (two cycles early).
    The interface leaves both latencies free, so no test from the documents
    tells them apart.
  - seed 2 nos. 91 and 107 let the step run on through the STATS packet with
    every valid flag low. No port changed in any compared run. A proof needs
    a two-copy model of the whole block.
  - seed 2 no. 93 sets `ref_mem3`'s access register at reset, a stale read
    that no output uses by analysis. The proof made for `cur_mem1` does not
    cover the reference rows' schedule, and none was made for it.
  - seed 4 no. 96 repeats the last gain write after a reset into a bank
    that a complete GAINS packet must rewrite before use. No port changed
    in any compared run, and no proof was made.
- The sign-off command counts the survivors that the project proves equal
  (seed 2 nos. 100 and 104, seed 3 no. 23) as survivors, so seed 2's control
  draw stands at 14 of 20, exactly its bar.
- The proof for `cur_mem1` assumes that S is 2 or more and constant while a
  stripe runs, properties of the packet decoder that it does not prove.
- The control run sends stripe numbers up to 64, so header bits 16 to 22 are
  seen at 1. Bits 23 to 31 rest on the proof of the header field and on the
  equivalence of the layout to the patched RTL. Bit 31 would need 32,768
  stripes of two rows, about 44 million cycles.
- The 16 flops of the stripe number are clocked 8.3 ps before any register
  of release 1.1 at SS, because their gate drives them without the buffer
  that the STATS buffer's gates have. Clock skew rose from 40.8 to 51.5 ps,
  within the sign-off bar. It is left for the next change to the layout.
- The base holds no spare cells, so a later change cannot be made in the
  metal alone without a spare-cell pass first.
- Synthesis of the patched RTL maps the glue logic anew, so the releases'
  netlists are equal by proof, not by structure (run 023).
- The top-level trial has no timing, power grid or DRC at the top, and its
  monitor is a stand-in with the monitor's pins (run 013).
- An MY or R180 instance needs a top-level mesh of its own phase
  (integration notes, Section 6.1).
- Setup slack from the ECO stage's own extraction reads 6 to 7 ps below
  sign-off's, so the ECO stage's report is not a sign-off figure.
- The SRAM wrapper test runs without delays and does not simulate a capture
  cycle that clocks an SRAM (run 019).
- The locked cell count is a ceiling, and the planned size of 55,000 cells
  at H = 3 is the specification's (Section 6).

The pending list is empty.

## Documents

- `doc/specification.rst`: function, implementation, floorplan, clocking,
  timing and size
- `doc/interface.rst`: ports, packets, registers, reset and ordering
- `doc/integration.rst`: notes for the top-level owner
- `doc/release_notes.rst`: the releases, their changes, power and rebuild
- `doc/design_review.rst`: review findings and what covers each
- `runs/`: the run table and a record of each run that decided something
