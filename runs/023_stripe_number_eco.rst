====================================================
Run 023: stripe number ECO on release 1.1's layout
====================================================

Release 1.2 puts the stripe number in bits [31:16] of the STATS header
(interface, Section 4.5). The RTL and the bench change through patches in
``eco/``, and the layout through ``flow/stripe_number_eco.tcl``, a stage on
release 1.1's final database after its own ECO stage (specification, Section
11). Run 023 is the development build of that stage on this machine at
``THREADS=8``, with release 1.1's database rebuilt from the same commit, and
two whole sign-off runs of ``signoff/rideau_tnr_eco1.toml`` on it (commits
cdb1baa and 6bde13f; the second sign-off run is the one reported here).

1. Synthesis of the patched RTL
===============================

A plain synthesis of the patched RTL mapped the design anew. A structural
count, made once with a script that is not kept, found that 5,407 of release
1.1's 33,852 register and gate inputs outside ``tnr_tile_stats`` were driven
by a cone of other cells, threshold voltages, drive strengths and buffers
aside. The synthesis script of release 1.1 is frozen, so a second script
reruns release 1.1's synthesis, which must give its netlist byte for byte,
records how each operator was built, and builds the patched RTL the same way
(``tools/synth_like.tcl``). 349 of 351 operators were built as recorded, but
the glue logic around them is still mapped anew, and the same count gave
5,421 inputs (1,129 in the blender).

``make eco1-compare`` then compares the patched synthesis with release 1.1's
netlist, register by register, in two runs of the equivalence checker. The
result is shown as printed.

.. code-block:: text

   compare: changed run exit 1 (NOT-EQUIVALENT) in 4.4 s, 33931 points compared, 64 differ
   compare: rest run exit 0 (EQUIVALENT) in 3.7 s, 33931 points compared, 0 differ
   compare: 33867 points proved equal, 80 differ (64 changed, 16 new registers, 1 new clock gate), all inside u_tile_stats (expected)
   PASS compare

The 64 changed points are the header bits 16 to 31 of the four STATS buffer
entries. ``make test-eco1-compare`` turns one AND2 of the blender into an OR2
in release 1.1's netlist and must fail on the register behind it, which it
did. A plain synthesis of the patched RTL was compared the same way, once,
and was decided in full too, so the registers' pairing, not the recorded
operators, decides the comparison. The recorded operators are kept, since
they leave fewer cones to prove. A trial of the sign-off command's own
equivalence check on release 1.1's routed netlist against the patched
synthesis failed on exactly those 64 registers and left the 16 new ones
without a partner, with every other point proved.

2. The ECO stage
================

The stage finds every object by query and stops if the structure is not the
one expected. Each header bit reaches the four entries through one NOR2 of
the tile word's read register and ``readout_start``. Fifteen gates read one
buffered copy of ``readout_start`` and one gate reads the copy ahead of it,
so the stage follows both back to their common root and takes the copy most
gates read. The new cells are listed in the following table.

=================================  =====  ======================================
Cells                              Count  Function
=================================  =====  ======================================
SDFHx1                             16     stripe number, named as synthesis names them
ICGx2                              1      its clock gate, on the buffer's clock leaf
OR2x2                              1      gate enable, ``readout_start`` or reset
INVx1                              17     count outputs (the flop has QN only), reset
AND2x2                             30     carry chain (14) and reset clear (16)
XOR2x1                             15     incrementer
AO21x1                             16     header bit: released gate OR start AND count
BUFx4, BUFx2                       2      drive for ``readout_start`` and the reset
BUFx2                              1      hold repair, new scan net
=================================  =====  ======================================

Every start cell is locked while the new ones are legalized, and the stage
fails if a start cell moves or changes its footprint. The new flops are
stitched between ``u_blender.dp_diff[8]`` and
``u_tile_stats.g_entry[3].entry[47]`` of chain 2, the pair nearest the
buffer, so chain 2 grows from 623 to 639 flops and keeps its last register.
119 nets were rerouted after the logic change and 2 after hold repair.

Three faults were met and fixed before the reported build.

- Hold repair of the whole block with the flow's margin of 12 ps padded
  4,300 start endpoints with 2,738 buffers, far over the ECO's 300 cells,
  for hold that release 1.1 met already. Repair now runs with every start
  cell and start net held, so it can only buffer the new nets.
- The first sign-off run failed parasitics on 114 nets and could not run
  power, because the new registers had unescaped brackets in their names and
  the sign-off's netlist reader took them for bus bits. Its hold check also
  failed by 2.7 ps from ``stripe_number[15]`` to the successor's scan input,
  a path that the stage's own extraction gave +6.0 ps. The registers now
  carry synthesis's escaped names, the other cells plain names, and the
  repair on the new nets adds one buffer on that scan path.
- The layout picture named the new registers without the escape and missed
  them.

3. Sign-off
===========

The second whole sign-off run ended as follows, the record check aside,
which needs the record of run 024.

.. code-block:: text

   PASS  frozen       5 of 5 items passed, 247 s
   PASS  slack        33 of 33 items passed, 281 s
   PASS  equiv        6 of 6 items passed, 231 s
   PASS  goals        6 of 6 items passed, 0 s
   ERROR record       0 of 1 items passed, 0 s
   SIGNOFF FAIL rideau_tnr_eco1 (not signed off): 29 passed; failed: record

The figures of release 1.1 (run 021) and of this run are compared in the
following table. The project's own figures come from ``make`` on the ECO's
layout and its views (``signoff-eco1`` with the release 1.2 folders).

=========================================  ==============  ==============
Figure                                     Release 1.1     Run 023
=========================================  ==============  ==============
Setup, SS, func                            +20.1 ps        +20.1 ps
Hold, FF                                   +4.6 ps         +5.1 ps
Cells added, moved, removed, resized       n/a             99, 0, 0, 0
Nets rerouted (sign-off's count)           n/a             139
Placed cells                               63,952          64,051
Sign-off power                             68.2 mW         68.2 mW
Idle, preview, workload at TT              2.62, 17.33,    2.62, 17.33,
                                           56.70 mW        56.70 mW
Flops gated, SLVT                          99.61%, 6.04%   99.61%, 6.03%
Flops, longest chain                       16,200, 624     16,216, 639
SRAM clock leads                           48.7 to 50.9    48.7 to 50.9 ps
Worst setup through the new logic, SS      n/a             +87.4 ps
Worst hold through the new logic, FF       n/a             +22.2 ps
IR drop                                    0.87%           0.87%
=========================================  ==============  ==============

The worst setup path through the new logic runs from ``stripe_number[0]``
through the carry chain to ``stripe_number[15]``. The worst hold path
through it is the scan path from ``stripe_number[15]`` to
``g_entry[3].entry[47]``, with the repair buffer. The block's worst hold is
still a scan input into the first flop of its chain (``scan_in[10]``).

4. Not checked
==============

- The testbench sees stripe numbers up to 6, so bits 19 to 31 of the header
  are covered by the proof of the header field and the equivalence checks,
  not by simulation.
- The base holds no spare cells. This ECO placed new cells in free sites and
  changed every layer of their neighbourhood, so a later metal-only change is
  not possible on release 1.2 without a spare-cell pass first.
- The stage's own extraction differs from sign-off's by several picoseconds
  on short scan paths, so its report is not a sign-off figure.
