Run 7: pin access and slews after the diodes fixed
==================================================

Run 7 is one ``make signoff SIGNOFF_ARGS=--record`` from a clean clone of
commit 852b59e, with an empty home folder and an empty build folder, on
eight threads. It carries the two fixes of run 6: the north SRAM row one
6.9 um step lower, where its long-edge pins lie 0.14 um from a met3 track,
and a second global-route session that repairs slews with the diodes in
place. Synthesis to the GDS took 138 minutes (detailed routing 64 of
them). ``make handoff`` then made the views from the same database.

Every clock target holds on the routed, extracted database (trunk report
at the slow corner: 3.295 ns insertion, 0.451 ns skew, 0.001 ns gate
spread, 91.8% of flops gated, 8.212 ns of enable setup; 1.917 and
1.349 ns of insertion at the typical and fast corners). Scan shift on all
eight chains, the four-state reset check and the floorplan check passed.
The whole run took 200 minutes. The sign-off failed on one check::

   SIGNOFF FAIL honeyguide_rch (not signed off): 28 passed; failed: electrical; not applicable: frozen, rebuilt, levels, faults, record

Results
-------

=====================================  ===============  ===============  =========
Figure (slow corner unless named)      Run 6            Run 7            Target
=====================================  ===============  ===============  =========
``clk_dsp`` insertion, extracted       3.317 ns         3.295 ns         3.5 ns
``clk_dsp`` skew, extracted            0.442 ns         0.451 ns         0.6 ns
``clk_dsp`` port-register skew         0.202 ns         0.208 ns         0.5 ns
clock pins over 150 ps, typical        13 (``hclk``)    0                0
worst setup slack (sign-off)           +1.376 ns        +1.364 ns        0
worst hold slack (sign-off)            +0.053 ns        +0.043 ns        0
nets over the antenna ratio            0                0                0
slow-corner pins over 0.75 ns          84               29 (two nets)    0
router markers after routing           32               0 (sign-off)     0
DRC markers                            31               0                0
LVS                                    10 of 10         10 of 10         clean
power, typical, workload               121.3 mW         121.0 mW         n/a
static drop                            0.013 %          0.013 %          3 %
=====================================  ===============  ===============  =========

North row pin access
--------------------

The router's first pass ended at 10 markers (run 6: 147) and its two
antenna rounds at 10 (run 6: 292). The ten lie at four adjacent input pins
of D1's east edge (``sram_input_374`` to ``377``, y = 1,619 um) and one
pin at D1's south-west corner. The sign-off's routing check ran the
router's checker again on those two tiles and found no marker, and the
KLayout deck found none in the GDS (236 rules), so the router's ten were
not counted as errors. Why the router's own report keeps them was not
traced.

Slews after the diodes
----------------------

The global-route stage put 1,973 diodes and 297 jumpers on the routed nets
and left 52 lines in its slew report (``grt_slews_diodes.rpt``). The
second session routed the design again with the diodes in place (51 lines,
up to 1.07 ns on estimates), found 1,142 slew and 5 capacitance violations
at its 30% margin, resized 1,073 cells and inserted 79 buffers, and its
antenna round added 438 diodes and 248 jumpers and left no net over the
ratio. Its final report kept one net (``place16633`` to
``u_bridge.access_address[4]``, 14 diodes) at 0.85 ns. The sign-off's
extraction found that net at 0.910 ns and a second one
(``u_filterbank/place14541``) at 0.779 ns::

   fail slew/func/ss_100C_1v60: 29 pins over; worst ANTENNA_400/DIODE 0.9102 ns (at most 0.75), ANTENNA_398/DIODE 0.9102 ns (at most 0.75)

Both nets gained diodes in the second session's antenna round, after its
slew repair, and ``repair_design`` cannot run after ``repair_antennas`` in
one session (EST-0104). The remedy is a repair of the routed database
(an ECO stage), not yet part of the flow.

Hand-off views
--------------

``make handoff`` took 18 minutes on four threads, and its three checks
passed (``handoff-check``, ``check-liberty`` at all three corners within
0.010 ns on both instances, ``check-lef-gds``). The manifest names commit
852b59e and the database's SHA-256. The integration notes take their
figures from these views.

.. image:: images/run7_routed.png
.. image:: images/run7_clock_regions.png
