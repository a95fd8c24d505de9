Honeyguide-RCH releases
=======================

Rebuilding a release
--------------------

Each release is rebuilt from a clean clone of its commit, with an empty
build folder, on eight threads (the Makefile's default). Release 1.1 is an
ECO on release 1.0's database, and its commit rebuilds both. Releases 1.2,
1.3 and 1.4 are new implementations, each built from its own commit.

=======  ========  ===============================================  =====================================================
Release  Commit    Command                                          Result
=======  ========  ===============================================  =====================================================
1.0      5aa1d81   ``make signoff``                                 ``build/flow/results/sky130hd/honeyguide_rch/base/``
                                                                    ``6_final.odb`` with the SHA-256 of
                                                                    ``release/1.0/MANIFEST``, and its sign-off
1.1      b9ddad4   ``make signoff``                                 release 1.0's database as above, and release 1.1's
                                                                    in ``build/eco/flow/results/sky130hd/honeyguide_rch/``
                                                                    ``eco/6_final.odb`` with the SHA-256 of
                                                                    ``release/1.1/MANIFEST``, each with its sign-off
1.2      2c7fb39   ``make signoff``                                 ``build/flow/results/sky130hd/honeyguide_rch/base/``
                                                                    ``6_final.odb`` and ``6_final.gds`` with the SHA-256
                                                                    of ``release/1.2/MANIFEST`` (``make gds-repeat``),
                                                                    and its sign-off
1.3      e90afe0   ``make signoff``                                 the same, with the SHA-256 of
                                                                    ``release/1.3/MANIFEST`` (``make gds-repeat
                                                                    GDS_MANIFEST=release/1.3/MANIFEST``), and its
                                                                    sign-off; the trunk report of that commit reads
                                                                    the flow's single-RC SPEF (3.379 ns), and
                                                                    ``make trunk-report`` of a later commit reads
                                                                    3.539 ns at max RC on the same database
1.4      0567d17   ``make signoff``                                 the same, with the SHA-256 of
                                                                    ``release/1.4/MANIFEST`` (``make gds-repeat
                                                                    GDS_MANIFEST=release/1.4/MANIFEST``), and its
                                                                    sign-off, with the trunk report judged at the
                                                                    slow corner on the max-RC extraction
=======  ========  ===============================================  =====================================================

``make handoff`` then writes a release's views from that database
(``FINAL_ODB=build/eco/flow/results/sky130hd/honeyguide_rch/eco/6_final.odb``
and ``FINAL_GDS`` beside it for release 1.1). Both releases write their
GDS with the date of the run in its header records, so a rebuilt GDS
differs from the manifest's in those records alone (run 10). From release
1.2 on, the flow sets them to zero and a rebuild repeats the GDS bit for bit
(``make gds-repeat``).

Since commit 96f60e0, ``rtl/`` holds release 1.1's function and ``tb/``
and ``tests/cases/`` the locked testbench, and ``make signoff`` builds the
re-implementation of release 1.2. Release 1.1's patch and its sign-off
configuration are at commit b9ddad4 only.

Release 1.2 was built by run 13 at commit 2c7fb39 (runs, Run 13), after
run 12's two attempts at d49dbd6 and 7eead99 (runs, Run 12), which were
not released.
Release 1.3 was built by run 16 at commit e90afe0 (runs, Run 16), after
run 14 at ec38f23 and run 15 at 4da1d79 (runs, Run 14 and Run 15), which
failed their sign-off and were not released.
Release 1.4 was built by run 20 at commit 0567d17 (runs, Run 20), after
run 18 at cb17abc and run 19 at f39eba4 (runs, Run 18 and Run 19), which
failed their sign-off and were not released.

Release 1.4
-----------

Release 1.4 is release 1.3's RTL, bench and constraints with the
``clk_dsp`` trunk rebuilt, so that the insertion delay meets its target at
the slow corner with max RC, which is how the sign-off times that corner.
It is the routed database of run 20 (runs, Run 20), built by one ``make
signoff SIGNOFF_ARGS=--record`` from a clean clone of commit 0567d17 with
an empty home folder and an empty build folder, on eight threads; ``make
handoff`` and ``signoff run signoff/honeyguide_rch.toml --release`` then
ran on the same build, and a second clean clone at the same commit wrote
the same GDS. The commits after 0567d17 add the run record, the recorded
figures (``runs/signoff.csv``, as that run's ``--record`` wrote them), the
committed views and the documents, and take out the project's own row
for release 1.3's insertion miss from ``signoff/pending``, a key that no
sign-off check reads; none changes the RTL, the bench, the constraints or
the flow.

At the slow corner with max RC the insertion delay is 3.380 ns against
3.5 ns and the skew 0.421 ns against 0.6 ns; the four regional gate pins
lie within 0.001 ns, 91.8% of the flops are behind a regional gate, and
the enables meet setup against their own gate's clock with 8.114 ns at the
regional gates and 3.197 ns at the local gates (the trunk report, func
mode), and with at least 30.990 ns in shift mode (an OpenSTA session on
the same database; runs, Run 20). The
clock pin slew at typical is 133.69 ps against 150 ps. The tree is built
to a latest sink of at most 3.4 ns at max RC (Honeyguide-RCH clock
distribution, Budget at max RC).

What changed and why
~~~~~~~~~~~~~~~~~~~~

===========================================================  ===============================================================
Change                                                       Reason and gain
===========================================================  ===============================================================
the last trunk inverter stands at the tap, the first at the  release 1.3's tap net, whose loads are gate clock pins, was
pin (``flow/clock_trunk.tcl``)                               routed on 1,012 um of met1 (0.240 ns of wire at max RC);
                                                             insertion at slow, max RC 3.539 to 3.384 ns, skew 0.484 to
                                                             0.420 ns (runs, Run 17)
the trunk report reads max, nominal and min RC at slow,      the flow's single-RC SPEF read 3.379 ns where max RC read
typical and fast, counts the local gates from a named        3.539 ns; release 1.3's hand-off report stopped on the gate
netlist and ends each corner with a verdict line             count and passed without a verdict
``make handoff`` fails on a corner without a verdict          release 1.3's hand-off passed on the failure line
(``view-trunk-bad``)
route marker repair in a session of its own that starts      in the detailed-route stage's session the router did not start
from the router's checker (``flow/route_marker_stage.tcl``)  again from the database (run 16)
route antenna repair in sessions of their own                run 18's one antenna violation at an SRAM pin, where a met4 jog
(``flow/route_antenna_repair.tcl``)                          cut the pin's met3 from its diodes
the trunk nets lose their wires before each route in the     run 19's antenna round cut the ``clk_dsp`` port stub without
route marker stage's session and are routed again whole      a report (routing, DRC, LVS and parasitics failed); run 20
                                                             passed
``make clock-nodes-gap``                                     each tree node's gap between the tree's estimates and max RC
===========================================================  ===============================================================

The local gates, the RTL and the bench are release 1.3's; run 20's power
(113.58 mW) and cell area (649,532 um2) are release 1.3's within 0.1%.

Builds
~~~~~~

===  ========  ==================================================  ==========================================================
Run  Commit    Verdict                                             Cause, and the change since
===  ========  ==================================================  ==========================================================
18   cb17abc   ``SIGNOFF FAIL``: antenna (one net at                a met4 jog cut the pin's met3 from its diodes; the route
               ``u_filterbank/C1/macro/addr0[1]``); every other     antenna repair (f39eba4)
               check and every own check passed
19   f39eba4   ``SIGNOFF FAIL``: routing, DRC, LVS and             the antenna repair's route, in a session of its own, cut
               parasitics, on one open at the ``clk_dsp`` port;     the port stub of ``clk_dsp``, a trunk net; the trunk nets
               the antenna check passed                             are now routed again whole in that session (0567d17)
20   0567d17   ``SIGNOFF PASS``; every own check passed             release 1.4
===  ========  ==================================================  ==========================================================

Verdicts
~~~~~~~~

=====================================================================  =======  ================================================================
Command                                                                Time     Verdict
=====================================================================  =======  ================================================================
``make signoff SIGNOFF_ARGS=--record``                                 96 min   ``SIGNOFF PASS honeyguide_rch: 28 passed``; the goals passed
                                                                                (113.58 mW, 649,532 um2) and so did the own checks, the trunk
                                                                                report with verdict PASS at slow on max RC
``make handoff`` on the same build, four threads                       6 min    ``handoff-check``, ``check-liberty``, ``view-trunk-bad``,
                                                                                ``check-lef-gds`` and ``lef-unchanged`` passed; the trunk report
                                                                                has a verdict at each of the three corners
``signoff run signoff/honeyguide_rch.toml --release``                  18 min   ``SIGNOFF PASS honeyguide_rch: 29 passed``; the record check
                                                                                found the 16 recorded figures equal
``make flow`` in a second clean clone, then the GDS compared           77 min   the same SHA-256, 09b61881...
=====================================================================  =======  ================================================================

The release run's lock check is not applicable in a clean clone, which
holds no locked originals beside it; ``signoff run --only lock`` in the
working tree passed (3 of 3 items).

What the node top takes
~~~~~~~~~~~~~~~~~~~~~~~

The views are in ``release/1.4`` from ``make handoff`` on the routed
database, as for release 1.3, with their ``MANIFEST``. The manifest names
the commit as ``0567d17-dirty`` and ``runs/signoff.csv`` as changed: the
sign-off's ``--record`` had rewritten that file in the clone before the
hand-off ran. The LEF equals release 1.2's but for 64 antenna lines
(``lef-unchanged``), so the node top places release 1.4 where it placed
releases 1.2 and 1.3. The trunk report in ``release/1.4`` ends each
corner with its verdict: PASS at slow (3.380 ns, 0.421 ns), and PASS for
information at typical (1.892 ns, 0.244 ns) and fast (1.274 ns,
0.187 ns).

Correction to release 1.3's clock figures: release 1.3's insertion delay
at the slow corner with max RC is 3.539 ns, over the 3.5 ns target, not
the 3.379 ns that its notes gave from the flow's single-RC SPEF (Release
1.3).

Open items
~~~~~~~~~~

- Tree nets above the leaves that drive local gates or SRAM clock pins
  are routed with the signal layers, since the global router gives the
  clock layers only to a net without register clock pins; in run 20, 643
  such nets carried 9,642 um of met1 and met2.
- The tree is balanced on placement estimates, whose gaps to max RC differ
  by up to 0.26 ns between nodes (runs 17 and 20), so the latest branch on
  the estimates is not the latest at max RC; the 0.120 ns left below the
  target covers it, not by construction.
- The first trunk net, 2,130 um, has no current-density check (Design
  review, Trunk review, TR-7).
- The router's checker marks li1 shapes inside cell pins (90 markers in
  runs 17 to 20), which the route marker repair leaves to the sign-off's
  DRC.
- The sign-off's DRC did not check the density rules or the inside of the
  SRAM macros, as its notes say.
- The enable setup in shift mode was measured once by an OpenSTA session,
  not by a project check.
- The output comparison with release 1.2 is a simulation on the bench's
  stimulus, not a formal proof; the RTL is release 1.3's.


Release 1.3
-----------

Release 1.3 is a new implementation of release 1.2's function with local
clock gates in the RTL, on banks of registers that the workload's activity
on release 1.2's build showed holding in most cycles, and with release
1.2's abstract and spare cells. It is the routed database of run 16 (runs,
Run 16), built by one ``make signoff SIGNOFF_ARGS=--record`` from a clean
clone of commit e90afe0 with an empty home folder and an empty build
folder, on eight threads; ``make handoff`` and ``signoff run
signoff/honeyguide_rch.toml --release`` then ran on the same build, and a
second clean clone at the same commit wrote the same GDS. The commits
after e90afe0 add the run records, the recorded figures, the committed
views and the documents; none changes the RTL, the bench, the
constraints, the flow or the sign-off configuration.

Two builds came before it. Run 14 (ec38f23) failed the sign-off on the
clock slew at the typical corner behind the local gates, and run 15
(4da1d79), with a leaf buffer after each gate, on three router markers
at SRAM pins that the router left at its iteration limit. Commit e90afe0
adds the route marker repair to run 15's flow.

Release 1.3 misses the ``clk_dsp`` insertion delay target at the slow
corner with max RC, which is how the sign-off times that corner. The trunk
report on run 16's max-RC extraction reads 3.539 ns against 3.5 ns (root
region) and 0.484 ns of skew. The own check of ``make signoff`` had read
3.379 ns on the flow's ``6_final.spef``, whose single RC set is none of the
kit's corners. The hand-off trunk report in ``release/1.3`` is incomplete:
the hand-off ran the report in a work folder of its own, where the
synthesized netlist that it counted the local gates from was not found, so
every corner stopped without a verdict, and the hand-off's completeness test
passed on the failure line. Its region tables, printed before it stopped,
are on the max-RC extraction: 3.539 ns in the root region, 3.516 ns in
packet and 3.501 ns in filter.

What changed and why
~~~~~~~~~~~~~~~~~~~~

Each change comes from a row of the activity tables (Honeyguide-RCH power,
Plan for release 1.3); the gains of the RTL changes are run 14's against
run 13's, from the sign-off's per-instance power with the workload's
activity, and run 16's differ from run 14's only in the clock networks
(runs, Run 15).

===========================================================  ===============================================================
Change                                                       Reason and gain (run 14 against run 13)
===========================================================  ===============================================================
local gates on the register file's configuration and event   held-edge power 1.69 mW in run 13; u_regs 2.008 to 0.306 mW
counters (24 gates)
local gates on the compressor's frame buffers, records,      1.69 mW; u_compressor 2.887 to 1.082 mW
latched map and queue (37 gates)
local gates on the sequencer's frame information and         0.45 mW; u_sequencer 0.624 to 0.176 mW
numbers (6 gates)
local gates on the detector's flag words and host word       0.24 mW; u_detector 3.835 to 3.647 mW
(5 gates)
local gates on the bridge's held address and data (2)        0.20 mW; not split out by unit in the breakdown
filterbank SRAM port clocks and read captures gated          ports clocked 52% and selected 36% of cycles; SRAM Liberty
(``sram_256x32``, 14 gates)                                  power 11.631 to 9.612 mW
leaf trees with local gates on drives of their own           the clock targets held: 3.355 ns, 0.472 ns; clock networks
(``flow/clock_leaves.tcl``)                                  8.504 to 9.181 mW; the clock slew target missed (run 14)
a leaf buffer after each local gate copy but an SRAM port    clock slew at the typical corner 308.3 to 135.06 ps; 3.379 ns,
gate's (``flow/clock_leaves.tcl``)                           0.488 ns; clock networks 9.230 mW (run 16)
route marker repair at the end of the detailed-route stage   run 15's 3 router markers at SRAM pins (routing and DRC
(``flow/route_marker_repair.tcl``)                           failed) to none (run 16)
default-width rule on the tree nets above the leaves         fewer nets with met1 and met2 at global route (14 against 23),
                                                             not less metal after routing
===========================================================  ===============================================================

Power fell from 119.90 to 113.59 mW, and cell area from 657,232 to
649,980 um2 (runs, Run 16; run 14 had 113.53 mW and 646,122 um2 without
the leaf buffers).

The framer's FIFO entries were gated at first and taken out again, since
an entry's flops lie in the storage's bit order across the packet region
and its gate set the latest clock sink (Design review, Local clock gate
review, LG-1). No SRAM access was dropped, because the macro's Liberty view
charges every clock edge whether the port is selected or not; the
filterbank SRAMs' port clocks are gated instead. No reset was taken out and
no register was sized down.

Verdicts
~~~~~~~~

=====================================================================  =======  ================================================================
Command                                                                Time     Verdict
=====================================================================  =======  ================================================================
``make signoff SIGNOFF_ARGS=--record``                                 106      ``SIGNOFF PASS honeyguide_rch: 28 passed``; the goals passed
                                                                       min      (113.59 mW, 649,980 um2) and so did the own checks
``make handoff`` on the same build, four threads                       7 min    ``handoff-check``, ``check-liberty``, ``check-lef-gds`` and
                                                                                ``lef-unchanged`` passed
``signoff run signoff/honeyguide_rch.toml --release``                  21 min   ``SIGNOFF PASS honeyguide_rch: 29 passed``; the record check
                                                                                found the 16 recorded figures equal
``make flow`` in a second clean clone, then the GDS compared           88 min   the same SHA-256, 5dd3dfe8...
=====================================================================  =======  ================================================================

What the node top takes
~~~~~~~~~~~~~~~~~~~~~~~

The views are in ``release/1.3`` from ``make handoff`` on the routed
database, as for release 1.2, with their ``MANIFEST`` (commit e90afe0).
The LEF equals release 1.2's but for 63 antenna lines (``lef-unchanged``),
so the node top places release 1.3 where it placed release 1.2.

Open items
~~~~~~~~~~

- The route marker repair's rounds run in the detailed-route stage's own
  session, where the router did not start again from the database: in
  run 16 they read up to 9 markers that the sign-off did not find in the
  written database. The sign-off's routing and DRC checks judged the
  result; a variant in a session of its own was tried on run 15's
  database only (runs, Run 16).
- The met1 and met2 on tree nets above the leaves are not fixed: the
  default-width rule lowered the count of such nets at global route but
  not the metal after routing (runs, Run 14 and Run 15).
- The output comparison with release 1.2 is a simulation on the bench's
  stimulus, not a formal proof.

Release 1.2
-----------

Release 1.2 is a new implementation of release 1.1's function, with the
area and power that release 1.1's global 50% slew margin added taken back
out, and 704 spare cells for later metal-only changes. It is the routed
database of run 13's attempt 2 (runs, Run 13), built by one ``make
signoff SIGNOFF_ARGS=--record`` from a clean clone of commit 2c7fb39 with
an empty home folder and an empty build folder, on eight threads; ``make
handoff`` and ``signoff run signoff/honeyguide_rch.toml --release`` then
ran on the same build. The commits after 2c7fb39 add the run record, the
recorded figures that the run wrote to ``runs/signoff.csv``, the
committed views, the pending row's new best figure and the documents;
none changes the RTL, the bench, the constraints, the flow or the
sign-off configuration.

What changed and why
~~~~~~~~~~~~~~~~~~~~

The RTL and the testbench are release 1.1's; no RTL change was made for
power. The changes are in the flow, each derived from the measurements
of run 11 (runs, Run 11, release 1.1's power and area by group and by
stage):

===========================================================  ===============================================================
Change                                                       Reason and gain (run 13 against release 1.1)
===========================================================  ===============================================================
Global-route slew repair in rounds: nets that carry antenna  release 1.1's 50% margin on every net was run 7's answer to two
diodes to 60% of the limit, every net to the flow's 20%      nets that the diodes loaded; its first repair round added about
margin, until the estimates plus a 17% extraction gap lie    74,000 um2. Logic -57,674 um2, buffers -18,643 um2; combinational
inside the limit (``flow/grt_repair.tcl``)                   and buffer power -3.2 mW
Slew repair on the extracted routed database                 global-route estimates read up to 1.49 times low (run 12); two
(``flow/route_slew_repair.tcl``)                             drivers upsized here, worst slew 0.450 ns at sign-off
Clock leaves sized down to ``clkbuf_8`` where their slew     about half the internal energy per edge; with the next two rows,
allows, leaves refined by k-means, balance without           ``clk_dsp`` tree buffers -0.93 mW and clock-tree area -2,266 um2
overshoot (``flow/clock_leaves.tcl``)                        against release 1.1; run 12's missed clock targets fixed
704 spare cells in 64 clusters (``flow/spare_cells.tcl``;    metal-only changes on release 1.2's database; about 6,700 um2
Honeyguide-RCH specification, Spare cells)
Signal pins fixed where release 1.1's LEF has them           the node top keeps its floorplan; the abstract equals release
(``flow/pins.tcl``)                                          1.1's but for the pins' antenna areas
GDS date records set to zero                                 a rebuild repeats the GDS bit for bit
===========================================================  ===============================================================

Power recovery by ``repair_timing -recover_power`` was tried and dropped
(runs, Run 11, trial D). The power goal of 117.5 mW is missed at
119.90 mW and stands in ``signoff/pending`` after three attempts; the
cell-area goal of 680,000 um2 is met at 657,232 um2.

Verdicts
~~~~~~~~

=====================================================================  =======  ================================================================
Command                                                                Time     Verdict
=====================================================================  =======  ================================================================
``make signoff SIGNOFF_ARGS=--record``                                 163 min  ``SIGNOFF OPEN honeyguide_rch (not signed off): 27 passed;
                                                                                open: goals; not applicable: lock, frozen, rebuilt, levels,
                                                                                faults, record``; the open item is the pending power goal
                                                                                (119.90 mW); the own checks passed. The flow took about
                                                                                130 minutes beside the repeat clone and part of a trial.
``make handoff`` on the same build, four threads                       10 min   ``handoff-check``, ``check-liberty``, ``check-lef-gds`` and
                                                                                ``lef-unchanged`` passed
``signoff run signoff/honeyguide_rch.toml --release``                  27 min   ``SIGNOFF FAIL honeyguide_rch (not signed off): 28 passed;
                                                                                failed: goals; not applicable: lock, frozen, rebuilt, levels,
                                                                                faults``: the release bars allow nothing open, and the power
                                                                                goal fails there; its record check found the 16 recorded
                                                                                figures within 2%, and every other check passed
=====================================================================  =======  ================================================================

Release 1.2 is therefore released with its power goal open, listed in
``signoff/pending`` after three attempts; it is not signed off with
PASS.

The GDS of a second clean clone at 2c7fb39, built by ``make flow`` beside
the first, has the manifest's SHA-256 (``make gds-repeat`` in that clone),
and the routed databases of both clones are equal
(``0f7aa0ba2d4d79aa...``).

What the node top takes again
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

The views are committed in ``release/1.2`` as for release 1.1, from
``make handoff`` on the routed database, and each equals the SHA-256 that
its ``MANIFEST`` gives; the manifest names the commit 2c7fb39-dirty, the
change being the figures that ``--record`` wrote to ``runs/signoff.csv``. The LEF equals release 1.1's in pins, pin order,
outline, met5 straps and obstructions (``lef-unchanged``), so the node
top's floorplan and pin access stand; 66 lines of the pins' antenna
areas differ, and the node top takes the LEF again for them. The GDS, both
netlists, the three SPEF files, the three Liberty models, both SDC files,
the trunk report and the check reports are new, and the node top takes
them again and times the block anew: the block's ``clk_dsp`` insertion
delay is 3.168 ns at the slow corner on the flow's extraction against
3.305 ns in release 1.1 (3.241 ns, skew 0.448 ns, in ``release/1.2``'s
trunk report on the hand-off SPEF), and its
worst setup and hold slacks inside are +1.523 ns and +0.034 ns. The
function and the register map are release 1.1's, so the node's software
does not change.

Open items
~~~~~~~~~~

- The power goal (117.5 mW) is open: 119.90 mW, limited by the registers
  (19.1 mW, most of it their clock pins' internal power) beside the
  SRAMs' fixed 64 mW. ``signoff/pending`` holds the row, so the sign-off's
  verdict is OPEN and not PASS.
- Tree nets above the ``clk_dsp`` leaves that carry antenna diodes are
  routed partly on met1 and met2; their branches read up to 0.29 ns later,
  relative to the others, after extraction than on the estimates that
  balance the tree. The skew target holds at 0.485 ns (runs, Run 13).
- The slew repair on the routed database has upsized cells inside the
  flow in run 13 only (two drivers, one round).
- Release 1.1's weaknesses that concern the function stand (the bound
  checkers of the blanker latency and of the bridge accesses run in the
  project's own targets, not in the sign-off's bench).

Release 1.1
-----------

Release 1.1 is release 1.0 with the interface findings I-1 and I-2 fixed
(Honeyguide-RCH design review, Interface reading), made as a functional ECO
on release 1.0's routed database (Honeyguide-RCH release 1.1 engineering
change). It is the ECO database of run 10 (runs, Run 10), built by one
``make signoff SIGNOFF_ARGS=--record SIGNOFF_ECO_ARGS=--record`` from a clean
clone of commit b9ddad4 with an empty home folder and an empty build folder, on
eight threads. The same run rebuilt release 1.0's database and signed it off
again. The commits after b9ddad4 add the run record, the recorded figures
that the run wrote to ``runs/signoff.csv``, the committed views and the
documents, and none changes the RTL, the patch, the constraints, the flow or
ECO scripts, the sign-off configurations or a target that ``make signoff``
runs.

What changed
~~~~~~~~~~~~

After ``hresetn`` the bridge now counts the ``clk_dsp`` side as in reset
until it has read the ``clk_dsp`` idle level high in three successive
``hclk`` cycles, and ``STATUS.dsp_reset`` shows that, so a poll in the first
cycles after ``hresetn`` no longer reads 0 while ``clk_dsp`` may be in reset
(I-1). A bridged transfer taken while ``STATUS.dsp_reset`` reads 1 ends at
once with ERROR and loads none of the slave's held registers, so an
``hresetn`` pulse shorter than one ``hclk`` cycle can no longer replace the
address or data of a request that the ``clk_dsp`` side is still taking
(I-2). In release 1.0 the first access after ``hresetn`` was held in wait
states instead. Software that starts bridged accesses after ``hresetn``
must now poll ``STATUS`` until ``dsp_reset`` reads 0, as it already must
after ``rst_dsp_n`` (Honeyguide-RCH integration notes, Resets).

The ECO added 66 cells, removed 45 and resized one, moved no released
cell, and rerouted 183 nets, the three ``clk_dsp`` trunk nets among them.
Pins, pin order and outline are unchanged. The ECO database has SHA-256
``4cb6a2af3deb7693db58d52010e153a4ac4d0bfe88179c066cc028caf9d9a0cb`` and
its GDS ``2f5bd636d2057973d10b78c4bf87cfff27ef6136ac42e52cb4e10cc121d7c1d5``.

Verdicts
~~~~~~~~

=========================================================================  =======  ================================================================
Command                                                                    Time     Verdict
=========================================================================  =======  ================================================================
``make signoff SIGNOFF_ARGS=--record SIGNOFF_ECO_ARGS=--record``           140 min  ``SIGNOFF PASS honeyguide_rch: 29 passed; not applicable:
                                                                                    frozen, rebuilt, levels, faults, record`` and
                                                                                    ``SIGNOFF PASS honeyguide_rch_eco: 30 passed; not applicable:
                                                                                    rebuilt, levels, faults, record``; the own checks passed on
                                                                                    both databases
``make handoff`` on the ECO database, four threads                         10 min   ``handoff-check``, ``check-liberty`` and ``check-lef-gds``
                                                                                    passed
``signoff run signoff/honeyguide_rch_eco.toml --release``, six threads     25 min   ``SIGNOFF PASS honeyguide_rch_eco: 31 passed; not applicable:
                                                                                    rebuilt, levels, faults``; its record check found the 17
                                                                                    recorded figures of the ECO within 2%
=========================================================================  =======  ================================================================

Release 1.0's database of the same run has the SHA-256 of its manifest.
Its GDS differs from release 1.0's only in the dates of the header records
of the library and its structures (runs, Run 10).

What the node top takes again
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

The views are committed in ``release/1.1`` as for release 1.0, from
``make handoff`` on the ECO database, and each equals the SHA-256 that its
``MANIFEST`` gives. Against release 1.0's manifest, the LEF and the LEF
against GDS report are unchanged, so the node top's floorplan and pin
access stand. The GDS, both netlists, the three SPEF files, the three
Liberty models, both SDC files (whose port budgets count from a reference register's clock pin, another one now that the trunk was rerouted), the trunk
report and the Liberty check report are new, and the node top takes them
again. The node's software must poll ``STATUS`` after ``hresetn`` before a
bridged access, as described above.

Open items
~~~~~~~~~~

No item is open in either sign-off. Release 1.0's weaknesses stand, and
the ECO adds these, each described in the README and in runs, Run 9 and
Run 10:

- The blanker latency limit and the check of every ``clk_dsp`` access
  against the host's transfers run as checkers bound into the design, by
  the project's own targets, not in the sign-off's bench.
- The ECO repairs on placement estimates, and its own end-of-session
  timing on global-route estimates read a hold slack of -0.34 ns that was
  not traced. The sign-off's extracted hold slack is +0.052 ns.
- Each ECO routing first stops on DRT-1231 at an untouched pin, and the
  router opened the trunk nets when it patched them, so the ECO reroutes
  them whole. Neither cause was traced.

Release 1.0
-----------

Release 1.0 is the Honeyguide-RCH block at commit 5aa1d81, laid out, signed
off and handed off as one routed database. It was built by run 8 (runs,
Run 8) from a clean clone of that commit, with an empty home folder and an
empty build folder, on eight threads. The commits that follow it up to
these notes add the run record, the documents, the committed views, the
``framer_busy`` proof targets and a line of the hand-off manifest. None of
them changes the RTL, the constraints, the flow configuration and hooks,
the sign-off configuration or a target that ``make signoff`` runs.

Contents
~~~~~~~~

The release holds the design sources at commit 5aa1d81 and the views that
``make handoff`` wrote from run 8's routed database
(Honeyguide-RCH hand-off views):

==========  ==========================================================================
View        Files
==========  ==========================================================================
GDS         ``honeyguide_rch.gds`` and ``honeyguide_rch.gds.sha256``
LEF         ``honeyguide_rch.lef``, with antenna areas on the signal pins
Liberty     ``honeyguide_rch__ss_100C_1v60.lib``, ``honeyguide_rch__tt_025C_1v80.lib``,
            ``honeyguide_rch__ff_n40C_1v95.lib``, one session per corner, from the
            functional SDC without its driving cell
Netlist     ``honeyguide_rch.v``, ``honeyguide_rch.pwr.v``
SPEF        ``honeyguide_rch.max.spef``, ``honeyguide_rch.nom.spef``,
            ``honeyguide_rch.min.spef``, from the kit's three OpenRCX rule sets
SDC         ``honeyguide_rch.func.sdc``, ``honeyguide_rch.shift.sdc``
Reports     ``trunk_report.txt`` (every corner), ``liberty_check.txt``,
            ``lef_gds_check.txt``, ``checks.txt``
Manifest    ``MANIFEST``: size and SHA-256 of every view and report, the
            database's SHA-256 and the commit
==========  ==========================================================================

The views and reports under 1 MB are committed in ``release/1.0`` as
``make handoff`` wrote them from run 8's database (LEF, the three Liberty
models, both SDC files, the trunk report, the two check reports, the check
results, the GDS checksum and ``MANIFEST``). They are generated files, made
by the hand-off targets of the Makefile and the ``scripts/handoff_*``
scripts, and each equals the SHA-256 that ``MANIFEST`` gives for it. The
GDS (121 MB), the SPEF files (85 to 87 MB each) and the netlists (19 and
53 MB) are too large to commit: ``make signoff`` and ``make handoff`` make
them again from the commit, and ``MANIFEST`` holds their SHA-256. The routed database has SHA-256
``366dfdbf58538693c0df82e8af64994bb83dd1f5a0bf02862d3d9b5a3acd23a0`` and the
GDS ``c21c4ef148b00b931db008f8c027ae73ca317455942aac424da575d6a4c1e8bf``.
The manifest gives the commit as ``5aa1d81-dirty``, because the sign-off's
``--record`` had written its figures to ``runs/signoff.csv`` in the clone
before the views were made. That file is the only one that differed from
the commit, and it is read by no target of the build. Since this release the
manifest names each file that differs from its commit.

The node top's team finds placement, supplies, clocks, resets and test in
the Honeyguide-RCH integration notes.

Verdicts
~~~~~~~~

The three commands ran on the same build folder, the second and third side
by side after the first.

=================================================================  ======  ================================================================
Command                                                            Time    Verdict
=================================================================  ======  ================================================================
``make signoff SIGNOFF_ARGS=--record``                             111     ``SIGNOFF PASS honeyguide_rch: 29 passed; not applicable:
                                                                   min     frozen, rebuilt, levels, faults, record``; trunk report,
                                                                           scan shift, four-state reset check and floorplan check passed
``make handoff NUM_CORES=6``                                       8 min   ``handoff-check``, ``check-liberty`` and ``check-lef-gds``
                                                                           passed
``signoff run signoff/honeyguide_rch.toml --release``              26 min  ``SIGNOFF PASS honeyguide_rch: 30 passed; not applicable:
                                                                           frozen, rebuilt, levels, faults``; its record check found
                                                                           each of the 14 recorded figures within 2%
=================================================================  ======  ================================================================

The release run read the same database as the sign-off, with its own
output folder (``--out build/signoff_release``, four threads), applied the
release bars, under which an open item fails and the extra clock-ratio
bench does not count, and compared its figures with those that the
sign-off had just recorded.

Open items
~~~~~~~~~~

No item is open in the sign-off. These weaknesses stand, each described
in the README and its run record:

- The router's own report of run 8 ended with eight markers on met4 at four
  ``addr1`` pins on S0's outline. The sign-off's routing check and the
  KLayout deck found none. The markers match via3 pads that the routed
  database and the GDS do not hold, and why the router reports them was
  not traced.
- The SRAMs have a typical Liberty view only, which the sign-off uses at
  every corner with a 10% derate, so slow-corner paths through them are
  estimates.
- The DRC deck ran without its density rules.
- The mutants ``u_fft.F0`` port-1 read enable stuck at 1 and ``framer_busy``
  stuck at 0 survive the bench and are proved unseen at the ports on their
  harnesses, and the lost reset of ``u_clock_regions.detector_enable_q`` is
  caught only by the four-state reset check.
