Run 6: the inverter tree routed and signed off
==============================================

Run 6 is one ``make signoff SIGNOFF_ARGS=--record`` from a clean clone of
commit 9199867, with an empty home folder and an empty build folder, on
eight threads. It took 166 minutes from synthesis to the last own check
(placement done at 21 minutes, tree at 25, global route at 58, detailed
route with its two antenna rounds at 106, GDS at 111). The lock check had
no locked limits to compare in that folder and printed N/A.

The ``clk_dsp`` distribution of inverters (Honeyguide-RCH clock
distribution) meets every clock target on the routed, extracted database.
The sign-off failed on four checks, each with one cause::

   SIGNOFF FAIL honeyguide_rch (not signed off): 24 passed; failed: routing, drc, clocks, electrical

Results
-------

=====================================  ===============  ===============  =========
Figure (slow corner unless named)      Run 4            Run 6            Target
=====================================  ===============  ===============  =========
``clk_dsp`` insertion, extracted       4.032 ns         3.317 ns         3.5 ns
``clk_dsp`` skew, extracted            0.466 ns         0.442 ns         0.6 ns
gate arrival spread                    0.002 ns         0.002 ns         0.3 ns
flops behind a gate                    91.8 %           91.8 %           85 %
enable setup slack at the gates        n/a              8.211 ns         0
``clk_dsp`` port-register skew         0.591 ns (run    0.202 ns         0.5 ns
                                       3)
clock pins over 150 ps, typical        13 (run 3)       13 (``hclk``)    0
worst setup slack (sign-off)           +1.476 ns (run   +1.376 ns        0
                                       3)
worst hold slack (sign-off)            +0.056 ns (run   +0.053 ns        0
                                       3)
nets over the antenna ratio            2                0                0
slow-corner pins over 0.75 ns          261 (run 3)      84               0
router markers after routing           23               32               0
DRC markers                            0 (run 3)        31               0
power, typical, workload               120.4 mW (run    121.3 mW         n/a
                                       3)
static drop                            0.010 % (run 3)  0.013 %          3 %
=====================================  ===============  ===============  =========

The trunk report at the typical and fast corners gave 1.934 and 1.360 ns
of insertion and 0.291 and 0.215 ns of skew. LVS, equivalence, the
gate-level bench, scan shift on all eight chains, the four-state reset
check and the floorplan check passed.

Detailed routing at the north row
---------------------------------

The router ended its first pass with 147 markers and its antenna rounds
with 292, and the sign-off counted 32 router markers and 31 DRC markers
(m4.1 and m4.2). Every one but a single pin of C1 lies at the long-edge
pins of the north row::

   fail rule/m4.2: 25 of 'm4.2 : min. m4 spacing : 0.3um' at (925.70, 1626.71), (1840.98, 1626.71), (467.77, 1627.21) and 22 more
   fail rules/Short/met3: 5 ... inst:u_fft/F0/macro and u_fft/F0/macro_dout1[15] at 986.415 1446.700 um ...

The rows had moved since run 3: 35 um from the core's north and south
edges, on the 6.9 um steps of the macro edges. The pins of a turned macro
lie at one pitch of the met3 track grid, so each row puts all its pins at
one distance from a met3 track:

=============  ==============================  ==================
Row            Pin centre line to met3 track   Markers
=============  ==============================  ==================
run 3 north    0.16 um                         0
run 3 south    0.14 um                         0
run 6 north    0.04 um                         274 (router, final)
run 6 south    0.16 um                         18, all on one pin
=============  ==============================  ==================

Fix (commit 852b59e): macro placement moves a row by 6.9 um steps towards
the core's middle until the distance is at least 0.1 um, which puts the
north row one step lower (0.14 um), and the floorplan check fails a row
under 0.1 um, seen on a copy with the north row one step higher. The
mechanism was not traced further than this correlation.

Slews after the antenna diodes
------------------------------

The global-route stage repairs slews at a 20% margin, then its hook adds
2,467 diodes (and 260 jumpers). The report after them listed ten nets up to
0.98 ns on estimates, and the sign-off's extraction read 84 pins over
0.75 ns, worst 1.146 ns::

   fail slew/func/ss_100C_1v60: 84 pins over; worst place16758/A 1.146 ns (at most 0.75), ANTENNA_2378/DIODE 1.146 ns (at most 0.75)

``repair_design`` stops on EST-0104 once ``repair_antennas`` has run in a
session. Fix (commit 852b59e): a second session after the stage routes the
design again with its diodes, repairs at a 30% margin, and repairs the
changed nets' antennas. On run 6's global route it left no pin over the
limit and no net over the antenna ratio, with +1.10 ns of setup and
+0.01 ns of hold on estimates.

``hclk`` leaf buffer
--------------------

Thirteen ``hclk`` clock pins (the AHB read-data and status-synchroniser
flops) reached 156 ps at the typical corner, against 150 ps. The tree
builder placed their leaf buffer ``clkbuf_3_5__f_hclk_buffered`` 309 um
from its 13 sinks, at the east edge of C1. Run 7's tree, on the lowered
north row, has no ``hclk`` or ``clk_xport`` leaf buffer more than 40 um
from its sinks and 82 ps at most on estimates. Nothing in the flow holds a
leaf buffer near its sinks, so this is listed as a weakness.

Not checked
-----------

The hand-off views were not made from this database. The layout and clock
pictures below are of run 6's final database.

.. image:: images/run6_routed.png
.. image:: images/run6_clock_regions.png
