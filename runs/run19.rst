Run 19: release 1.4, second build (open at the clk_dsp port)
============================================================

Run 19 was one ``make signoff SIGNOFF_ARGS=--record`` from a clean clone of
commit f39eba4 with an empty home and build folder, on eight threads,
started at 18:06, beside a second clean clone that ran ``make flow`` at the
same commit. Every stage up to the detailed route gave run 18's result.
The route marker stage then ran its first antenna round:

::

    route antenna repair: round 1, 1 nets over the antenna ratio in the database, 1 pins
    route antenna repair: round 1, 2 met4 pieces of the nets over the ratio closed on met4, 2 closures in all
    route antenna repair: round 1, the wires of 6 nets removed: net17438, u_filterbank/C1/sram_input_253_net16357, u_filterbank/C1/sram_input_254_net16358, u_filterbank/C1/sram_input_256_net16360, u_filterbank/C1/sram_input_268_net16372, u_filterbank/C1/sram_input_270_net16374
    route antenna repair: round 1, 0 nets over the antenna ratio after the route:
    route antenna repair: clean

It printed

    SIGNOFF FAIL honeyguide_rch (not signed off): 24 passed; failed: routing, drc, lvs, parasitics; not applicable: lock, frozen, rebuilt, levels, faults, record

The sign-off's antenna check passed, and so did timing (+1.092 ns setup,
+0.053 ns hold), power (113.58 mW) and the goals (649,530 um2), but four
checks failed on one net:

::

    FAIL  parasitics   fail ss_100C_1v60: 1 of 71023 loaded nets have no or partial parasitics (unrouted or open?): clk_dsp
    FAIL  routing      fail opens: 1 of 71255 signal nets open: clk_dsp (clk_dsp_trunk_buf_0/A on met1 at 22.540 77.442 um does not reach port clk_dsp)
                       fail rules/Min_Area/met3: 1 in violations.txt: clk_dsp at 13.570 77.860 um
    FAIL  lvs          fail opens: 1 opens: clk_dsp is in 2 pieces, the smallest with clk_dsp_trunk_buf_0/A (18.40, 77.52)
    FAIL  drc          fail rule/m3.6: 1 of 'm3.6 : min. m3 area : 0.240um²' at (13.57, 77.86) in honeyguide_rch

The own trunk report refused the extraction at every corner
(``trunk_report: ERROR: SPEF leaves 1 clk_dsp nets unannotated: clk_dsp``),
so it gave no verdict and the own checks failed. The second clone wrote
the same GDS (SHA-256 01931ae6...).

The port net ``clk_dsp``, which carries the trunk's non-default rule, lost
its 13 um of met3 from the pin to the first trunk inverter: run 18's
database has ``met3 (0.46, 77.86) - (13.57, 77.86)``, run 19's only the
point at the pin. Run 18's route marker stage did not route, and run 19's
did, for the antenna round, so the router set up in that session cut the
stub while it routed six other nets, and reported no violation. The ECO
flow of release 1.1 met the same with the trunk nets
(``flow/eco_place.tcl``), and routes them again whole. The stage now does
the same: before each route in its session, the nets with the trunk's rule
(``clk_dsp``, ``clk_dsp_trunk_0``, ``clk_dsp_trunk_1``) lose their wires.

Checked on run 18's routed database (the stage's input in run 19 as well),
with the route marker stage of the working tree after f39eba4: one antenna
round, clean, 0 router violations, and ``clk_dsp`` again with its met3
from (0.46, 77.86) to (13.57, 77.86); the first trunk net 1,282 um of met3
and 846 um of met4, the tap net 141 um of met3 and met4.
The fill cells, ``make finish`` and ``signoff run --only
routing,lvs,antenna,parasitics`` then ran on that database in a scratch
clone:

::

    PASS  antenna      1 of 1 items passed, 66 s
    PASS  parasitics   3 of 3 items passed, 141 s
    PASS  routing      6 of 6 items passed, 262 s
    PASS  lvs          10 of 10 items passed, 555 s
    SIGNOFF PARTIAL honeyguide_rch (not signed off): 4 passed; not run: ...

and ``make trunk-report`` on it read 3.380 ns of insertion and 0.421 ns
of skew at the slow corner with max RC (verdict PASS), 1.892 ns and
0.244 ns at typical, 1.274 ns and 0.187 ns at fast. The other sign-off
checks, DRC among them, were not run on it.

Run 19 is not released. A clean build at the commit with this change has
not run.
