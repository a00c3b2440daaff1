============================================
Run 001: trial synthesis and the choice of H
============================================

The complete RTL was synthesized at the slow corner (SS, 0.63 V, 100 C) with
LVT, RVT and SLVT cells and every register kept, at each odd H from 3 to 9.
The command was ``make synth`` with the search-position parameter set in a
copy of the top level, one build folder for each H.

The counts are listed in the following table, from each run's results report.

=====  ========  ==========  ===============  ===================
H      Cells     Registers   Area (um2)       Worst slack (ps)
=====  ========  ==========  ===============  ===================
3      55,318    16,016      14,079           -106 (ideal clock)
5      61,343    17,164      14,933           -101 (ideal clock)
7      66,620    18,594      15,796           -120 (ideal clock)
9      71,762    19,852      16,611           not read
=====  ========  ==========  ===============  ===================

The slack is synthesis's own estimate with ideal clocks and fan-out wires,
before any repair, and decides nothing. H = 3 is the nearest to the planned
48,000 cells, at 15.2% above it, so H was set to 3 and the planned size was
corrected to 55,000 in the specification (Section 6). The scan chain count was
set to 26 from the register count.

Not checked in this run: placement, timing with wires, and the H = 9 slack.
