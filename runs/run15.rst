Run 15: release 1.3, second build
==================================

Run 15 is the second build of release 1.3, after run 14's sign-off failed
on the clock slew at the typical corner behind the local gates (runs,
Run 14). It was one ``make signoff SIGNOFF_ARGS=--record`` from a clean
clone of commit 4da1d79 with an empty home and build folder, on eight
threads, from 09:12 to 10:55, beside a second clean clone that ran ``make
flow`` at the same commit for the GDS repeat (09:12 to 10:32). It passed
the clock slew target and every other clock, timing, power and area
figure, and failed on three router markers at SRAM pins:

    SIGNOFF FAIL honeyguide_rch (not signed off): 26 passed; failed: routing, drc; not applicable: lock, frozen, rebuilt, levels, faults, record

It is not a release. Run 16 is the next build.

The change
----------

In run 14 each copy of a local gate drove its cluster of up to 24 flops
within 200 um itself, and an ``sdlclkp_4`` drives like a ``clkbuf_4``.
From commit 4da1d79 each copy drives a leaf buffer beside it
(``<net>_gate_leaf_<n>``, a ``clkbuf_16`` that the leaf sizing takes down
to a ``clkbuf_8`` where the slew allows), and the buffer drives a cluster
of at most 30 flops within 200 um, as any leaf; the port gate of an SRAM
wrapper drives its one clock pin itself. The balance and
``scripts/clock_nodes.tcl`` look through the gates' leaf buffers to the
flops. The route slew repair may take four rounds instead of two (run 14
took both of its two).

Trials of the tree stage on run 14's placement (``make cts`` on a copy of
its ``3_place.odb``), judged with the trunk report on placement estimates
at the slow corner and with the flop clock pins' slew at the typical
corner on the same estimates (OpenSTA, 150 ps):

=======================================  ===========  =====  ===========================
Gate copies                              Latest sink  Skew   Clock pins over 150 ps (tt)
=======================================  ===========  =====  ===========================
drive their flops (run 14)               3.450 ns     0.418  1,524 (306.6 ps at worst)
a leaf buffer after every copy           3.513 ns     0.360  0 (145.1 ps at worst)
a leaf buffer unless one sink            3.450 ns     0.567  0 (145.1 ps at worst)
a leaf buffer unless one SRAM pin        3.450 ns     0.436  0 (145.1 ps at worst)
=======================================  ===========  =====  ===========================

With a buffer after every copy the latest sink was the far SRAM
``u_filterbank/D0``'s ``clk1`` pin behind its port gate, on its own drive
2 mm from the tap; with single-flop copies driving their flop themselves
those flops were the earliest sinks (2.883 ns), since the balance pads a
drive up to its latest sink. The last row is the flow of 4da1d79: 243
copies, 235 leaf buffers (the copies of the 8 SRAM port gates drive
their pin directly; the 12 copies with a single flop keep the buffer),
207 pads against run 14's 245. The 145.1 ps pin lies behind an
ordinary leaf of the ``fft`` region (``clk_fft_buf_3_77``), unchanged
from run 14.

Results
-------

==========================  ==============================================================
Check                       Result
==========================  ==============================================================
sign-off                    26 passed; failed: routing (3 router markers), drc (m3.2 and
                            m4.2, one each)
clocks                      passed; clock slew at the typical corner 135.06 ps at most
                            (run 14: 308.3 ps), 0 of 9,245 pins over 150 ps
goals                       passed: power 113.59 mW (at most 117.5), cell area
                            649,980 um2 (at most 680,000)
slack                       48 of 48; setup +1.257 ns, hold +0.053 ns
bench, gatesim, equiv       17 of 17, 24 of 24, 6 of 6
mutants, coverage           27 of 30 and 20 of 20; 99.7% lines and branches
lvs, antenna, ir            10 of 10; clean; 0.025%
trunk report (own)          slow corner PASS: insertion 3.379 ns, skew 0.488 ns, gate pins
                            within 0.005 ns, 91.8% behind a gate, 243 local gates and
                            copies with 3.176 ns of enable setup; typical 2.004 ns and
                            0.330 ns, fast 1.424 ns and 0.253 ns
trunk-report-bad            the four faulty copies and the one-net SPEF failed as they must
scan shift, xcheck          8 chains, 9,119 flops shift; no X or Z on a control output
floorplan check             passed, 693 spare cells; the copy without spares failed
lef-unchanged               equal to release 1.2's LEF but for 63 antenna lines
GDS repeat                  the second clone's ``6_final.gds`` has the same SHA-256
                            (e6c666a1...) as this build's
==========================  ==============================================================

The route slew repair found no data pin over 0.7125 ns (worst 0.6802 ns)
and upsized nothing. The global-route rounds ended as in run 14, unsettled
after five rounds at 0.897 of the limit with no pin over.

Per region at the slow corner, extracted (ns):

======  ==========  =====  =====  =====
Region  Clock pin   Min    Max    Skew
======  ==========  =====  =====  =====
filter  0.796       2.891  3.328  0.437
fft     0.792       2.924  3.262  0.338
detect  0.796       3.034  3.275  0.241
packet  0.791       2.997  3.365  0.368
root    0.795       3.037  3.379  0.342
======  ==========  =====  =====  =====

Power by group (``scripts/power_area_breakdown.py``), against run 14:

================================  ===========  ===========
Group                             Run 14 mW    Run 15 mW
================================  ===========  ===========
registers                         14.635       14.631
SRAM (Liberty)                     9.612        9.614
clk_dsp tree buffers               8.116        8.223
clk_dsp clock gates                0.456        0.405
clk_dsp flop clock pins            1.491        1.491
combinational logic                7.075        7.077
buffers and inverters, not clock   7.444        7.450
SRAM fixed macro_mw               64.000       64.000
total                             113.531      113.586
================================  ===========  ===========

The leaf buffers cost 0.11 mW in the tree buffers, and the gates, which
now drive one buffer input each, 0.05 mW less. The clock networks of all
clocks take 9.230 mW (run 14: 9.181 mW). Cell area grew from 646,122 to
649,980 um2.

``scripts/clock_nodes.tcl`` on the tree database (estimates) and on the
routed one (the flow's extraction), slow corner, for the 140 second-level
nodes and gate drives: the estimate less the extracted arrival of each
node's latest sink is 0.123 ns on the mean, from 0.015 to 0.259 ns
(``clk_filter_buf_2_12`` least), against 0.155 ns (0.012 to 0.288) in
run 14. ``scripts/clock_net_layers.tcl`` on the routed database counts
642 nets above the leaves (the 235 short nets from a gate to its leaf
buffer among them), all with some met1 or met2 at their pins, 11,362 um
in all; the 48 that carry diodes hold 2,335 um. The met1 and met2 on the
tree nets are still not fixed (runs, Run 14).

The failure
-----------

The router stopped at its iteration limit (10) with 3 markers and its
antenna round (42 diodes) ended with the same 3:

- met3 and met4 spacing between ``u_fft/F1/sram_input_156_net16260`` and
  ``u_fft/F1/sram_input_157_net16261`` at their SRAM pins (1840.4,
  1619.9 um);
- a met3 notch in ``u_filterbank/C1/macro_dout0[0]`` beside its pin
  (1212.1, 192.5 um): the net leaves the via3 on the pin's centre line
  (whose met3 pad spans 192.10 to 192.42 um) with a 0.52 um met3 jog up to
  the track at 192.78 um, and the pad and the wire above it leave a gap of
  0.21 um (met3 spacing 0.30 um). In run 14 the same net left the via
  downward, to the track at 192.10 um, which lies inside the pad.

The sign-off's routing check read the same three, and its DRC two (m3.2
at C1, m4.2 at F1). Nothing in the flow read the router's count, and the
stage passed.

Trials on run 15's routed database with the SRAM pin obstructions put
back (each a route of the stage's arguments, eight threads):

===========================================================  ===========================
Trial                                                        Markers left
===========================================================  ===========================
the three nets' wires removed, routed again                  1 (the C1 notch), 5.6 min
the C1 net alone again, two more rounds                      the C1 notch each time
with the nets whose guides cover the notch (3 nets)          the C1 notch
a met3 obstruction on the notch's box, in the first round    the C1 net entered its pin
                                                             on met4 (a short with the pin
                                                             obstruction, two NS Metal)
the same from the second round, with the neighbours          the C1 notch
one route of the three nets with 30 iterations               1 (the C1 notch)
a met3 rectangle of the net's wire on the notch's box        none, by the router's checker
(a patch, as the router's own), checked in a new session     on a window around it
===========================================================  ===========================

The router draws the notch again from the same access point however its
neighbours lie, and an obstruction on the gap itself cannot change the
shapes on either side of it. A special wire (``DRCFILL``, ``NONE`` or
``COREWIRE``) on the same box did not clear the checker's marker; a
rectangle in the net's own wire did. The router's checker called a
second time in the same session still reported the marker after the
patch, so the patch was judged in a new session only.

The fix, in commit e90afe0, is ``flow/route_marker_repair.tcl`` at the end
of the detailed-route stage, with the SRAM pin obstructions still in
place: the nets of every marker are routed again (rounds after the first
run while a marker other than a notch is left, and take the nets whose
guides cover a marker too, at most three), and a notch in one net's own
metal gets the patch. Its lines are in the stage log and in
``route_marker_repair.txt`` of the reports; it does not check the result
again, which the sign-off's routing and DRC checks judge.

Tried and failed
----------------

- A buffer after every gate copy: the far SRAM's port gate became the
  latest sink (3.513 ns on the estimate).
- No buffer after single-sink copies: their flops became the earliest
  sinks (skew 0.567 ns on the estimate).
- Rerouting the notched net, with or without its neighbours, with an
  obstruction on the gap, or with 30 iterations; a special-wire fill.
