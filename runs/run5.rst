Run 5: the closing run, stopped in placement
============================================

Run 5 was meant as the closing run: one ``make signoff`` from a clean
clone, with an empty home folder and an empty build folder
(``/var/cache/run5``), on eight threads. Synthesis to global placement ran
at commit 13a95bd. While global placement ran, a preflight copy of an
earlier placement found that the tree step clones every clock inverter
(below), and the clone was brought to commit 3e0f930, which changes only
the tree scripts, the testbench, the Makefile's test targets and
documents. The placement-stage ``repair_design`` then stopped with
signal 11 after 24,000 of 70,000 nets, at a slew margin of 50%::

   repair_design -verbose -cap_margin 20 -slew_margin 50 -match_cell_footprint
       24000 |     +0.6% |    2273 |     209 |           184 |     46139
   Command terminated by signal 11

The same stage had passed on the preflight copy at a margin of 20%, so the
margin is 20% again (commit 3163cf2). The run was not started again in
this session, so nothing below has a routed, extracted or signed-off
figure. The run carried every change since run 4:

* the ``clk_dsp`` distribution with inverters on its long wires
  (Honeyguide-RCH clock distribution), SRAM clock pins on leaves of their
  own, and pads only where a node is more than 0.25 ns early;
* the turned macros 35 um from the core's north and south edges, so that
  rows lie under their short-edge pins;
* a ``buf_4`` beside every SRAM signal input (440 of them), placed after
  global placement;
* the ``scan_en`` tree, built at stitching and rebuilt after global
  placement (Honeyguide-RCH specification, Scan enable);
* every ``repair_design`` 50% inside the slew limit (taken back after
  the crash);
* the fixed outline in the flow configuration and an empty pending list.

Starts that stopped
-------------------

Three earlier starts of the same run were stopped and the flow fixed
before the clean run began, and a preflight copy of the placement found
a fourth fault before the run reached its tree. Each cause was reproduced
on its own:

==========================  ==========================================  ==========================================
Stage                       What happened                               Fix
==========================  ==========================================  ==========================================
global placement hook       ``insert_buffer`` of the SRAM input         a fresh ``estimate_parasitics -placement``
                            buffers stopped on EST-0104 after the       between the two (reproduced on the 3_2
                            ``scan_en`` tree's odb edits                placement in 10 s, gone with it)
tree (preflight copy)       the balance took the ``scan_en`` tree's     the balance pads only the second-level
                            ``scan_en_buf_2_*`` for clock nodes and     nodes that the leaf trees built
                            padded every clock node eight times
                            (latest sink 9.0 ns)
global routing (trial on    ``repair_design`` after the antenna         the hook repairs antennas and reports the
run 4's tree)               repair stopped on EST-0104 even after a     slews after them; every earlier repair
                            fresh ``estimate_parasitics                 aims 50% inside the slew limit instead
                            -global_routing``                           of 20%
tree (preflight copy)       the flow's CTS step runs                    the tree's inverters are ``dont_touch``
                            ``repair_clock_inverters`` after the        from their build until the post-CTS hook
                            pre-CTS hook and cloned each inverter       (after that step: 164 inverters, 3.529 ns,
                            beside every load (164 became 674;          0.325 ns on estimates)
                            5.667 ns insertion, 1.180 ns skew)
==========================  ==========================================  ==========================================

Tree trial
----------

The clock construction was judged on run 4's placement before it went
into the flow, with placement estimates at the slow corner and the tree
stage's own scripts in a session of their own (the tree, then
``make trunk-report TRUNK_PARASITICS=estimate``):

=======================================  ============  ===========  ==========  ==========
Construction                             Gate CLK ns   Latest ns    Skew ns     Pads
=======================================  ============  ===========  ==========  ==========
run 4 (``clkbuf_16`` everywhere)         1.203         4.302        0.352       264
inverters on trunk, first and second     0.888         3.749        0.334       292
level, pads at 0.2 ns
the same, four drivers a gate            0.888         3.791        0.324       316
the same, no balancing                   0.888         3.503        1.205       0
the same, pads at 0.25 ns                0.888         3.508        0.317       181
=======================================  ============  ===========  ==========  ==========

All inverters (drivers and leaves too) put up to eight ``clkinv_16``
inputs on each gate and made the gate 0.3 to 1.0 ns slower. Run 4's routed
database gave 7% less insertion extracted than estimated with the same
tree (Run 4, Extracted clock figures), so 3.508 ns estimated was taken as
about 3.3 ns extracted. The construction then went to a review against the
requirements (Design review, Clock distribution review).

Preflight copy
--------------

A copy of the placement of an earlier start (commit 5181497's flow to
detailed placement, with the 20% margin) was taken through the tree and
global routing with the tree scripts of 3e0f930 (``/var/cache/pre5``, six
threads, on a loaded machine: tree 6 minutes, global route 95).

==========================================  ==================  ==================
Figure                                      Run 4               Run 5 preflight
==========================================  ==================  ==================
worst setup slack after the tree            +0.71 ns            +1.72 ns
worst hold slack after the tree             +0.05 ns            +0.05 ns
``clk_dsp`` insertion, estimate, slow       4.302 ns            3.529 ns
``clk_dsp`` skew, estimate, slow            0.352 ns            0.325 ns
worst clock sink slew, estimate, slow       0.260 ns            0.203 ns
antenna diodes at global route              2,555               2,074 (1,601, 335,
                                                                106 and 32)
nets over the ratio after global route      1                   0
==========================================  ==================  ==================

The estimates are those of the tree trial harness on the placed database;
run 4's extracted insertion was 7% below its estimate. The slew report
after the diodes (``grt_slews_diodes.rpt``) was empty. The detailed route,
the GDS, the extracted trunk report and the sign-off of this construction
remain to be run.

