Runs
====

One row for each run that decided something. Slack is at the slow corner
(ss_100C_1v60, SRAMs on their typical view with a 10% derate) with the
flow's constraints, 5% derates and the full setup uncertainty. Before the
clock tree the clocks are ideal, so hold is not judged there.

=====  ==========  =================  ==========  ========  ======  ========  ========  ==================  ========================
Run    Commit      Stage reached      WNS (ns)    TNS (ns)  Hold    Overflow  DRC       Area                Decided
=====  ==========  =================  ==========  ========  ======  ========  ========  ==================  ========================
0      dd05e79     detailed place     0 (+2.69)   0         n/a     n/a       n/a       66,082 cells,       synthesis settings;
                                                                                        2.246 mm2 synth     TAPS 4 is far from 39k
1      7d3eed4     detailed place     0 (+1.88)   0         n/a     n/a       n/a       63,200 cells,       TAPS 3; placed timing
                                                                                        2.035 mm2 synth,    met with margin
                                                                                        core 2,576 x 1,716
2      8776a3b     GDS, whole         0 (+1.02    0         met     0         606       63,192 cells,       first full pass; clock
       (stages,    sign-off           at GRT;                                 router    50% routed          targets missed (4.68 ns,
       see                            sign-off                                markers                       1.53 ns); scan_out gate
       record)                        met)                                                                  cut fixed after it
3      8ffbe56     GDS, whole         0 (+1.20    0         met     0         0         63,192 cells        the two flow fixes clear
       (stages,    sign-off           at GRT;                                                               gate level, equivalence,
       see                            sign-off                                                              grid; SRAM pin obstructions
       record)                        +1.476)                                                               clear routing and DRC
4      ab4632b,    GDS                0 (+1.07    0         met     0         0         63,192 cells        own leaf trees, extracted:
       06479ac                        at GRT;                                                               insertion 4.032 ns, skew
       (routing)                      +1.54                                                                 0.466 ns; estimate reads
                                      final)                                                                7% high
5      13a95bd,    placement,         n/a         n/a       n/a     n/a       n/a       n/a                 repair_design at a 50%
       3e0f930     stopped in                                                                               slew margin crashed
                   3_4 (signal 11);                                                                         (margin back to 20%);
                   preflight copy                                                                           preflight: inverter tree
                   to global route                                                                          3.529 ns estimated, 0
                                                                                                            antenna nets at GRT
6      9199867     GDS, whole         0 (+0.81    0         met     0         31        63,192 cells        inverter tree meets the
                   sign-off (FAIL:    at GRT;                                 (north                        clock targets extracted
                   routing, drc,      sign-off                                row                           (3.317 ns, 0.442 ns);
                   clocks,            +1.376)                                 pins)                         north row pins 0.04 um
                   electrical)                                                                              from met3 tracks; slews
                                                                                                            after the diodes
7      852b59e     GDS, whole         0 (+1.35    0         met     0         0         63,192 cells        north row pins 0.14 um
                   sign-off (FAIL:    at GRT;                                                               from met3 tracks: DRC
                   electrical on      sign-off                                                              clean; second GRT
                   two nets)          +1.364)                                                               session leaves 2 nets
                                                                                                            over the slew limit
8      5aa1d81     GDS, whole         0 (+1.68    0         met     0         0         63,192 cells        slew repair in rounds at
                   sign-off (PASS)    at GRT;                                                               a 50% margin: 0 pins over
                                      sign-off                                                              (worst 0.462 ns); release
                                      +2.089)                                                               1.0 database
9      6d385d2     ECO to GDS on      0 (+2.089   0         met     0         0         66 added, 45        trunk rerouted in each
       (ECO        run 8's            sign-off)                                         removed, 1          ECO (trial 1 left it
       trials)     database, two                                                        resized; 183        open); trial 2 passes
                   trials                                                               nets rerouted       all but the record
10     b9ddad4     GDS and ECO,       0 (+2.089   0         met     0         0         1.0 rebuilt bit     release 1.1 database
                   whole sign-off     sign-off,                                         for bit; ECO as
                   of both (PASS)     both)                                             run 9
11     96f60e0     global route,      0 (+0.73    0         n/a     n/a       n/a       652,239 um2 at      slews at their cause;
       (trials)    four trials        at GRT)                                           GRT (trial C),      power recovery dropped;
                                                                                        about 120 mW est.   leaves sized, spares
12     d49dbd6,    GDS, whole         0 (+1.564   0         met     0         0         658,195 um2,        d49dbd6: one net over the
       7eead99     sign-off, two      and +1.457                                        120.29 mW;          slew limit, 67 pins moved;
       (attempts)  attempts (OPEN:    sign-off)                                         658,810 um2,        7eead99 fixes both, GDS
                   power goal)                                                          120.23 mW           repeats; root clock region
                                                                                                            3.551 ns, skew 0.632 ns
13     614572d,    GDS, whole         0 (+1.523   0         met     0         0         657,232 um2,        614572d stopped in the
       2c7fb39     sign-off, handoff  sign-off)                                         119.90 mW           route slew repair;
       (attempts)  and release run                                                                          2c7fb39 is release 1.2:
                   (OPEN: power                                                                             clock 3.168 ns, skew
                   goal)                                                                                    0.485 ns, GDS repeats
14     ec38f23     GDS, whole         0 (+1.344   0         missed  0         0         646,122 um2,        release 1.3: local
                   sign-off and       sign-off)             (slew)                      113.53 mW           clock gates; power met;
                   handoff (FAIL:                                                                           clock slew 308 ps at
                   clocks)                                                                                  typical, not signed off
15     4da1d79     GDS, whole         0 (+1.257   0         met     0         2         649,980 um2,        leaf buffer after each
                   sign-off (FAIL:    sign-off)                                         113.59 mW           local gate: clock slew
                   routing, drc)                                                                            135 ps; 3 router markers
                                                                                                            at SRAM pins; GDS repeats
16     e90afe0     GDS, whole         0 (+1.257   0         met     0         0         649,980 um2,        release 1.3 (PASS):
                   sign-off, handoff  sign-off)                                         113.59 mW           route marker repair;
                   and release run                                                                          clock 3.379 ns, skew
                   (PASS)                                                                                   0.488 ns; GDS repeats
17     cb17abc     detailed route     n/a         n/a       n/a     0         0         run 16's placement  release 1.3 at max RC:
       (trial)     from run 16's                                                                            3.539 ns (tap net on
                   placement                                                                                met1); new trunk 3.384 ns,
                                                                                                            skew 0.420 ns at max RC
18     cb17abc     GDS, whole         0 (+1.091   0         met     0         0         649,532 um2,        antenna fails at one SRAM
                   sign-off (FAIL:    sign-off)                                         113.56 mW           pin (met4 jog); every
                   antenna)                                                                                 other check passed
19     f39eba4     GDS, whole         0 (+1.092   0         met     0         1 (m3     649,530 um2,        antenna repaired; the
                   sign-off (FAIL:    sign-off)                               area)     113.58 mW           repair's route cut the
                   routing, DRC,                                                                            clk_dsp port stub; GDS
                   LVS, parasitics)                                                                         repeats
20     0567d17     GDS, whole         0 (+1.092   0         met     0         0         649,532 um2,        release 1.4 (PASS): trunk
                   sign-off, handoff  sign-off)                                         113.58 mW           nets routed again whole;
                   and release run                                                                          3.380 ns, skew 0.421 ns
                   (PASS)                                                                                   at max RC; GDS repeats
21     caae6fa     detailed route,    0 (+1.82    0         met     0         264       four taps: 65,111   outline 2,713.54 x
       (four       stopped            after the                               router    cells, 2.224 mm2    1,816.96; tree 3.698 ns
       taps,                          tree, on                                markers   synth               on estimates; markers at
       working                        estimates)                                                            the north row's pins
       tree)
22     dda1e95     detailed route,    0 (+1.09    0         met     0         4         four taps,          tree 3.479 ns on
       (four       stopped on         after the                               before    65,111 cells        estimates; north row
       taps)       FLW-7405           tree, on                                repair                        lower; the route slew
                                      estimates)                                                            repair stopped on a
                                                                                                            strongest driver; the
                                                                                                            three-tap rebuild gave
                                                                                                            release 1.4's GDS
23     1aca1f7     GDS, whole         0 (+1.642   0         met     0         0         646,950 um2,        bridge error held across
                   sign-off (PASS);   sign-off)                                         113.63 mW           rst_dsp_n; own checks
                   own checks fail                                                                          fail: insertion 3.509 ns
                                                                                                            (one node +0.031 ns over
                                                                                                            its estimate), current
                                                                                                            density 1.345, abstract
                                                                                                            obstruction; not released
24     1aca1f7     clock repair on    -           -         -       -         99        -                   one upsized tree buffer
       (run 23's   run 23's route,                                                                          (3.509 -> 3.485 ns in
       database,   stopped                                                                                  trial); a route of its
       scripts                                                                                              nets and the trunk left
       not                                                                                                  99 markers, so a repair
       committed)                                                                                           must route every net
25     1aca1f7     trials on run      -           -         -       -         -         -                   pads capped at 3.44 ns;
       (run 23's   23's placement                                                                           four trunk inverters cost
       databases)  and route                                                                                0.15 ns; the current check
                                                                                                            takes the whole edge; met2
                                                                                                            runs on gate drives; an
                                                                                                            obstruction line for the
                                                                                                            abstract
26     4774d5e     route slew         -           -         -       0         -         -                   latest clock pin 3.405 ns
                   repair's round 1,                                                                        at max RC (run 23: 3.509);
                   not finished                                                                             2 slew drivers routed every
                                                                                                            net again; stopped by the
                                                                                                            session's end
27     0f5a053,    route marker       -           -         -       0         12        -                   the slew repair's partial
       9f71253,    stage, stopped                                             router                        route: 9 nets, 2,031 s,
       d4a8e0f     on DRT-1231                                                markers                       12 violations (run 26's
       (see                                                                                                 full route: 65 min, 78);
       record)                                                                                              latest clock pin 3.406 ns;
                                                                                                            the marker stage's route
                                                                                                            needs the DRT-1231 retry
28     0f5a053     route marker       -           -         -       0         31        -                   route stage 4 h 21 min,
       (to global  stage, stopped by                                          checker                       same counts as run 27;
       route, run  the session's end                                          markers                       the DRT-1231 retry
       27),                                                                   (30                           routes on; markers
       8e946eb,                                                               inside                        inside their own wire
       73b6fb4                                                                own                           left to the sign-off;
       (see                                                                   wire);                        the build resumes from
       record)                                                                309                           the route stage
                                                                              after a
                                                                              round of
                                                                              18 nets
29     a0d7e2c,    GDS, whole         0 (+1.814   0         met     0         0 (8      645,917 um2,        met2 tree rule: route
       d9ba897     sign-off (PASS);   sign-off)                               notches   113.58 mW           stage 40 min; 8 notches
       (see        own checks pass                                            patched)                      patched, not routed;
       record)                                                                                              3.418 ns, skew 0.560 ns
                                                                                                            at max RC; current 0.826
30     d9ba897     GDS, whole         0 (+1.814   0         met     0         0 (8      645,917 um2,        clean build of one
                   sign-off (PASS);   sign-off)                               notches   113.58 mW           commit: run 29's layout
                   own checks pass                                            patched)                      and GDS byte for byte,
                                                                                                            in 124 min
=====  ==========  =================  ==========  ========  ======  ========  ========  ==================  ========================

WNS is the worst negative slack (0 when every path meets); the worst slack
itself is in brackets. Records: ``run0.rst`` to ``run30.rst``. ``signoff.csv`` holds
the sign-off figures of run 30 (``honeyguide_rch``) and of run 10's ECO for
release 1.1 (``honeyguide_rch_eco``).
