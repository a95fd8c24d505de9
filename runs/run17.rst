Run 17: release 1.3 at max RC, and release 1.4's trunk on its placement
========================================================================

Run 17 measured release 1.3's clock tree as the sign-off times the slow
corner, found where the time went, and tried release 1.4's trunk on run
16's placement through routing. It is not a clean build: the tree, global
route and detailed route stages of commit cb17abc ran from run 16's
``3_place.odb`` in a scratch folder, on six threads.

Release 1.3 at max RC
---------------------

The trunk report on run 16's database with the max-RC extraction
(``make trunk-report`` with the hand-off's SPEFs of run 16):

::

    slow     insertion delay, clk_dsp          3.539 ns  limit    3.500 ns  FAIL
    slow     skew, clk_dsp                     0.484 ns  limit    0.600 ns  PASS
    trunk_report: corner slow verdict FAIL, targets missed: 1

The latest sink of each region, and the stages of its path (cell delay
plus the wire after it, ns), on run 16's placement estimates and at max
RC:

========  =========  =========  ==============================================================
Region    Estimate   Max RC     Stages at max RC
========  =========  =========  ==============================================================
root      3.448      3.539      tap 0.874, root buffer 0.464, gate root 0.291, 3 pads 0.718,
                                gate drive 0.396 + 0.047, local gate 0.413, leaf 0.334
filter    3.432      3.501      tap 0.875, gate 0.640, drive 0.594, 1 pad 0.411, first 0.318,
                                second 0.296, leaf 0.366
fft       3.452      3.414      tap 0.871, gate 0.733, drive 0.494, 2 pads 0.600, first
                                0.207, second 0.158, leaf 0.350
detector  3.406      3.422      tap 0.875, gate 0.636, gate root 0.305, 2 pads 0.449, gate
                                drive 0.411, local gate 0.392, leaf 0.353
packet    3.450      3.516      tap 0.869, gate 0.633, gate root 0.492, 1 pad 0.319, gate
                                drive 0.473, local gate 0.422, leaf 0.308
========  =========  =========  ==============================================================

Release 1.2's tree (run 13) read 3.241 ns at max RC with its tap at
0.739 ns; release 1.3's tap read 0.874 ns. The tap net, driven by the
second trunk inverter over the last 1,040 um of the route, carried
1,012 um of met1 in run 16 and 1,074 um of met3 in run 13 (wire by layer
in the routed databases). In run 16's max-RC SPEF it has 1,983 ohm and
0.215 pF, against 284 ohm and 0.141 pF on the first trunk net of the same
length. Its wire delay was 0.240 ns at max RC against 0.031 ns on the
estimates, and its slow edge made the regional gates 0.07 to 0.08 ns and
the root buffer 0.09 ns slower than estimated. The trunk report on the
flow's single-RC SPEF read 3.379 ns.

The cause is the global router's layer rule. The platform gives clock nets
met3 and met4, but the router applies that range only to a clock net none
of whose loads is a register clock pin (``GlobalRouter::isNonLeafClock``),
and a clock gate's CLK is one. The tap net, and every net that drives local
gates or SRAM clock pins, is routed with the signal layers. Setting
``set_routing_layers -clock met3-met4`` again before global routing changed
nothing (the database already held that range). A new global route of run
16's tree-stage database put the tap net on met3 (1,097 um of guides),
while the flow's rounds had put it on met1 (1,090 um of guides): which layer
it gets depends on the congestion along the band's centre line.

The new trunk
-------------

Commit cb17abc puts the last trunk inverter at the tap, so that the long
trunk wire ends on an inverter input and keeps to met3 and met4, and the
tap net spans only the cells around the tap (Honeyguide-RCH clock
distribution, Trunk). The tree stage on run 16's placement:

::

    clock leaves: balanced, 208 pads, latest sink 3.522 ns
    clock trunk: 2 buffers over 2080.278 um, tap at 1304.548 868.71

On the estimates the single 2,080 um segment is 0.07 ns slower than two of
1,040 um (3.450 ns in run 16). Global routing gave the first trunk net
1,325 um of met3 and 869 um of met4 guides and no lower metal beyond its
pins; its five rounds ended unsettled at 0.873 of the slew limit with no
pin over, as run 16's did at 0.897. Detailed routing ended with no
violation, and the route slew repair upsized nothing. The route marker
stage read none:

::

    route marker repair: 0 markers in the stage's database (router's checker), and 90 below met1 in cell pin shapes, left to the sign-off's DRC
    route marker repair: nothing routed or patched, the stage's database is kept

The routed trunk has 1,285 um of met3 and 846 um of met4 on the first net
and 138 um of met3 and met4 with 24 um of met1 and met2 on the tap net,
and no diode on either. The trunk report at max RC on the routed database
(``5_route.odb``, before the fill cells):

::

    slow     insertion delay, clk_dsp          3.384 ns  limit    3.500 ns  PASS
    slow     skew, clk_dsp                     0.420 ns  limit    0.600 ns  PASS
    slow     gate arrival spread               0.001 ns  limit    0.300 ns  PASS
    slow     local gate enable slack           3.197 ns  limit    0.000 ns  PASS
    trunk_report: corner slow verdict PASS, targets missed: 0

=========================  ====================  ===================
Figure, slow, max RC       Run 16 (release 1.3)  Run 17
=========================  ====================  ===================
Tap (gate clock pins)      0.874 ns              0.889 ns
Regional gates             0.633 to 0.730 ns     0.501 to 0.595 ns
Root buffer                0.464 ns              0.304 ns
Insertion, latest sink     3.539 ns              3.384 ns
Skew                       0.484 ns              0.420 ns
Gate arrival spread        0.006 ns              0.001 ns
Enable setup, regional     7.929 ns              8.116 ns
=========================  ====================  ===================

The tap arrives at the same time; the gain is the sharp edge at the gates
and the root buffer. The latest sink is now a packet flop behind a
``clkbuf_8`` gate drive that needs no pad (Honeyguide-RCH clock
distribution, Budget at max RC). ``make clock-nodes-gap`` (estimates of the
tree stage against max RC at the routed database):

::

    region     nodes  mean gap     min     max
    detector      10    -0.199  -0.268  -0.132
    dsp_root      19    -0.138  -0.163  -0.077
    fft           32    -0.197  -0.253  -0.154
    filter        31    -0.167  -0.278  -0.068
    packet        48    -0.126  -0.165  -0.020
    all          140    -0.158  -0.278  -0.020
    latest node sink: estimate 3.522 ns, max RC 3.384 ns

On run 16 the same gaps ran from -0.082 to +0.158 ns (mean +0.039 ns).

The picture is the routed database of run 17 with the ``clk_dsp`` nets
coloured by region (``make clock-picture`` on ``5_route.odb``):

.. image:: images/run17_clock_regions.png

The tree nets above the leaves still carry met1 and met2: 643 nets,
9,638 um in all (``scripts/clock_net_layers.tcl``), against 11,362 um in
run 15. Those that drive local gates or SRAM clock pins get the signal
layers for the reason above.

What was tried and what failed
------------------------------

- ``set_routing_layers -clock met3-met4`` ahead of global routing: no
  change in any guide, for the reason above.
- The route marker stage's first version took every marker of the router's
  checker: on run 16's database the checker listed 96 markers on li1 inside
  cell pin shapes, which the sign-off's DRC had passed, and the stage began
  to route 49 nets again. Markers below met1 are now counted and left to
  the sign-off. On run 15's database the stage then found the 3 markers of
  run 15, cleared two in one round and patched the notch at
  ``u_filterbank/C1/macro_dout0[0]``, which the router drew again; on run
  16's it found none and kept the database.

Not checked in this run: the sign-off, the clock slew at the typical
corner, and the power of the new trunk. Run 18 is the clean build.
