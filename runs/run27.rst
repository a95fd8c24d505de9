Run 27: the three-tap level with the partial route in the slew repair
=====================================================================

Run 27 is ``make signoff SIGNOFF_ARGS=--record`` from a clean clone of
commit 0f5a053 with an empty home and build folder, on eight threads,
started at 23:38 as the third build of release 1.5. While its first
detailed route ran, the clone was moved to commit 9f71253 (02:39) and then
to d4a8e0f (04:06). Between 0f5a053 and d4a8e0f only
``flow/route_slew_repair.tcl`` and the clock document differ, and the
route stage sources that script only after its first route and the two
antenna rounds that follow it, which ended after 04:06; every file that
the run had read before is the same at the three commits. The change:
when the route slew repair upsizes cells, only their nets and the trunk
nets lose their wires and are routed again in the stage's session, where
every signal net was routed again before (run 26: 65 minutes, 78
violations). The CI of 9f71253 ran beside it from 02:40 to 03:13 (passed,
1,995 s).

What it reached
---------------

=======================  ==========  ===========================================================
Stage                    Ended       Result
=======================  ==========  ===========================================================
synthesis                23:42       ``1_2_yosys.v`` with the SHA-256 of run 23's and run 26's
placement, tree          00:16       ``4_cts.odb`` with the SHA-256 of run 26's: 167 pads, latest
                                     sink 3.521 ns on the estimates
global route             01:10       clk_tree rule on 579 nets, obstructions above y 1,687.605
                                     um; four slew rounds, the last settled at 0.855 of the
                                     limit
first detailed route     03:29       8,329 s (run 26: 5,687 s, run 23: 2,473 s); 9 violations
                                     after ten iterations, the same counts at each iteration as
                                     run 26
antenna rounds           04:30       36 diodes, then 1, as in run 26; 11 violations
route slew repair        05:09       round 0: 4 pins over 0.7125 ns (worst 0.7480 ns), latest
                                     clock pin 3.4053 ns at max RC; round 1: two drivers
                                     upsized, 9 nets routed again (2,031 s, 12 violations, no
                                     antenna violation), then 0 pins over (worst 0.7076 ns),
                                     latest clock pin 3.4057 ns
=======================  ==========  ===========================================================

The repair's lines:

::

    route slew repair: round 0, 4 pins over 0.7124999999999999 ns (worst of all data pins 0.7480 ns at u_compressor/place11602/A)
    route slew repair: round 0, latest clock pin 3.4053 ns at u_compressor/buffer_re_q[82]$_DFF_P_/CLK after 0 trial changes, target 3.48 ns
    route slew repair: round 1, u_compressor/_08365_ sky130_fd_sc_hd__o21ai_0 -> sky130_fd_sc_hd__o21ai_1
    route slew repair: round 1, u_filterbank/C0/place15275 sky130_fd_sc_hd__buf_6 -> sky130_fd_sc_hd__buf_8
    route slew repair: round 1, 2 cells upsized, the wires of 9 nets removed (the nets of those cells and 3 trunk nets)
    route slew repair: round 1, 0 pins over 0.7124999999999999 ns (worst of all data pins 0.7076 ns at u_compressor/_08638_/B1)
    route slew repair: round 1, latest clock pin 3.4057 ns at u_compressor/buffer_re_q[82]$_DFF_P_/CLK after 0 trial changes, target 3.48 ns
    route slew repair: 2 cells upsized in 1 rounds

The partial route met no pin without an access point, and each of its 12
violations at the iteration limit names a ``clk_dsp`` tree net of the
root, filter or packet region: two met1 spacing markers at
``clk_dsp_root_gate_root_clk``, eight shorts between two tree nets and
two between ``clk_dsp_root_gate_drive_6_clk`` and the compressor net
``_02950_``. The full route of run 26 ended with 78, whose net entries
named tree nets 92 times in 146. The whole repair took 2,266 s (its first
extraction ended at 04:32, its second at 05:08).

The route marker stage then read 31 markers in the stage's database (a
new session's checker) and 112 li1 shapes in cell pins, which it leaves
to the sign-off's DRC, and its first round removed the wires of 18 nets,
most of them tree nets.

That route stopped at 05:28 on the router's first iteration:

::

    [ERROR DRT-1231] Pin u_regs/channel_first\[39\]$_DFF_PN0_/RESET_B does not have access point
    Error: route_marker_stage.tcl, 42 DRT-1231

The reset pin's net was touched by no repair; the router of a new session
on a partly routed database stopped the same way in release 1.1's ECO and
in run 24. The route slew repair retries such a stop (its ``route_again``),
but the route marker stage did not, so ``make signoff`` ended there after
342 minutes. The detail-route target then removed ``5_2_route.odb``, as it
does when a marker round fails, so the route stage's database (2 hours 19
minutes of first route and 95 minutes of antenna rounds and repair) is
gone and a new build starts again from ``5_1_grt.odb``.

Since then the route marker stage's route takes the same retry: the net of
the pin without an access point loses its wires and the router runs
again, at most five times (``flow/route_marker_stage.tcl``). It has not
run yet.

Not measured: the abstract's obstruction line, the current density with
the tree rule, the trunk report, the sign-off and every own check.

The first detailed route took 3.4 times run 23's on the same netlist and
tree. Its iterations 6 to 8 ran on one thread for 29.5, 19.8 and 17.7
minutes at 56, 55 and 55 violations (run 26: 20.1, 10.7 and 9.6 minutes;
run 23, whose tree rule kept the default widths: about a second each).
The markers of those iterations were not kept, so which nets held them is
not known; the tree nets above the leaves, which carry the double-width
met1 and met2 rule, are in every marker that the partial route left.
