Run 20: release 1.4
===================

Run 20 was one ``make signoff SIGNOFF_ARGS=--record`` from a clean clone of
commit 0567d17 with an empty home and build folder, on eight threads, from
20:17 to 21:53 (96 minutes), beside a second clean clone that ran ``make
flow`` at the same commit (20:17 to 21:34). ``make handoff`` then ran on
the same build on four threads (22:05 to 22:10), and ``signoff run
signoff/honeyguide_rch.toml -j 8 --release --out build/signoff_release``
after it. Its routed database is release 1.4 (Honeyguide-RCH releases,
Release 1.4).

Every stage up to the detailed route gave run 18's and run 19's result:
the same tree (208 pads, latest sink 3.522 ns on the estimates), the same
global-route rounds, and the route slew repair upsized nothing
(``route slew repair: 0 drivers upsized in 0 rounds``, worst data pin
0.7064 ns against 0.7125 ns). The route marker stage ran one antenna
round, as in run 19, and this time routed the trunk nets again whole:

::

    route antenna repair: round 1, 1 nets over the antenna ratio in the database, 1 pins
    route antenna repair: round 1, 2 met4 pieces of the nets over the ratio closed on met4, 2 closures in all
    route antenna repair: round 1, the wires of 6 nets removed: net17438, u_filterbank/C1/sram_input_253_net16357, ...
    route marker repair: 0 markers in the stage's database (router's checker), and 90 below met1 in cell pin shapes, left to the sign-off's DRC
    route antenna repair: round 1, 0 nets over the antenna ratio after the route:
    route antenna repair: clean

The sign-off printed

    SIGNOFF PASS honeyguide_rch: 28 passed; not applicable: lock, frozen, rebuilt, levels, faults, record

and the own checks passed (scan shift on 8 chains and 9,119 flops, the
four-state check of the control outputs, the trunk report and its four
faulty copies and one-net SPEF, the floorplan check with 693 spare cells
and its bad copy, ``lef-unchanged`` with 64 antenna lines different and
its bad copy). The second clone wrote the same GDS:

::

    09b61881e86d9cc2f34dd951463475fece42aa0937bbdda4a002966676238138  rel20/.../6_final.gds
    09b61881e86d9cc2f34dd951463475fece42aa0937bbdda4a002966676238138  rep20/.../6_final.gds

``make handoff`` passed (``handoff-check``, ``check-liberty``,
``view-trunk-bad``, ``check-lef-gds``, ``lef-unchanged``), with a verdict
line at each of the three corners of its trunk report. The release run's
verdict is in Honeyguide-RCH releases (Release 1.4, Verdicts).

Figures
-------

=========================================  ====================  ====================
Figure (sign-off unless named)             Run 20 (release 1.4)  Run 16 (release 1.3)
=========================================  ====================  ====================
Power, typical corner, workload            113.58 mW             113.59 mW
Clock power (the sign-off's share)         10.808 mW             10.813 mW
Cell area                                  649,532 um2           649,980 um2
Setup, hold (every mode and corner)        +1.092 ns, +0.053 ns  +1.257 ns, +0.053 ns
Clock slew at typical                      133.69 ps             135.06 ps
Slew, worst data pin at slow               0.483 ns              -
IR drop                                    0.024%                0.025%
Antenna nets, DRC markers, LVS             0, 0, 10 of 10        0, 0, 10 of 10
Trunk report, slow, max RC                 3.380 ns, 0.421 ns    3.539 ns, 0.484 ns
Trunk report, typical, nominal RC          1.892 ns, 0.244 ns    -
Trunk report, fast, min RC                 1.274 ns, 0.187 ns    -
Gate arrival spread, flops behind a gate   0.001 ns, 91.8%       0.006 ns, 91.8%
Enable setup, regional and local gates     8.114 ns, 3.197 ns    7.929 ns, 3.176 ns
Spare cells                                693                   693
=========================================  ====================  ====================

Run 16's trunk figures are its max-RC extraction (runs, Run 17), but for
its local gate enable slack (3.176 ns), which is on the flow's single-RC
SPEF; its typical and fast figures were not taken on the nominal and
min-RC extractions. The trunk report's figures are func mode. For shift mode, an OpenSTA
session (not a project script) read run 20's ``6_final.odb`` at the slow
corner with ``constraints/shift.sdc`` and the hand-off's max-RC SPEF and
took ``find_timing_paths -to`` each ``GATE`` pin of the ``sdlclkp`` cells:
all 247 (4 regional, 243 local) were timed, as clock gating checks
against their own gate's clock, and the worst setup slack was 30.990 ns,
at ``u_compressor/g_queue[0].u_gate_entry.cell``. The sign-off's timed endpoints
are 42,869 (42,882 in run 16) and its excepted endpoints 2,854 (2,880);
the difference was not traced to single endpoints.

The tree at max RC
------------------

The latest sink of each region, and the stages of its path at max RC
(cell delay plus the wire after it, ns; ``levels`` analysis on
``6_final.odb`` with the hand-off's max-RC SPEF), against run 16 (runs,
Run 17):

========  =========  =========  ==============================================================
Region    Run 16     Run 20     Stages in run 20
========  =========  =========  ==============================================================
root      3.539      3.349      tap 0.882, root buffer 0.305, drive 0.368, first 0.246, 4 pads
                                1.076, second 0.149, leaf 0.321
filter    3.501      3.356      tap 0.881, gate 0.503, gate root 0.389, 2 pads 0.524, gate
                                drive 0.583, local gate (SRAM port) 0.476
fft       3.414      3.302      tap 0.882, gate 0.597, drive 0.495, 2 pads 0.602, first
                                0.213, second 0.160, leaf 0.352
detector  3.422      3.279      tap 0.881, gate 0.501, gate root 0.304, 2 pads 0.448, gate
                                drive 0.405, local gate 0.387, leaf 0.352
packet    3.516      3.380      tap 0.882, gate 0.504, gate root 0.489, gate drive 0.673,
                                local gate 0.493, leaf 0.339
========  =========  =========  ==============================================================

The latest sink, ``u_compressor/buffer_im_q[1]``, stage by stage:

=============  ================  ======  ==========  =========  ==========
Stage          Cell              Fanout  Cell ns     Wire ns    Arrival ns
=============  ================  ======  ==========  =========  ==========
port           ``buf_4`` (SDC)   1       0.155       -          0.155
trunk 0        ``clkinv_16``     1       0.335       0.129      0.619
trunk 1, tap   ``clkinv_16``     5       0.261       0.002      0.882
gate           ``sdlclkp_4``     5       0.503       0.001      1.386
gate root      ``clkbuf_16``     32      0.454       0.035      1.875
gate drive     ``clkbuf_8``      5       0.643       0.030      2.548
local gate     ``sdlclkp_4``     1       0.492       0.001      3.041
gate leaf      ``clkbuf_16``     17      0.331       0.008      3.380
=============  ================  ======  ==========  =========  ==========

The pin and trunk take 0.882 ns of the plan's 1.4 ns, the regional gate
0.503 ns of its 0.45 ns and the tree below it 1.994 ns of its 1.6 ns.
Against run 16 the tap arrives 0.008 ns later; the gain is at the gates
(0.50 to 0.60 ns against 0.63 to 0.73 ns) and the root buffer (0.305 ns
against 0.464 ns), which now see the sharp edge of an inverter beside
them. The figures equal run 17's, the same tree on the same placement,
within 0.004 ns.

``make clock-nodes-gap`` (the tree stage's estimates against max RC on the
routed database):

::

    region     nodes  mean gap     min     max
    detector      10    -0.203  -0.272  -0.136
    dsp_root      19    -0.141  -0.168  -0.081
    fft           32    -0.201  -0.258  -0.160
    filter        31    -0.170  -0.283  -0.071
    packet        48    -0.130  -0.169  -0.024
    all          140    -0.162  -0.283  -0.024
    latest node sink: estimate 3.522 ns, max RC 3.380 ns

On run 16 the same gaps ran from -0.082 to +0.158 ns (mean +0.039 ns).

The tree nets above the leaves still carry met1 and met2
(``scripts/clock_net_layers.tcl`` on ``6_final.odb``): 643 nets with
9,642 um, 47 of them with diodes holding 2,055 um, for the router-rule
reason given in runs, Run 17.

The picture is the routed database of run 20 with the ``clk_dsp`` nets in
six highlight groups (the trunk, the root region and the four regional
trees, one colour each; ``scripts/clock_picture.tcl`` on ``6_final.odb``):

.. image:: images/run20_clock_regions.png

What was tried and what failed
------------------------------

Release 1.4 took three clean builds. Run 18 (cb17abc) failed the antenna
check at one SRAM pin, where a met4 jog cut the pin's met3 from its
diodes; run 19 (f39eba4) added the route antenna repair, which cleared
it, but its route cut the ``clk_dsp`` port stub and failed routing, DRC,
LVS and parasitics; run 20 (0567d17) routes the trunk nets again whole
in that session and passed. The trunk itself was not changed after run 17
(runs, Run 17 to Run 19).

Not checked in this run: the density rules (the sign-off's DRC notes
"density was not checked"), the inside of the SRAM macros (black boxes in
DRC and LVS), and the current density of the trunk nets (Design review,
Trunk review, TR-7).
