Run 23: the three-tap level with the bridge's error held across rst_dsp_n
==========================================================================

Run 23 was one ``make signoff SIGNOFF_ARGS=--record`` from a clean clone of
commit 1aca1f7 with an empty home and build folder, on eight threads, from
12:22 to 15:53, as the first build of release 1.5. Its RTL differs from
release 1.4's in the bridge alone (``error_q`` without a reset). For most
of its time it shared the machine with other builds, so its stage times
are not comparable with run 20's (detailed route 65 minutes, the sign-off's
DRC 45 minutes).

Synthesis gave 62,348 cells. The tree stage balanced the leaves to a latest
sink of 3.521 ns on the estimates with 209 pads (release 1.4: 3.522 ns),
the global-route rounds ran five times as in run 20, the route slew repair
upsized nothing (worst data pin 0.7015 ns against 0.7125 ns), and the
route marker stage found no marker but the 105 li1 shapes in cell pins
that it leaves to the sign-off's DRC. The sign-off printed

::

    SIGNOFF PASS honeyguide_rch: 28 passed; not applicable: lock, frozen, rebuilt, levels, faults, record

with the crossing check passing on the new reasons for ``error_q`` and the
register file's read data. Three of the project's own checks failed, so
run 23 is not released:

::

    slow     insertion delay, clk_dsp          3.509 ns  limit    3.500 ns  FAIL
    trunk_report: corner slow verdict FAIL, targets missed: 1
    clock current density: FAIL, 12 of 85819 segments and vias over the limits, worst ratio 1.345 on clk_filter_gate_drive_1_clk met1 (wire ac)
    lef-unchanged: FAIL: build/flow/views_out/honeyguide_rch.lef differs from release/1.2/honeyguide_rch.lef, see build/flow/views_out/logs/lef_unchanged.diff

Scan shift (8 chains, 9,119 flops), the four-state check, the floorplan
check with 693 spare cells, and each bad copy passed. ``make handoff``,
the release run and a second clone were not run.

Figures
-------

==========================================  ====================  ====================
Figure (sign-off unless named)              Run 23                Run 20 (release 1.4)
==========================================  ====================  ====================
Power, typical corner, workload             113.63 mW             113.58 mW
Cell area                                   646,950 um2           649,532 um2
Setup, hold (every mode and corner)         +1.642 ns, +0.057 ns  +1.092 ns, +0.053 ns
Trunk report, slow, max RC                  3.509 ns, 0.506 ns    3.380 ns, 0.421 ns
Trunk report, typical, fast                 1.971 ns, 1.308 ns    1.892 ns, 1.274 ns
Local gate copies                           224                   243
Enable setup, regional and local gates      7.923 ns, 3.510 ns    8.114 ns, 3.197 ns
Clock current density, worst rms ratio      1.345                 0.999
Spare cells                                 693                   693
==========================================  ====================  ====================

The insertion delay
-------------------

The latest sink at max RC is ``u_compressor/buffer_re_q[33]`` at 3.509 ns,
in the packet region (region maxima: filter 3.485, fft 3.339, detector
3.307, packet 3.509, root 3.399 ns). ``make clock-nodes-gap`` on this
database puts the cause at one node:

::

    region     nodes  mean gap     min     max
    detector      10    -0.136  -0.182  -0.084
    dsp_root      19    -0.098  -0.127  -0.077
    fft           32    -0.151  -0.194  -0.108
    filter        32    -0.137  -0.266  -0.012
    packet        46    -0.078  -0.118  +0.031
    clk_packet_gate_drive_27         4 3.478 3.509 +0.031

``clk_packet_gate_drive_27`` (a ``clkbuf_8`` behind one ``clkbuf_4`` pad)
was padded to 3.478 ns on the estimates and arrives 0.031 ns later at max
RC, where every other node arrives earlier than estimated. The tree is
balanced on the estimates, and the 0.12 ns that release 1.4 left below the
target covered the spread of the gaps there but not here (the open item of
release 1.4). An OpenSTA trial on this database with the max-RC SPEF, the
cells swapped in place and the wires as routed, read:

=================================================  ==========================
Trial                                              Latest register clock pin
=================================================  ==========================
as built                                           3.509 ns
pad ``clkbuf_4`` to ``clkbuf_8``                   3.487 ns
pad ``clkbuf_4`` to ``clkbuf_16``                  3.493 ns
node ``clkbuf_8`` to ``clkbuf_16``                 3.485 ns (filter region)
=================================================  ==========================

The worst hold slack at slow stayed 0.351 ns in each trial. So one upsized
tree buffer, chosen on the routed database's extraction, brings the
insertion inside the target. Such a repair was tried on a copy of this
database after the run (runs, Run 24).

The current density
-------------------

Release 1.4's tree passed the current-density check at 0.999 of the rms
limit on the first trunk net's met2 stub. Run 23's, built on another
placement, puts 12 segments over the limits: the first trunk net's met2 at
1.040, and 0.14 um met1 and met2 segments of leaf drive nets at up to
1.345 (``clk_filter_gate_drive_1_clk``, 1.15 mA rms). The three-tap flow
gives the tree nets no wide rule on met1 and met2 (the four-tap level's
``TRUNK_WIDE_LOW_LAYERS`` widens the trunk alone), so this margin was never
designed in. The next build of the level needs the trunk rule and a wide
rule on the drive nets of the leaf trees.

The abstract
------------

The abstract's obstruction on li1 to met4 reaches y = 1,691.49 um, against
1,687.605 um in releases 1.2 to 1.4, since a wire runs higher in this
layout; the pins and the met5 obstruction are unchanged. ``lef-unchanged``
allows only the pins' antenna lines to differ, so it fails. Whether the
node top can take the larger obstruction (it lies inside the die) was not
decided here.

The routed scan-enable check
----------------------------

``make scan-enable-check-routed`` was written after this run and first run
on its database (commit 2a5c74a, from the working tree): it passed at slow
(setup +15.736 ns, hold +0.344 ns, worst slew 0.515 ns) and fast
(+18.447 ns, +0.071 ns, 0.228 ns), and its bad copy failed with 9,621 pins
over the slew limit (Honeyguide-RCH specification, Scan enable).

Picture
-------

``runs/images/run23_clock_regions.png``: the ``clk_dsp`` nets of run 23's
routed database by region, drawn by ``scripts/clock_picture.tcl``.
