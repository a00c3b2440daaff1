# Rideau-TNR

Rideau-TNR is the raw Bayer temporal noise reduction engine of a phone
camera ISP. It filters 512-pixel-wide stripes of 12-bit Bayer data against the
previous output frame, one 2x2 quad per cycle, with a motion search over
3 x 7 offsets, a per-plane aligner, a variance-stabilized blend and per-tile
statistics. It is a flat ASAP7 hard macro (one level, `rideau_tnr`) with
eight 256x64 SRAMs, clock gating on every pipeline stage and scan chains. The
processor carries two instances.

<img src="doc/images/layout.png" width="480" alt="Routed layout of release 1.2">

The picture is the routed layout of release 1.2 from run 025 (commit
203f49b), drawn by `flow/picture.py`. The 1.2 GHz grade has no routed
layout yet.

## Status

**Release 2.0, a 1.2 GHz grade (833 ps), is in progress at the head.** Its
function is release 1.2's, bit for bit, at one quad per cycle, so one
instance carries 4.8 Gpixel/s. The stripe number of release 1.2 is folded
into `rtl/` and `tb/`, the testbench is locked as release 1.2's, and the
grade is signed off by `signoff/rideau_tnr_1200.toml`. It is not signed off.

Releases 1.0 (dc563b3), 1.1 (641e0ea) and 1.2 (203f49b) are the 1.0 GHz
grade, signed off and rebuilt from their own commits. Their changes, power
and rebuild steps are in the release notes, `doc/release_notes.rst`.

Closed at the head:

- The folded sources pass the lock and the locked testbench at 833 ps
  (twelve runs, 1000 quads per kcycle).
- Trial of release 1.2's RTL at 833 ps, with the paths by class (run 029):
  -68.2 ps after the tree, in the block-match loop, the blender and noise
  model datapath, their quasi-static operands and `out_ready` into the
  output buffer's gate enables.

Open: the RTL cuts, the mutant draws on the cut RTL, the grade's floorplan,
spare cells, scan chains and clock tree, the first routed pass and its
sign-off run, and the RTL freeze.

## Targets and results

Figures are from run 029 (commit 2a001b8) unless the row names another run.

| Target | Limit | Result | Source |
|---|---|---|---|
| Clock, functional mode | 833 ps at SS, 0.63 V, 100 C | -68.2 ps after the tree (trial) | run 029 |
| Hold | FF, 8 ps uncertainty | +2.1 ps after the tree (trial) | run 029 |
| Throughput | 1000 quads per kcycle | 1000 | testbench run `workload` |
| Cells | about 48,000 | 57,564 synthesized | run 029 |
| SLVT share | at most 32% of cells | 10.05% placed, 8.9% after the tree | run 029 |
| Flops behind clock gates | at least 90% | 99.61% of 16,216 placed | run 029 |
| Die area, goal | at most 34,000 um2 | not yet sized for the grade | |
| Power, one instance at TT | idle 3.46, preview 22.9, workload 74.8 mW | not measured | |
| Sign-off power, goal | at most 90.0 mW | not measured | |
| Power ratios | idle 15%, quarter load 40% of full load | not measured | |
| Scan chains | at most 700 flops | not derived for the grade | |

## Building and testing

Point `build/` at a scratch folder first, for example
`ln -s /var/cache/rideau_build build`. The test command, which CI runs, is

    make ci

It runs the sign-off command's lock, design, bench, mutants and coverage
checks of the grade's configuration, the mutant draw of seed 2, the proofs
with their failing variants, and the flow to legalized placement with the
floorplan, keep-out, equivalence, SRAM clock and testbench exit-status
checks and their failing cases.

`make signoff THREADS=8` builds the layout, runs the proofs and the project's
own checks and then the whole sign-off command. `make final eco views`,
`make classes`, `make own-checks` and `make closure` build parts of it.
`BUILD_DIR` moves a whole build.

## Tools

The project needs the machine's `signoff` command (the sign-off), the ASAP7
platform of OpenROAD-flow-scripts in `$FLOW_HOME`, OpenROAD, KLayout,
Verilator, Yosys and SymbiYosys. The synthesis, layout, simulation and
equivalence tools, their versions and which one runs each step are listed in
`tools/README.rst`.

## Open items

- The grade's RTL cuts, floorplan and first routed pass (above).
- The sign-off command counts the survivors that the project proves equal as
  survivors, so seed 2's control draw stood at 14 of 20, exactly its bar, on
  release 1.2's RTL.
- Six mutants of release 1.2's draws have neither a test nor a proof (run
  027): seed 1 no. 106 and seed 2 no. 97 change only latencies that the
  interface leaves free; seed 2 nos. 91 and 107 let the step run on through
  the STATS packet with no port change seen; seed 2 no. 93 (`ref_mem3`'s
  access register set at reset) and seed 4 no. 96 (a gain write repeated
  after a reset) have no proof.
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
