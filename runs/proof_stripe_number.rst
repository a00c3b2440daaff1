=================================
Proof: stripe number wrap
=================================

Release 1.2 keeps the stripe number in a 16-bit register of
``tnr_tile_stats`` behind its own clock gate ``u_cg_stripe_number``, enabled
by ``readout_start | reset`` (specification, Section 5.6). The wrap from
65,535 to 0 lies about 50 million cycles into a run, beyond the testbench, so
the register's next state is proved on the patched RTL instead.

``make prove-stripe-number`` builds the release 1.2 copy of the RTL and runs
SymbiYosys (0.68, Yosys 0.69, Yices 2.7.0) on ``tnr_tile_stats`` with a bound
checker. The clock gates keep the latch model of the testbench, the core
clock is a free input, and the multiclock option turns every register and
latch into logic on the solver's own step. The SRAM macro is cut out, so its
read data is free. Every register and latch starts in any state, and the
checker compares the register after each rising core clock edge with the
values before it. The four assertions on the register are listed in the
following table, for functional mode (``scan_en`` low). The first row that
matches the values before the edge applies. A fifth, stripe_number_header,
requires bits [31:16] of the word that enters the STATS buffer to equal the
register in every cycle in which ``readout_start`` loads the header, so each
of the 16 bits is proved to reach the buffer. The testbench sees stripe
numbers up to 6 only, that is bits 16 to 18 of the header.

=====================  ==========================================  ======================
Assertion              Before the edge                             After the edge
=====================  ==========================================  ======================
stripe_number_reset    ``reset`` high                              0
stripe_number_wrap     ``readout_start`` high, value 65,535        0
stripe_number_count    ``readout_start`` high, any other value     value + 1
stripe_number_hold     both low                                    value
=====================  ==========================================  ======================

The checks are evaluated at every solver step, so a change of the register
between core clock edges fails too. The base case starts from any state, so
it covers every value at the first edge, and the induction step carries the
result to every later edge.

1. Result
=========

The proof passed. Its lines are shown as printed, without the solver's time
and folder prefix.

.. code-block:: text

   summary: engine_0 (smtbmc yices) returned pass for basecase
   summary: engine_0 (smtbmc yices) returned pass for induction
   summary: successful proof by k-induction.
   DONE (PASS, rc=0)

``make test-prove-stripe-number`` applies each bad case to a copy of the
release 1.2 RTL and requires its own assertion to fail in the base case. The
results are given in the following table. In the first two counterexamples the core
clock rises at step 1 from the state at step 0.

==================================  ================================  ============================  =========================
Case                                Change                            Failed assertion              State at step 0
==================================  ================================  ============================  =========================
``stripe_number_saturate``          count stops at 65,535             stripe_number_wrap            header loaded, 65,535
``stripe_number_gate_no_reset``     gate enabled by the header only   stripe_number_reset           reset, no header, 32,768
``stripe_number_header_low_bits``   header carries bits 2 to 0 only   stripe_number_header          header loaded
==================================  ================================  ============================  =========================

.. code-block:: text

   summary:   failed assertion tnr_tile_stats.\u_stripe_number_check.stripe_number_wrap at stripe_number_check.sv:38.9-38.62 step 1
   summary:   failed assertion tnr_tile_stats.\u_stripe_number_check.stripe_number_reset at stripe_number_check.sv:36.9-36.63 step 1
   summary:   failed assertion tnr_tile_stats.\u_stripe_number_check.stripe_number_header at stripe_number_check.sv:32.7-32.70

In the second case the gate's latch holds 0 through the edge, the gated
clock stays low and the register keeps 32,768. Copies that count by two and
that hold the gate open failed stripe_number_count and stripe_number_hold
in the same way. They were run once and are not kept as cases. Each run takes
about a second.

2. Not checked
==============

- Scan shift, where ``scan_en`` opens every gate.
- That ``readout_start`` is high exactly once for each STATS packet, and that
  the buffer carries the header to ``stats_data``. The testbench checks the
  number in every STATS header of its runs, far below the wrap.
- The kit's clock gate cell itself. The testbench model stands in for it,
  with zero delays and two values, so an X from the SRAM or the RTL is taken
  as any value.
- The netlist and the layout of the ECO, which the equivalence check of the
  ECO's netlist covers.
- The block's own assertions in ``tnr_tile_stats``, which hold only from
  reset and are left out of this proof.
