Run 4: the flow's own leaf trees, routed
========================================

Run 4 took run 3's placement through the tree with the clock construction
that followed run 3 (evenly spaced trunk, the flow's own ``clk_dsp`` leaf
trees with padding, ``clkbuf_16`` at the ``hclk`` and ``clk_xport`` pins),
then global and detailed routing with the SRAM pin obstructions, as at
commit ab4632b. It ran in ``build/run4`` on eight threads and did not reach
the GDS.

Tree
----

The tree stage took 7 minutes. The balancing padded early nodes in eight
passes and stopped at its limit with six nodes padded in the last pass::

   clock leaves: balance pass 1, latest sink 4.203 ns, 96 nodes, 92 padded
   clock leaves: balance pass 8, latest sink 4.263 ns, 96 nodes, 6 padded
   worst slack max 0.71
   worst slack min 0.05

With placement estimates at the slow corner the trunk report gave an
insertion of 4.302 ns (target 3.5, missed), a skew of 0.345 ns (0.6, met),
the gate pins at 1.203 ns, ``hclk`` at 1.02 to 1.04 ns and ``clk_xport`` at
1.63 to 1.64 ns (2.27 to 2.28 ns in run 2).

Global routing
--------------

The first attempt stopped in the flow's own antenna round::

   [ERROR ODB-0373] Attempt to connect iterm to dont_touch net clk_dsp_trunk_0

The evenly spaced trunk has 1,000 um between its two buffers, and that net
now needed a diode. Only the post-route hook lifts ``dont_touch`` from the
trunk nets for its repair, so the flow's round was switched off
(``MAX_REPAIR_ANTENNAS_ITER_GRT`` empty) and the hook's round does the repair
alone. The second attempt ended with no overflow, a worst slack of
+1.07 ns and one net over the antenna ratio. The repair inserted 203
buffers for 646 slew and 54 load violations, and the antenna rounds 2,555
diodes (1,762, 478, 167, 88 and 60 in its five iterations), against 2,592 in run 3 (1,770 in the
flow's round, 822 in the hook's).

Detailed routing
----------------

The first pass converged to no marker::

   31974 16854 14384 1368 105 79 38 29 29 0

The router's antenna round then stopped on the same rule::

   [INFO GRT-0012] Found 67 antenna violations.
   [ERROR ODB-0373] Attempt to connect iterm to dont_touch net clk_dsp_trunk_1

The hook had set ``dont_touch`` on the trunk nets again after its own
repair. No timing repair follows global routing, so the hook now lifts the
flag for good (commit 06479ac).

Detailed routing again
----------------------

The flag was cleared on the trunk nets of the saved global-route database
and the detailed-route and finish stages were run again, with the flow as
at commit 06479ac (``build/run4``, eight threads, 60 minutes). The first
pass again ended with no marker, and the two antenna rounds inserted 219
and 37 diodes and routed them clean::

   [INFO GRT-0012] Found 67 antenna violations.
   [INFO GRT-0015] Inserted 219 diodes.
   1889 237 145 5 0
   [INFO GRT-0012] Found 10 antenna violations.
   [INFO GRT-0015] Inserted 37 diodes.
   286 47 23 0
   [INFO ANT-0002] Found 2 net violations.

Two nets stay over the ratio, one of them an SRAM address net on met4 at a
side-area ratio of 11,463 against 5,217. The final report gives a worst
setup slack of +1.54 ns and no negative slack.

Extracted clock figures
-----------------------

``make trunk-report`` on the routed database with the flow's OpenRCX SPEF,
and the same report on the same database with placement estimates, at the
slow corner:

==================================  ==============  ===============
Figure                              Estimate        Extracted
==================================  ==============  ===============
``clk_dsp`` insertion               4.319 ns        4.032 ns
``clk_dsp`` skew                    0.343 ns        0.466 ns
gate arrival spread                 0.000 ns        0.000 ns
flops behind a gate                 91.8%           91.8%
==================================  ==============  ===============

With the same tree, extraction gives 7% less insertion than the estimate
and 0.12 ns more skew. The insertion target is missed by 0.53 ns. Run 5
takes this ratio as its calibration for the estimate of the next tree.

.. image:: images/run4_clock_regions.png
   :width: 100%

The ``clk_dsp`` nets of the routed database (``make clock-picture``): trunk,
root, filter, fft, detector and packet each in their own highlight colour.
Every region's tree starts at the tap in the middle of the band and
reaches across it, which is what the stage budget of the next tree
measures (Honeyguide-RCH clock distribution, Stage budget).

Not done on run 4: the sign-off, since run 5 replaces its tree.
