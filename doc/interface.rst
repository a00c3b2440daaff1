=========================
Rideau-TNR interface
=========================

Rideau-TNR is seen from outside as three valid/ready streams, one clock, one
synchronous reset and the scan ports. This document gives every port, packet,
register and ordering rule that a testbench needs. Arithmetic is given in the
specification, Section 4.

1. Ports
========

The ports are listed in the following table. All ports are timed to the rising
edge of ``clk``. A transfer on a stream completes at a rising edge at which
both valid and ready are high.

.. list-table::
   :header-rows: 1

   * - Port
     - Dir
     - Width
     - Use
   * - ``clk``
     - in
     - 1
     - core clock, 1.2 GHz (833 ps) in ``func``, 100 MHz in ``shift``
   * - ``rst_n``
     - in
     - 1
     - synchronous reset, active low
   * - ``cur_valid``, ``cur_ready``
     - in, out
     - 1, 1
     - current stream from the upstream ISP stage
   * - ``cur_data``
     - in
     - 48
     - quad or packet word
   * - ``cur_packet``
     - in
     - 1
     - high on packet words
   * - ``cur_last``
     - in
     - 1
     - last quad of a quad row, or last word of a packet
   * - ``ref_valid``, ``ref_ready``
     - in, out
     - 1, 1
     - reference stream from the read DMA
   * - ``ref_data``
     - in
     - 48
     - reference quad, raster order
   * - ``out_valid``, ``out_ready``
     - out, in
     - 1, 1
     - filtered stream to the write DMA
   * - ``out_data``
     - out
     - 48
     - filtered quad or statistics word
   * - ``out_packet``
     - out
     - 1
     - high on statistics packet words
   * - ``out_last``
     - out
     - 1
     - last quad of an output quad row, or last word of a packet
   * - ``scan_en``
     - in
     - 1
     - scan shift enable and clock-gate test enable
   * - ``scan_in``, ``scan_out``
     - in, out
     - 30, 30
     - one pair for each scan chain

``out_valid``, ``out_data``, ``out_packet``, ``out_last``, ``cur_ready`` and
``ref_ready`` are driven from registers. ``out_valid`` never falls while it
waits for ``out_ready``, and the word it offers does not change until it is
taken. Each word is offered until it is taken and never after, and the next
word can be offered in the cycle after. ``cur_ready`` and ``ref_ready`` may fall
with valid high, and the upstream holds its word until it is taken.

The flow-control inputs end at registers inside the block, as listed in the
following table, which sets the sizes of the buffers behind the ports.

.. list-table::
   :header-rows: 1

   * - Port
     - Register
     - Buffer
     - Cycle rule
   * - ``cur_valid``, ``ref_valid``
     - the transfer at every edge, the data at each edge with valid and
       ready high
     - three entries
     - ready is high only while the buffer has room for the transfer of the
       current cycle and one more, so an input that is always valid is taken
       at one word a cycle
   * - ``out_ready``
     - ``out_ready``, at every edge
     - three entries, the output registers among them
     - ``out_ready`` alone decides whether the offered word leaves at an edge.
       The buffer learns of it one edge later, and its third entry holds the
       word of that cycle, so a word a cycle leaves with ``out_ready`` high

2. Quad format
==============

A quad holds four 12-bit pixels of a 2x2 Bayer cell, as in the following
table. Each position is one colour channel, and configuration registers are
indexed by position.

.. list-table::
   :header-rows: 1

   * - Bits
     - Position
     - Index
   * - [11:0]
     - top left
     - 0
   * - [23:12]
     - top right
     - 1
   * - [35:24]
     - bottom left
     - 2
   * - [47:36]
     - bottom right
     - 3

The CFA order of a stripe names which two positions are green, as in the
following table. The luma proxy of a quad is the sum of its two green pixels
(13 bits).

.. list-table::
   :header-rows: 1

   * - CFA field
     - Order
     - Green positions
   * - 0
     - RGGB
     - 1 and 2
   * - 1
     - GRBG
     - 0 and 3
   * - 2
     - GBRG
     - 0 and 3
   * - 3
     - BGGR
     - 1 and 2

3. Stripes
==========

A stripe is 256 quads wide and S quad rows tall, with S even, from 2 to 2048.
Current quads arrive in raster order, 256 to a row, with ``cur_last`` high on
column 255 only. When the reference is enabled, exactly 256 S reference quads
arrive, in raster order, on the reference stream. A stripe with the reference
disabled reads no reference quad.

For every stripe the block sends 256 S filtered quads in raster order, with
``out_packet`` low and ``out_last`` high on column 255, and then one STATS
packet (Section 4.5). Nothing of the next stripe leaves before that STATS
packet.

The reference stream runs ahead of the current stream by 2 quad rows and 3
quads (515 quads). This lead holds at the steps (specification, Section 2.1):
a stripe's first 515 reference quads (never more than 256 S) go in before its
first current quad, and from then on reference quad number i + 515 goes in no
earlier than current quad number i, and current quad number i no earlier than
reference quad i + 515 while that exists. Neither stream can run further
ahead, so each waits for the other. An upstream that offers both streams
continuously sees one quad a cycle on each after the first 515 reference
quads.

At the ports each input runs up to 3 words ahead of the steps, because its
ready depends only on the room in its three-entry input buffer (Section 1). The current input can take up to 3 quads more than the rule
allows, and so can the reference. That includes up to 3 reference quads of a
later stripe taken before its STRIPE packet: between stripes, during a stripe
with the reference disabled, and from F + 2 after a reset (Section 6). They
wait in the buffer for their stripe, and nothing is lost or reordered.

4. Packets
==========

Packets arrive on the current stream with ``cur_packet`` high on every word,
and ``cur_last`` high on the last word. The first word is a header.

4.1 Header
----------

The header word is laid out as in the following table.

.. list-table::
   :header-rows: 1

   * - Bits
     - Field
   * - [47:44]
     - type: 1 CONFIG, 2 GAINS, 3 STRIPE, 4 STATS (output only)
   * - [43:32]
     - length, the number of words after the header
   * - [31:16]
     - zero on input; stripe number on a STATS header (release 1.2; zero up
       to release 1.1)
   * - [15:0]
     - zero on input; error count on a STATS header

4.2 CONFIG
----------

Each CONFIG word writes one register of the pending set, with the register
address in [47:40] and the value in [23:0]. Bits [39:24] are ignored. Words
take effect in order as they arrive. The pending set is copied to the active
set at each STRIPE packet that starts a stripe. The registers are listed in the
following table, with their reset values, which apply to the pending set. The
index n is the quad position.

.. list-table::
   :header-rows: 1

   * - Address
     - Name
     - Width
     - Reset
     - Use
   * - 0x00 + n
     - ``black_level[n]``
     - 12
     - 0
     - black level of position n
   * - 0x04 + n
     - ``vst_scale[n]``
     - 12
     - 256
     - A, scale of the transform argument
   * - 0x08 + n
     - ``vst_offset[n]``
     - 20
     - 0
     - B, offset of the transform argument
   * - 0x0C + n
     - ``inverse_scale[n]``
     - 18
     - 65536
     - Ainv, about 2^24 / A
   * - 0x10 + i, i = 0 to 16
     - ``weight[i]``
     - 8
     - 0
     - weight table entry, saturated to 128 on write
   * - 0x21
     - ``table_shift``
     - 3
     - 4
     - log2 of the table's step

Bits of a value above the register's width are ignored. A word with any other
address is a malformed word: it is counted (Section 4.6) and writes nothing.

4.3 GAINS
---------

A GAINS packet has length 256. Word i carries the gain of tile i in bits [7:0]
(unsigned, 64 is unity), and its other bits are ignored. The gains go to the
pending bank. The header clears the bank's complete flag, and the flag is set
only when the 256th word arrives with ``cur_last`` high. A packet of any other
length, or one that ends early, leaves the flag clear, and the gains it has
written are never used.

After the first few words, which the input buffer takes back to back, GAINS
words are taken one every two cycles while no stripe runs, so ``cur_ready``
is low between them. Inside a stripe the gain memory's own traffic can hold
a word back for a few more cycles. A GAINS packet may arrive inside a stripe.
It delays the quads behind it and does not change the gains of the running
stripe.

4.4 STRIPE
----------

A STRIPE packet has length 1. Its word holds the fields in the following
table. The other bits are ignored.

.. list-table::
   :header-rows: 1

   * - Bits
     - Field
   * - [11:0]
     - S, the stripe height in quad rows
   * - [12]
     - reference enable
   * - [14:13]
     - CFA field
   * - [15]
     - ``filter_bypass`` (from release 2.1; ignored up to release 2.0)

In a stripe with the reference enabled and ``filter_bypass`` set, the block
takes its 256 S reference quads and computes the statistics exactly as in a
filtered stripe, but every output quad is the current quad unchanged, as in a
stripe with the reference disabled. With the reference disabled the bit
changes nothing. The bit is loaded with the other fields at the STRIPE packet
that starts a stripe, a reset clears it, and a malformed STRIPE packet leaves
it unchanged. Software written for release 2.0 or earlier must keep bit [15]
at zero to keep that release's output: release 2.1 sends such a stripe
unfiltered and counts no error.

A STRIPE packet waits until the previous stripe has sent its last quad and its
STATS packet, and until the last gain write has finished. It then starts one
stripe: the pending register set becomes active, and, if the pending gain
bank's complete flag is set, the gain banks swap and the flag clears. A stripe
uses the gains of the active bank, or unity gain for every tile until the
first bank swap after reset.

A STRIPE packet that arrives while the running stripe still expects current
quads closes that stripe, and is counted as an error. The missing current quads
are replaced by zero quads, and the stripe completes as usual. It still takes
its full 256 S reference quads. The packet then starts the next stripe as
above.

A STRIPE packet with S zero, odd or above 2048, with a length other than 1, or
whose word has ``cur_last`` low, is malformed: it is counted once, and starts
and closes nothing.

4.5 STATS
---------

After the last filtered quad of each stripe the block sends one STATS packet: a
header with type 4, length N and the error count, then N = 8 x ceil(S / 64)
words, one for each tile in tile order, with ``out_last`` high on the last
word. The tile word is laid out as in the following table.

.. list-table::
   :header-rows: 1

   * - Bits
     - Field
   * - [25:0]
     - ``difference_sum``: sum over the tile's quads of the quad's difference
       magnitude (specification, Section 4.5)
   * - [37:26]
     - ``moving_quads``: the number of the tile's quads whose motion vector is
       not (0, 0)
   * - [47:38]
     - zero

Tile t covers quad rows 64 (t div 8) to 64 (t div 8) + 63 and quad columns 32
(t mod 8) to 32 (t mod 8) + 31. In a stripe with the reference disabled both
fields are zero.

From release 1.2, bits [31:16] of the STATS header carry the stripe number: the
number of STATS packets that the block has sent since the end of the last
reset, modulo 65,536. The first STATS packet after a reset carries 0, the next
1, and the packet after one that carried 65,535 carries 0 again. Every STATS
packet counts, including that of a stripe closed by an early STRIPE packet and
that of a stripe with the reference disabled. A reset clears the number: a
STATS packet that a reset cuts off, or whose header had not yet left, is not
counted, and the first packet after the reset carries 0. Software matches a
packet to its stripe by the number, and sees a lost packet as a gap. Releases
up to 1.1 send zero in these bits. Nothing else changes at the ports.

4.6 Errors
----------

The error count in a STATS header is the number of the following events, held
at 65535, between the close of the previous stripe (or reset) and the close of
this stripe. A stripe closes when its 256 S-th current quad is taken, or at the
word of the early STRIPE packet that closes it.

- a packet whose header has an unknown type, or whose length does not match
  its type (STRIPE 1, GAINS 256, CONFIG 1 or more): its words up to the next
  ``cur_last`` are discarded;
- a packet that ends (``cur_last``) before its stated length, or a quad that
  arrives inside a packet, which ends it;
- a packet whose last stated word has ``cur_last`` low: words that follow, up
  to and including the next word with ``cur_last`` high, are discarded;
- a CONFIG word with an unknown address;
- a STRIPE word with an invalid S;
- an early STRIPE packet;
- a current quad whose ``cur_last`` does not match its column;
- a current quad that arrives outside a stripe, which is dropped, whatever
  its ``cur_last``.

Each event counts once, and one word can raise two (a CONFIG word with an
unknown address and a misplaced ``cur_last``). A malformed STRIPE packet
counts once. Events of the word that closes a stripe count in that stripe. A
quad that ends a packet or a discard is then taken as a quad, and ending a
discard counts no event. A packet word that arrives with ``cur_packet`` high
while the decoder expects a header is treated as a header.

5. Flow control
===============

The output stream never stalls the block while no word waits at the output.
When the write DMA holds ``out_ready`` low with a word waiting, the block stops
taking input within a few cycles and loses nothing. While a word waits, each
input takes at most 16 quads, also at stripe start and outside a stripe, but
packet words can still be taken. A DMA may wait for ``out_valid`` before it
raises ``out_ready``.

The block adds no bubble within a stripe: with both inputs always valid and
``out_ready`` always high, the 256 S filtered quads of a stripe leave on
consecutive cycles. The output trails the current input by one quad row and a
fixed pipeline latency. At the end of a stripe the last row is flushed without
further input. Between stripes come the STATS packet, the start of the next
stripe, its 515 prefill steps and the pipeline: with both inputs always valid
and ``out_ready`` high, the next stripe's first filtered quad leaves 826 + N
cycles after the previous stripe's last, where N is the length of the
previous stripe's STATS packet (834 cycles at N = 8 and 1,082 at N = 256;
run 046).

6. Reset
========

``rst_n`` is sampled at each rising edge. Let E be the first edge at which it
is sampled low, and F the first edge after E at which it is sampled high.

- ``cur_ready``, ``ref_ready`` and ``out_valid`` are low from E until F + 1.
  ``cur_ready`` and ``ref_ready`` rise at F + 1, so a word offered on either
  input is taken at F + 2, the first cycle after the reset. ``out_valid`` rises
  once a word is ready.
- ``out_packet`` and ``out_last`` are low from E + 1 until the first word
  after the reset is offered, so that no control output is unknown while
  ``out_valid`` is low.
- A word taken at E or earlier is discarded, with every part-filled stripe, its
  statistics, any word in the output buffer and any packet being decoded.
- The reset clears the pending register set to the values of Section 4.2,
  marks both gain banks unwritten and clears the complete flag and error count.
- Memory contents and datapath registers are not cleared. No output depends on
  them.

A reset of this block alone does not realign the streams, which carry no
position marker. Before the first transfer after a reset, the upstream stage
and the read DMA must both restart at a packet boundary, with the reference at
the start of a stripe.

7. Ordering
===========

Where requests meet on one resource the outcome is as follows.

- Packets inside a stripe take effect in stream order against the quads around
  them. CONFIG and GAINS packets change only pending state, so they never
  change the running stripe.
- A STRIPE packet and the flush of the previous stripe: the STRIPE packet waits,
  and everything behind it on the current stream waits too.
- GAINS writes and the block's own use of the gain memory: every update of a
  tile word is one read-modify-write that no other access to that word can
  interleave, and statistics and gains occupy separate fields. The order in
  which gain writes and statistics writes reach the memory is free.
- Reset against a transfer: Section 6.
