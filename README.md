# Rideau-TNR

Rideau-TNR is the raw Bayer temporal noise reduction engine of a phone
camera ISP. It filters 512-pixel-wide stripes of 12-bit Bayer data against the
previous output frame, one 2x2 quad per cycle, with a motion search over
3 x 7 offsets, a per-plane aligner, a variance-stabilized blend and per-tile
statistics. It is a flat ASAP7 hard macro, one level (`rideau_tnr`), with
eight 256x64 SRAMs, clock gating on every pipeline stage, 30 scan chains and
spare cells. The processor carries two instances.

<img src="doc/images/layout_2_1.png" width="480" alt="Routed layout of release 2.1 with the used spare cells marked">

The picture is the routed layout of release 2.1, drawn by `flow/picture.py`
from run 039: release 2.0's layout (run 033, repeated exactly by the clean
rebuild of run 036) with the 11 spare cells of the filter bypass marked in
magenta. Flops are coloured by unit, SRAMs are tan, the spare cells left are
black and the monitor keep-out is red. Release 2.0's picture is
`doc/images/layout.png`.

## Status

**Release 2.1 adds the filter bypass bit (bit 15 of the STRIPE word) to
release 2.0 as a metal-only ECO on its layout.** With the reference
enabled and the bit set, a stripe keeps its reference reads and filtered
statistics but sends the current quads unchanged (interface, Section 4.4).
Release 2.0's RTL and testbench stay as released, and the change comes in
as patches in `eco/` (specification, Section 13).

**Release 2.1 is signed off at commit 288de42** (runs 039 to 041). Its
figures below come from that commit's clean rebuild (run 041), which
equal the record of run 040.

- `make signoff THREADS=8` from a clean checkout with an empty build
  folder gave SIGNOFF PASS for both configurations, `rideau_tnr_1200` and
  `rideau_tnr_eco2`, with every own check and failing case passing, and
  the ECO's release bars (`--release`) passed (run 041).
- No cell added, removed, moved or resized, base layers kept, 25 nets
  rerouted, sign-off power 81.69 mW against at most 82.5 mW.
- The layers that differ from release 2.0's GDS are M1 to M7 and V1 to V6;
  no layer below the first metal differs (runs 039 and 041).
- Release 2.0 rebuilt from its own commit gave a layout equal byte for byte
  to the one that release 2.1 starts from (run 041).

**Release 2.0, the 1.2 GHz grade (833 ps), is signed off at commit
3c73b06** (runs 035 and 036) and stays buildable from that commit. Its
function is release 1.2's at one quad per cycle, so one instance carries
4.8 Gpixel/s. Releases 1.0 (dc563b3), 1.1 (641e0ea) and 1.2 (203f49b) are
the 1.0 GHz grade. The changes, power and rebuild steps of every release
are in the release notes, `doc/release_notes.rst`.

## Targets and results

Figures of release 2.1 are from its clean rebuild at commit 288de42, run
041, which equal its record (run 040), unless the row names another run;
release 2.0's are from its release run, run 035. The SRAM has
a typical view only, so its paths and power are estimates.

| Target | Limit | Release 2.1 | Release 2.0 | Source |
|---|---|---|---|---|
| Clock, functional mode | 833 ps at SS, 0.63 V, 100 C | setup +16.1 ps | +16.2 ps | sign-off slack |
| Hold | FF, 8 ps uncertainty | +3.6 ps | +3.5 ps | sign-off slack |
| Hold of the new paths | FF, both modes | +32.3 ps | n/a | `make closure` on sign-off's extraction, runs 040 and 041 |
| Scan shift mode | 100 MHz | setup +6,649 ps, hold met | setup +6,649 ps, hold met | sign-off slack |
| Port budgets | 400 / 500 ps in, 450 ps out | met, port skew 29.5 ps | met, port skew 29.5 ps | sign-off clocks |
| SRAM clock lead | 40 to 60 ps | 48.1 to 51.6 ps | 48.1 to 51.6 ps | `make check-limits`, runs 041 and 036 |
| Throughput | 1000 quads per kcycle | 1000 | 1000 | testbench run `workload` |
| ECO: cells added, removed, moved, resized | none | 0, 0, 0, 0 | n/a | sign-off frozen and goals |
| ECO: layers changed | none below M1 | M1 to M7, V1 to V6 | n/a | `make check-gds-layers`, runs 039 and 041 |
| ECO: abstract | pins and outline of release 2.0 | equal | n/a | `make check-lef-pins`, runs 039 and 041 |
| Cells | at most 96,000 (specification, Section 6.1) | 71,438 placed, 11 spares in use | 60,696 synthesized, 71,438 placed | sign-off size |
| Die area, goal | at most 32,415 um2 | 32,415 um2 | 32,415 um2 | sign-off goals |
| Monitor keep-out | nothing on M1 to M5 in 20 x 20 um | clear | clear | `make check-keepout`, runs 041 and 038 |
| SLVT share | at most 32% of cells | 5.44% | 5.44% | `make check-gating`, runs 041 and 036 |
| Flops behind clock gates | at least 90% | 99.51% of 18,728 | 99.51% of 18,728 | `make check-gating`, runs 041 and 036 |
| Scan chains | at most 700 flops | 30 chains, 622 at most, 18,652 flops | 30 chains, 622 at most | `make check-scan`, runs 041 and 036 |
| Power, one instance at TT | idle 3.46, preview 22.9, workload 74.8 mW | 3.12, 22.07, 72.73 mW | 3.12, 22.06, 72.73 mW | `make check-limits`, runs 041 and 036 |
| Sign-off power, goal | at most 82.5 mW (2.1), 90.0 mW (2.0) | 81.69 mW | 81.68 mW | sign-off goals |
| Static IR drop | at most 3% per rail | 0.87% | 0.87% | sign-off ir |
| Routing, DRC, LVS | no violation | 0, pass, pass | 0, pass, pass | sign-off |
| Mutants, sign-off draw | 26 of 30, 14 of 20 | 29 of 30, 20 of 20 | 29 of 30, 20 of 20 | sign-off mutants |
| Coverage | 90% of lines and branches | 99.8%, 99.6% | 99.8%, 99.6% | sign-off coverage |

## Building and testing

Point `build/` at a scratch folder first, for example
`ln -s /var/cache/rideau_build build`. The test command, which CI runs, is

    make ci

It runs the sign-off command's lock, design, bench, mutants and coverage
checks of both configurations, the grade's on `rtl/` and `tb/` and release
2.1's on the patched copy (`make eco2-sources`), the mutant draw of seed 2,
the testbench with the RTL's assertions and with the bypass checker, the
bypass cases' failing variants, the survivor tests, the proofs with their
failing variants, and the flow to legalized placement with the floorplan,
spare cell, keep-out, equivalence, SRAM clock, testbench exit-status and
flow-control checks and their failing cases. On a clean clone of commit
26b5745 with an empty home, `.ci/run` passed in 1,163 s (run 041).

`make signoff THREADS=8` builds release 2.0's layout, runs the proofs, the
project's own checks and the whole sign-off command of the grade, and then
applies the metal ECO of release 2.1 (`make eco2-layout`), compares its
synthesis with release 2.0's (`make eco2-compare`) and signs it off in
`rideau_tnr_eco2` with the same own checks on its layout and views, the
abstract and GDS layer comparisons, the closure report and the views' port
timing. Every check runs even where another failed, and the target fails at
its end if anything failed. `make final eco views`, `make eco2-layout`,
`make views-eco2`, `make block-checks-eco2`, `make classes`, `make own-checks`,
`make closure` and `make view-ports` build parts of it. `BUILD_DIR` moves a
whole build. Release 2.0 alone is rebuilt from its commit, 3c73b06, with the
same command (release notes, Section 8).

## Tools

The project needs the machine's `signoff` command (the sign-off), the ASAP7
platform of OpenROAD-flow-scripts in `$FLOW_HOME`, OpenROAD, KLayout,
Verilator, Yosys and SymbiYosys. The synthesis, layout, simulation and
equivalence tools, their versions and which one runs each step are listed in
`tools/README.rst`.

## Open items

Release 2.1:

- The testbench's new checks do not each fail on both required RTL
  variants: the bypassed stripe's quad check fails on release 2.0's RTL and
  its tile check on a bypass that also clears `dp_diff`; the check with the
  reference disabled can fail on neither by construction, and a variant
  with an XOR select stands in for it. No mutant of either draw lands on
  the bypass logic.
- The patched synthesis has 1,178 more cells than release 2.0's (61,874
  against 60,696), although the comparison proves every point but the new
  register and `dp_quad[0..47]` equal. The layout's cells are release 2.0's.
- The router is kept off release 2.0's nets by converting them to special
  wiring for the route, so the 25 rerouted nets were spaced to the LEF's
  rules against them, not to a clock net's non-default rule. The sign-off
  command's routing item reads every net at the LEF's spacing as well.
- The GDS layer comparison is made cell by cell, by shapes and instances. It
  reports a layer as changed where any shape of a cell on it differs, and
  does not merge or XOR the geometry.
- The scan and spare checks' failing cases are built from release 2.0's
  names (chain 21, position 527), and the check that every `scan_out`
  keeps its register tests that no spare ends a chain.
- The 1,067 spare cells left: 304 inverters, 153 NAND, 153 NOR, 153 AO22,
  151 buffers, 76 flops and the 77 tie cells (integration notes, Section
  12). A spare flop used later is clocked only while the gate that it
  borrows is open, unless its clock pin is moved in metal.

Release 2.0, still open in release 2.1:

- The testbench's survivors that change no output, or only a latency that
  the interface leaves free, stay listed (run 034): seed 2's no. 91 and no.
  109 (the step runs on through the STATS packet with every valid clear),
  no. 93 (one stale read of `ref_mem3` after a reset that no output uses)
  and no. 99 (the STATS header two cycles early with the same words). None
  is proved.
- The sign-off command counts the survivors that the project proves equal
  as survivors (seed 2's nos. 102 and 106).
- The sign-off command allows 12 testbench runs, and the testbench has 12,
  so the flow-control cases, the prefetch reset test and the bypass cases
  run inside existing runs instead of as runs of their own.
- The proofs assume the functional mode (`scan_en` low), and those of the
  aligner pair and the SRAM access start both copies from one state at a
  reset. The proof for `cur_mem1` also assumes that S is 2 or more and
  constant while a stripe runs. `make bench-assertions` checks this in
  every run of the testbench, but it is not proved for every input.
- The layout flow's constraints give `scan_en` 9 functional cycles by a
  multicycle path, which the sign-off constraints do not hold
  (specification, Section 7.2). The top must keep to it (integration notes,
  Section 9.1).
- The hold margin at FF is +3.6 ps in both modes (+3.5 ps in release 2.0),
  on a scan input into its chain's first flop. The timing models give that
  input up to 11 ps more (integration notes, Section 1).
- The tolerance of `make view-ports`, 16 ps, was set from run 033's views,
  between their widest difference (13.6 ps) and that of a 20 ps arc error.
- The clock report lists 7 of 341 gated groups more than 5 ps early against
  their neighbours (5.1 to 6.1 ps), which the specification, Section 7.1,
  counts as findings. Timing is met with them, and release 2.1 moved no
  clock wire.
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
