===========================
Rideau-TNR specification
===========================

1. Design
=========

Rideau-TNR is a temporal noise reduction engine for raw Bayer data. It filters
512-pixel-wide stripes of 12-bit pixels against the previous output frame, at
one 2x2 quad per clock, so one instance carries 4.8 Gpixel/s at 1.2 GHz, the
grade of releases 2.0 to 3.0, and 4 Gpixel/s at 1.0 GHz, the grade of
releases 1.0 to 1.2. The processor holds two instances, one for each sensor
stream. The block is implemented flat in ASAP7 as one level, ``rideau_tnr``,
with eight ``fakeram_256x64`` macros. Ports, packets, registers and ordering
rules are given in the interface document. This document gives the function
bit for bit and the implementation.

Each quad of the current frame is compared with a motion-compensated quad of
the reference frame in a noise-stabilized domain. Where the two agree, the
output leans towards the reference, and where they differ it keeps the current
quad.

2. Stripe schedule
==================

2.1 Bands and periods
---------------------

A stripe is 256 quads wide and S quad rows tall. Rows are processed in bands of
two rows, R0 = 2k and R1 = 2k + 1. Motion is estimated for each 4x2-quad block
of a band, and every quad of the band is aligned with its block's vector.

Time within a stripe is counted in steps. A step takes at most one current
quad and one reference quad, and moves every pipeline stage by one. Step n
(n = 0 to 256 S - 1) takes current quad n, at row r = n div 256 and column
c = n mod 256. Period T(r) is the 256 steps of row r. Steps -515 to -1 take
only reference quads (the prefill), and steps from 256 S on take no input (the
flush), which ends when the last filtered quad has left the pipeline. A step
whose input is not needed never waits for it.

2.2 Memory schedule
-------------------

The eight macros hold 256 words of 64 bits, one word for each quad column. The
roles are listed in the following table.

.. list-table::
   :header-rows: 1

   * - Macros
     - Word
     - Role
   * - ``ref_mem0`` to ``ref_mem4``
     - quad [47:0], luma proxy [60:48]
     - reference row q is held in ``ref_mem`` (q mod 5)
   * - ``cur_mem0``, ``cur_mem1``
     - quad [47:0], luma proxy [60:48]
     - current row r is held in ``cur_mem`` (r mod 2)
   * - ``tile_mem``
     - gain bank 0 [7:0], gain bank 1 [15:8], statistics [63:16]
     - one word for each tile

In step n, current quad n is written to its ``cur_mem`` and row r - 1 is read
from the other one at column c. The reference access uses column
x = (c + 3) mod 256 and the reference period p = r, or r + 1 when c is 253 or
more. Reference quad n + 515, which is row p + 2 at column x, is written to its
macro, and rows p - 2 to p + 1 that lie inside the stripe are read at column x.
Rows p - 2 to p + 2 are five consecutive rows, so each macro does at most one
access in a step. A lead of 3 columns lets the first columns of row p + 1 be
written before period p first reads them, and the row that starts in a macro is
the one whose last read came 3 columns earlier.

Reads are only made for reference periods 1 to S. Outside the stripe, rows and
columns are clamped to the edge in the window multiplexers and never read
again.

2.3 Macro clock
---------------

Every macro access is set up in registers next to the macro in one step and
made at the next clock edge, and its read data is registered in the step
after that. Each macro has a clock gate of its own, enabled in a step whose
access register is set. In every other cycle (idle, stalled, or a step that
does not access that macro) the macro gets no clock edge and keeps its read
data on its outputs, so a stalled read loses nothing and the read register
takes the data at the next step. A write is made at the same edge as a read
would be, with the write register set.

The macro draws 1.345 pJ of clock energy on each clock edge, whatever its
enable, so a macro that is clocked in every cycle draws 2.7 mW at 1.0 GHz
with nothing to do. Release 1.0 clocked every macro in every cycle and, in a
cycle with no step, repeated the previous read so that the held outputs
stayed defined. That repeat is removed, because without a clock edge the
outputs already hold, and the repeat would cost an edge in every stalled
cycle.

The gate's test enable is tied low, and ``scan_en`` closes the gate. In scan
shift no macro is clocked or written, so the chains shift without the
macros' clock power and leave their contents as they were before the shift.
In capture ``scan_en`` is low and the gate follows the captured access
register, so the macro and the registers around it are clocked as in
function and the read path is tested.

``tile_mem`` serves the gain and statistics traffic of Section 5.6 and runs
free of the step.

3. Function overview
====================

The units and their order are listed in the following table.

.. list-table::
   :header-rows: 1

   * - Module
     - Function
   * - ``tnr_packet_decoder``
     - parses packets, holds pending and active configuration, gain writes
   * - ``tnr_line_control``
     - step generation, row schedule, macro addresses, reference rotation
   * - ``tnr_motion_search``
     - luma windows, 3 (2H + 1) ``tnr_block_match`` units, minimum and
       refinement, vector registers
   * - ``tnr_aligner``
     - quad windows, row and column selection, half-pixel averaging
   * - ``tnr_noise_model``
     - black level and variance-stabilizing transform, two instances
   * - ``tnr_blender``
     - weight, blend, inverse transform, clamp
   * - ``tnr_tile_stats``
     - tile-column accumulators, ``tile_mem``, gain prefetch, STATS packet
   * - ``tnr_output_mux``
     - quads and statistics onto the output, three-entry output buffer, stall
   * - ``tnr_sram_256x64``, ``tnr_clock_gate``, ``tnr_skid_buffer``
     - macro wrapper with its own clock gate, clock gate, input port register
       and buffer

4. Arithmetic
=============

Every rounding is round-half-up: rnd(v, k) = floor((v + 2^(k-1)) / 2^k) for
k > 0, and rnd(v, 0) = v, on signed values too. clamp(v, lo, hi) limits v to
[lo, hi]. Position n of a quad is its colour channel, and every per-channel
register is indexed by n. The active register set of Section 4.2 of the
interface document applies throughout a stripe.

4.1 Noise model
---------------

For pixel value v at position n:

.. code-block:: text

   x = max(v - black_level[n], 0)                      12 bits
   t = vst_scale[n] * x + vst_offset[n]                25 bits
   y = (isqrt(4 t) + 1) div 2                          13 bits

isqrt is the integer square root (the largest s with s*s <= its argument), so y
is sqrt(t) rounded half up. The transform is applied to the current quad and
to the aligned reference quad, each in its own instance.

4.2 Motion search
-----------------

H is the number of horizontal search positions (parameter
``SEARCH_POSITIONS``, odd, 3 to 9, set to 3 in Section 6). L(q, c) is the luma proxy of
reference quad (q, c) after clamping q to [0, S - 1] and c to [0, 255]. For a
half-quad offset h (an integer from -H to H, in pixels), the reference proxy is

.. code-block:: text

   P(q, c, h) = L(q, c + h/2)                                   h even
   P(q, c, h) = (L(q, c + (h-1)/2) + L(q, c + (h+1)/2) + 1) div 2   h odd

Block b of band k covers columns 4b to 4b + 3 of rows 2k and 2k + 1. Its sum of
absolute differences at vertical offset v (-1, 0 or +1) and offset h is

.. code-block:: text

   SAD(v, h) = sum over c = 4b..4b+3 and j = 0, 1 of
               | Lcur(2k + j, c) - P(2k + j + v, c, h) |       16 bits

where Lcur is the current quad's proxy. All 3 (2H + 1) sums are formed, one
``tnr_block_match`` unit each. The best whole-quad offset (v*, h*) has h even
and the least SAD. Ties go to (0, 0), and then to the least rank
(v + 1) (2H + 1) + (h + H). The final vector is the least of SAD(v*, h* - 1),
SAD(v*, h*) and SAD(v*, h* + 1), with ties going to h*, then to h* - 1. The
vector (v, h) applies to all eight quads of the block. A block is moving when
its vector is not (0, 0).

4.3 Aligner
-----------

Quad (r, c) of the reference, after clamping r to [0, S - 1] and c to [0, 255],
is Q(r, c), and Q(r, c)[n] is its pixel at position n. For output quad (r, c)
with vector (v, h), every position n gets

.. code-block:: text

   R[n] = Q(r + v, c + h/2)[n]                                        h even
   R[n] = (Q(r + v, c + (h-1)/2)[n] + Q(r + v, c + (h+1)/2)[n] + 1) div 2   h odd

An odd h falls between two same-colour samples, which lie a whole quad apart,
so the two nearest are averaged.

4.4 Blender
-----------

For position n, yc and yr are the transformed current and aligned reference
pixels, and G is the gain of the quad's tile (64 is unity).

.. code-block:: text

   d  = yr - yc                                           14 bits signed
   u  = rnd(|d| * G, 6)                                   15 bits
   i  = u >> table_shift
   w  = weight[16]                                        if i >= 16
   w  = weight[i] + rnd((weight[i+1] - weight[i]) * f, table_shift)
        with f = u mod 2^table_shift                      otherwise
   yo = yc + rnd(d * w, 7)                                signed
   z  = yo * yo - vst_offset[n]                           signed
   o  = clamp(rnd(z * inverse_scale[n], 24) + black_level[n], 0, 4095)

The output pixel is o. In a stripe with the reference disabled, the output
quad is the current quad unchanged, and d is taken as 0. From release 2.1 the
output quad is also the current quad in a stripe with ``filter_bypass`` set
(interface, Section 4.4), while d and the statistics of Section 4.5 are those
of a filtered stripe.

4.5 Statistics
--------------

The difference magnitude of a quad is the sum of the absolute differences
over its four positions (15 bits). Each tile's ``difference_sum`` adds it over the tile's quads, and
``moving_quads`` counts the tile's quads whose block is moving. Both are zero
in a stripe with the reference disabled.

5. Implementation
=================

5.1 Step and stall
------------------

``tnr_line_control`` raises ``step_ready`` in a cycle when a stripe runs and
every input that the step needs is at the head of its buffer. Each unit that
steps holds its own copy of the stall register and forms its own ``step`` as
``step_ready`` AND NOT its copy, so the AND stands next to the unit's clock
gates and no stall wire crosses the core in the step's cycle. All copies load
the same next state, so every unit sees the same step in every cycle. Every
pipeline register, window and macro address register moves only on a step, so
an idle or stalled block clocks none of them. ``step_ready`` is formed from
registers through one AND level, and each unit's ``step`` through one more.

The stall registers are listed in the following table. Synthesis keeps them as
written. The copies have no reset, because ``step_ready`` is low from the first
edge at which a reset acts until a stripe starts, and the next state is
cleared one edge after the reset register is set.

.. list-table::
   :header-rows: 1

   * - Register
     - Used by
     - Reset
   * - ``u_output_mux.stall``
     - output buffer, STATS take
     - yes
   * - ``stall_copy[0]``
     - line control, input buffer pops
     - no
   * - ``stall_copy[1]``, ``stall_copy[2]``
     - SRAM wrappers of the north and the south macro row
     - no
   * - ``stall_copy[3]`` to ``stall_copy[8]``
     - motion search, aligner, current and reference noise models, blender,
       tile statistics
     - no

The next state of the stall is formed in the output buffer from registers
alone (Section 5.5). It is high when the two spares could hold two words after
the coming edge, counting the push of that edge as certain and a spare moved
to the output registers as known only from the registered ``out_ready``. With
``out_ready`` held high the stall stays low and a word a cycle streams. A word
refused at the output stops every stage within two cycles, and the step in
flight still finds a free spare. A low ``out_ready`` with no word offered
stalls nothing, so a DMA that waits for ``out_valid`` cannot hang the block.

The copies were added for the 1.2 GHz grade. With one stall register, its
worst path to a clock-gate enable after the clock tree was +129.4 ps in the
grade's trial and fell to +9.3 ps in a placement with the new output buffer,
which put the register at the east edge and the current input buffer's gate at
the west edge. With the copies, two placements gave at least +152 ps from the
output buffer's register and at least +242 ps from a copy.

5.2 Tags
--------

The access of step n is registered at the end of step n, made at the end of
step n + 1 and registered again at the end of step n + 2, so its read data is
at the read registers in step n + 3, which is stage A of step n.
``tnr_line_control`` sends with it a tag of the step that issued the read: valid, row r, column c, the search flag
(r odd, r below S, reference enabled), the live luma proxy of current quad n,
and the current row's word read from ``cur_mem``. Tag and read data move
together from then on.

5.3 Motion search
-----------------

Each of the four reference luma rows that the search of a band reads has one
window. Its taps hold the columns from c - (H + 1) / 2 + 1 to the newest read,
c + 3, so a window has (H + 1) / 2 + 3 taps at H up to 5 (5 at H = 3). At H = 7
and 9 the offsets reach past the 3-column read lead, so the current column is
processed 1 or 2 steps late and the window grows by as much. Beside its taps,
each window holds the rounded means P of Section 4.2 for the half-quad
offsets. The means shift with the taps, and only the newest is added in a
step, from two taps that are already registered, so no add follows the
window's entry. At H = 3 a window holds all H + 1 means. From H = 5 on, the
last half-quad offset needs the column that enters in the same step, so a
window holds H means and the unit of that offset forms
floor((2 cur - a - b) / 2) itself. Group v reads rows v and v + 1 and keeps its
own copy of the two current proxies. Each tap and mean feeds one unit in each
group that reads its row, and every other difference is a single two-input
subtraction.

Each unit takes two differences a step for four steps through three
registers: the two signed differences, their pair sum (the sum of the two
magnitudes), and the block sum, which adds the pair sum to itself. The block
sum is the only loop, and it is a two-input add. The minimum is found by a pipelined radix-4
compare tree on {SAD, rank}, then refined. The vector of block b is written
to a double-banked vector register file (bank k mod 2) no later than the tag
of column 4b + 3 + 9 (``MV_LATENCY``). It stays there for both rows of the
band. The search takes 6 steps from the tag of column 4b + 3 to the write at
H = 3 and 5, 8 at H = 7 and 9 at H = 9.

5.4 Aligner and datapath
------------------------

The aligner keeps one window of quads for each reference macro. It forms
output column c' = c - 13 of row r - 1 while the tag of row r, column c is at
its input (the column wraps into the next row near the end of a row). The lag
of 13 steps (``ALIGN_LAG``) is ``MV_LATENCY`` + 4, so the first read of the
vector of block b, at the tag of column 4b + 13, comes one step after its
latest write. The reference is read 3 columns ahead, so column c' + s sits
16 - s entries behind the newest read, and the window is 17 + (H + 1) / 2
entries long (19 at H = 3). The row multiplexers select macro
(r - 1 + v) mod 5 through a registered one-hot select. The vector's h is
registered as it is read, and the column selects are formed from it in the
next stage, beside the row multiplexers, by comparing h with constants and
with the registered column limits of the stripe edges. The current quad is
delayed by the same 13 steps.

The two noise-model instances and the blender follow as pipelines of stages of
about 16 logic levels at SS. A product that would not fit a stage is split
into partial products, and their sum is registered one stage later. The
stages are listed in the following table. A quad takes 10 steps through a
noise model and 13 through the blender, so ``dp_quad`` holds the quad that
left the aligner 23 steps earlier. Its row, column, moving flag, unfiltered current quad
and difference magnitude travel beside it in registers of the same stages.

.. list-table::
   :header-rows: 1

   * - Stage
     - Noise model
     - Blender
   * - 0
     - black level and clamp
     - d and \|d\|
   * - 1
     - scale products of the two six-bit halves of x, one row of 0 to 3
       times vst_scale for each two bits
     - products of \|d\| with the two four-bit halves of G
   * - 2
     - t and root bits 13 and 12
     - u, and the difference magnitude from two pair sums
   * - 3
     - root bits 11 and 10
     - table entry, slope and fraction
   * - 4
     - root bits 9 and 8
     - slope product
   * - 5
     - root bits 7 and 6
     - w
   * - 6
     - root bits 5 and 4
     - products of d with the two four-bit halves of w
   * - 7
     - root bit 3
     - yo
   * - 8
     - root bit 2
     - yo squared in three partial products
   * - 9
     - root bits 1 and 0 and rounding
     - z
   * - 10
     -
     - products of z with bits 17:13, 12:8, 7:4 and 3:0 of inverse_scale
   * - 11
     -
     - carry out of bits 23:0 of the terms and sum of their bits 45:24
   * - 12
     -
     - last carry, clamp and output registers

Each noise-model instance and the blender hold their own copy of the active
configuration next to the arithmetic that reads it. The copies load the
decoder's pending registers at the end of the ``stripe_start`` cycle, behind a
clock gate that opens only then. Values derived from them load at the same
time, so that no stage computes them for every quad: three times vst_scale in
the noise models, and in the blender the table slopes weight[i + 1] -
weight[i], the fraction mask 2^table_shift - 1 and the interpolation's
rounding half. A STRIPE packet waits until the previous
stripe's last quad and STATS packet have left, so the pipeline is empty at
the load. The first quad of a stripe leaves the aligner in step 274 at the
earliest, 790 cycles after ``stripe_start``, because steps -515 to 273 come
first and each takes at least one cycle. An assertion in each unit checks that
no stage that reads a copy holds a quad in the cycle that loads it.

5.5 Output
----------

``tnr_output_mux`` puts filtered quads into the output buffer at the step rate
and, once the stripe's last quad is in, the STATS packet as fast as the buffer
takes it. A STATS word enters in a cycle with no quad push and a free spare.
``out_last`` marks column 255 and the last STATS word.

The buffer has three entries: the output registers, which are the ports, and
two spares behind them. ``out_ready`` reaches only the hold multiplexers of the
output registers and its own port register, never a clock-gate enable or the
count. The output registers' gate opens whenever a word is offered, and the
raw ``out_ready`` (or a low ``out_valid``) selects load over hold. The offered
word is the oldest spare not yet moved, or else the word pushed in that cycle.
While ``out_valid`` is high every push also goes to a spare, since no gate can
know whether the offered word leaves at that edge. With ``out_valid`` low a
push goes to the output registers alone. A spare moved to the output registers
is freed one edge later, when the port register shows the move. The third entry
holds the word of that extra cycle, so a word a cycle still leaves with
``out_ready`` held high, each word exactly once.

The buffer's registers are listed in the following table.

.. list-table::
   :header-rows: 1

   * - Register
     - Width
     - Reset
     - Use
   * - ``out_data``, ``out_packet``, ``out_last``
     - 48, 1, 1
     - flags 0
     - offered word, loaded when ``out_ready`` is high or ``out_valid`` low
   * - ``out_valid``
     - 1
     - 0
     - a word is offered; its next state takes the raw ``rst_n``
   * - ``g_spare[k].data``, ``.packet``, ``.last``
     - 2 x 50
     - none
     - spares, written in turn while a word is offered
   * - ``spare_count``, ``spare_read``
     - 2, 1
     - 0
     - spares in use, counting one already moved until its move is seen, and
       the older spare
   * - ``out_ready_q``
     - 1
     - none
     - port register of ``out_ready``
   * - ``offer_q``
     - 1
     - 0
     - at the last edge ``out_valid`` was high and a next word was ready;
       with ``out_ready_q`` it marks a spare moved to the output registers
   * - ``stall``
     - 1
     - 0
     - the output buffer's stall register (Section 5.1)

Each input stream enters through a port register and a buffer of three
entries (``tnr_skid_buffer``). The transfer (valid AND the registered ready) is
registered, and the data register's gate opens on the registered ready, with
the raw valid selecting load over hold. Only the registered transfer reaches
the count, the ready and the entry gates. The buffer's head is a register, and
two spares stand behind it. Ready is set when the count after the edge, plus
the transfer that may complete in the current cycle, is at most 2, which
leaves room for that transfer and the next. With the head taken every cycle
the count stays at 1, so each input streams a word a cycle. Ready's next
state takes the raw ``rst_n``.

5.6 Gains and statistics
------------------------

``tnr_tile_stats`` keeps eight tile-column accumulators. Each loads, rather
than adds, on a tile's first quad, and is written to its tile word by a
read-modify-write that keeps both gain fields, as soon as the tile's last quad
(row min(64m + 63, S - 1), column 32j + 31) has been counted. That leaves 225
steps before the accumulator is reused. Each tile's statistics are therefore
written exactly once in a stripe and never added to old memory contents. After
the stripe's last quad each word is read and sent.

The gains of a tile row are read into a bank of eight registers before its
first quad reaches the blender, and the next tile row's gains are read during
the current one. ``tnr_packet_decoder`` writes a gain by read-modify-write into
the pending bank's field. ``tile_mem`` has one port, and every
read-modify-write is granted as one unit. Statistics writes and gain prefetch
come first, and the decoder's writes take the free cycles.

From release 1.2 the STATS header carries the stripe number (interface,
Section 4.5). ``tnr_tile_stats`` holds it in a 16-bit register behind a clock
gate of its own. The gate opens in a cycle where the header enters the STATS
buffer (``readout_start``) or the registered reset is high. On a reset the
register loads 0; otherwise it loads its value plus one, modulo 65,536. The
header takes the register's value in the same cycle, so the header of the
first packet after reset carries 0. A gate that opened only with the header
would miss a reset held while a STATS packet waits, and the next header would
carry the old count. The wrap from 65,535 to 0 lies about 50 million cycles
into any run, beyond the bench, so the register's next state is proved modulo
2^16 instead (Section 11).

5.7 Reset
---------

The reset register is copied once for each unit, and each copy samples
``rst_n`` directly with no stage between, so every unit is reset at the same
edges and no reset cycle is added. Synthesis keeps the copies as written, and
each is placed among its unit's loads. The SRAM wrappers take one copy for
each macro row, because the two rows lie at opposite edges of the core and one
copy would have to span it. ``tile_mem`` takes the copy of the tile
statistics. The copies are listed in the following table.

.. list-table::
   :header-rows: 1

   * - Register
     - Unit
   * - ``reset_copy[0]``, ``reset_copy[1]``
     - current and reference input buffers
   * - ``reset_copy[2]``
     - packet decoder
   * - ``reset_copy[3]``
     - line control
   * - ``reset_copy[4]``
     - motion search
   * - ``reset_copy[5]``
     - aligner
   * - ``reset_copy[6]``, ``reset_copy[7]``
     - current and reference noise models
   * - ``reset_copy[8]``
     - blender
   * - ``reset_copy[9]``
     - tile statistics, with ``tile_mem``
   * - ``reset_copy[10]``
     - output buffer
   * - ``reset_copy[11]``
     - SRAM wrappers of the north row (``cur_mem0``, ``cur_mem1``, ``ref_mem0``,
       ``ref_mem1``)
   * - ``reset_copy[12]``
     - SRAM wrappers of the south row (``ref_mem2`` to ``ref_mem4``)

Only control registers have a reset. A register with a reset behind a clock
gate has the reset in the gate's enable. The next state of ``cur_ready``,
``ref_ready`` and ``out_valid`` takes the raw ``rst_n``, which gives the cycles
of Section 6 of the interface document. A transfer completed at E is held in
an input port register and cleared at E + 1 with the buffer, and the first
transfer after the reset completes at F + 2.

5.8 Unit interfaces
-------------------

The signals between the control units and the datapath units are listed in the
following table. Stage A is the step in which a tag and the read data of the
step that issued it are at the outputs of the read registers. All of them are
registers or a few gates behind registers: ``tag_cur_word``,
``stripe_start`` and ``step_ready`` one level, and each unit's ``step`` one
more.

.. list-table::
   :header-rows: 1

   * - Signal
     - From
     - Width
     - Meaning
   * - ``step_ready``
     - line control
     - 1
     - a step is taken in this cycle unless the stall is set
   * - ``stall_next``
     - output buffer
     - 1
     - next state of every stall register
   * - ``step``
     - each unit, from ``step_ready`` and its stall register
     - 1
     - every pipeline register of the unit moves in this cycle
   * - ``stripe_start``
     - packet decoder
     - 1
     - a stripe starts, and the noise models and the blender copy the
       pending configuration at the end of this cycle
   * - ``black_level``, ``vst_scale``, ``vst_offset``, ``inverse_scale``
     - packet decoder
     - 4 x 12, 4 x 12, 4 x 20, 4 x 18
     - pending transform registers (interface, Section 4.2)
   * - ``weight``, ``table_shift``
     - packet decoder
     - 17 x 8, 3
     - pending weight table and its step
   * - ``tag_valid``
     - line control
     - 1
     - stage A holds the tag of a step of a running stripe, n >= 0
   * - ``tag_row``, ``tag_col``
     - line control
     - 12, 8
     - row r and column c of that step (row S and above in the flush)
   * - ``tag_rot``
     - line control
     - 5
     - one-hot of r mod 5
   * - ``tag_search``
     - line control
     - 1
     - r is odd and below S, and the reference is enabled
   * - ``tag_live_luma``
     - line control
     - 13
     - luma proxy of current quad (r, c)
   * - ``tag_cur_word``
     - line control
     - 64
     - ``cur_mem`` word of row r - 1, column c
   * - ``ref_word[m]``
     - ``ref_mem`` m
     - 64
     - read register of each reference macro, column (c + 3) mod 256
   * - ``mv_rd_bank``, ``mv_rd_block``
     - aligner
     - 1, 6
     - vector register read address
   * - ``mv_rd_v``, ``mv_rd_h``
     - motion search
     - 2, 5
     - vector (v, h), two's complement
   * - ``gain_table[b][j]``
     - tile statistics
     - 8
     - gain of tile column j of tile row m, for m mod 2 = b
   * - ``dp_valid``, ``dp_quad``
     - blender
     - 1, 48
     - filtered quad in the last pipeline register
   * - ``dp_row``, ``dp_col``
     - blender
     - 12, 8
     - its position
   * - ``dp_diff``, ``dp_moving``
     - blender
     - 15, 1
     - its difference magnitude and moving flag

6. Size
=======

The number of horizontal search positions H sets the number of block-match
units and the search window lengths, and throughput stays at one quad a step
at every H. The first synthesis of the complete RTL, at the slow corner with
every register kept, gave the counts in the following table.

.. list-table::
   :header-rows: 1

   * - H
     - Cells
     - Registers
     - Cell and macro area (um2)
   * - 3
     - 55,318
     - 16,016
     - 14,079
   * - 5
     - 61,343
     - 17,164
     - 14,933
   * - 7
     - 66,620
     - 18,594
     - 15,796
   * - 9
     - 71,762
     - 19,852
     - 16,611

H is set to 3, the value nearest the planned 48,000 cells. No H comes within
15% of that figure, because the reference windows of the aligner (4,560
flops), the pipelined square roots of the two noise-model instances and the
blender's products hold about 10,600 flops before the search is counted. The
planned size is therefore corrected to 55,000 cells at H = 3. Nothing was added
to or removed from the logic for the count.

The scan chain count follows from the register count at H = 3: 16,016 flops
with 10% spare, at most 700 flops a chain, gives 26 chains of at most 616
flops. The RTL of release 1.0, with the aligner's window one entry deeper,
has 16,256 flops in 26 chains of at most 626, and 276 clock gates, which hold
99.6% of the flops behind them. Release 1.1 gives each SRAM a gate of its own
and drops the replay's address registers, which leaves 16,200 flops in 26
chains of at most 624, and 284 clock gates.

6.1 The 1.2 GHz grade
---------------------

The grade keeps release 1.2's function at 833 ps. Its RTL, with the stripe
number folded in, synthesizes at the slow corner to 57,564 cells with 16,216
registers and 14,360.6 um2 of cell and macro area. The pipeline cuts for the
grade add about 500 to 2,000 flops, so the chain count and the outline
(Section 8.1) are derived again from the netlist that the RTL freeze gives.

The chain count NC is the smallest count that leaves 10% spare room on chains
of at most 700 flops, NC = ceil(1.1 F / 700) for F flops, and the chains are
filled evenly. The count follows the flops as listed in the following table.

.. list-table::
   :header-rows: 1

   * - Flops F
     - Chains NC
     - Longest chain at the top of the range
   * - 15,910 to 16,545
     - 26
     - 637
   * - 16,546 to 17,181
     - 27
     - 637
   * - 17,182 to 17,818
     - 28
     - 637
   * - 17,819 to 18,454
     - 29
     - 637
   * - 18,455 to 19,090
     - 30
     - 637

The trial's netlist had 16,216 flops, for 26 chains of at most 624 flops. The
RTL after the cuts has 18,651 flops, which give 30 chains of at most 622
flops.

The grade's planned size is taken from its frozen RTL at H = 3, beside the
original estimate and the size corrected after the first synthesis, as the
following table gives. The cuts of the grade (run 030) added 3,132 cells and
2,435 registers to the trial's netlist. The placed count adds the clock
tree, timing repair, the spare cells and the taps. The grade's size limit
stays at 96,000 cells, twice the original estimate.

.. list-table::
   :header-rows: 1

   * - Estimate
     - Cells
     - Registers
     - Source
   * - Original plan (H = 5)
     - about 48,000
     - not planned
     - requirements
   * - Corrected at H = 3, 1.0 GHz
     - 55,000
     - 16,016
     - first synthesis, Section 6
   * - Trial of the grade, release 1.2's RTL at 833 ps
     - 57,564
     - 16,216
     - run 029
   * - Grade's frozen RTL, H = 3, synthesized
     - 60,696
     - 18,651
     - runs 030 and 033
   * - Grade's frozen RTL, placed with repair and spares
     - 71,438
     - 18,728
     - run 033

``make scan-chains`` prints the count from the synthesized netlist and
compares it with ``SCAN_CHAINS`` in ``tnr_pkg``, from which the scan ports,
the stitch and the scan and floorplan checks all take the count. At the RTL
freeze ``SCAN_CHAINS`` is set to the printed count. Spare flops (Section 8.5)
are not counted and stand on no chain.

7. Clocks, modes and test
=========================

The block has one clock, ``clk``, and one synchronous reset, ``rst_n``. The
two modes are listed in the following table.

.. list-table::
   :header-rows: 1

   * - Mode
     - Clock
     - ``scan_en``
     - Timed
   * - ``func``
     - 1.2 GHz (833 ps)
     - 0
     - capture and every functional path
   * - ``shift``
     - 100 MHz
     - 1
     - scan shift, with 3.0 ns on every port each way

Every flop is a mux-scan flop (SDFH, whose only output is QN, so chains
invert). Flops are swapped in after the floorplan and stitched by location
after a first global placement into the chains of Section 6.1, each ending
on the flop nearest its ``scan_out`` pin. The clock gates take ``scan_en`` as
their test enable, so every gated branch of registers shifts. The macros'
own gates are the exception of Section 2.3, and are closed in shift.

7.1 Clock tree
--------------

Idle power is mostly the ungated tree above the clock gates, so the gates
sit at the top of their branches, next to the trunk. The tree is built with
a skew limit of 40 ps, about 5% of the period. Without a limit the tree
builder spends skew on timing, which left gated groups of flops up to 28 ps
before the flops around them and the register arrivals spread over 58 ps at
SS.

The builder balances on its own wire model, and some groups still come out
early, most of them small ones that their gate drives directly. After the
tree every group whose mean arrival lies more than 3 ps before that of the
other groups' flops within 20 um is slowed towards them, by an RVT or ICGx1
gate or by a buffer below its gate, whichever lands nearest. Nothing is
added above the gates. The ECO stage does the same on the extracted block
for every group still more than 5 ps early, by the size and threshold of
its gate and of the one buffer below it. The clock report lists the groups
earliest against their neighbours, and a group more than 5 ps early is a
finding. The 16 stripe-number flops are gated like the STATS buffer's
registers beside them, through a buffer below their gate, and arrive with
them.

Each SRAM's own clock gate is taken off the register tree before the tree is
built, placed beside the macro's clock pin, and hung back on the tree through
a buffer of its own at the point that gives the lead of Section 9.1. The
port's own net is never the tap, because its driver is the top's and a long
wire there slows every branch. The tap is chosen on estimated wires, before the group balance, timing repair and
routing, which moved the lead by up to 20 ps in release 1.0 and by up to
80 ps for one SRAM in the first build of release 1.1. The ECO stage therefore
sizes each SRAM's gate (ICGx4 to ICGx8DC) and the buffer ahead of it again on
the extracted block, towards the target lead and within 75 ps of slew at the
macro's clock pin at the slow corner, and the clock report of the ECO stage
lists the lead of each SRAM at SS and at FF.

Each spare flop of Section 8.5 takes the gated clock of the flop nearest
it. It adds no sink to the trunk and is quiet while that unit idles, and a
later change can still use it without a new clock wire. A change that needs
another enable moves the flop's clock pin to another gated net in metal.

7.2 Scan enable in the layout flow
----------------------------------

Sign-off holds ``scan_en`` by case analysis in each mode. The layout flow
leaves it free, because under the case analysis the timer gives its buffer
tree no slew and times no scan input, and repair would then neither size the
tree nor mend hold on the shift paths. Freed at the functional clock,
``scan_en`` would be timed into every clock gate's enable within one 833 ps
cycle, a path that only the shift mode has, and setup repair chased it. The
flow's constraints therefore give the paths from ``scan_en`` the first
functional edge that leaves the shift mode's 7 ns after its 400 ps input
delay (a setup multicycle of 9 cycles, with hold at the launching edge). An
input delay below the minimum one cannot say this, because the timer takes
the two as swapped. No path is false, and sign-off's constraints of both
modes are unchanged. After the tree this took the worst setup slack at SS
from -16.1 ps to +3.9 ps with a third of the repair's resizing.

8. Floorplan
============

8.1 Outline
-----------

The outline is sized from the synthesized netlist so that standard cells,
spare cells and macros fill 54% of the core, at an aspect ratio of 3:2. Each
flop is counted at the area of its scan twin, which replaces it right after
the floorplan. The spare cells are whole groups of Section 8.5 on a grid of
the core's aspect, as many as come nearest 1% of the cell area. The core
height is a whole number of row pairs (0.54 um), so that the lowest and the
highest rail are both VSS, and the width a whole number of sites (0.054 um).
A margin of 2.16 um is added on every side. The derivation for the netlist of
the grade's frozen RTL (Section 10) is given in the following table.

.. list-table::
   :header-rows: 1

   * - Item
     - Value
   * - Standard cells after the scan swap
     - 10,929.6 um2
   * - Spare cells, 11 x 7 groups of 1.458 um2
     - 112.3 um2 (1.03%)
   * - Macros, 8 x 16.72 x 42.0 um
     - 5,617.9 um2
   * - Core at 54%
     - 30,851 um2
   * - Core, height rounded to row pairs
     - 214.758 x 143.640 um
   * - Die
     - 219.078 x 147.960 um, 32,415 um2

The grade's die goal is this outline, at most 32,415 um2 (rounded up). It
replaces the earlier budget of 34,000 um2, which held up to about 11,790 um2
of standard and spare cells at 54% and 3:2 with the macros fixed.

``make outline`` prints the derivation for a netlist (``OUTLINE_NETLIST``,
by default the synthesized one), with the core and the spare grid as flow
settings. The floorplan step runs the same derivation and reports the
utilization that the netlist gives in the fixed core. At the RTL freeze the
outline is derived from the frozen netlist and fixed in the flow's settings
(``CORE_SIZE_UM``, ``SPARE_GRID``), so that later changes keep the floorplan
and its pins. Before the cuts, the trial's netlist gave a core of 209.466 x
139.320 um.

8.2 Macros
----------

The eight macros stand (R0 or MY) in two rows on the north and south edges of
the western two thirds of the core. Their pins lie on one long edge, so they
are placed in back-to-back pairs whose pin edges face channels that keep tap
cells. The western two thirds hold two pairs and three channels, and the
channel between the pairs takes two pin edges, so it is twice the outer
channel. The rows are listed in the following table, west to east.

.. list-table::
   :header-rows: 1

   * - Row
     - Macros
   * - North
     - ``cur_mem0``, ``cur_mem1``, ``ref_mem0``, ``ref_mem1``
   * - South
     - ``ref_mem2``, ``ref_mem3``, ``ref_mem4``, ``tile_mem``

The luma and quad windows, the search and the aligner are placed in the band
between the rows. The noise-model instances and the blender are placed in the
eastern third, and the statistics and the output buffer next to ``tile_mem``.

The units are placed by the timing-driven placer without region hints. In
the layout of the frozen RTL (run 032) they land as planned. The forty worst
setup endpoints on sign-off's extraction at SS (12.8 to 24.0 ps of slack,
``make classes-routed``) run between registers 2.4 to 24.0 um apart, and
from ``out_ready`` and ``ref_valid`` to their port registers 23 to 35 um
from the pins. The blender's and noise models' stripe copies of the
configuration sit 2 to 8 um from the lanes that read them. No region hint is
therefore set. Before the cuts, the trial's worst paths ran 5 to 27 um
apart, one of them 53 um inside the blender.

8.3 Keep-out and pins
---------------------

A 20 x 20 um area at the north-east corner of the die holds no cells and no
wiring or power on M1 to M5. The rows are cut at its edge, and a placement
blockage and routing obstructions on M1 to M5 cover it. The abstract leaves
the area open on every layer below M6, so that the top level can place the
monitor there and wire it from outside, and it keeps the block's M6 to M9
shapes over the area as obstructions. The pins are placed as in the
following table.

.. list-table::
   :header-rows: 1

   * - Edge
     - Pins
     - Layer
   * - West, upper half
     - current stream
     - M4
   * - West, lower half
     - reference stream
     - M4
   * - East, below the keep-out and at least 10 um from it
     - output stream
     - M4
   * - South, east of the macro rows
     - ``clk``, ``rst_n``, ``scan_en``, ``scan_in``, ``scan_out``
     - M5

8.4 Power grid
--------------

Signals route on M2 to M7 (M1 within cells). M8 and M9 carry only power, as a
mesh that forms the block's supply pins. Below it are M1 and M2 rails, M5 and
M6 straps, and sparse M7 straps that join M6 to M8, because M6 and M8 both run
horizontally. A macro grid on M5 reaches down to the SRAMs' M4 supply pins from
two sides. Nothing of the grid enters the keep-out on M1 to M5. The static drop
limit is 3% per rail, with each SRAM taken at 2.5 mW.

8.5 Spare cells
---------------

Groups of spare cells are spread over the core, so that a later functional
change can be made in the metal layers alone. Each group holds the cells in
the following table, in one row, with every input tied low by the group's own
tie cell and every output open.

.. list-table::
   :header-rows: 1

   * - Cell
     - Count
     - Use
   * - ``INVx2_ASAP7_75t_L``
     - 4
     - inverter
   * - ``NAND2x1_ASAP7_75t_L``
     - 2
     - NAND
   * - ``NOR2x1_ASAP7_75t_L``
     - 2
     - NOR
   * - ``AO22x1_ASAP7_75t_L``
     - 2
     - multiplexer, with one of the inverters on its select
   * - ``BUFx4_ASAP7_75t_L``
     - 2
     - buffer
   * - ``SDFHx1_ASAP7_75t_L``
     - 1
     - scan flop, on the gated clock of its nearest flops
   * - ``TIELOx1_ASAP7_75t_L``
     - 1
     - tie cell

A group is 5.4 um wide and 1.458 um2. The core is divided into a grid of
regions (11 x 7 for the frozen netlist, Section 8.1), and each region gets
one group at the free place nearest its centre. A region that the SRAMs
cover leaves its group in the nearest channel or along the edge of the macro
row, so no region holds more than two. Instances are named
``spare_COLUMN_ROW_KIND_INDEX``, for example ``spare_4_3_nand_1``, and the tie
net ``spare_COLUMN_ROW_low``.

The groups are created after global placement, so that the placer neither
clusters them nor moves logic for them, and are then legalized with the
rest. Every spare cell and tie net but the flop is ``dont_touch``, so that no
repair removes a cell that drives nothing. The flop is left free because
the tree builder stops on a clock sink that it may not touch.

``make check-spares`` reads the placed block and fails on a missing or
unknown cell, an input off its group's tie cell, a flop not clocked from
``clk`` through exactly one clock gate, a spare area outside 0.5% to 2% of the other cells, a region with
room and no group, or a region with more than two.

A change in metal that puts spares to use lists them, one cell a line with
its instance, master and role (``spare_2_4_flop_0 SDFHx1_ASAP7_75t_L
filter_bypass register``), and the spare and scan checks read that list from
``USED_SPARES``. A listed cell must be a spare of the listed master, other
than a tie cell, with no input on a tie net or open and its output driving a
load. A spare that is not listed must still be tied and its output open. A
listed flop counts as a scan flop: it must be on a chain, never the last flop
of one, and the scan description and the chain flush include it with its
inversion. The spare list of the views then holds only the spares that
remain. ``make check-spares`` reads the ECO's block when ``SPARES_DEF`` is
set with the list. Without a list every spare must be tied, as on release
2.0's block, and a spare whose output drives a load is only reported.

9. Timing
=========

Every path is timed at SS (0.63 V, 100 C) with 5% OCV derates on cells and
nets, early and late, and 30 ps of setup uncertainty. Hold is also timed at FF
with 8 ps. The SRAM has a typical view only, so its arcs carry a 10% derate.
Port budgets count from the mean clock arrival at the registers, so the
external delays are given to the timer against that arrival. The port budgets
are listed in the following table, where what is left for the block is the
period (833 ps, or 10 ns in ``shift``) less the external delay and the 30 ps
of setup uncertainty.

.. list-table::
   :header-rows: 1

   * - Ports
     - Input delay (ps)
     - Output delay (ps)
     - Left for the block (ps)
   * - current stream
     - 400
     - 450
     - 403 in, 353 out
   * - reference stream and ``out_ready``
     - 500
     - 450
     - 303 in, 353 out
   * - output stream
     - 500
     - 450
     - 353 out
   * - reset and scan in ``func``
     - 400
     - 450
     - 403 in, 353 out
   * - every port in ``shift`` (10 ns)
     - 3,000
     - 3,000
     - 6,970

Each port has a register next to it with no logic in between, except that
``cur_valid`` and ``ref_valid`` are ANDed with the registered ready into their
port registers and select the hold multiplexers of the data registers, and
``out_ready`` selects the hold multiplexers of the output registers beside its
own port register. No port reaches a count or a clock-gate enable. There is no false or multicycle path
inside the clock.

9.1 SRAM clock lead
-------------------

Each SRAM's clock pin is clocked ahead of the registers that drive its
address, data and enables, by a lead measured at SS against the median clock
arrival of those registers. For the grade the window is 40 to 60 ps, with a
target of 50 ps, as at 1.0 GHz, because neither of its edges moves with the
period.

The lower edge is set by the macro's 50 ps hold at FF. The tap path holds
more wire than the register tree, and wire does not speed up at FF, so the
lead at FF is only about half to two thirds of that at SS (24.3 to 32.9 ps
for 47.5 to 62.6 ps after the tree, and 21.1 to 34.9 ps for 48.2 to 55.6 ps
routed in run 032). With a register's clock-to-output and the inverter ahead of the
macro pin (about 45 to 90 ps at FF), 8 ps of uncertainty and about 8 ps of
common-path credit, a lead of 40 ps at SS leaves hold met with few buffers,
within the flow's 12 ps margin. Without the lead, hold at FF would be short
by up to about 15 ps, and most of the 592 macro inputs would need buffers.

The upper edge is set by the macro's own clock gate, which sits ahead of the
lead and is clocked some 25 ps earlier still, so that its enable from the
step logic loses every ps of lead from its 833 ps. Every other path gains
from the lead or keeps a wide margin. The margins after the tree in the
grade's layout before the cuts, at leads of 47.5 to 62.6 ps, are listed in
the following table. In run 032 the SRAM gates' enables kept 137.8 ps or
more at SS.

.. list-table::
   :header-rows: 1

   * - Path
     - Check
     - Worst slack (ps)
   * - step logic to an SRAM's clock gate enable
     - setup, SS
     - 81.3
   * - registers to address, data and enables
     - setup, SS
     - 203.1
   * - registers to address, data and enables
     - hold, FF
     - 15.5
   * - read data (240 ps with the 10% derate) to the read registers
     - setup, SS
     - 550.7
   * - read data to the read registers
     - hold, FF
     - 132.2

A lead of 60 ps keeps the gate enables over 75 ps, and the window leaves
20 ps for the taps, which lie about 20 ps apart on the tree. The flow's
target (``SRAM_CLOCK_LEAD_PS``) and the limits check (``SRAM_LEAD_PS``) hold
these values.

9.2 Clock tree figures
----------------------

The clock's insertion delay and skew at the registers are listed in the
following table for release 2.0, from the clock report of the routed block of
its frozen RTL after the ECO stage (run 033, Section 7.1), each arrival being
the mean of the early and late arrival under the OCV derates. Release 3.0's
insertion delays and port skew (run 044) are given in the integration notes,
Section 3.

.. list-table::
   :header-rows: 1

   * - Corner
     - Sinks
     - Earliest (ps)
     - Mean (ps)
     - Latest (ps)
     - Spread (ps)
   * - SS
     - 18,728 registers
     - 271.5
     - 295.7
     - 330.3
     - 58.8
   * - SS
     - 8 SRAMs
     - 239.4
     - 247.4
     - 255.2
     - 15.8
   * - FF
     - 18,728 registers
     - 163.0
     - 174.4
     - 198.5
     - 35.5
   * - FF
     - 8 SRAMs
     - 137.3
     - 141.8
     - 148.1
     - 10.7

The trunk drives the 349 clock gates and 92 ungated flops through 113
buffers, and 1,373 buffers lie below the gates. Before the spare flops took
gated clocks (run 032), the trunk had 189 buffers. The SRAM leads are 48.1
to 51.6 ps at SS and 27.4 to 37.6 ps at FF. Of the 341 gated groups, 7
arrive more than 5 ps before the flops within 20 um of them, by at most
6.1 ps (a stage of the reference noise model). The 16 stripe-number flops
arrive at 293.6 ps on sign-off's extraction, with the STATS buffer's
registers at 294.5 ps on average, so they are not clocked ahead of their
neighbours. Before the cuts, the grade's layout had a register spread of
27.3 ps at SS. The wider spread of the frozen RTL's layout lies within the
sign-off limits (clock skew 58.7 ps, port skew 29.5 ps against 41.65 ps).

10. RTL freeze
==============

The RTL of the 1.2 GHz grade is frozen at commit 2285d3e. Its cuts and the
reasons for them are recorded in runs 029 and 030, and the two mutant draws
on it in run 031. At that freeze the 54% starting utilization gives a core of
214.758 x 143.640 um and a die of 219.078 x 147.960 um, 32,415 um2 (Section
8.1), which the flow's settings keep. From then on an RTL change of the grade
needs a reason from a report, a review or a failing test, and is recorded in
the run table with that reason.

The 1.0 GHz grade's RTL was frozen at commit 183b18a, the RTL that its first
full sign-off run was made on, under the same rule.

The one change since, for release 1.1, is the SRAM clock gate of Section 2.3.
Its reason is the power report of release 1.0 at idle: 24.2 mW for one
instance, of which 21.5 mW was the SRAMs' clock energy, drawn whether or not
a macro was accessed.

At the 1.0 GHz grade's freeze the 54% starting utilization gave a core of
207.198 x 138.24 um and a die of 211.518 x 142.56 um, 30,154 um2 (run 005). The core is fixed at that
size in the flow's settings, so the smaller netlist of release 1.1 keeps the
outline, the pins and the floorplan, at 53.9% starting utilization.

11. Release 1.2
===============

Release 1.2 adds the stripe number of Section 5.6 to the STATS header. This
section describes release 1.2 at its own commit (203f49b). From release 2.0
on, the stripe number is part of the RTL and the testbench, and its patches
and ECO stage are no longer built. Release 1.2 was made as a functional ECO on release 1.1's routed block (commit 641e0ea), whose
RTL, bench and scripts stay as released: the RTL and the bench change through
patches that the build applies to a copy, and the layout change is a scripted
stage on release 1.1's final database.

- The ECO keeps every cell of release 1.1 in place: new cells go in free sites
  beside the STATS buffer, and a start cell may only change to a cell of the
  same footprint (another threshold voltage). Drive is added with new buffers.
- The header bits [31:16] reach the STATS buffer as the tile word's bits gated
  off by ``readout_start``. The stripe number is added by new logic in front
  of the buffer's data inputs, so no start cell is removed.
- The new clock gate takes its clock where the STATS buffer's gates take
  theirs. The ECO ends with hold repair and timing of both modes at the slow
  and fast corners, with the repair buffers counted among the new cells.
- The 16 new flops go into the nearest scan chain ahead of its last flop, so
  every ``scan_out`` keeps its register; no chain exceeds 700 flops.
- Routing is incremental: nets of release 1.1 stay as routed unless a new cell
  connects to them.

Before the layout change, the synthesis of the patched RTL is compared with
release 1.1's synthesized netlist outside ``tnr_tile_stats``; the equivalence
proof of the ECO's netlist against that synthesis can then be decided in full.


The wrap of the stripe number is proved, not simulated: a proof on the patched
``tnr_tile_stats`` shows that the register's next state is 0 after a reset,
its value plus one modulo 2^16 when the header enters the buffer, and its value
otherwise. The proof is seen to fail on a copy whose counter stops at 65,535.

12. Release 2.0
===============

Release 2.0 is a second grade of the block at 1.2 GHz (833 ps), with release
1.2's function bit for bit at one quad a cycle. Every requirement holds as
written except the functional period, and the port budgets stay absolute in
ns. The grade's changes are listed in the following table.

.. list-table::
   :header-rows: 1

   * - Change
     - Section
   * - Output buffer of three entries behind a port register of
       ``out_ready``; input port registers; reset and stall copies
     - 5.1, 5.5, 5.7
   * - Block-match pair sum ahead of the block-sum loop; one search window
       per reference row; vector latency 9, aligner lag 13
     - 5.3, 5.4
   * - Stripe-start copies of the configuration in the noise models and the
       blender; blender of 13 stages; latency 23 steps from the aligner
     - 5.4
   * - 30 scan chains; outline of 214.758 x 143.640 um; spare cells
     - 6.1, 8.1, 8.5
   * - Clock tree with gated groups balanced; spare flops on gated clocks;
       SRAM clock lead
     - 7.1, 9.1

13. Release 2.1
===============

Release 2.1 adds the filter bypass bit of the interface, Section 4.4, to
release 2.0. Release 2.0 (commit 3c73b06) stays frozen: its RTL and
testbench are locked as released, and its scripts still build its routed
database. The change is made in the metal layers alone, with the spare cells
of Section 8.5, so the masks below the first metal stay release 2.0's.

This section describes release 2.1 at its own commit (288de42). From release
3.0 on, the filter bypass is part of the RTL and the testbench, and the
patched copy, its synthesis and the metal stage are no longer built.

13.1 RTL and testbench
----------------------

The RTL and the testbench change through patches in ``eco/`` that the build
applies to a copy (``make eco2-sources``).

- The decoder holds ``filter_bypass`` in its active set, loaded from bit
  [15] of the STRIPE word at ``active_load`` and cleared by reset, under the
  active set's clock gate ``u_cg_active_stripe``.
- The blender takes ``filter_bypass`` as an input: ``dp_quad`` takes the
  current quad unless the reference is enabled and the bit is clear.
  ``dp_diff`` and ``dp_moving`` keep the reference enable alone, so the
  statistics of a bypassed stripe are those of a filtered one.
- The model and the testbench take bit [15] into the active set. The new
  cases run in the packets, edges, reset and control runs. The reset clear
  is not visible at the ports and is checked by an assertion bound into the
  decoder in the assertion build.

The synthesis of the patched RTL builds its operators as release 2.0's run
recorded them, and is compared with release 2.0's synthesized netlist
(``make eco2-compare``). The only points that differ are the new register
and ``u_blender.dp_quad[0..47]``, so the equivalence of the ECO's netlist
with that synthesis can be decided in full.

13.2 Layout
-----------

``flow/bypass_eco.tcl`` starts from release 2.0's database after its own ECO
stage. It finds every object by query and stops if a spare is not free or
the netlist is not the one it expects. The cells used are listed in the
following table, with their role.

.. list-table::
   :header-rows: 1

   * - Spare cell
     - Role
   * - ``spare_2_4_flop_0``
     - bypass register
   * - ``spare_2_4_mux_1``
     - load at the stripe start, hold otherwise
   * - ``spare_2_4_nor_1``, ``spare_2_4_inverter_0``
     - reset gated into the data
   * - ``spare_2_4_inverter_1``, ``spare_2_4_inverter_2``
     - complement of the load enable, and of the flop's inverted output
   * - ``spare_5_3_buffer_1``
     - repeater of the bit towards the blender
   * - ``spare_7_2_nand_0``
     - ``dp_quad`` select, the reference enable AND NOT the bit, inverted
   * - ``spare_7_2_inverter_1``
     - ``dp_quad`` select, true
   * - ``spare_7_2_buffer_0``, ``spare_8_2_buffer_0``
     - the inverted select to the two halves of its 48 loads

The register is the spare flop on the decoder's state clock
(``u_cg_state``), 9 to 21 um from the active set's flops. That gate opens in the WAIT
state, where ``active_load`` rises, and at reset, so the multiplexer loads
``head_data[15] & ~reset`` when the active set's gate enable is high and
holds the bit otherwise. No clock wire changes. The flop's inverted output is
used as it is: the select gate is a NAND of the reference enable and that
output. Every gate input that reads the reference enable, through its
buffers and inverters, and feeds only ``dp_quad`` registers moves to the new
select: 14 read it true and 48 inverted.

The flop joins chain 21 between ``u_packet_decoder.word_index[7]`` and
``word_index[6]``, which share its clock leaf. The chain grows from 621 to
622 flops, every ``scan_out`` keeps its register, and the scan description
and the chain flush follow the new order and inversion. The tie connections
of the 11 used cells are removed. The other 1,067 spare cells stay tied.

The router moves neighbouring wires to make way, whether or not they are
``dont_touch``. Every other signal net is therefore held as special wiring
of exactly its own shapes while the 25 changed nets (11 new, 14 of release
2.0 with a rewired pin) are routed, and ``scripts/def_splice.py`` then writes
release 2.0's DEF with only those 25 nets taken from the routed DEF. It stops
if any held net, cell, pin, row, track, via or supply net differs. The
database, netlist and parasitics are read back from that DEF.

13.3 Sign-off
-------------

Release 2.1 has its own configuration, ``signoff/rideau_tnr_eco2.toml``,
which includes the locked ``signoff/rideau_tnr_eco2.limits.toml``: the
grade's limits unchanged, with the die goal of 32,415 um2. Its design
description is the patched copy's, its synthesis the patched RTL's, and its
layout the ECO stage's. Its ``[frozen]`` table starts from release 2.0's DEF
after its own ECO stage and keeps the ports, pins, pin order, outline,
placement and base layers; the netlist, the logic and the clock sinks change
by design. Its goals are the ECO's targets, given in the following table.

.. list-table::
   :header-rows: 1

   * - Goal
     - Limit
   * - cells added, removed, moved, resized
     - none
   * - sign-off power figure
     - 82.5 mW, release 2.0's 81.7 mW plus 1%
   * - die area
     - 32,415 um2, the grade's goal
   * - throughput
     - 1000 quads per kcycle

Beside the sign-off command, the project's own checks run on the ECO's layout
and views: idle, preview and workload power against the grade's targets at TT
(3.46, 22.9 and 74.8 mW), gated flops of at least 90%, SLVT of at most 32%,
the keep-out clear on M1 to M5, SRAM clock leads of 40 to 60 ps, the scan and
spare checks with the list of used spares, the abstract's pins and outline
against release 2.0's (``make check-lef-pins``), the GDS layers against
release 2.0's (``make check-gds-layers``), the closure report with the worst
paths into and through the used cells, and the views' port timing.

14. Release 3.0
===============

Release 3.0 is release 2.1's function at 833 ps in release 1.x's outline,
with the monitor keep-out and every functional pin where releases 1.1 and 1.2
have them. A processor floorplanned around release 1.x can take it into the
same slot without a change to its floorplan or to its functional wiring. Its
layout is built anew from the RTL, with the grade's rules of Sections 7 to 9
and the exceptions given below.

14.1 Sources
------------

The patches of Section 13.1 are folded into the RTL and the testbench, so
``filter_bypass`` is a register of the decoder's active set and an input of
the blender, as Section 13.1 describes it. The bypass cases of the testbench
run on the RTL (``make test-bypass-bench``), each failing on its own variant
of the RTL, made by a patch under ``tests/cases`` that removes the bypass,
also clears the difference sums, selects on an XOR or loads the bit at every
STRIPE word. The reset-clear check of the bit is bound into the decoder in
the assertion build (``make bench-assertions``), and a variant without the
clear fails it.

The folded RTL synthesizes to the figures in the following table, beside
release 2.0's synthesis and the synthesis of release 2.1's patched copy,
which built its operators as release 2.0's run had. Cells are counted
without the SRAMs. The folded RTL is synthesized as release 2.0's RTL was,
without a record of operators, and comes out 302 cells above release 2.0 and
876 below the patched copy.

.. list-table::
   :header-rows: 1

   * - Netlist
     - Cells
     - Registers
     - Standard cells after the scan swap
   * - Release 2.0 (commit 3c73b06)
     - 60,696
     - 18,651
     - 10,929.6 um2
   * - Release 2.1, patched copy (commit 288de42)
     - 61,874
     - 18,652
     - 11,025.6 um2
   * - Release 3.0, folded RTL
     - 60,998
     - 18,652
     - 10,950.1 um2

14.2 Outline and density
------------------------

The die is release 1.x's, 211.518 x 142.560 um (30,154 um2), with the core of
207.198 x 138.240 um inside a margin of 2.16 um. The requirements' 54%
starting utilization sized the block's first outline, and releases 1.0 to 2.1
keep it. The outline of release 3.0 is given by its slot instead, so its
starting utilization is its own figure, derived from the folded RTL's
synthesis as in the following table.

.. list-table::
   :header-rows: 1

   * - Item
     - Value
   * - Standard cells after the scan swap
     - 10,950.1 um2
   * - Spare cells, 11 x 7 groups of 1.458 um2
     - 112.3 um2 (1.03%)
   * - Macros, 8 x 16.72 x 42.0 um
     - 5,617.9 um2
   * - Core, release 1.x's
     - 207.198 x 138.240 um, 28,643 um2
   * - Starting utilization
     - 58.24%, set as 58.2% in the flow's settings

The flow's settings keep the core (``CORE_SIZE_UM``) and the utilization
figure (``CORE_UTILIZATION_TARGET``), and ``make check-floorplan`` requires
the utilization at the floorplan to lie within 0.5% of that figure, and the
figure to be at least the requirements' 54%. The same floorplan checked
against 54% fails. The die goal is at most 30,155 um2.

14.3 Pins
---------

Every functional pin (``clk``, ``rst_n``, ``scan_en`` and the ``cur_*``,
``ref_*`` and ``out_*`` ports) is placed at the position and on the layer
that it has in release 1.1, whose pins release 1.2 kept. The positions come
from ``flow/release_1_pins.csv``, which ``scripts/pin_table.py`` generates
from the floorplan stage of commit 641e0ea (``make pin-table``). The
floorplan places those 157 pins first and fixes them, and the pin placer
then places only the scan pins. The table also holds the outline and the
keep-out, and ``make check-abstract-pins`` compares the abstract's outline,
keep-out and functional pins with it. An abstract with one pin moved by a
track fails.

The grade has 30 scan chains, where release 1.x has 26, so its 60 scan pins
differ in count and position. They are placed on the south edge on M5, east
of the macro rows (154.3 to 209.4 um from the south-west corner), among the
fixed ``clk``, ``rst_n`` and ``scan_en``.

Release 1.0's pins are not release 1.1's. The pin placer placed release
1.1's pins from its own netlist, and 161 of the 209 pins moved: the output
pins by 10.032 um towards the keep-out, the reference pins by 1.056 um
northwards and the current pins by 0.528 um southwards. ``clk``, ``rst_n``,
``scan_en``, the outline and the keep-out are the same in both. Release 3.0
has release 1.1's pins.

14.4 Floorplan
--------------

The SRAMs stand at release 1.x's places, which the macro rule of Section 8.2
gives in this core: rows on the north and south edges, channels of 23.75 um
at the outer edges and 47.5 um between the pairs. The worst paths of the
grade at placement do not reach a macro (the SRAM paths keep more than 240
ps of slack), so no macro is shifted. The keep-out, the power grid, the
spare cell groups on an 11 x 7 grid, the 30 scan chains and the clock tree
with its SRAM clock lead follow Sections 7 to 9 unchanged.

14.5 Sign-off
-------------

Release 3.0 is signed off by ``signoff/rideau_tnr_compact.toml``, which
includes the locked ``signoff/rideau_tnr_compact.limits.toml``: the grade's
limits, with a die goal of at most 30,155 um2. Its modes are ``func`` at 833
ps and ``shift`` at 10 ns, with scan inserted as in release 2.0, and its
sign-off power goal is at most 90.0 mW. The project's own checks of Section 9
and of the views run on release 3.0's layout, with the abstract check of
Section 14.3 in place of release 2.1's comparisons with release 2.0.
