========================================
Proof: the surviving mutant of run 021
========================================

The mutants check of run 021 caught 29 of 30 mutants. The survivor is listed
as follows.

.. code-block:: text

   note: survivor 29 (all): rtl/tnr_line_control.sv:209: u_line_control.row_next[5] stuck at 0 in 'row_next >= 0', in the logic of u_line_control.row_in_stripe (Yosys's $ge, pin A, bit 5 of 14)

Line 209 is the update of ``row_in_stripe``, and the mutant forces bit 5 of
``row_next`` at the first comparison of that line alone. ``row_tagged``
(line 208) and ``row_search`` (line 213) make their own comparisons with 0,
each a cell of its own, and keep the whole operand. ``row_next`` is a signed
14-bit position, so ``row_next >= 0`` reads its sign bit, bit 13, alone, and
a stuck bit below it cannot change the result.

The copy that the proof reads is made by
``tests/cases/line_control_row_next5.patch``, which rewrites that one operand
as ``position_t'({row_next[POSITION_BITS-1:6], 1'b0, row_next[4:0]})``. The
cast keeps the comparison signed. A plain concatenation is unsigned, which
makes the comparison always true, and such a copy failed the proof on
``row_in_stripe``. The elaborated copy holds a signed ``$ge`` whose A input
differs from the RTL's in bit 5 alone, as the mutant does.
``tests/cases/line_control_sign_bit.patch`` forces bit 13 at the same place.

1. Method
=========

``make prove-equivalent-mutant`` runs Yosys 0.69 on
``scripts/prove_equivalent_mutant.tcl`` for each copy. The RTL and the copy
are each read with the SystemVerilog front end and flattened, and the
assertions are removed. Each clock gate cell is cut out, so its enable, test
enable and clock become outputs that are compared, and its gated clock an
input that both share. The two designs are then paired by name (every port,
register and named signal), and each pair is proved equal from equal inputs
and equal register states, one register stage at a time. The proof holds for
all inputs and all states, not only for those reached after reset. Equal
enables and equal register inputs give equal next states, whatever the gate
cell does.

The flow's equivalence checker takes a netlist as its candidate and refused
the RTL copy. Given the copy lowered to gate cells by Yosys, it reached the
same two results, but Yosys then does the lowering all the same, so the
proof is left to Yosys alone.

2. Result
=========

The results are given in the following table.

==================================  ==========================  =====================================
Copy                                Pairs                       Result
==================================  ==========================  =====================================
``line_control_row_next5``          631 proven, 0 unproven      equal, the mutant is equivalent
``line_control_sign_bit``           630 proven, 1 unproven      ``row_in_stripe`` differs
==================================  ==========================  =====================================

The lines printed by the two runs follow.

.. code-block:: text

   Found 631 $equiv cells in equiv:
     Of those cells 631 are proven and 0 are unproven.

   Unproven $equiv $auto$equiv_make.cc:295:find_same_wires$548: \row_in_stripe_gold \row_in_stripe_gate

The same bit 5 forced in the comparison of ``row_tagged`` (line 208) also
proved equal in a single run, which is not kept as a case. Each run takes
under a second.

3. Not checked
==============

- The clock gate cell, which is compared at its pins alone.
- Values other than 0 and 1. An X in either design would be taken as any
  value.
- Other mutants, and the netlist. The sign-off command still counts the
  survivor, so its score stays at 29 of 30.
