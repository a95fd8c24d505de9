Run 14: release 1.3
===================

Release 1.3 is a new implementation of release 1.2 with local clock gates
in the RTL, chosen from the workload's activity on release 1.2's build, and
with release 1.2's abstract and spare cells. It was built by one ``make signoff
SIGNOFF_ARGS=--record`` from a clean clone of commit ec38f23 with an empty
home and build folder, on eight threads. Power fell from 119.90 to
113.53 mW and meets its goal, but the sign-off printed::

    SIGNOFF FAIL honeyguide_rch (not signed off): 27 passed; failed: clocks; not applicable: lock, frozen, rebuilt, levels, faults, record

because 1,498 flop clock pins behind the local gates are over the 150 ps
clock slew target at the typical corner. Release 1.3 is therefore not
signed off.

Measurement on release 1.2's build
----------------------------------

``scripts/register_activity.py`` read run 13's final netlist, its
sign-off activity annotation (the workload run on the final netlist) and
its per-instance power. Its whole output is in
``runs/run14_activity_release12.txt`` (generated). A register's clocked
share is the share of ``clk_dsp`` cycles in which its clock pin rises,
its change share the share in which its output changes, and its held-edge
power the clock-edge energy of its cell kind (median of the flops of that
kind whose output never moved: 39.8 fJ for ``sdfxtp_1``, 47.2 fJ for
``sdfrtp_1``, 49.3 fJ for ``sedfxtp_1``) times the cycles in which it is
clocked and holds.

==================  =====  =======  ========  ===========  ============
Unit                Flops  Clocked  Changing  Internal mW  Held-edge mW
==================  =====  =======  ========  ===========  ============
u_fft                2778  0.374    0.158     4.367        1.984
u_regs                505  1.000    0.001     1.960        1.952
u_compressor         1285  0.375    0.019     2.103        1.837
u_framer             1147  0.375    0.005     1.866        1.714
u_filterbank         1170  0.524    0.150     2.506        1.486
u_detector            672  0.403    0.105     1.101        0.704
u_split               873  0.374    0.148     1.366        0.656
u_sequencer           156  1.000    0.005     0.618        0.614
u_blanker             225  0.524    0.138     0.462        0.292
u_bridge               63  1.000    0.010     0.254        0.251
others                 50                     0.098        0.058
total                8924                     16.701       11.548
==================  =====  =======  ========  ===========  ============

The banks that hold in most of their clocked cycles, with the condition
that loads them (the DE pin of an ``sedfxtp`` flop, or none where synthesis
folded the hold into the data):

==============================  ====  ======  =====  ===========  ========  ====================================
Bank                            Bits  Region  Load   Enable duty  Held mW   Loaded by
==============================  ====  ======  =====  ===========  ========  ====================================
u_framer fifo_words             1088  packet  DE     0.007        1.636     FIFO write to the entry
u_regs notch_mask                128  root    none                0.495     host write to NOTCH
u_regs channel_first, _last      224  root    none                0.866     host write to CHANNEL
u_regs channel_enable             16  root    none                0.062     host write to CHANNEL
u_regs counters                   32  root    none                0.124     dropped or truncated event
u_regs blank, detect fields       40  root    none                0.139     host write to BLANK or DETECT
u_compressor buffer_re, _im      512  packet  DE     0.023        0.754     bin valid at its position
u_compressor record_mantissa     256  packet  DE     0.022        0.377     record push
u_compressor map_first, _last    224  packet  DE     0.003        0.340     first bin of a frame
u_compressor queue_q              80  packet  DE     0.012        0.121     queue push
u_sequencer info_q                80  root    DE     0.001        0.323     frame end
u_sequencer frame, end number     32  root    none                0.124     pop, start or frame end
u_detector flags                 128  detect  none                0.200     average stage, one word at a time
u_bridge access address, data     48  root    DE     0.027        0.195     request taken
SRAM read captures (C0 to D1)    160  filter  DE     0.362        0.262     read issued at the last edge
==============================  ====  ======  =====  ===========  ========  ====================================

The register kinds (internal power of all ``clk_dsp`` registers, 16.7 mW):

=========  =====  =====  =====  ===========
Kind       Flops  Reset  Drive  Internal mW
=========  =====  =====  =====  ===========
sdfxtp_1    4588  no     1      7.610
sedfxtp_1   2567  no     1      4.582
sdfrtp_1     894  yes    1      2.589
sdfxtp_2     363  no     2      0.619
sdfxtp_4     216  no     4      0.399
sedfxtp_4     91  no     4      0.318
sedfxtp_2     91  no     2      0.245
sdfrtp_4      62  yes    4      0.167
sdfrtp_2      34  yes    2      0.112
sdfstp_4      13  yes    4      0.042
sdfstp_1       5  yes    1      0.017
=========  =====  =====  =====  ===========

Every register is a scan flop. Of the 870 above drive 1, 131 drive 9 pins or
more and were sized for the load by the placement repair; the 739 with up
to 8 loads were sized by the timing repair or for a long wire. Their 1.9 mW
of internal power was left to the flow. No reset was taken out: the 1,008
reset flops are the ones the specification's reset state needs.

SRAM ports, as shares of all ``clk_dsp`` cycles of the workload:

=====  =======  ======================  ==========  ========================================================
SRAM   Clocked  Selected, port 0 and 1  Liberty mW  Use of the accesses
=====  =======  ======================  ==========  ========================================================
D0     0.524    0.362, 0.362            1.647       every access used (write pair m, read pair m+1)
D1     0.524    0.362, 0.362            1.647       the same
C0     0.524    0.372, 0.362            1.647       every read used by the taps; host accesses while stopped
C1     0.524    0.372, 0.362            1.647       the same
F0     0.374    1.000, 1.000            1.177       selected in every cycle the fft region runs
F1     0.374    1.000, 1.000            1.177       the same
S0     0.374    0.362, 0.362            1.177       every access used
H0     0.403    0.352, 0.352            1.266       every access used
=====  =======  ======================  ==========  ========================================================

The macro's Liberty view charges 9.59 on each edge of ``clk0`` and
``clk1``, selected or not (its four and two ``when`` conditions carry the
same value), so an access that is dropped while the clock runs gains
nothing. The four filterbank SRAMs are clocked in 52% of the cycles and
selected in 36%. F0 and F1 are selected whenever clocked; whether their
reads are used in every such cycle was not measured.

46 root leaf buffers (755 sinks, 1.44 mW) drive only flops that hold in
more than half of all cycles, those of u_regs, u_sequencer and u_bridge.

The plan derived from these tables, with the expected gain of each step,
is in Honeyguide-RCH power (Plan for release 1.3): 6.30 mW expected in
all against the 2.4 mW that release 1.2 missed.

The RTL
-------

88 local gates (``clock_gate``) were added in u_regs, u_bridge, u_sequencer,
u_detector, u_compressor and ``sram_256x32`` (D0, D1, C0, C1), each with its
bank's old load condition as enable and without the hold multiplexer
(Honeyguide-RCH specification, Local clock gates). On the merged RTL:

==========================================  ==============================================================
Check                                       Result
==========================================  ==============================================================
bench (sign-off, ``--only bench``)          17 of 17
coverage                                    3 of 3 items; lines and branches 99.7% by the design's bench
mutants                                     2 of 2 items in 214 s; survivors at ``sram_256x32.sv:105``
                                            (F0 read capture stuck at 1, proved equal by ``make
                                            prove-mutants``), ``clock_regions.sv:29`` and
                                            ``honeyguide_rch.sv:227`` (``framer_busy`` stuck at 0,
                                            proved equal), as in release 1.2
``make equivalence-outputs``                18 of 18 runs equal against release 1.2's RTL, 87,591 output
                                            changes compared; the bad copy fails all 18
``make prove-mutants``                      six proofs as expected
``make blank-latency``, ``bridge-monitor``  passed, and their bad copies failed
==========================================  ==============================================================

The framer's FIFO entries were gated too at first, one gate per entry
(32 gates of 34 flops), and taken out again after the tree trials below.

The clock tree
--------------

Tree-stage trials, each on a placement of its own RTL, judged on placement
estimates at the slow corner:

========  =====================  ==============================================================  ===============
Trial     Gated banks            Local gates                                                     Latest sink
========  =====================  ==============================================================  ===============
run 13    none                   none                                                            3.430 ns
1         FIFO entries only      a leaf each, on a second-level node                             3.749 ns
2         FIFO entries only      a leaf each, a copy for each cluster of 16 flops in 100 um      4.199 ns
3         all, FIFO included     on the first-level drive nets, a ``clkbuf_16`` after the gate   3.793 ns
4         all but the FIFO       on drives of their own at the regional gate                     3.664 ns
5         all but the FIFO       the same, behind one ``gate_root`` buffer, groups of 12/600 um  3.450 ns
6         all but the FIFO       the same, groups of 8 within 300 um (the flow of this run)      3.450 ns
========  =====================  ==============================================================  ===============

The trunk report of trial 6 on its estimates read 3.450 ns of insertion and
0.418 ns of skew (trial 5: 0.492 ns), the flops behind a gate at 91.8%, 243
local gates and copies (154 on packet, 55 on root, 19 on filter, 15 on
detector) over 2,049 flops, and their worst enable setup slack at 3.428 ns
against their own clock. In trial 1 the FIFO entries' flops lay up to
729 um apart, and in trial 4 the filter gate carried 17 drives (0.095 pF
against 0.040 pF in run 13), which made every filter branch 0.37 ns
later. Honeyguide-RCH clock distribution (Local gates) gives the
structure.

Clock tree nets on met1 and met2
--------------------------------

``scripts/clock_net_layers.tcl`` sums the metal of each ``clk_dsp`` tree
net above the leaves. On run 13's databases it read:

==========================  ===================  ===========  ===================  ===============
Run 13 database             Nets with met1/met2  met1 + met2  Nets with diodes     their met1/met2
==========================  ===================  ===========  ===================  ===============
5_1_grt.odb, guides         23                   2,270 um     18                   628 um
6_final.odb, wires          301 (pin access)     5,216 um     18 (39 diodes)       899 um
==========================  ===================  ===========  ===================  ===============

The met1 and met2 are put there by the global router's own layer
assignment, already in the first route and before any diode: where met3
and met4 have no free track on an edge, the edge drops to the nearest lower
layer and the net's lowest layer is lowered for the rest of its edges. On a
copy of run 13's tree database the first route gave 21 nets and 1,939 um of
met1 and met2, with or without ``set_routing_layers -clock met3-met4``
applied again before it. With the overflow iterations off, no clock net
had met1 or met2, at 4,595 overflows. The antenna repair's reroutes of
diode nets repeat the same behaviour: it is not tied to the diodes, and the
incremental routes keep the layer range. ``clk_filter_drive_2_clk``, for
one, ran on met1 along the row above C1, where every met3 and met4 track
of 15 gcells was taken.

Nets with a non-default rule are assigned first, so the flow now gives
every tree net above the leaves a rule of the default width and spacing
before global routing (``flow/pre_global_route.tcl``); the trunk keeps its
own wider rule. On trial 5's tree the first global-route session left 7
such nets with met1 or met2 guides (1,194 um of 85,960 um), against run 13's
23 (2,270 um).

After this run's repair rounds the guides of ``5_1_grt.odb`` held 2,870 um
of met1 and met2 on 14 nets (93,440 um of tree net guides in all, against
60,789 um in run 13), 869 um of it on the trunk's tap net
``clk_dsp_trunk_1``, whose wider rule found no room among the gate drives
now placed at the tap. On the routed database every one of the 445 nets
above the leaves has some met1 or met2 at its pins, 8,771 um in all
(5,216 um on run 13's 301 nets), and the 47 that carry diodes hold
1,481 um (run 13: 18 nets, 899 um). The rule has therefore not fixed the
cause; the full met3 and met4 rows along the SRAMs and around the tap
remain.

``scripts/clock_nodes.tcl`` on each build's tree database (placement
estimates) and on its routed database with the flow's extraction, at the
slow corner, for every second-level node and local-gate drive:

=======================  =====  ===============  =====================  =====================
Build                    Nodes  Gap mean (ns)    Gap range (ns)         Node with least gap
=======================  =====  ===============  =====================  =====================
run 13 (release 1.2)     96     0.286            0.132 to 0.421         ``clk_filter_buf_2_8``
run 14 (release 1.3)     140    0.155            0.012 to 0.288         ``clk_filter_buf_2_12``
=======================  =====  ===============  =====================  =====================

The gap is the estimate less the extracted arrival of the node's latest
sink. Its spread across the nodes (0.276 ns) is about release 1.2's
(0.289 ns), so the balance still works on estimates that differ by up to
0.28 ns between branches; the extracted skew held at 0.472 ns.

The run
-------

The flow took from 05:15 to 07:58, beside a second clean clone for the GDS
repeat until 07:32, when that clone was stopped to leave the cores to
this one: the route slew repair needed two rounds here, each a whole
detailed route (one driver upsized in each, worst data slew 0.7474 ns and
then 0.7162 ns, against 0.7125 ns), and the session could not wait for
both clones. The GDS repeat was therefore not run for release 1.3.
``make handoff`` ran on the same build beside the sign-off and passed its
four checks. ``signoff run --release`` was not run: it would fail on the
same clock item, and the session had no time left for it.

==========================  ==============================================================
Check                       Result
==========================  ==============================================================
sign-off                    27 passed; failed: clocks (slew at the typical corner, func and
                            shift: 308.3 ps at most 150, 1,498 of 9,245 pins over)
goals                       passed: power 113.53 mW (at most 117.5), cell area
                            646,122 um2 (at most 680,000)
slack                       48 of 48; setup +1.344 ns, hold +0.047 ns
bench, gatesim, equiv       17 of 17, 24 of 24, 6 of 6
mutants, coverage           27 of 30 and 20 of 20; 99.7% lines and branches
routing, drc, lvs, antenna  clean; LVS 10 of 10
ir                          0.024%
trunk report (own)          slow corner PASS: insertion 3.355 ns, skew 0.472 ns, gate pins
                            within 0.004 ns, 91.8% behind a gate, 243 local gates and
                            copies with 3.397 ns of enable setup
trunk-report-bad            the four faulty copies, the local gate off its region among
                            them, and the one-net SPEF failed as they must
scan shift, xcheck          8 chains, 9,119 flops shift; no X or Z on a control output
floorplan check             passed, 693 spare cells in 63 clusters by region; the copy
                            without spares failed
lef-unchanged               equal to release 1.2's LEF but for 64 antenna lines
==========================  ==============================================================

Every pin over the clock slew target is behind a local gate. A gate copy
drives up to 24 flops within 200 um, the sizes of a ``clkbuf_16`` leaf,
but an ``sdlclkp_4`` drives like a ``clkbuf_4`` (0.33 pF at most), and the
trials judged insertion and skew only: the slew at the typical corner was
not looked at before the run. The row stands in ``signoff/pending``.

Power, by group (``scripts/power_area_breakdown.py``):

================================  ===========  ===========
Group                             Run 13 mW    Run 14 mW
================================  ===========  ===========
registers                         19.074       14.635
SRAM (Liberty)                    11.631        9.612
clk_dsp tree buffers               7.907        8.116
clk_dsp clock gates                0.041        0.456
clk_dsp flop clock pins            2.107        1.491
combinational logic                7.074        7.075
buffers and inverters, not clock   7.412        7.444
trunk, hclk, clk_xport, SRAM pin  0.649        0.701
SRAM fixed macro_mw               64.000       64.000
total                             119.895      113.531
================================  ===========  ===========

By unit (Liberty power without the fixed SRAM figure): u_regs 2.008 to
0.306 mW, u_compressor 2.887 to 1.082 mW, u_sequencer 0.624 to 0.176 mW,
u_detector 3.835 to 3.647 mW, u_filterbank 12.649 to 10.348 mW (its SRAMs
11.631 to 9.612 mW in all), the clock networks 8.504 to 9.181 mW. The
6.37 mW saved is about the plan's 6.30 mW. Cell area fell from 657,232 to
646,122 um2, since the gated banks lost their hold multiplexers.

The activity tables of this build are in ``runs/run14_activity_release13.txt``
(generated). The layout picture is ``runs/images/run14_spare_clusters.png``
(``make spare-picture``).

Tried and failed
----------------

- The FIFO entries' gates (trial 1 and 3 above): the entries' flops lie in
  the storage's bit order, so the gates set the latest sink.
- Local gates as leaves, with and without copies (trials 1 to 3), and on
  drives of their own straight from the regional gate (trial 4).
- The default-width rule on the tree nets above the leaves, for their
  met1 and met2: fewer nets at global route, not less metal after routing.
- Clock slew at the typical corner was not judged in the tree trials, and
  the sign-off failed on it.

