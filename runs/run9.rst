Run 9: ECO trials on release 1.0's database
===========================================

Run 9 is two trials of ``make eco`` (Honeyguide-RCH release 1.1
engineering change) on eight threads. Each started from run 8's routed
database, which is release 1.0's (SHA-256 ``366dfdbf...`` as in its
manifest), and from a synthesis of the patched RTL with the flow's own
settings. Their results were judged with ``signoff run`` limited to the
layout and timing checks, and the second also with the whole sign-off of
the ECO configuration and the project's own checks on its database.

The cone step found 56 changed register pins out of 2,486 inputs of
registers, kept modules and ports in the top module. 2,334 had the same
gates in both netlists, and SAT judged the other 152::

   eco_cones: 2486 register, module and port inputs; 2334 with the same cone, 152 compared by SAT
   eco_cones: 56 inputs changed: reg:u_ahb.hrdata[0]:DE, ... reg:u_bridge.pending_q:D, reg:u_bridge.req_q:D
   eco_cones: 58 cells in the new cones, 34 leaves

The changed pins are the enables of ``hrdata`` (32), of the held address
(16) and direction, the data input of ``hrdata[2]`` (``STATUS.dsp_reset``),
the four state bits of the slave, and ``pending_q`` and ``req_q`` of the
bridge, as the patch predicts. No register changed its cell type.

Trial 1: trunk left open
------------------------

The first trial routed to 0 router violations in its second attempt (the
first stopped on DRT-1231 at ``u_detector/flags[54]``'s reset pin, whose
net the ECO had not touched). The sign-off then found the three
``clk_dsp`` trunk nets open, which the router had not reported::

   fail opens: 3 of 72669 signal nets open: clk_dsp (clk_dsp_trunk_buf_0/A on met1 at 22.540 77.442 um
     does not reach port clk_dsp), clk_dsp_trunk_1 (...), clk_dsp_trunk_0 (...)
   fail rules/Min_Area/met4: 3 in .../routing/violations.txt: clk_dsp_trunk_0 at 232.300 419.900 um, ...
   fail hold/func/ff_n40C_1v95: -0.05427 ns (at least 0), u_blanker/gap_q[5]$_DFF_P_/Q to
     u_compressor/map_first_q[42]$_DFFE_PP_/SCD; 25 of 21354 endpoints miss

The hold misses lay on ``clk_dsp`` paths far from the changed cells, whose
clock came through the open trunk. ``flow/eco_place.tcl`` now removes
the wires of the nets with the trunk's non-default rule as well, and
``flow/eco_check.tcl`` requires a wire on each of them after routing.

Trial 2
-------

With the trunk rerouted, the ECO took 874 s on eight threads, of which the
second routing attempt took 294 s of detailed routing, to 0 violations, with
no antenna round needed. The final report redrew pin metal over 5 port
shapes and found 171 still covered.

=======================================  ================  ================  ===========
Figure                                   Run 8 (1.0)       Run 9, trial 2    Target
=======================================  ================  ================  ===========
cells added, removed, resized            n/a               66, 45, 1 (112)   300
released cells moved                     n/a               0                 0
nets rerouted                            n/a               194               1,400
worst setup slack, sign-off              +2.089 ns         +2.0889 ns        0
worst hold slack, sign-off               +0.052 ns         +0.05215 ns       0
``clk_dsp`` insertion, slow, extracted   3.304 ns          3.305 ns          3.5 ns
``clk_dsp`` skew, slow, extracted        0.422 ns          0.424 ns          0.6 ns
gate clock-pin spread                    0.001 ns          0.001 ns          0.3 ns
``clk_dsp`` flops behind a gate          91.8%             91.8%             85%
enable setup slack at the gates          8.189 ns          8.189 ns          0
=======================================  ================  ================  ===========

The sign-off's equivalence, frozen (pins, pin order, outline; placement
failed only on the 45 removed cells, which the configuration now lists),
electrical, slack (48 of 48), clocks, routing and antenna checks passed.
The whole sign-off of the ECO configuration then passed 29 checks,
gate-level simulation of the patched bench on both netlists (24 of 24),
RTL comparison, LVS (10 of 10) and DRC among them, and failed the record
check alone, since ``runs/signoff.csv`` had no row for the configuration
yet::

   SIGNOFF FAIL honeyguide_rch_eco (not signed off): 29 passed; failed: record; not applicable: lock, rebuilt, levels, faults

The lock check was not applicable there because the trial's folder had no
locked limits beside it.
Scan shift (8 chains, 9,119 flops), the four-state reset check, the trunk
report at three corners and the floorplan check passed on the ECO
database, and the ECO routing check failed its bad copy as it must. The
floorplan check had not read a routed database before: its wire loop used
an odb iterator that the Python module lacks, and it now reads wires with
the wire decoder. It first reported every net with li1 in its routing,
which is the cells' local interconnect that the router uses to reach pins,
and li1 is now taken with met1 to met4.

Not checked in run 9
--------------------

The trials ran from run 8's build folder, not from a clean clone, and
their synthesis read the patched RTL from a scratch copy. Release 1.1's
verdicts come from run 10.
