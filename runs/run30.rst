Run 30: a clean build of d9ba897
================================

Run 30 is ``make signoff SIGNOFF_ARGS=--record`` in a clean clone of
commit d9ba897 with an empty home and build folder, on eight threads,
from 00:34 to 02:38 (124 minutes). It is the clean build of one commit that run 29
(``runs/run29.rst``), which went on at d9ba897 from a route stage built at
a0d7e2c, could not be. For most of its route stage the machine also ran
run 29's finish, sign-off and own checks, and then a second sign-off run
of run 29's build, so its stage times are not comparable with run 29's.

It wrote what run 29 wrote, byte for byte:

==========================================  ====================================================================
File                                        SHA-256, runs 29 and 30
==========================================  ====================================================================
``4_cts.odb``                               2ad72d92dda4218d5ffed8ba6d8e54b5cdf7ed16ebceff44fcbc51aa89fa1ba4
``5_2_route.odb``, after the marker stage   6e3237b3046fdbd9b0a3efe8e4d8f4950d50cdcd178f67dcb255d877e73473d0
``6_final.odb``                             125025a2a8ff2324d3b0872bd4e167bd141993e8404c072e44cc424580b5a866
``6_final.gds``                             da222975ba383f135a992d9549b7c8fff3b29a372d8b4769e1fa67146eb18288
==========================================  ====================================================================

Its route stage repeated run 29's steps and counts: the first detailed
route (1,346 s) ended with 0 violations, the route slew repair upsized
the same two drivers, and the route marker stage read the same eight
notches (the same report) and patched them.

The sign-off printed

::

    SIGNOFF PASS honeyguide_rch: 28 passed; not applicable: lock, frozen, rebuilt, levels, faults, record

and ``--record`` wrote the same ``runs/signoff.csv`` as run 29 (the file
committed with this record): setup +1.814 ns and hold +0.040 ns over every
mode and corner, 113.58 mW, 645,917 um2 of cells. Every own check and bad
copy passed, with run 29's figures:

::

    slow     insertion delay, clk_dsp          3.418 ns  limit    3.500 ns  PASS
    slow     skew, clk_dsp                     0.560 ns  limit    0.600 ns  PASS
    trunk_report: corner slow verdict PASS, targets missed: 0
    clock current density: PASS, worst ratio 0.826 on clk_filter_gate_drive_3_clk met1 (wire ac), 85301 segments and vias
    scan_enable_check: worst slew 0.533 ns at scan_en_buf_3_25/A, 0 of 10085 pins over 0.75 ns
    lef-unchanged: 59 antenna lines of the pins differ
    scan-shift PASS: 8 chains, 9119 scan flops
    xcheck PASS: no X or Z on a control output in reset or after the release, every regional clock runs in reset
    check_floorplan: PASS (0 failures)

``make handoff``, the release run and the GDS repeat target
(``make gds-repeat``, against a release manifest) were not run. The
layout is run 29's, whose picture is ``runs/images/run29_clock_regions.png``.
