====================================
Run 002: first placement at H = 3
====================================

The complete RTL at H = 3 was synthesized, floorplanned, scan-swapped, placed
globally and stitched into 26 chains with ``make place``. Timing was read at
SS with ideal clocks and wires estimated from placement.

The outline came out at a core of 206.66 x 137.70 um for 9,749 um2 of cells
(scan twins counted) and 5,618 um2 of macros at 54%. After taps and global
placement the design held 15,669 um2, 55% of the core.

One path missed setup, by 17.1 ps: a blender difference stage, from
``u_blender.lane_g[1].delta_abs`` through a carry chain of 16 full adders to
``u_blender.difference_pipe[13]``. Its start flop was an RVT scan flop with
133 ps of clock-to-output. The 6.4 ps hold miss was into an SRAM data pin
with an ideal clock, which the clock tree's SRAM lead is meant to remove.

The placed slack was within the 50 ps allowed at this stage, so no RTL change
followed. Run 004 met setup after repair with the tree built.

Not checked in this run: propagated clocks, the fast corner with a tree, and
routing.
