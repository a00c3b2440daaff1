==============================
Rideau-TNR integration notes
==============================

1. Instances
============

The processor holds two instances of ``rideau_tnr``, one for each concurrent
sensor stream. The instances share nothing. Each is a hard macro with its own
LEF, GDS, Liberty models for the slow, typical and fast corners, a netlist and
SDC by mode.

2. Streams
==========

The three streams follow the interface document. The upstream ISP stage and
the read DMA must keep to these rules.

- The reference stream of a stripe with the reference enabled carries exactly
  256 S quads of the previous output frame, in raster order. It starts with
  the stripe, and the block takes up to 515 of them before the first current
  quad.
- A reset of the block alone discards every accepted word. Before the first
  transfer after a reset, the upstream stage must restart at a packet boundary
  and the read DMA at the first quad of a stripe. The streams carry no position
  marker, so the block cannot realign them.
- A GAINS packet carries 256 gains. Gains and configuration take effect at the
  next STRIPE packet.
- The write DMA may wait for ``out_valid`` before it raises ``out_ready``.

3. Clock, reset and test
========================

``clk`` is the only clock. In the functional mode it runs at 1.0 GHz with
``scan_en`` low. In scan shift it runs at 100 MHz with ``scan_en`` high.
``rst_n`` is synchronous and is sampled by one register at the south edge, so
it needs no synchronizer in the block. The source of ``rst_n`` must be
synchronous to ``clk``.

Every flop is a mux-scan flop. The chains invert, because the scan flop has
only an inverted output, so a pattern shifted in comes out inverted for an odd
number of flops. The test pattern tool reads the chain order from the scan
definition written with the netlist.

4. Power
========

The supply pins are the M8 and M9 mesh of ``VDD`` and ``VSS``. Signals use M1
to M7 only. Each SRAM is taken at 2.5 mW for IR analysis. The static drop
limit of 3% per rail applies to this block. In a hierarchy the limit is shared
between the levels, since their drops add, so the top-level grid must keep its
own drop within what remains.

5. Keep-out
===========

A 20 x 20 um area at the north-east corner holds no cells and no wiring or
power on M1 to M5. It is kept for the SoC's thermal and process monitor, which
the top-level owner places there together with its own wiring above M5.
