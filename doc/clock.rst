Honeyguide-RCH clock distribution
=================================

``clk_dsp`` is distributed by a hand-placed trunk of inverters that ends at a
tap in the logic band, four regional clock gates at the tap, and a leaf tree
below each gate and below the root buffer. ``hclk`` and ``clk_xport`` have ordinary
trees of their own. The trunk and the ``clk_dsp`` leaf trees are built by
the flow before clock tree synthesis, and the tree builder then builds only
the trees of ``hclk`` and ``clk_xport``.

Trunk
-----

``clk_dsp`` enters at the southwest corner. A chain of
``sky130_fd_sc_hd__clkinv_16`` cells (``clk_dsp_trunk_buf_0`` to
``clk_dsp_trunk_buf_N``, driving the nets ``clk_dsp_trunk_0`` to
``clk_dsp_trunk_N``) runs north from the pin to the centre line of the logic
band and then east along it. Their number is even, so that the trunk does
not invert the clock. The first stands at the pin, the last at the tap and
any others evenly between them, and there are as few as keep each segment
within 2,200 um, so two on every placement so far (about 2,080 um of route).
Every long trunk wire then drives an inverter input, and the tap net spans
only the cells around the tap. The tap's x position is the mean x of every
``clk_dsp`` sink. The trunk nets carry a non-default rule of double width
and double spacing on met3 and met4, and timing repair leaves the trunk
cells and nets alone.

The global router gives a clock net the clock layers (met3 and met4) only
when none of its loads is a register clock pin, and it counts a clock
gate's CLK as one. Until release 1.3 the inverters were spaced evenly, and
the last drove the final 1,040 um to the tap itself. Routed with the
signal layers, that net carried 1,012 um of met1 in run 16 (1,983 ohm at
max RC), and the gate clock pins read 0.240 ns of wire delay at the slow
corner with max RC against 0.031 ns on placement estimates (runs, Run 17).
The first trunk net, whose load is an inverter, kept to met3 and met4.

The trunk uses inverters because a long wire is a load of about 0.2 pF a
millimetre, and at the slow corner ``clkinv_16`` drives it in about 0.35 ns
where ``clkbuf_16`` needs 0.6 ns (Stage budget).

The tap net has five loads: the CLK pins of the four regional gates and the
input of ``clk_dsp_root_buf``, a ``clkbuf_16`` that drives the root tree on
the net ``clk_dsp_root``. Each gate and its enable flip-flop are placed
beside the tap, together with the drivers of the gate's leaf tree.

Regions
-------

Every gate is a ``sky130_fd_sc_hd__sdlclkp_4`` cell named ``cell`` inside
the ``clock_gate`` wrapper. Its test enable (SCE) is ``scan_en``, so the
gates are open while shifting. SRAM clock pins (``clk0`` and ``clk1`` of
each ``*/macro``) hang on the tree of their region.

========  ========================================  =====================  ==============
Region    Gate or buffer                            Output net             SRAMs
========  ========================================  =====================  ==============
filter    ``u_clock_regions.u_gate_filter.cell``    ``clk_filter``         D0, D1, C0, C1
fft       ``u_clock_regions.u_gate_fft.cell``       ``clk_fft``            F0, F1, S0
detector  ``u_clock_regions.u_gate_detector.cell``  ``clk_detector``       H0
packet    ``u_clock_regions.u_gate_packet.cell``    ``clk_packet``         none
root      ``clk_dsp_root_buf``                      ``clk_dsp_root``       none
========  ========================================  =====================  ==============

Each output net is loaded only by the drivers of its region's leaf tree.

The root region holds the sequencer, the regional enable flip-flops, the
register file and the ``clk_dsp`` side of the bridge. The region contents
are given in the specification (Honeyguide-RCH specification, Run control
and regions).

Leaf trees
----------

``flow/clock_leaves.tcl`` builds the leaf tree of each output net in the
table above from the placement. The sinks are halved at the median of the
longer side of their bounding box until every group holds at most 30 sinks
within a half-perimeter of 200 um, and each group gets a leaf cell at its
centre. Each SRAM clock pin is a leaf of its own, with its leaf cell 15 um
outside the macro, so that the long wires of the tree end on a cell input
and not on the pin's small gate area (run 3's shared leaf of the C0 and C1
clock pins carried 64 antenna diodes). The leaf cells are then halved the same way into a balanced tree,
and the leaves under each second-level node are refined as described below.
No cell of the tree is placed within 15 um of a macro. In the names below,
``<net>`` is the output net.

===========  ==========================  ===============  ==============================  ===========================
Level        Instances                   Cell             Placed at                       Loads
===========  ==========================  ===============  ==============================  ===========================
driver       ``<net>_drive_<n>``         ``clkbuf_16``    beside the gate or root buffer  one first-level cell
first        ``<net>_buf_1_<n>``         ``clkinv_16``    centre of its sinks             about four second-level
second       ``<net>_buf_2_<n>``         ``clkinv_16``    centre of its sinks             about eight leaf cells
leaf         ``<net>_buf_3_<n>``         ``clkbuf_16``    centre of its sinks             at most 30 sinks
===========  ==========================  ===============  ==============================  ===========================

A leaf cell whose sinks stay within 0.18 ns of slew at the slow corner on
placement estimates with a ``clkbuf_8`` takes one, before the balance
buffers are added. A ``clkbuf_16`` spends about twice the internal energy of
a ``clkbuf_8`` on each edge (0.083 against 0.041 pJ at light load, typical
corner). The bound is the 150 ps clock slew target at the typical corner
less 20% for the routed wires, times 1.5 for the slow corner: the fullest
leaf of run 11 read 0.204 ns at the slow corner and 0.137 ns at the typical
one, and 0.214 ns at the typical corner with a ``clkbuf_8``. In run 11's
trial 164 of 512 leaf cells took a ``clkbuf_8``, which lowered the clock
network's power by 0.5 mW on placement estimates with the workload's
activity. The 30-sink leaves themselves stay, because with a ``clkbuf_8``
their slew is over the target.

The second level lies on the bisection depth that leaves about eight leaf
cells to each node, and the first level two depths above it, but never
above depth two. Each first-level cell has a driver of its own beside the
gate, so that every long wire out of the tap has one driver and one load.

The median split can give a second-level node a leaf far from its others,
most often an SRAM's leaf, which sits outside its macro away from the
flops. In run 12 such a leaf, 362 um from ``clk_dsp_root_buf_2_4``, loaded
that node with 0.249 pF against about 0.11 pF on its neighbours; its sinks
were the latest of ``clk_dsp``, and its latest sink read only 0.053 ns
earlier extracted than on placement estimates, against 0.131 ns for its
neighbour ``clk_dsp_root_buf_2_3`` and 0.233 to 0.305 ns for the other 45
nodes measured (the root, ``packet`` and part of ``filter``), so the
extracted tree missed the insertion and skew targets (runs, Run 13).
The leaves of each tree are therefore reassigned by k-means after the
bisection: each leaf goes to the nearest second-level node that has room
(at most twice the leaves of the fullest node after the bisection,
nearest pairs first), each node moves to the centre of its leaves, and
this repeats until no leaf changes node, at most ten times. The result is
taken only if it shortens the sum of node-to-leaf distances, does not
lengthen the longest one and leaves every node with a leaf; the first-level
cells then move to the centre of the nodes they drive. On run 12's
placement the root region's longest node-to-leaf distance fell from 366 to
155 um (sum 4,159 to 3,197 um); the gated trees of ``filter``, ``fft`` and
``detector`` shortened their sums by 24 to 26%, and ``packet``'s result was
not taken, because its longest distance grew by a fraction of a micron
(104 um both, as printed).

Every path from the port passes two trunk inverters, a gate or the root
buffer and one cell of each level, so it holds four inverters and the
sinks are clocked on the rising edge of ``clk_dsp``. The two inverting
levels are those whose load is mostly wire. The driver is a buffer because
the gate drives up to eight of them and a ``clkinv_16`` input (38 fF)
would slow the gate by about 0.4 ns; the leaf is a buffer because its
load is light and the parity must stay even.

The trees are then balanced on placement estimates with propagated clocks.
A second-level node whose latest sink is more than 0.25 ns earlier than
the latest ``clk_dsp`` sink gets a ``clkbuf_4`` ahead of it
(``_pad_<pass>``), one per pass and for at most eight passes. A pad costs
0.2 to 0.35 ns, so a smaller threshold overshoots: at 0.2 ns the passes
raised the latest sink from 3.50 to 3.75 ns on the trial of run 5. The
late side cannot be trimmed instead, because its cells are already the
strongest of the library.

At 0.25 ns the passes still raised the latest sink, from 3.375 to
3.591 ns in run 12's attempt 2, whose extracted tree then missed the
insertion (3.551 ns) and skew (0.632 ns) targets. On the estimates a pad
costs up to 0.5 ns, since it drives a ``clkinv_16`` input; nodes whose
gap to the latest sink lies just over the threshold therefore overshoot.
Each pass now estimates again after padding and takes out every new pad
whose node has become later than the latest sink of the first pass by more
than 0.02 ns. Taking a pad out puts the node's 38 fF input back on its
driver in place of the pad's 2 fF, which slows the node's siblings, so the
check repeats until no new pad is over. With one round only, checked
against each pass's own latest sink, a trial of run 12's placement with
the refined leaves still climbed from 3.412 to 3.511 ns: removing one pad
made a sibling read 3.468 ns where it had read 3.427 ns in the check. With
the repeated check the same trial ended at 3.430 ns with 141 pads, and the
trunk report on its estimates read 3.430 ns of insertion and 0.391 ns of
skew at the slow corner (runs, Run 13).

Local gates
~~~~~~~~~~~

The local clock gates of the units (Honeyguide-RCH specification, Local
clock gates) are sinks of their region's net, as are the gates of the root's
units on ``clk_dsp_root``. A gate costs about 0.6 ns from CLK to GCLK at the
slow corner, two inverter stages of the tree, so it takes the place of the
first and second levels rather than that of a leaf. Its bank is split in
clusters like the leaves, at most 30 flops within 200 um, and each cluster
gets a copy of the gate (``<gate>_copy_<n>``) on the same enable at its
centre, with ``scan_en`` from the nearest first-level buffer of the scan
enable tree. Each copy drives a leaf buffer beside it
(``<net>_gate_leaf_<n>``, a ``clkbuf_16`` that the leaf sizing takes down to
a ``clkbuf_8`` where the sinks' slew allows), and the buffer drives the
cluster; the port gate of an SRAM wrapper drives its one clock pin itself.
The gates and copies of a region are grouped by place, at most eight within
300 um, and each group has a drive (``<net>_gate_drive_<n>``) on a
``clkbuf_16`` of its own beside the regional gate (``<net>_gate_root``). A
drive is a ``clkbuf_8`` unless its group lies more than 400 um away. The
balance pads the drives like second-level nodes.

===========  ==========================  ========================  ============================  =====================
Level        Instances                   Cell                      Placed at                     Loads
===========  ==========================  ========================  ============================  =====================
gate root    ``<net>_gate_root``         ``clkbuf_16``             beside the gate               the gate drives
gate drive   ``<net>_gate_drive_<n>``    ``clkbuf_8`` or ``_16``   beside the gate               at most eight gates
local gate   the unit's gate and copies  ``sdlclkp_4``             centre of its cluster         its leaf buffer
gate leaf    ``<net>_gate_leaf_<n>``     ``clkbuf_8`` or ``_16``   centre of its cluster         at most 30 flops
===========  ==========================  ========================  ============================  =====================

The first trials placed the gates otherwise. Each is a tree stage on a
placement of its own RTL, judged on estimates at the slow corner after the
balance:

=====================  =============================================================  ===========
Gated banks            Local gates                                                    Latest sink
=====================  =============================================================  ===========
none (release 1.2)     none (run 13)                                                  3.430 ns
FIFO entries only      a leaf each, on a second-level node                            3.749 ns
FIFO entries only      a leaf each, a copy for each cluster of 16 flops in 100 um     4.199 ns
all, FIFO included     on the first-level drive nets, a ``clkbuf_16`` after the gate  3.793 ns
all but the FIFO       on drives of their own at the regional gate                    3.664 ns
all but the FIFO       on drives behind a ``gate_root`` buffer, groups within 600 um  3.450 ns
=====================  =============================================================  ===========

A gate on a second-level node as a leaf adds its 0.6 ns to its flops, and
the FIFO entries' flops, in the storage's bit order, lay up to 729 um
apart. Without the ``gate_root`` buffer the filter gate carried 17 drives
(0.095 pF against 0.040 pF in release 1.2), every filter branch came
0.37 ns later, and the balance padded the other regions up to it. With the
buffer the fft region, which has no local gate, sets the latest sink as in
release 1.2, and the trunk report on the estimates read 3.450 ns of
insertion and 0.492 ns of skew, the earliest sinks being those of the
packet region's gates. The groups were then narrowed to eight gates within
300 um, to bring the early gates closer to their drives' latest sinks
(runs, Run 14). Routed and extracted, run 14's tree read 3.355 ns and
0.472 ns, but 1,498 of the 2,049 flop clock pins behind the gates were
over the 150 ps clock slew target at the typical corner (308.3 ps at
most): a cluster of 24 flops within 200 um suits a ``clkbuf_16`` leaf and
not an ``sdlclkp_4``, and the trials did not judge that slew. Since then
every copy that drives flops drives them through a leaf buffer, and each
trial is also judged on the flop clock pins' slew at the typical corner
(placement estimates, limit 150 ps). On run 14's placement, at the CTS
stage:

=======================================  ===========  =====  ===========================
Gate copies                              Latest sink  Skew   Clock pins over 150 ps (tt)
=======================================  ===========  =====  ===========================
drive their flops (run 14)               3.450 ns     0.418  1,524 (306.6 ps at worst)
a leaf buffer after every copy           3.513 ns     0.360  0 (145.1 ps at worst)
a leaf buffer unless one sink            3.450 ns     0.567  0 (145.1 ps at worst)
a leaf buffer unless one SRAM pin        3.450 ns     0.436  0 (145.1 ps at worst)
=======================================  ===========  =====  ===========================

Latest sink and skew are the trunk report's on the estimates at the slow
corner. With a buffer after every copy the far SRAM's ``clk1`` pin behind
its port gate was the latest sink of ``clk_dsp``; with single-flop copies
driving their flop themselves those flops were the earliest sinks
(2.883 ns), since the balance pads a drive up to its latest sink and their
siblings on the drive have the buffer. The 145.1 ps pin lies behind an
ordinary leaf of the ``fft`` region that met the limit routed in run 14.
Routed and extracted, run 16's tree (release 1.3) read 3.379 ns of
insertion and 0.488 ns of skew at the slow corner, and the sign-off read
135.06 ps of clock slew at the typical corner at most, with no pin over
150 ps (runs, Run 15 and Run 16).

Stage budget
------------

The budget below comes from the worst ``clk_dsp`` path of the tree trial
on run 4's placement (runs/run5.rst), with placement estimates at the slow
corner. Load is pin and wire capacitance, length the half-perimeter of the
net, and the wire of every clock net is estimated on met3 (0.157 ohm and
0.215 fF per um).

============  ===============  ======  =========  ==========  ========  ==========
Stage         Cell             Fanout  Length um  Input slew  Delay ns  Arrival ns
============  ===============  ======  =========  ==========  ========  ==========
port          ``buf_4`` (SDC)  1       -          -           0.163     0.163
trunk 0       ``clkinv_16``    1       1,021      0.208       0.320     0.483
trunk 1       ``clkinv_16``    5       1,095      0.281       0.345     0.857
gate          ``sdlclkp_4``    8       60         0.276       0.649     1.536
driver        ``clkbuf_16``    1       1,108      0.372       0.654     2.192
first level   ``clkinv_16``    4       750        0.436       0.485     2.711
second level  ``clkinv_16``    6       797        0.360       0.361     3.081
leaf          ``clkbuf_16``    29      159        0.252       0.413     3.500
============  ===============  ======  =========  ==========  ========  ==========

The plan's split of 1.4 ns for the pin and trunk, 0.45 ns for the gate and
1.6 ns for the leaf tree becomes 0.86, 0.65 and 1.97 ns. The trunk is
faster than planned and the tree below the gate slower, because every
region's tree starts at the tap and its first wire crosses up to 1.1 mm of
the band. The gate meets 0.45 ns only with one or two loads (0.43 ns at
30 fF against 0.65 ns at eight buffer inputs); fewer drivers put eight
second-level nodes on each first-level cell, and that trial was 0.2 ns
later at the latest sink.

Library figures at the slow corner for the cells of the tree, with 0.2 ns
of input slew (delay in ns, the mean of rise and fall):

==============  ============  ==========  ==========  ==========
Cell            Input fF      at 30 fF    at 100 fF   at 200 fF
==============  ============  ==========  ==========  ==========
``clkinv_16``   38.3          0.133       0.192       0.266
``clkinv_8``    20.4          0.151       0.241       0.363
``clkbuf_16``   7.5           0.314       0.385       0.478
``clkbuf_8``    3.9           0.329       0.442       0.596
``sdlclkp_4``   4.0           0.429       0.606       0.838
==============  ============  ==========  ==========  ==========

Budget at max RC
~~~~~~~~~~~~~~~~

The sign-off times the slow corner with the kit's max-RC extraction, and so
does the trunk report. The table is the latest ``clk_dsp`` sink of run 17
(release 1.4's tree on run 16's placement, routed and extracted at max RC),
a packet-region flop behind a local gate whose drive needs no pad. Delay is
the cell's, and wire the delay from its output to the next cell's input.

=============  ================  ======  ==========  =========  ==========
Stage          Cell              Fanout  Cell ns     Wire ns    Arrival ns
=============  ================  ======  ==========  =========  ==========
port           ``buf_4`` (SDC)   1       0.154       -          0.154
trunk 0        ``clkinv_16``     1       0.340       0.130      0.624
trunk 1, tap   ``clkinv_16``     5       0.263       0.002      0.889
gate           ``sdlclkp_4``     5       0.502       0.001      1.392
gate root      ``clkbuf_16``     32      0.454       0.035      1.881
gate drive     ``clkbuf_8``      5       0.641       0.030      2.552
local gate     ``sdlclkp_4``     1       0.491       0.001      3.044
gate leaf      ``clkbuf_16``     17      0.331       0.009      3.384
=============  ================  ======  ==========  =========  ==========

The pin and trunk take 0.889 ns of the plan's 1.4 ns, the regional gate
0.502 ns of its 0.45 ns and the tree below it 1.992 ns of its 1.6 ns.
Release 1.4's build, run 20, has the same tree on the same placement, and
its latest sink (``u_compressor/buffer_im_q[1]``, on the same kind of
path) reads 3.380 ns: 0.882 ns to the tap, 0.503 ns for the gate and
1.994 ns below it (runs, Run 20). The
latest sink of each region at max RC, from the trunk report, against the
two releases before:

========  ====================  ====================  =========================  ====================
Region    Release 1.2 (run 13)  Release 1.3 (run 16)  Release 1.4 tree (run 17)  Release 1.4 (run 20)
========  ====================  ====================  =========================  ====================
root      3.241 ns              3.539 ns              3.353 ns                   3.349 ns
filter    3.193 ns              3.501 ns              3.358 ns                   3.356 ns
fft       3.223 ns              3.414 ns              3.306 ns                   3.302 ns
detector  3.180 ns              3.422 ns              3.283 ns                   3.279 ns
packet    3.225 ns              3.516 ns              3.384 ns                   3.380 ns
tap       0.739 ns              0.874 ns              0.889 ns                   0.882 ns
========  ====================  ====================  =========================  ====================

Release 1.2's tap net happened to route on met3, release 1.3's on met1
(Trunk). In release 1.3 the slow edge at the tap also cost the regional
gates 0.63 to 0.73 ns and the root buffer 0.464 ns, where release 1.4's
sharp edge gives 0.50 to 0.60 ns and 0.304 ns. The local gates and their
leaf buffers add the difference to release 1.2: a gated branch passes a
gate root, a gate drive, the local gate and its leaf buffer, about
1.9 ns below the regional gate, against about 1.3 ns for the three levels
of an ungated branch.

The tree is built to a latest sink of at most 3.4 ns at max RC, 0.1 ns
inside the target, to cover the spread between routings of the same tree.
The balance works on placement estimates, so the estimates' gap to max RC
is measured for every second-level node and gate drive (``make
clock-nodes-gap``):

=============  ==========================  ==========================  ==========================
Region         Run 16 (release 1.3 trunk)  Run 17 (release 1.4 trunk)  Run 20 (release 1.4)
=============  ==========================  ==========================  ==========================
root           +0.049 to +0.114 ns         -0.163 to -0.077 ns         -0.168 to -0.081 ns
filter         -0.082 to +0.158 ns         -0.278 to -0.068 ns         -0.283 to -0.071 ns
fft            -0.062 to +0.049 ns         -0.253 to -0.154 ns         -0.258 to -0.160 ns
detector       -0.062 to +0.071 ns         -0.268 to -0.132 ns         -0.272 to -0.136 ns
packet         +0.017 to +0.133 ns         -0.165 to -0.020 ns         -0.169 to -0.024 ns
latest sink    3.450 estimated, 3.539 max  3.522 estimated, 3.384 max  3.522 estimated, 3.380 max
=============  ==========================  ==========================  ==========================

With the new trunk every node reads earlier at max RC than on the
estimates, because the estimates take the 2,130 um trunk wire as
single-width met3 where it is routed at double width. The gaps still
differ by up to 0.26 ns between nodes, so the branch that is latest on the
estimates (``clk_fft_buf_2_19``, 3.522 ns) is not the latest at max RC. A
tree stage whose estimated latest sink is within 3.52 ns has, with run
17's smallest gap (0.020 ns), a latest max-RC sink within 3.5 ns, and with
its mean gap (0.158 ns) within 3.37 ns.

Pads stop at 3.44 ns on the estimates (``LEAF_PAD_CEILING``), since a
padded node can arrive later at max RC than estimated where every other
node arrives earlier: in run 23 ``clk_packet_gate_drive_27``, estimated at
3.478 ns, arrived at 3.509 ns, while the 138 other nodes arrived 0.012 to
0.266 ns earlier. On run 23's placement the cap kept 167 pads instead of
209, with the same latest sink (3.521 ns, unpadded) and the earliest
register clock pin at 3.072 ns instead of 3.102 ns (runs, Run 25).
The routed database is checked as well. The route slew repair's extraction
session (``flow/route_slew_extract.tcl``, max-RC rules) also times the
clocks propagated at the slow corner, and while the latest register clock
pin is after 3.48 ns (``ROUTE_CLOCK_TARGET``) it tries every stronger cell
of each buffer's family on that pin's path below the trunk and keeps the
trial that leaves the latest pin earliest, at most four times. The repair
upsizes those cells in the same round as the slew drivers, legalises them
alone, removes the wires of their nets and of the trunk nets and routes
those in the stage's session beside the other nets' wires, as the stage's
antenna rounds do after adding diodes, and the next round extracts again.
The route marker stage that follows judges what such a route leaves.

Four-tap level
--------------

The four-tap level (``honeyguide_rch_taps4``) uses the same trunk and leaf
scripts on a die of 2,713.54 by 1,816.96 um, against 2,596.24 by
1,738.08 um for the three-tap level. Its north row holds D0, D1, D2, F0 and
F1 at y 1,287.77 um, and its south row C0, C1, S0 and H0 at y 52.67 um. D2
belongs to the filter region, which then holds five SRAMs. This section is
the plan for the level's first tree, made before that tree is built.
Positions are computed as ``flow/clock_trunk.tcl`` computes them, from the
floorplan of the four-tap level and its trial placement (global placement),
and delays are run 20's at the slow corner with max RC.

Trunk and tap
~~~~~~~~~~~~~

==================================  =====================  =====================
Figure                              Release 1.4 (run 20)   Four-tap level
==================================  =====================  =====================
Logic band, C0 top to D0 bottom     532.45 to 1,204.97 um  532.45 to 1,287.77 um
Band height                         672.52 um              755.32 um
Band centre line                    y 868.71 um            y 910.11 um
Trunk start at the ``clk_dsp`` pin  15.12, 77.86 um        15.12, 81.26 um
Tap, mean x of the sinks            x 1,304.55 um          x 1,381.71 um
North and east legs of the route    790.85, 1,289.43 um    828.85, 1,366.59 um
Route length                        2,080.28 um            2,195.44 um
Trunk inverters                     2                      2
==================================  =====================  =====================

The tap of the four-tap level is the mean x of 7,202 sinks on the trial
placement. The timing-driven resize leaves it unchanged, and the detailed
placement moves it by 0.03 um (x 1,381.68 um). The route is 4.56 um inside the 2,200 um segment limit, which the tap would reach at
x 1,386.27 um. Release 1.4's tap moved by 0.26 um between its trial
placement (1,304.36 um), its detailed placement (1,304.29 um) and the tree
stage, where the spare flops join the sinks (1,304.55 um).

The cells at the tap take the offsets of the trunk script. The gates take
the offsets in the order the clock net lists them, which is packet, filter,
fft and detector on both levels. Positions are the script's targets in um.
Each cell then goes to the row below, and the detailed placement legalises
it (run 20's gates moved by up to 3.3 um).

=================================  ======================  ======================
Cell                               Release 1.4 (run 20)    Four-tap level
=================================  ======================  ======================
``clk_dsp_trunk_buf_0``            15.12, 77.86            15.12, 81.26
``clk_dsp_trunk_buf_1``, the tap   1,304.55, 868.71        1,381.71, 910.11
``clk_dsp_root_buf``               1,304.55, 856.71        1,381.71, 898.11
packet gate                        1,264.55, 880.71        1,341.71, 922.11
filter gate                        1,344.55, 880.71        1,421.71, 922.11
fft gate                           1,264.55, 844.71        1,341.71, 886.11
detector gate                      1,344.55, 844.71        1,421.71, 886.11
=================================  ======================  ======================

Region reach
~~~~~~~~~~~~

Sinks are counted by region as the trunk report counts them, flops behind a
local gate included. Reach is the Manhattan distance from the tap to a sink
on each level's own trial placement. The 30th farthest sink stands for the
farthest leaf, since a leaf holds up to 30 sinks.

========  ==============  ==============  ===============  ===============  ===============
Region    Flops, SRAM     Flops, SRAM     Farthest sink    Farthest sink    30th farthest
          pins (1.4)      pins (4 taps)   (1.4)            (4 taps)         (1.4, 4 taps)
========  ==============  ==============  ===============  ===============  ===============
root      733, 0          735, 0          921 um           928 um           875, 800 um
filter    1,395, 8        1,661, 10       2,020 um         2,139 um         1,305, 1,309 um
fft       3,651, 6        3,651, 6        1,547 um         1,983 um         1,235, 1,349 um
detector  672, 2          672, 2          1,853 um         1,905 um         1,030, 1,063 um
packet    2,473, 0        2,473, 0        1,026 um         1,076 um         988, 1,035 um
========  ==============  ==============  ===============  ===============  ===============

The farthest filter and detector sinks are the SRAM pins of D0 (``clk1``)
and H0 (``clk0``), which the wider and taller die moves away from the tap.
The fft region grows most. A few ``u_split`` registers lie east of H0, up
to x 2,592 um, while its 30th farthest sink is 115 um farther than in
release 1.4. The filter region gains 266 flops and D2's two clock pins,
about a fifth more sinks. Its tree keeps four bisections above the leaves
unless the leaves pass 128 (88 in run 20).

Budget
~~~~~~

The long wires of the tree out of the tap cost, on run 20's routed tree at
max RC:

======================================  ==========  ===============  ===========
Stage, cell and load                    Instances   Farthest load    ns per mm
======================================  ==========  ===============  ===========
trunk, pin to tap, two ``clkinv_16``    1           2,080 um         0.25
drive, ``clkbuf_16``, first level       24          159 to 1,420 um  0.25
gate drive, ``clkbuf_16``, local gates  33          418 to 2,016 um  0.19
gate drive, ``clkbuf_8``, local gates   27          74 to 552 um     0.75
first level, ``clkinv_16``              24          60 to 529 um     0.47
======================================  ==========  ===============  ===========

Each figure but the trunk's is the slope of a line fitted to the stage's
cell and wire delay against the distance to its farthest load. The trunk's
is taken from run 20's max-RC extraction with the resistance and
capacitance of ``clk_dsp_trunk_0`` (542 ohm, 0.340 pF) scaled to
2,195.44 um. That extraction reads 0.911 ns at the gates' clock pins
against 0.882 ns, and 3.411 ns at the latest sink against 3.380 ns.

The latest sink of run 20 is a packet flop behind a local gate, and its
stages at max RC become:

=============  ================  ==========  ==========  ========================================
Stage          Cell              Run 20 ns   Plan ns     Change
=============  ================  ==========  ==========  ========================================
port           ``buf_4`` (SDC)   0.155       0.155       none
trunk 0        ``clkinv_16``     0.464       0.484       route 2,195 against 2,080 um
trunk 1, tap   ``clkinv_16``     0.263       0.272       slower edge at its input
gate           ``sdlclkp_4``     0.504       0.506       slower edge at the tap
gate root      ``clkbuf_16``     0.489       0.489       none
gate drive     ``clkbuf_8``      0.673       0.682       packet reach 47 um longer
local gate     ``sdlclkp_4``     0.493       0.493       none
gate leaf      ``clkbuf_16``     0.339       0.339       none
latest sink                      3.380       3.420
=============  ================  ==========  ==========  ========================================

Each stage is the cell's delay and the wire after it. The two trunk stages
together add 0.029 ns in the scaled extraction, and they are split by the
square of the length for the wire (0.129 to 0.144 ns) and 0.005 ns for the
first inverter's cell.

By region, the latest sink is run 20's with the longer trunk, plus the
region's added reach at the slope of its long wires (0.25 ns per mm for
the ungated root and fft trees, 0.19 ns per mm for the gated regions'
drives). The lower figure takes the growth of the 30th farthest sink, and
the upper that of the farthest:

========  =========  ====================  =====================
Region    Run 20 ns  With the trunk ns     With the reach ns
========  =========  ====================  =====================
root      3.349      3.380                 3.380 to 3.382
filter    3.356      3.386                 3.387 to 3.409
fft       3.302      3.332                 3.361 to 3.441
detector  3.279      3.310                 3.316 to 3.320
packet    3.380      3.411                 3.420 to 3.421
========  =========  ====================  =====================

The expected insertion delay of the four-tap level is 3.42 ns at the slow
corner with max RC, and 3.44 ns if the fft region's far registers set its
longest drive wire. The earliest sink is expected at 2.99 ns, as in run 20
with the longer trunk, so the skew is expected at about 0.43 ns and at
most 0.45 ns. The gates keep their offsets from the tap, so their arrival
spread stays near run 20's 0.001 ns.

The tree is still built to 3.4 ns at max RC. The expected 3.42 ns lies
0.02 ns over it, and 0.08 ns inside the target. The margin covers the
spread between routings and placements, which the larger die does not
reduce, and the figures above are projections from run 20 rather than
measurements of this tree. The tree stage's estimated latest sink will also
rise, from run 20's 3.522 ns to about 3.58 ns, above the 3.52 ns that
keeps the max-RC sink within 3.5 ns at the smallest gap measured (Budget at
max RC). At run 20's mean gap of 0.162 ns it still gives about 3.42 ns.

Risks
~~~~~

* The route is 4.56 um inside the 2,200 um limit. If the tap moves east
  of x 1,386.27 um, the trunk gets four inverters in segments of about
  733 um. On run 20's tree, with the clock wire set to the trunk net's
  max-RC resistance and capacitance per um, four inverters at 2,200 um
  delay the tap by 0.151 ns and the latest sink by 0.131 ns against two.
  The latest sink would then be about 3.55 ns, over the target.
* The fft registers east of H0 can make an fft branch the latest, up to
  3.44 ns. The balance then pads the other regions towards it on the
  estimates, and a node with a small gap (packet, down to 0.024 ns in
  run 20) can read later at max RC than this plan shows.
* The wider band (755 against 673 um) and the five-macro north row carry
  the filter's far SRAM pins 119 um farther. Their gate drive is a
  ``clkbuf_16`` at 0.19 ns per mm, which keeps the filter under the packet
  figure.

The tree stage's log (tap, route length and inverter count, and the latest
sink of the balance) and the trunk report of the first routed build at the
slow corner with max RC confirm or correct this plan.

Four-tap tree
~~~~~~~~~~~~~

The first tree (run 21) did not confirm the plan. Its balance ended at
3.698 ns on the estimates, since the fft region reaches from S0 and H0 in
the south row to F0 and F1 in the north row: its longest drive net spans
1,185 um and one first-level inverter drove 0.400 pF to four nodes up to
550 um apart, and every stage below the tap came 0.01 to 0.05 ns slower
than in run 20 (design review, TR-8). The four-tap level's leaf trees
therefore differ from the three-tap level's in three ways, set by
``LEAF_TREE_PLAN`` in ``flow/taps4.mk``:

* A first-level drive, and a local gates' drive beyond ``gate_far``, is an
  inverter pair, a ``clkinv_2`` and a ``clkinv_16`` beside the gate, in
  place of one ``clkbuf_16``. The pair reaches a far node about 0.02 ns
  sooner, and its 5 fF input against 7.5 fF takes 0.06 ns off the fft
  gate with its eight drives.
* The first level is regrouped by the same k-means as the second, each
  first-level node taking at most one second-level node more than the
  fullest after the bisection.
* First- and second-level nodes stand at the corner of their loads'
  bounding box nearest their driver, not at its centre, so that the
  driver's net is shorter by the distance moved while the node's own net
  still spans the box.

On run 21's placement, at the slow corner on placement estimates:

=========================================  ======  =====  =====  ======  =====  ========  ======
Tree                                       Latest  Skew   root   filter  fft    detector  packet
=========================================  ======  =====  =====  ======  =====  ========  ======
run 21 as built                            3.703   0.552  3.690  3.684   3.703  3.675     3.683
pairs, first level regrouped and moved     3.532   0.485  3.530  3.532   3.514  3.481     3.515
and the second level moved                 3.468   0.421  3.432  3.468   3.451  3.436     3.449
=========================================  ======  =====  =====  ======  =====  ========  ======

Before the balance the latest sink is then the filter region's far SRAM
gate drive (3.467 ns) rather than the fft region's (3.452 ns). The
balance needs 163 pads against 308, and the pairs add 64 cells. Clock pin
slew at the typical corner stays at 137.7 ps at most. Without the setting
the three-tap level's tree stage writes release 1.4's database byte for
byte. The release build's trunk report at max RC is the measure of this
tree (runs, Run 22).

Current density
---------------

The current in every net of the clk_dsp tree, from the port through the
trunk and the clock gates to the clock pins, is compared with the current
density limits of the kit's technology LEF (``make clock-current``, part of
the project's own checks of each level). Each segment and via is taken to
carry the whole net's charge C·V per edge, which overstates the current
beyond the driver's stub. C is the wire capacitance of the max-RC
extraction plus the load pins, and V is 1.95 V at the fast corner. The
average current is C·V·f. The rms current counts both edges as triangular
pulses as long as the driver's whole edge T, so
I\ :sub:`rms` = C·V·sqrt(8f / 3T). The Liberty gives the driver's
transition between its slew thresholds (20% and 80%), so T is that
transition divided by 0.6, the share of a linear edge that the thresholds
span. A copy of the database whose tree wires on met1 and met2 are a
quarter as wide must fail, with ``clk_dsp_trunk_0`` over the rms limit
(``make clock-current-bad``).

Only met1 and met2 bind. Their rms limit is 6.1 mA/um, so a segment of the
default 0.14 um width carries at most 0.854 mA, while met3 and met4 allow
14.9 mA/um. The router tapers every wire with a non-default rule to the
default width within three pitches of a pin, so a driver's stub is 0.14 um
wide whatever the rule, and a wider rule helps only along the net.

The tree rule of the nets above the leaves doubles met2 (0.28 um), where
a drive to a local gate copy, which the router takes for a leaf net, can
run far from its driver: in run 23, with no wide rule, 514 um of
``clk_filter_gate_drive_1_clk`` lay on 0.14 um met2 from the driver, whose
pin then saw a 0.076 ns edge behind the wire's resistance and 1.042 of the
rms limit (0.149 ns on ``clk_filter_gate_drive_13_clk``, a net of the same
capacitance routed on met3 and met4). A 0.28 um wire fits met2's 0.46 um
pitch with 0.25 um to a default wire on the next track. Met1 keeps the
default width: on its 0.34 um pitch a 0.28 um wire leaves 0.13 um to the
next track's wire, and on the track beside a row's 0.48 um rail 0.13 um to
the rail, both under the 0.14 um spacing. ``clk_dsp_trunk_0`` (2,216 um of
double-width met3 and met4, 0.404 pF) read 0.805 of the rms limit in run
23; its driver stub is a 1.36 um met2 segment.
On run 29's routed database, with this rule, the worst ratio is 0.826 of
the rms limit, on a met1 segment of ``clk_filter_gate_drive_3_clk``.

The four-tap level's first trunk net is about 5% longer, so its trunk
rule also doubles the width of met1 and met2 (``TRUNK_WIDE_LOW_LAYERS`` in
``flow/taps4.mk``), which the taper leaves out at the stubs. Its met1
stubs meet the same spacing to the rails as the tree's wires would; no
four-tap build has reached the sign-off to show them.

Splitting the first trunk net was tried on run 23's placement (runs, Run 25): four trunk
inverters at most 1,100 um apart raised the latest sink of the balance
from 3.526 to 3.676 ns on placement estimates, so the trunk keeps two.
A weaker first inverter (``clkinv_8``) gives a slower edge and 0.795 of
the uncorrected limit, but delays the tap by 0.197 ns at the slow corner
(run 25, an OpenSTA trial on run 23's routed database).

Targets
-------

The targets are the specification's (Honeyguide-RCH specification, Clock
trunk, and Run control and regions for the gate count). They are judged at
the slow corner.

=================================================  ===============
Figure                                             Target
=================================================  ===============
Insertion delay to every flip-flop and SRAM pin    at most 3.5 ns
Skew over all of ``clk_dsp``                       at most 0.6 ns
Spread of the four gate clock-pin arrivals         at most 0.3 ns
Share of ``clk_dsp`` flip-flops behind a gate      at least 85%
Clock gates on ``clk_dsp``                         at most 4
Cells between an enable flip-flop and its gate     at most 4
Enable setup at each gate, against its own CLK     no negative slack
=================================================  ===============

The insertion delay was planned as 1.4 ns for the pin and trunk, 0.45 ns
for the gate and 1.6 ns for the leaf tree, and is measured in the stage
budget above.

Run 6 was the first routed database of this construction. Its trunk
report on the flow's extracted parasitics meets every target:

=================================================  ========  ========  ========
Figure (run 6, ``make trunk-report``)              slow      typical   fast
=================================================  ========  ========  ========
Insertion delay, latest sink                       3.317 ns  1.934 ns  1.360 ns
Skew over all of ``clk_dsp``                       0.442 ns  0.291 ns  0.215 ns
Spread of the gate clock-pin arrivals              0.002 ns  0.002 ns  0.002 ns
Flip-flops behind a gate                           91.8%     91.8%     91.8%
Enable setup slack at the gates                    8.211 ns  9.857 ns  10.498 ns
=================================================  ========  ========  ========

The sign-off of run 6 read a mean arrival of 3.059 ns at the ``clk_dsp``
registers and 0.202 ns of port-register skew at the slow corner. The
extracted insertion came out 6% under the 3.529 ns that the tree trial
estimated on run 5's placement. The last trunk inverter drives the four
gate clock pins at 158 ps of slew at the typical corner, which the
sign-off's clock-slew check, made on register clock pins, does not count.

Trunk report
------------

``make trunk-report`` runs ``scripts/trunk_report.tcl`` in one OpenROAD
session for each corner and joins the three reports in
``build/flow/trunk_report.txt``, which it also prints. ``make signoff`` runs
it on the flow's database, ``make eco-checks`` on the ECO's and ``make
handoff`` on the database of the views, each with the synthesized netlist of
its own build. The make variables below select the input.

======================  ====================================  ==============================================
Variable                Default                               Meaning
======================  ====================================  ==============================================
``TRUNK_ODB``           ``6_final.odb`` of the results        database to report
``TRUNK_NETLIST``       none, the caller must name it         synthesized netlist, for the count of local
                                                              gates
``TRUNK_PARASITICS``    ``extracted``                         ``extracted`` reads SPEF, ``estimate`` runs
                                                              ``estimate_parasitics -placement``
``SPEF_SLOW``           ``honeyguide_rch.max.spef`` of the    SPEF of the slow corner
                        views of ``FINAL_ODB``
``SPEF_TYPICAL``        ``honeyguide_rch.nom.spef``           SPEF of the typical corner
``SPEF_FAST``           ``honeyguide_rch.min.spef``           SPEF of the fast corner
======================  ====================================  ==============================================

==========  ======================================  =========  ===========================
Corner      Standard-cell Liberty                   RC corner  Use
==========  ======================================  =========  ===========================
slow        ``sky130_fd_sc_hd__ss_100C_1v60``       max        targets judged
typical     ``sky130_fd_sc_hd__tt_025C_1v80``       nominal    information
fast        ``sky130_fd_sc_hd__ff_n40C_1v95``       min        information
==========  ======================================  =========  ===========================

Each cell corner is read with the extraction of the RC corner that the
sign-off times it with. The default SPEF files are those of the hand-off
(Honeyguide-RCH hand-off), extracted by OpenRCX with the kit's calibre rules
of each RC corner, and the target builds them when they are missing. The
flow's own ``6_final.spef`` is extracted with the platform's single RC set,
which is none of the three, and gives no verdict: on run 16 it read 3.379 ns
of insertion where the max-RC extraction read 3.539 ns. The SRAM has a
typical Liberty view only, so the flow's run-time copy of it is read at
every corner. With ``TRUNK_PARASITICS=estimate`` every corner's header says
"placement estimate, not extracted", and the platform's layer RC values are
used.

A corner's report ends with its verdict line, ``trunk_report: corner
<corner> verdict PASS`` or ``FAIL``, followed by the count of missed
targets; the typical and fast corners mark theirs as information. A report
without that line is incomplete, whatever else it printed.

Each session reads the database and the corner's Liberty files, counts the
``sdlclkp_4`` cells of the synthesized netlist, sets
``::clock_tree_built`` so that ``constraints/func.sdc`` propagates the
clocks, and then reads the parasitics. The SPEF is read after the SDC
because the SDC sets the output loads. Every driver of a ``clk_dsp`` net
must be fully annotated by the SPEF, otherwise the run stops. The report lists
how many other nets are left unannotated.

Measurement
~~~~~~~~~~~

Sinks are found by tracing the netlist from the ``clk_dsp`` port through
buffers, inverters and clock gates. A sink is a register clock pin (as the
timing graph marks it) or a clock pin of a macro. A buffer or inverter
whose output is unconnected is a dummy load of the tree builder, and a cell
without outputs is an antenna diode. Both are counted apart. Any other load on a clock net stops the run, because the
figures would then leave out part of the network. A sink belongs to the
region of the last gate it passed, and to the root if it passed none.

Every arrival is the late rising arrival of the timing graph, measured from
the clock source with the SDC's derates. Early arrivals are not used, so a
skew is the spread of late arrivals, without the early/late derate spread
between its two ends.

=================================  =========================================================
Figure                             How it is taken
=================================  =========================================================
Gate clock-pin arrival             arrival at the gate's CLK; for the root, at the input of
                                   the buffer on the tap net whose tree has no gate
                                   (``clk_dsp_root_buf``), the latest if there are several
Region insertion, min and max      lowest and highest arrival over the region's sinks
Region skew                        max less min over the region's sinks
``clk_dsp`` insertion and skew     the same over every ``clk_dsp`` sink, SRAM pins included
Gate arrival spread                highest less lowest gate CLK arrival
Share behind a gate                flip-flops in the four gated regions over all ``clk_dsp``
                                   flip-flops; SRAM pins are not counted
Clock gates                        ``*dlclkp*`` cells met while tracing ``clk_dsp``
Enable setup and hold              worst slack of the paths to each gate's GATE pin in the
                                   functional mode, against that gate's own CLK arrival;
                                   the setup is judged, the hold printed
Enable cells                       cells in the fan-in of each gate's GATE pin, back to the
                                   registers or ports, listed by master; at most four, and
                                   no port among the sources
Trunk stages                       arrival at the output of each buffer from the port to the
                                   first net with more than one load, diodes aside
Gate position                      centre of each gate, and its Manhattan distance from the
                                   centre of the buffer that drives the tap
=================================  =========================================================

``report_clock_skew`` is not used. In this OpenROAD build it stops with a
Tcl error when given ``-clock``, and without it reports the worst setup
skew of a path, which on ``clk_dsp`` pairs an enable flip-flop with its
gate's CLK pin, not the spread of the sinks. ``report_clock_latency`` gives the same
maximum insertion as the report, and its minimum is the early arrival.

Exit status
~~~~~~~~~~~

A session exits with 1 when a target is missed at the slow corner and with
2 when it cannot measure: a missing file or variable (the synthesized
netlist included), a SPEF that cannot be read or leaves a clock net
unannotated, an unparsed annotation line, an unknown clock load, or a pin
without an arrival. The make target fails when any session exits non-zero or
leaves no verdict line in its report. The hand-off's trunk view keeps the
report whatever its verdicts, but ``make handoff`` fails when a corner has no
verdict line.

Bad inputs
~~~~~~~~~~

``make trunk-report-bad`` builds four faulty copies of ``TRUNK_ODB`` with
``scripts/trunk_bad.tcl`` and requires each to fail its own line at the
slow corner with exit 1. The copies are timed on placement estimates,
because their changed nets have no extracted parasitics. A SPEF with a
single net must then be refused with exit 2. In ``make handoff``,
``view-trunk-bad`` builds the trunk view with the synthesized netlist
missing: the view must not be written, and the target must fail on the slow
corner's missing verdict.

=========  ===================================================  ==========================
Fault      Change                                               Line that must fail
=========  ===================================================  ==========================
delay      four ``clkbuf_1`` between the tap and the packet     gate arrival spread
           gate's CLK
bypass     the packet leaf tree moved from GCLK onto the tap    flops behind a gate
gate       a fifth ``sdlclkp_4`` between the root buffer and    clock gates on ``clk_dsp``
           the root tree
local      the compressor's first local gate moved from the     local gates off their region
           packet tree onto the tap
=========  ===================================================  ==========================

A packet gate moved to the northeast corner of the core was tried as a
fault first, on the first trunk (400 um stages). Under placement estimates every gate's CLK arrival rose by
about 0.4 ns, because the tap net grew longer, and the moved gate's by only
0.08 ns more, because the estimated met3 wire is fast. The copy failed the
insertion and skew lines but not the gate spread.

Limits of the report
--------------------

* Only the functional mode is reported. The shift mode, where the gates are
  open, is not.
* Clock slew and the enable timing at the gates are left to the sign-off's
  timing checks. Crosstalk and duty cycle are not measured.
* Under placement estimates a gate's clock-pin arrival barely depends on
  its distance from the tap, so the gate spread can pass with the gates
  far from the tap. The gate positions are printed for that reason.
* The enable cells are judged against four cells, although the specification
  allows no logic after an enable flip-flop (the report shows the count).
* The enable timing is taken in the functional mode. In the shift mode the
  gates are held open by ``scan_en`` on SCE, and the sign-off's shift-mode
  timing covers those paths.
* ``hclk`` and ``clk_xport`` have no targets and are reported for
  information.
* The SRAM delays come from the typical view at every corner.
* A SPEF written with local name scope is ambiguous where a net has the
  name of an instance: an internal node such as ``clk_dsp_trunk_1:0`` reads
  as a pin of an instance ``clk_dsp_trunk_1``. The first trunk named its
  buffers after their nets, and OpenSTA then left every trunk net
  unannotated. The current names differ, and the report stops on any SPEF
  that leaves a clock net unannotated.
