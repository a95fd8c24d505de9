Run 26: the three-tap level with the pad cap, the clock repair and the tree rule (not finished)
===============================================================================================

Run 26 is ``make signoff SIGNOFF_ARGS=--record`` from a clean clone of
commit 4774d5e with an empty home and build folder, on eight threads,
started at 18:07. It carries run 25's changes: balance pads capped at
3.44 ns, the clock repair in the route slew repair's rounds (target
3.48 ns), the tree rule with double-width met1 and met2 on the nets above
the leaves, the routing obstructions above the abstract's line and the
current check over the whole edge. A second clean clone ran ``make flow``
beside it for the GDS repeat until 20:48, when it was stopped in its
detailed route to leave the cores to this one, and the CI of commit
5d35fa6 ran beside it from 21:33 to 21:59 (passed, 1,540 s).

The run did not reach the finish before the session's end, so nothing of
the sign-off or the own checks is known. What it reached:

=====================================  ======================================  ======================================
Stage                                  Run 26                                  Run 23
=====================================  ======================================  ======================================
Placement                              the same as run 23's (same netlist)     -
Tree: pads, latest sink (estimate)     167, 3.521 ns                           209, 3.521 ns
Nets with the tree rule                579                                     621
Global route                           overflow 0, 3,887,529 um, settled in    overflow 0, settled
                                       round 4 of the slew rounds
Detailed route                         5,687 s; 31 and 1 antenna nets, 36      2,473 s; 32 and 1, 43 and 1 diodes
                                       and 1 diodes
Route slew repair, round 0             4 pins over 0.7125 ns (worst 0.7480 ns  0 pins (worst 0.7015 ns)
                                       at ``u_compressor/place11602/A``)
Latest register clock pin, max RC      3.4053 ns, no clock change              3.5086 ns (run 24's session on the
(route stage, before the markers)                                              same stage)
=====================================  ======================================  ======================================

::

    route slew repair: round 0, latest clock pin 3.4053 ns at u_compressor/buffer_re_q[82]$_DFF_P_/CLK after 0 trial changes, target 3.48 ns
    route slew repair: round 1, u_compressor/_08365_ sky130_fd_sc_hd__o21ai_0 -> sky130_fd_sc_hd__o21ai_1
    route slew repair: round 1, u_filterbank/C0/place15275 sky130_fd_sc_hd__buf_6 -> sky130_fd_sc_hd__buf_8
    route slew repair: round 1, 2 drivers upsized, the wires of all 70840 signal nets removed

The pad cap took the latest clock pin at max RC from run 23's 3.509 ns to
3.405 ns on the same placement before any clock change. The slew repair's
first round then routed every net again: 3,898 s, ending at the router's
iteration limit with 78 violations (the route marker stage that follows
the route stage takes those), then 10 antenna diodes and another route,
which was still running when the session ended.

The first detailed route took 2.3 times run 23's. The second clone shared
the machine for 88 of its 95 minutes; whether the tree rule's wider met1
and met2 on 579 nets also cost time was not measured.

Not measured: the abstract's obstruction line on a routed database, the
current density with the tree rule, the trunk report, the sign-off and
every own check. Release 1.5 needs a build that reaches them.
