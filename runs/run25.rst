Run 25: tree and current trials on run 23's databases
=====================================================

Run 25 is a set of trials on run 23's databases (commit 1aca1f7), each on
four threads, for the three own checks that run 23 failed. None of them
built a layout. They decided the changes that run 26 builds (commits
03ec232 and 4774d5e).

Abstract obstruction
--------------------

The abstract's li1 to met4 obstructions span the layout's bounding box.
In run 23 that box reached y = 1,691.49 um, above the 1,687.605 um of
releases 1.0 to 1.4, because three SRAM input nets of the north row
(``u_fft/F1/sram_input_152_net16003`` and two more) ran met1 detours at
y = 1,690.65 to 1,691.33 um, above the SRAM tops (1,684.75 um) and the
last row (1,683.68 um). Every other wire ended at the 1,687.42 um track or
lower. An obstruction added to run 23's database was seen to raise the
abstract's obstructions to its own top, so the flow now places routing
obstructions on li1 to met4 from y = 1,687.605 um to the die's top before
the first global route and removes them before the final report, and the
abstract writer's session adds the line itself. On run 23's database that
session still wrote 1,691.49 um, as it must where a wire runs higher.

Insertion delay
---------------

The balance pads second-level nodes towards the latest sink on placement
estimates. In run 23 the padded node ``clk_packet_gate_drive_27``,
estimated at 3.478 ns, arrived at 3.509 ns at max RC, while every other
node arrived 0.012 to 0.266 ns earlier than estimated. The tree stage was
run again on run 23's placement with pads capped at 3.44 ns:

=======================================  ===============  ===============
Tree stage on run 23's placement         Run 23           Cap at 3.44 ns
=======================================  ===============  ===============
Pads                                     209              167
Latest sink, estimate (slow)             3.521 ns         3.521 ns
Earliest register clock pin, estimate    3.102 ns         3.072 ns
=======================================  ===============  ===============

The latest sink is then an unpadded node, which ran 0.09 to 0.26 ns early
at max RC in run 23. The route slew repair's extraction session now also
times the clocks and upsizes buffers on the latest pin's path while it is
after 3.48 ns. That session was run on run 23's route stage database
(after run 24 had upsized ``clk_packet_gate_drive_27`` in it) and read the
latest register clock pin at 3.4870 ns, with no slew over the threshold.

Current density
---------------

Every net that failed in run 23 belongs to two nets, with the fast Liberty
on run 23's max-RC extraction:

=================================  =========  ===========  ========  ==========  ================
Net                                C          Edge (20 to  I rms     Ratio as    Ratio, whole
                                              80%)                   checked     edge
=================================  =========  ===========  ========  ==========  ================
``clk_filter_gate_drive_1_clk``    0.348 pF   0.076 ns     1.149 mA  1.345       1.042
``clk_dsp_trunk_0``                0.404 pF   0.172 ns     0.888 mA  1.040       0.805
``clk_filter_gate_drive_13_clk``   0.352 pF   0.149 ns     0.831 mA  0.973       0.754
=================================  =========  ===========  ========  ==========  ================

The Liberty measures transitions between 20% and 80%, so a linear edge
lasts the transition divided by 0.6, and the check had taken the
transition itself as the pulse. The first two nets of equal capacitance
differ by their routes: ``clk_filter_gate_drive_1_clk`` had 514 um of
0.14 um met2 from its driver (1,038 um met3, 322 um met4), because a drive
to a local gate copy is a leaf net for the global router and takes the
signal layers, and ``clk_filter_gate_drive_13_clk`` had 4 um. The router
(its detailed router's auto-taper, three pitches around each pin's access
points) draws every wire with a non-default rule at the default width
near a pin, so a rule cannot widen a driver's stub.

Trials for the trunk net, whose driver stub carries the whole net's
charge:

- Four trunk inverters at most 1,100 um apart, on run 23's placement: the
  balance's latest sink rose from 3.526 to 3.676 ns.
- ``clk_dsp_trunk_buf_0`` as ``clkinv_8`` or ``clkinv_4`` on run 23's
  routed database (OpenSTA): the tap at the slow corner from 0.915 ns to
  1.112 and 1.666 ns, the ratio as checked from 1.040 to 0.795 and 0.588.
- The current at the hot fast corner (``ff_100C_1v95``): ratios 1.150 and
  1.089 for the two nets, so the cold corner is not the worst there.

The trunk keeps two inverters. The check now takes the whole edge, its bad
copy (met1 and met2 of the tree at a quarter width) failed on run 23's
database with ``clk_dsp_trunk_0`` over the limit, and the tree rule of the
nets above the leaves doubles met1 and met2.

Not checked here: the routed effect of the pad cap, of the doubled tree
rule and of the obstructions. Run 26 builds them.
