==============================================================
Run 046: port timing and error counts of release 3.0's RTL
==============================================================

Release 3.0's RTL (commit b3a57a5, unchanged at 164ae0e) was simulated at
its ports by ``tests/probe/interface_probe.sv`` (``make probe-interface``),
a measurement that prints cycles and counts and passes or fails nothing.
It ran once at each of ``PROBE_H=3``, 5, 7 and 9 (``SEARCH_POSITIONS``), on
the simulator of the bench, four-state, with the macro models of the
bench. Every line that it printed was the same at the four values. Its
figures are quoted in the interface document, Sections 3, 4.3, 4.4, 4.6 and
5, and its printed lines at ``PROBE_H=3`` are reproduced below. No layout,
sign-off or bench run was made, and no RTL, constraint or flow file changed.

Edges are counted from F, the first edge after a reset at which ``rst_n``
is sampled high (interface, Section 6).

1. GAINS after a reset
======================

A GAINS packet of 256 words offered on every cycle from F + 1::

    gains: header taken at F + 2, word 1 at F + 3, word 256 at F + 509, 506 cycles after word 1
    gains: the first 6 words (header included) taken on consecutive edges

At one word every two cycles from word 1, word 256 would come 510 cycles
after word 1. The input buffer takes the first words back to back, and the
decoder's rate then sets the pace.

2. Reference quads of a later stripe
====================================

Stripe A (S = 2, reference disabled), then stripe B (S = 2, reference
enabled), with B's reference quads offered from F + 1. A weight table that
leans on the reference was written first, and B's reference quads are its
current quads with a little noise, so B's output depends on them::

    lead: stripe B's STRIPE word taken at F + 1052; 3 of B's reference quads taken before it, at F + 2, 3, 4
    lead: 2 STATS packets and 2 stripes of filtered quads, 1042 output words
    lead: stripe B alone after a reset: 521 output words, 0 differ from B after A (STATS header not compared; -1: counts differ)
    lead: stripe B alone with reference quad 300 changed: 521 output words, 2 differ

Three of B's reference quads wait in the input buffer through stripe A, and
B's 512 filtered quads and its STATS tile words equal those of B sent alone
after a reset. The last line is the control: one reference quad changed
gives a different output. The STATS header is left out of the comparison
because its stripe number differs.

One stripe (S = 8, reference enabled) with the current input withheld for
600 cycles at the start and 400 cycles later, and the reference withheld
for 600 cycles in between, counted at every edge::

    ahead: reference taken up to 518 quads ahead of current (the steps' lead is 515)
    ahead: current taken up to 3 quads ahead of the reference less 515 (the steps' rule allows 0)

3. Gap between stripes
======================

Eight stripes back to back, both inputs always valid and ``out_ready``
always high. Stripes 0 to 3 have the reference enabled and stripes 4 to 7
disabled; stripe 2 has S = 66 (N = 16), stripe 5 S = 130 (N = 24) and
stripe 6 S = 2048 (N = 256), the others S = 2 (N = 8)::

    gap: stripe 0's last filtered quad at F + 1333, STATS length 8, stripe 1's first at F + 2167: 834 cycles
    gap: stripe 1's last filtered quad at F + 2678, STATS length 8, stripe 2's first at F + 3512: 834 cycles
    gap: stripe 2's last filtered quad at F + 20407, STATS length 16, stripe 3's first at F + 21249: 842 cycles
    gap: stripe 3's last filtered quad at F + 21760, STATS length 8, stripe 4's first at F + 22594: 834 cycles
    gap: stripe 4's last filtered quad at F + 23105, STATS length 8, stripe 5's first at F + 23939: 834 cycles
    gap: stripe 5's last filtered quad at F + 57218, STATS length 24, stripe 6's first at F + 58068: 850 cycles
    gap: stripe 6's last filtered quad at F + 582355, STATS length 256, stripe 7's first at F + 583437: 1082 cycles
    gap: stripe 0's first filtered quad at F + 822

The gap is 826 + N cycles at N = 8, 16, 24 and 256, the shortest and the
longest STATS packet among them, with the reference enabled or disabled.
Other lengths were not run.

4. Error counts and unity gain
==============================

After a reset: a complete GAINS packet; a GAINS packet that ends after 10
words; a STRIPE packet with S = 3 whose word has ``cur_last`` low; a quad
with ``cur_last`` high, which ends the discard and arrives outside a
stripe. Then stripe 0 (S = 2), complete; stripe 1 (S = 2) with ``cur_last``
low on its 512th quad; stripe 2 (S = 2) closed by an early STRIPE packet
after 256 quads; stripe 3 (S = 2), whose first quad arrives after the first
word of a CONFIG packet of length 2, followed by 511 more quads; stripe 4
(S = 2), complete::

    errors: gains of stripe 0: unity (no bank swap since reset)
    errors: stripe 0 STATS error count 3
    errors: stripe 1 STATS error count 1
    errors: stripe 2 STATS error count 1
    errors: stripe 3 STATS error count 1
    errors: stripe 4 STATS error count 0

Stripe 0 counts the cut GAINS packet, the malformed STRIPE packet once, and
the dropped quad once, whatever its ``cur_last``; ending the discard counts
nothing. Stripe 1 counts the wrong ``cur_last`` of the quad that closes it,
and stripe 2 the early STRIPE packet that closes it. Stripe 3 counts the
CONFIG packet ended by a quad, and that quad is the stripe's first, since
stripe 4 then starts on time with no event. Stripe 0 runs at unity gain
although a complete GAINS packet arrived, because the cut packet's header
cleared the complete flag before any bank swap.

5. What was not run
===================

The probe runs on the RTL only, not on a netlist, and in the simulator of
the bench only. It checks no output value against the bench's model, and
the figures are read from its printout, not compared by a script.
