Run 29: the three-tap level with the met2 tree rule and the notch patch
=======================================================================

Run 29 is ``make signoff SIGNOFF_ARGS=--record`` in a clean clone of
commit a0d7e2c with an empty home and build folder, on eight threads,
started at 22:43, continued from its route stage's database at commit
d9ba897. a0d7e2c gives the tree nets above the leaves double-width met2
alone (the ``clk_tree`` rule had doubled met1 and met2 since 4774d5e) and
takes out the marker repair's exception for markers inside their own
net's wire (73b6fb4). Both answer a clean build of 063c552 whose sign-off
failed on met1 spacing between VDD and tree nets, on m1.1 width and m1.6
area faults at a double-width met1 staircase, on one open tree net and on
three shorts (README, Since release 1.4). d9ba897 changes only the route
marker repair, which runs after the route stage (below).

Stages
------

==========================  ========  ==========================================================
Stage                       Ended     Result
==========================  ========  ==========================================================
synthesis                   22:46     62,348 cells
placement                   22:56
tree                        23:01     167 pads, latest sink 3.521 ns on the estimates
global route                23:24     clk_tree rule on 579 nets, obstructions above y
                                      1,687.605 um; four slew rounds after the first route
first detailed route        23:48     1,320 s; 31,745 violations after iteration 0, 22 after
                                      iteration 5, 0 after iteration 8
antenna rounds              23:58     37 diodes, then 1; 0 violations
route slew repair           00:04     round 0: 4 pins over 0.7125 ns (worst 0.7472 ns), latest
                                      register clock pin 3.4191 ns at max RC; round 1:
                                      ``u_compressor/_08365_`` o21ai_0 to o21ai_1 and
                                      ``u_filterbank/C0/place15275`` buf_6 to buf_8, 9 nets
                                      routed again (307 s, 0 violations at its end), then 0
                                      pins over (worst 0.7040 ns), latest clock pin 3.4178 ns
==========================  ========  ==========================================================

The route stage took 40 minutes (23:24 to 00:04). Runs 27 and 28, with
met1 doubled as well, took over four hours for it on another machine,
8,329 s and 8,913 s of it in the first detailed route, which ended there
with 55 violations after iteration 8 and 9 after iteration 10. That
machine took 38 minutes from the start to the tree where this one took 18,
so the times compare only roughly; the violation counts at each iteration
differ in kind. The route stage's database ``5_2_route.odb`` has the SHA-256
bee53300a7d24a051bd0498af23daaa31dff677128ab94f1f0dbf7df7806572e.

The route marker stage at a0d7e2c
---------------------------------

The router's checker read eight markers in the stage's database, each a
Metal Spacing marker within one net (a notch), and 106 li1 shapes in cell
pins, which the stage leaves to the sign-off's DRC:

- six on ``clk_dsp_trunk_1``'s met3 at x 1,287.0 to 1,287.8 um, y 877.5
  to 878.1 um, beside the tap, gaps of 0.04 and 0.06 um between shapes of
  the net;
- one each on met2 of ``u_compressor/g_map_word[2].first_clk`` and
  ``u_compressor/g_buffer[1].g_bin[5].bin_clk``, at y 738.37 to 738.49 um.

Round 1 removed the wires of those three nets and, as each route of the
stage does, of the trunk nets. Its route stopped on
``u_framer/write_pointer_gray[3]``'s reset pin without an access point
(DRT-1231), routed again with that net stripped and ended with 14
markers: two met3 shorts between each compressor clock net and a
neighbour, and twelve met3 spacing markers between ``clk_dsp_trunk_0`` or
``clk_dsp_trunk_1`` and their neighbours near the tap. Round 2 removed the
wires of the 162 nets whose guides cover those markers and ended with 14
again (409 s). The build was stopped at the start of round 3 (00:31); the
stage had not written over ``5_2_route.odb`` (the SHA-256 above was read
after the stop).

The route marker stage at d9ba897
---------------------------------

d9ba897 patches each notch with the net's own metal and routes only the
nets of markers between two objects. The clone was moved to d9ba897 and
``make signoff SIGNOFF_ARGS=--record`` run again at 00:34; the
detail-route target went on from the kept route stage database. The stage
read the same eight markers, routed nothing and patched each:

::

    route marker repair: 8 markers in the stage's database (router's checker), and 106 below met1 in cell pin shapes, left to the sign-off's DRC
    route marker repair: a met2 patch of u_compressor/g_buffer\[1\].g_bin\[5\].bin_clk on the notch at (1158.840, 738.370) - (1159.100, 738.490) um
    route marker repair: a met2 patch of u_compressor/g_map_word\[2\].first_clk on the notch at (627.080, 738.370) - (627.340, 738.490) um
    route marker repair: a met3 patch of clk_dsp_trunk_1 on the notch at (1287.010, 877.520) - (1287.610, 877.560) um
    ...

So the layout of run 29 is the route stage of a0d7e2c with the marker
stage of d9ba897. No file that the route stage and the stages before it
read differs between the two commits (``git diff --stat a0d7e2c d9ba897``:
``flow/route_marker_repair.tcl`` and the clock document), and run 30, a clean
build of d9ba897, wrote the same route stage database, final database and
GDS byte for byte (``runs/run30.rst``).
The finish, the sign-off and the own checks took 30 minutes (00:34 to
01:04). The sign-off printed

::

    SIGNOFF PASS honeyguide_rch: 28 passed; not applicable: lock, frozen, rebuilt, levels, faults, record

with ``router_violations`` 0 and ``drc_violations`` 0; its routing check
notes that nets with a non-default rule were held to the LEF's spacing,
not to that rule's. Every own check and bad copy passed:

::

    slow     insertion delay, clk_dsp          3.418 ns  limit    3.500 ns  PASS
    slow     skew, clk_dsp                     0.560 ns  limit    0.600 ns  PASS
    trunk_report: corner slow verdict PASS, targets missed: 0
    clock current density: PASS, worst ratio 0.826 on clk_filter_gate_drive_3_clk met1 (wire ac), 85301 segments and vias
    lef-unchanged: 59 antenna lines of the pins differ
    scan-shift PASS: 8 chains, 9119 scan flops
    xcheck PASS: no X or Z on a control output in reset or after the release, every regional clock runs in reset
    check_floorplan: PASS (0 failures)

Figures
-------

==========================================  ======================  ======================
Figure (sign-off unless named)              Run 29                  Run 23
==========================================  ======================  ======================
Power, typical corner, workload             113.58 mW               113.63 mW
Cell area                                   645,917 um2             646,950 um2
Setup, hold (every mode and corner)         +1.814 ns, +0.040 ns    +1.642 ns, +0.057 ns
Clock slew at typical, port skew            134.1 ps, 0.161 ns      -
Router and DRC markers, LVS, antenna nets   0, 0, 10 of 10, 0       clean
IR drop                                     0.022%                  -
Trunk report, slow, max RC                  3.418 ns, 0.560 ns      3.509 ns, 0.506 ns
Trunk report, typical, fast                 1.877 ns, 1.259 ns      1.971 ns, 1.308 ns
Gate spread, flops behind a gate            0.001 ns, 91.8%         -
Local gate copies, off their region         224, 0                  224, -
Enable setup, regional and local gates      7.965 ns, 3.546 ns      7.923 ns, 3.510 ns
Clock current density, worst rms ratio      0.826                   1.345 (1.042 whole
                                                                    edge)
Scan enable, routed, slow: setup, hold,     +15.955 ns, +0.322 ns,  +15.736 ns, +0.344 ns,
worst slew                                  0.533 ns                0.515 ns
Scan enable, routed, fast: setup, hold      +18.517 ns, +0.063 ns   +18.447 ns, +0.071 ns
Spare cells                                 693                     693
Abstract                                    release 1.2's but for   obstruction to
                                            59 antenna lines        1,691.49 um
==========================================  ======================  ======================

A second ``signoff run signoff/honeyguide_rch.toml`` on the same build,
without ``--record`` (01:14 to 01:38), compared the figures with those that
the first run had written to ``runs/signoff.csv`` and printed

::

    PASS  record       16 of 16 items passed, 0 s
    SIGNOFF PASS honeyguide_rch: 29 passed; not applicable: lock, frozen, rebuilt, levels, faults

The skew at max RC (0.560 ns) is the closest figure to its target; the
earliest register clock pin is not traced here. ``make handoff``, the
release run and a GDS repeat were not run on this build.

Picture
-------

``runs/images/run29_clock_regions.png``: the ``clk_dsp`` nets of run 29's
routed database by region, drawn by ``scripts/clock_picture.tcl`` (``make
clock-picture``) and reduced to 1,600 pixels.
