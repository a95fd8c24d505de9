Clock trunk nets on met1 and met2
=================================

The platform keeps the ``clk_dsp`` tree nets above the leaves on met3 and
met4 (``set_routing_layers -clock met3-met4``, stored in the database at
floorplan). Run 13 (release 1.2, commit 2c7fb39) still routed some of them
on met1 and met2. This record covers the measurement, the cause, found on
copies of run 13's databases, and the trials of a fix. No flow file was
changed.

Measurement
-----------

``scripts/clock_net_layers.tcl`` follows the tree from the ``clk_dsp``
port through every net whose loads, antenna diodes aside, are all clock
buffers, inverters or clock gates, and sums the metal of each such net per
layer, from the routed wires or from the global-route guides. On run 13
there are 301 such nets. The routed figures include the pin access, which
puts some met1 on every net (5,216 um in all). The guides show only the
runs that leave a gcell, so they separate the real met1/met2 routes:

==========================  ======================  ================  =====================  ================
Run 13 database             Nets with met1/met2     met1+met2 (um)    Nets with diodes       Their met1+met2
==========================  ======================  ================  =====================  ================
``5_1_grt.odb``, guides     23                      2,270             18 (38 diodes)         628 um
``6_final.odb``, wires      301 (pin access)        5,216             18 (39 diodes)         899 um
==========================  ======================  ================  =====================  ================

The script stops with a FAIL line and a non-zero exit on run 13's
``4_cts.odb`` (no wires), on its ``1_synth.odb`` (no tree net above the
leaves) and on a missing file. The met3 and met4 total of ``6_final.odb``
is 57,157 um. The largest nets
in the routed database are ``clk_fft_buf_1_2_clk`` (331 um of met1/met2,
three diodes), ``clk_filter_buf_1_2_clk`` (310 um, no diode) and
``clk_fft_buf_1_1_clk`` (202 um, eight diodes). The detailed router
follows the guides on these nets (338, 324 and 200 um in the guides), so
it does not add the lower metal. Four of the 23 nets carry diodes and
19 carry none, so the met1/met2 is not tied to the diodes. Fewer nets were
found than the 28 nets and 2,700 um reported before this record, and the
figure of 0.29 ns later arrival after extraction was not checked here.

Cause
-----

The met1/met2 comes from the layer assignment of the global router's own
route, and the incremental routes of the later steps repeat it. Each trial
below loaded a copy of run 13's ``4_cts.odb`` in the flow's environment,
sourced ``flow/pre_global_route.tcl`` and ran ``global_route
-congestion_iterations 30 -congestion_report_iter_step 5 -verbose``, as
the stage does. The trials that include antenna repair then ran
``repair_antennas -iterations 5 -ratio_margin 15`` as
``flow/post_global_route.tcl`` does.

==============================================  ======  ==============  ==========================
Trial on run 13's ``4_cts.odb``                 Nets    met1+met2 (um)  Global-route overflow
==============================================  ======  ==============  ==========================
flow settings                                   21      1,939           0
flow settings, then ``repair_antennas``         24      2,111           0
``set_routing_layers -clock`` again before it   21      1,939           0
all layer adjustments at 0                      3       1,090           0
no overflow iterations, congestion allowed      0       0               4,595
``-use_cugr``                                   0       0               20,448 (wire)
==============================================  ======  ==============  ==========================

The first route has 1,939 um on 21 nets, none of which has a diode yet,
and setting the clock layer range again before the route changes nothing.
The range stored in the database is the one in force, and the router
leaves it by itself.
OpenROAD's FastRoute layer assignment (``FastRouteCore::assignEdge``) does
this by design. When no layer in a net's range has a free track on a 2D
edge and the 2D route has no overflow, the edge goes to the nearest layer
below the range, and the net's minimum layer is lowered for the rest of its
edges. Its pins are on li1, so the lowered net then tends to stay on met1
and met2 for the following edges too. With 2D overflow left the
assignment accepts the congestion instead, which is why the trial without
overflow iterations shows no met1/met2. On run 13's ``5_1_grt.odb`` the
met1 run of ``clk_filter_drive_2_clk`` lies on the gcell row along the top
edge of the filter SRAM ``C1`` (y = 531 um), where every met3 and met4
track of the 15 gcells is in use.

``repair_antennas`` reroutes the nets that get diodes through the same
assignment, which both removes and adds met1/met2. In the trial,
``clk_fft_buf_1_2_clk``, ``clk_fft_buf_1_7_clk``, ``clk_packet_buf_1_3_clk``
and ``clk_fft_buf_2_14_clk`` went from none to 55 to 200 um after one diode
each, and ``clk_fft_buf_1_1_clk`` fell from 338 to 21 um. The global-route
stage routes the design from scratch again in each of the three rounds of
``flow/grt_repair.tcl``, so the final guides come from the last round's
route and its antenna repair.

The other explanations were checked and ruled out. The incremental routes
set each net up with the same layer range as the first route
(``GlobalRouter::updateDirtyRoutes`` goes through the same net set-up), and
the stored range gave the same result as setting it again. A diode does not turn a net into a signal net,
because the nets have met1/met2 before they carry a diode. The diode's pin
guides do not drag the net down, for the same reason. The detailed router
stays in the guides, as the measurement shows.

Trials of a fix
---------------

The layer assignment takes the nets with a non-default rule first, then
the clock nets when the router is resistance-aware, then the others. The
trials gave the trunk nets the first turn and more met3/met4 capacity:

=======================================================  ==============  ==============  ====================
Trial on run 13's ``4_cts.odb``                          First route     After antenna   Antenna check
=======================================================  ==============  ==============  ====================
met3 and met4 adjustment 0 (flow: 0.15)                  7 nets, 545 um  7 nets, 449 um  0 violations
met3 and met4 adjustment 0.05                            14 nets, 1,497  17 nets         1 net violation
``global_route -resistance_aware``                       3 nets, 766 um  8 nets          1 net violation
default-width rule (``create_ndr``) on the 301 nets      3 nets, 711 um  6 nets, 1,173   0 violations
the rule and met3/met4 adjustment 0                      2 nets, 1,014   2 nets, 1,014   0 violations
the rule and met3/met4 adjustment 0.05                   3 nets, 669 um  4 nets, 676 um  not read
=======================================================  ==============  ==============  ====================

None reached zero. With the rule and the extra capacity the antenna repair
added no met1/met2 (the nets with diodes hold none after it), but two or
three nets keep the same met1/met2 in every trial with the rule
(``clk_filter_drive_2_clk`` 338 um, ``clk_filter_buf_1_2_clk``,
``clk_detector_buf_1_4_clk``). That points to full met3/met4 edges along
the SRAM edges on their 2D routes, not to the order of the assignment. None
of the trials ran the whole global-route stage with its repair rounds, or
the detailed router, and the timing of the trial routes was not read. The
default-width rule is the best candidate, together with a fix for the full
rows along the SRAM edges (for example keeping the regional drivers and
their 2D routes off those rows), which was not tried.

Rerouting only the offending nets after the route was tried too, with
``global_route -start_incremental`` and ``-end_incremental`` around a
reconnection, or a move and move back, of each driver. The router rerouted
no net (``rerouting 0 nets``), most likely because it drops a dirty net
whose pin positions have not changed.
