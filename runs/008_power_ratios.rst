==================================
Run 008: power ratios on run 004
==================================

1. Run
------

The idle and quarter-load power ratios were measured with ``make
check-power`` on the routed netlist and extracted parasitics of run 004
(flow inputs of commit 028e2c5, RTL with the corrected aligner taps). The
build folder was being rebuilt at the time, so the two files were copied
first and named with ``POWER_NETLIST`` and ``POWER_SPEF``. Their SHA-256
digests begin with ``e8a922194467`` (``final.v``) and ``8a7e46257942``
(``6_final.spef``). The testbench was the working copy of that time.

The bench's workload, preview and idle runs were simulated on the netlist
with zero delays, in two states from a random start, at a 1.0 ns clock and
seed 1. Each run ended with BENCH PASS. The dump of each run was cut to the
window that its own FIGURE lines give, and power was read at TT (0.70 V,
25 C) with the TT Liberty of the LVT, RVT and SLVT cells, the SRAM's Liberty,
the functional SDC and the SPEF. Every one of the 247,354 pins got its
activity from the dump in each run.

2. Results
----------

The windows of the three runs are listed in the following table.

==========  ===========  ==========  ==========
Run         Window name  Start (ns)  End (ns)
==========  ===========  ==========  ==========
workload    load         1377        9568
preview     preview      4419        11719
idle        idle         606         4606
==========  ===========  ==========  ==========

The power of each run over its window is given in the following table
(``build/power/ratios.txt``). Standard-cell power is the total less the
macros.

==========  ==========  ==========  ===============  ==========  =========
Run         Total (mW)  SRAM (mW)   Std cells (mW)   Share (%)   Limit (%)
==========  ==========  ==========  ===============  ==========  =========
workload    59.885      22.640      37.245           100.0       n/a
preview     34.415      22.604      11.811           31.7        40
idle        24.194      22.551      1.643            4.4         15
==========  ==========  ==========  ===============  ==========  =========

Both ratios are within their limits. They are estimates, because the SRAM
has a typical view only, and its pin loads enter the standard-cell figures.

The groups of standard-cell power are listed in the following table, in mW,
from the three reports.

==========  ==========  =============  ======
Run         Sequential  Combinational  Clock
==========  ==========  =============  ======
workload    20.926      7.748          8.571
preview     6.010       2.522          3.279
idle        0.135       0.364          1.144
==========  ==========  =============  ======

The clock network above the gates makes up 1.14 mW of the 1.64 mW at idle.


3. Failing cases
----------------

The check was seen to fail on the following inputs, each for the reason that
it was given.

=========================================  ==========================================
Input                                      Outcome
=========================================  ==========================================
Idle dump read one scope too high          Fails, 0.1% of the pins covered
Dump that names no pin of the block        Fails, 0.0% of the pins covered
Netlist of run 003 (before the tap fix)    Fails, the idle run ends in BENCH FAIL
Idle limit set to 4%                       Fails, ratio 4.4%
=========================================  ==========================================

The first two are repeated by ``make test-check-power``. The netlist of run
003 predates the correction of the aligner taps, and its outputs match the
RTL of commit e549e78 word for word, which also shows that the cell models
are right.

4. Not checked
--------------

The following was not checked.

- Glitches, since the simulation has no delays.
- Other seeds, and the shift mode.
- The run with the default paths, which would first rebuild the flow.
- Macro power, which is left out of the ratios. The sign-off run on the
  same layout (run 005) gave 74.0 mW with 42.6 mW in macros over the whole
  workload run, which is 31.4 mW of standard cells against 37.2 mW over the
  load window here.
