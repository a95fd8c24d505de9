Run 16: release 1.3
===================

Run 16 built release 1.3. It was one ``make signoff SIGNOFF_ARGS=--record``
from a clean clone of commit e90afe0 with an empty home and build folder,
on eight threads, from 11:54 to 13:40, beside a second clean clone that
ran ``make flow`` at the same commit (11:54 to 13:22). It printed

    SIGNOFF PASS honeyguide_rch: 28 passed; not applicable: lock, frozen, rebuilt, levels, faults, record

Commit e90afe0 is run 15's commit (4da1d79, runs, Run 15) with the route
marker repair at the end of the detailed-route stage
(``flow/route_marker_repair.tcl``). Every stage before it gave the same
result as in run 15: the same tree (207 pads, latest sink 3.450 ns on the
estimates), the same global-route rounds (unsettled after five at 0.897
of the limit, no pin over), the same route with 3 markers after the
antenna round, and no upsize in the route slew repair (worst data slew
0.6802 ns).

The route marker repair
-----------------------

Its report (``route_marker_repair.txt``) read:

::

    route marker repair: 6 markers after the stage's route
    route marker repair: round 1, the wires of 3 nets removed: u_fft/F1/sram_input_156_net16260, u_fft/F1/sram_input_157_net16261, u_filterbank/C1/macro_dout0\[0\]
    route marker repair: round 1, 7 markers
    route marker repair: round 2, the wires of 5 nets removed: u_fft/F1/sram_input_154_net16258, ... (the two before, and u_filterbank/C1/macro_dout0\[0\])
    route marker repair: round 2, 8 markers
    route marker repair: round 3, the wires of 5 nets removed: (the same)
    route marker repair: round 3, 9 markers
    route marker repair: a met3 patch of u_filterbank/C1/macro_dout0\[0\] on the notch at (1211.950, 192.420) - (1212.290, 192.630) um
    route marker repair: 2 markers other than notches left after the last round, for the sign-off
    route marker repair: 1 notches patched; the sign-off's routing and DRC checks judge the result

The 6 markers of the first line are the 3 of run 15, each listed twice by
the router. The sign-off then found no router marker (routing: 0
violations, 0 shorts, 0 opens) and no DRC marker in its 236 KLayout rules,
and the router's checker, run afterwards in a new session on windows of
40 to 45 um around the two SRAM pins of the final database, found none
either.
So the markers that the repair's rounds read were not in the database
that the stage wrote.

The cause lies in the repair running in the stage's own session, where
the router had already routed twice (the route and its antenna round).
On the same input, run 15's routed database read in a new session, the
first round began at 22 markers and ended with one, the notch; inside the
stage's session it began at 8, and its iteration schedule continued from
the earlier calls ("Start 3rd guides tiles iteration" where a new session
begins with optimization iterations). The router's checker called twice
in one session showed the same: its second call reported a marker that a
patch between the calls had removed (runs, Run 15). The report of the
rounds is therefore not a measure of the database in this flow; the
sign-off's routing and DRC checks are. A variant that runs the repair in a
session of its own after the stage, reading the stage's database, left
only the notch after its first round on run 15's database and no marker
after the patch (the router's checker, new session, windows around both
pins); it was not built in a whole run and is not in the flow of release
1.3.

Results
-------

==========================  ==============================================================
Check                       Result
==========================  ==============================================================
sign-off                    28 passed (PASS)
clocks                      clock slew at the typical corner 135.06 ps at most, 0 of 9,245
                            pins over 150 ps; port skews within their limits
goals                       power 113.59 mW (at most 117.5), cell area 649,980 um2 (at
                            most 680,000)
slack                       48 of 48; setup +1.257 ns, hold +0.053 ns
bench, gatesim, equiv       17 of 17, 24 of 24, 6 of 6
mutants, coverage           27 of 30 and 20 of 20; 99.7% lines and branches
routing, drc                0 markers; 236 KLayout rules clean
lvs, antenna, ir            10 of 10; 0 nets; 0.025%
trunk report (own)          slow corner PASS: insertion 3.379 ns, skew 0.488 ns, gate pins
                            within 0.005 ns, 91.8% behind a gate, 243 local gates and
                            copies, none off its region, 3.176 ns of enable setup
trunk-report-bad            the four faulty copies and the one-net SPEF failed as they must
scan shift, xcheck          8 chains, 9,119 flops shift; no X or Z on a control output
floorplan check             passed, 693 spare cells in 63 clusters; the copy without
                            spares failed
lef-unchanged               equal to release 1.2's LEF but for 63 antenna lines
GDS repeat                  the second clone's ``6_final.gds`` has the SHA-256 of this
                            build's, 5dd3dfe8...
``make handoff``            four threads, 13:28 to 13:35 beside the sign-off: handoff-check,
                            check-liberty, check-lef-gds and lef-unchanged passed
release run                 ``signoff run signoff/honeyguide_rch.toml --release`` on the
                            same build, 13:43 to 14:05: ``SIGNOFF PASS honeyguide_rch: 29
                            passed``, the record check 16 of 16
==========================  ==============================================================

The figures that do not depend on the three rerouted nets are run 15's:
power by group and unit (113.586 mW, the tree buffers 8.223 mW, the clock
gates 0.405 mW, the registers 14.631 mW), the estimate-to-extraction gap
per node (0.123 ns on the mean, 0.015 to 0.259 ns), and the met1 and met2
of the tree nets above the leaves (642 nets, 11,362 um; 48 with diodes,
2,335 um), all read again on this build with the same result (runs,
Run 15). The layout picture is ``runs/images/run16_spare_clusters.png``
(``make spare-picture``).

Tried and failed
----------------

- The route marker repair's rounds inside the stage's session: the sign-off
  found the database clean, but the rounds read markers that were not in
  it, as above.
