=======================================
Run 007: ECO for the slew misses
=======================================

Run 005 failed one check, electrical, with nine pins over the slew limit at
SS in both modes (worst ``rebuffer3549/A`` at 0.3205 ns against 0.32 ns).

All nine pins sit on one net of the ``scan_en`` buffer tree, driven by an
INVx1 with a fanout of 8, behind two more INVx1 stages with fanouts of 16 and
9. The slew grew from 100 to 321 ps over the chain. The functional SDC holds
``scan_en`` at 0 by case analysis, so the flow's timer treated the whole tree
as a constant with no slew (11 ps at the same pin), and no repair stage saw
it. The sign-off timer carries slew through constant nets. Read with the case
analysis lifted, the flow's own timer gives the same nine pins at 0.3205 ns.

Two fixes followed. The layout flow now reads its own SDC, which sources the
functional constraints and lifts the case analysis on ``scan_en``, so every
repair stage sizes that tree, while sign-off still holds it in each mode. An
ECO stage (``make eco``) repairs slew and load on the routed database, locks
every unchanged cell, reroutes only the touched nets and stops on any router
violation. On the layout of run 004 it resized 10 cells, added 8 buffers and
rerouted 27 nets, all on the ``scan_en`` tree, without moving another cell.

The figures before and after are listed in the following table, from the
sign-off runs on each layout (``--only electrical,slack,routing,placement,drc,lvs``
after the ECO).

==============================  ===================  ===================
Figure                          Run 004              Run 004 with ECO
==============================  ===================  ===================
Worst slew, SS                  0.3205 ns, 9 over    0.2435 ns, 0 over
Setup slack SS                  +24.55 ps            +24.55 ps
Hold slack FF                   +9.00 ps             +9.00 ps
Router violations, DRC          0, 0                 0, 0
Placed cells                    64,696               64,704
==============================  ===================  ===================

The ECO layout was not run through the rest of sign-off; run 009 rebuilds the
whole flow with the flow SDC and the ECO stage and runs all of it.
