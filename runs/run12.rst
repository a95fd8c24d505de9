Run 12: release 1.2
===================

Run 12 built release 1.2, the re-implementation of release 1.1 with the
area and power recovery of run 11 and 704 spare cells. It has two
attempts, each one ``make signoff SIGNOFF_ARGS=--record`` from a clean
clone with an empty home and build folder on eight threads, beside a
second clean clone at the same commit whose ``make flow`` gave the GDS
for the repeat check. The first attempt, at commit d49dbd6, failed the
sign-off on three pins of one net over the slew limit, and the project's
own LEF comparison on 67 moved pins. The second, at commit 7eead99, fixed
both: every sign-off check passed, the abstract equals release 1.1's and
the GDS repeated, but the trunk report missed two clock targets in the
``clk_dsp`` root region (3.551 ns of insertion against 3.5, 0.632 ns of
skew against 0.6). So release 1.2 is not released yet: no ``make
handoff``, no ``--release`` run and no ``release/1.2``.

Attempt 1: commit d49dbd6
-------------------------

The flow of commit 956d761 (run 11, trial E) ran to the GDS in 80 minutes.
Its GDS and routed database had the same SHA-256 in both clones
(``ee424ad6...`` and ``01955698...``). The sign-off printed::

    SIGNOFF FAIL honeyguide_rch (not signed off): 26 passed; failed: electrical; open: goals;
      not applicable: lock, frozen, rebuilt, levels, faults, record

=====================================  ==============================================================
Check                                  Result
=====================================  ==============================================================
electrical                             failed: 3 pins over 0.75 ns at the slow corner, in both modes;
                                       worst ``u_compressor/_07149_/B`` and ``_07223_/A`` at 0.7544 ns,
                                       on the net ``u_compressor/_01726_`` of a ``nand2_1``
goals                                  open: ``power_mw`` 120.29 (at most 117.5), the pending row;
                                       ``cell_area_um2`` 658,195 (at most 680,000) met
slack, clocks, routing, DRC, LVS,      passed: setup +1.564 ns, hold +0.027 ns; port skew of
antenna, IR, bench, gate level,        ``clk_dsp`` 0.094 ns, worst clock pin 133.4 ps at typical;
equivalence, coverage, mutants         0 router markers, 0 DRC markers, LVS 10 of 10, 0 antenna nets
own checks                             trunk report (3.368 ns insertion, 0.444 ns skew), scan shift,
                                       four-state reset check and the floorplan check with its spare
                                       count passed; ``lef-unchanged`` failed
=====================================  ==============================================================

Two causes
~~~~~~~~~~

**The slew limit.** The global-route rounds had settled in round 3 at
81.0% of the limit, 94.8% with the 17% gap between estimated and extracted
slews that run 6 had measured on its worst nets. The failing net had been
estimated at 0.593 ns. A session that restored the global routes of the
stage's database and estimated every pin, against the sign-off's slow
SPEF of the same run, found 177 input pins extracted over 0.6 ns; on them
the extracted slew was 1.13 times the estimate at the median and up to
1.49 times (``scan_out_gate_6/A``: 0.474 ns estimated, 0.705 ns
extracted). The 17% is a typical gap, not a bound, and a margin that
bounds 1.49 would mean repairing every net to about 0.50 ns, close to the
50% margin whose area release 1.2 recovers. So the last repair moved to
the extracted database: at the end of the detailed-route stage
(``flow/route_slew_repair.tcl``), a copy of the routed database is
extracted in a session of its own with the kit's worst-case rules, whose
reading of the failing pin (0.7544 ns) equalled the sign-off's, and the
driver of every data net over 95% of the limit is upsized within its cell
family, legalised with every other cell locked, and the design is routed
again from its global routes.

Two cheaper forms were tried on a copy of attempt 1's routed database and
failed. Extracting in the stage's own session rewrote the wires that the
router then rejected (DRT-1010, non-orthogonal wires on nets such as
``pkt_data[0]``), hence the separate session. Routing only the nets of the
upsized cells (9 drivers at a 90% threshold, 29 nets) first stopped on
DRT-1231 at an untouched reset pin, ``u_detector/flags[17]``'s, as release
1.1's ECO had at ``flags[54]``; with that net stripped too the router ended
with 160 violations, 46 of them shorts on the ``clk_dsp`` trunk nets,
which it had patched beside the changed cells. Routing every net again
from the global routes is what the stage had done once already.

**The abstract.** The pin placer put release 1.0's pins where that
release's placement drew them, inside each interface's region, and the new
RTL of release 1.1 changes the placement, so 67 pins moved (for example
``adc_sample0[11]`` from 729.15 to 719.63 um on the west edge). Release
1.2 must keep release 1.1's abstract, so ``flow/pins.tcl`` now reads every
signal pin's layer and rectangle from ``release/1.1/honeyguide_rch.lef``
and fixes it before the pin placer runs, which then has nothing to move,
and stops on a pin that either side lacks. The pins' antenna areas
(ANTENNAGATEAREA, ANTENNADIFFAREA) follow the cells behind each pin, so
they change with any new implementation: the comparison now leaves them
out and counts them, and the node top takes them with the new LEF.

Attempt 2: commit 7eead99
-------------------------

The flow ran in 78 minutes; both clones wrote the GDS with SHA-256
``b07bc47281dfcd21...`` and the routed database ``106cfd2deca69fa5...``,
so the GDS repeats at this commit. The pin placement fixed 176 signal pins
from release 1.1's LEF. The global-route rounds settled only in round 5
(81.3% of the limit, after 98.9%, 89.3%, 104.2% and 95.1%), and the slew
repair on the routed database found no pin over 95% of the limit, so it
upsized nothing. The sign-off printed::

    SIGNOFF OPEN honeyguide_rch (not signed off): 27 passed; open: goals;
      not applicable: lock, frozen, rebuilt, levels, faults, record

=====================================  ==============================================================
Check                                  Result
=====================================  ==============================================================
electrical                             passed: 0 pins over the slew, load and fanout limits at any
                                       corner
goals                                  open: ``power_mw`` 120.23 (at most 117.5), the pending row;
                                       ``cell_area_um2`` 658,810 (at most 680,000) met
slack and the other 25 checks          passed: setup +1.457 ns, hold +0.026 ns (48 of 48); port skew
                                       of ``clk_dsp`` 0.149 ns (at most 0.5), worst clock pin 135.8 ps
                                       at typical (at most 150); 0 router markers, 0 DRC markers (density
                                       not checked), LVS 10 of 10, 0 antenna nets, IR drop within 0.014%
own checks                             scan shift (8 chains, 9,119 flops), four-state reset check,
                                       floorplan check with 704 spare cells and its bad copy,
                                       ``lef-unchanged`` (equal but for 63 antenna lines) and its bad
                                       copy passed; the trunk report failed at the slow corner
=====================================  ==============================================================

The trunk report (``clk_dsp``, slow corner, extracted)
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

========  ===============  ===============  ===============
Region    Attempt 1 max    Attempt 2 max    Attempt 2 skew
========  ===============  ===============  ===============
filter    3.368            3.350            0.372
fft       3.288            3.326            0.407
detector  3.282            3.297            0.269
packet    3.323            3.315            0.224
root      3.316            3.551            0.456
clk_dsp   3.368 (skew      3.551 (skew      0.632
          0.444)           0.632)
========  ===============  ===============  ===============

The latest sinks are ``u_regs`` and bridge registers of the ungated root
region (``u_regs/notch_mask[52]`` at 3.551 ns) behind the second-level
inverter ``clk_dsp_root_buf_2_4``. Its six leaves span from (1018, 669) to
(1227, 316) um, one of them 237 um from the rest, and it drives 0.249 pF
where attempt 1's node drove 0.107 pF (0.243 ns against 0.160 ns, and
0.385 ns against 0.326 ns in the leaf below it). The new pin positions
moved the placement of the registers near the AHB-Lite pins, and the
bisection put the distant leaf under this node.

The branch is late already when the clock tree stage ends: on placement
estimates of ``4_cts.odb`` (the platform's wire RC) this sink arrives at
3.581 ns, and extracted after routing at 3.551 ns. The balance step
(``leaf_balance``) pads early second-level nodes until each lies within
0.25 ns of the latest sink, and each of its passes raised the latest
sink: 3.375, 3.453, 3.454, 3.506, 3.546, 3.591 and 3.578 ns in passes 1 to
7 (attempt 1: 3.334 to 3.541 ns). The balance has no bound on the
insertion delay that it ends at. In attempt 1 the estimates read 0.17 ns
higher than the extraction (3.541 against 3.368 ns), which kept the
target; in attempt 2 they read 0.03 ns higher on the latest branch, and
the target was missed. Why padding early nodes raises the latest sink was
not traced in full.

Trial after attempt 2: the balance without overshoot
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

``leaf_balance`` now estimates again after each pass and takes out every
pad of that pass whose node has become later than the latest sink before
the pass (by more than 0.02 ns), and it prints the latest node. Run from
synthesis to the clock tree stage on a clone of commit 7eead99 with this
change (four threads; its first balance pass read the same 3.375 ns as
attempt 2, so the placement was the same), the balance ended after five
passes at 3.456 ns with 161 pads, taking out six. Some of the rise is not
the padded nodes' own: pass 2 rose from 3.375 to 3.467 ns with none taken
out, at another node. The trunk report on placement estimates of each
``4_cts.odb`` (``TRUNK_PARASITICS=estimate``):

==============================  ==============  ==============
Slow corner, placement          Attempt 2       Trial
estimates of ``4_cts.odb``
==============================  ==============  ==============
insertion delay, ``clk_dsp``    3.583 ns        3.456 ns
skew, ``clk_dsp``               0.334 ns        0.386 ns
root region max                 3.581 ns        3.448 ns
==============================  ==============  ==============

The trial was not routed. The estimates do not predict the extracted skew:
attempt 2's tree read 0.334 ns estimated and 0.632 ns extracted, because
the extraction was about 0.3 ns faster than the estimate on most branches
(earliest sink 2.919 against 3.248 ns) and only 0.03 ns faster on the
root branch with the distant leaf. The change lowers the insertion delay
by 0.127 ns on the same estimate; whether the routed tree meets the skew
target depends on that branch, which the change does not address.

Power and area, release 1.1 against attempt 2
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

Generated by ``scripts/power_area_breakdown.py`` from the sign-off's
power instances and typical SPEF of each run (release 1.1: run 10's ECO
database, run 11's table).

================================  ============  ============  ========
Group                             Release 1.1   Attempt 2     Change
                                  (mW)          (mW)          (mW)
================================  ============  ============  ========
SRAM (Liberty)                    11.631        11.630        -0.001
SRAM fixed (8 x 8 mW)             64.000        64.000        0
clk_dsp tree buffers              8.839         8.232         -0.607
clk_dsp flop clock pins           2.078         2.107         +0.029
clk_dsp trunk, gates, SRAM pins   0.192         0.191         -0.001
hclk and clk_xport networks       0.508         0.497         -0.011
registers                         18.886        19.075        +0.189
combinational logic               8.565         7.075         -1.490
buffers and inverters, not clock  9.105         7.425         -1.680
total                             123.805       120.232       -3.573
================================  ============  ============  ========

=======================================  ============  ============  =========
Kind (cell area, um2)                    Release 1.1   Attempt 2     Change
=======================================  ============  ============  =========
logic                                    319,234       261,676       -57,558
flip-flops                               277,147       278,886       +1,739
buffers and inverters                    109,635       91,355        -18,280
clock tree                               19,364        17,728        -1,636
antenna diodes                           6,902         8,441         +1,539
tie cells                                480           721           +241
sign-off ``cell_area_um2``               732,762       658,810       -73,952
=======================================  ============  ============  =========

The flip-flop row includes the 128 spare flip-flops (3,203 um2) and the
logic, buffer and tie rows the other 576 spare cells. The registers'
power rose by 0.19 mW with the spare flip-flops and the slower clock
edges of the 164 leaves sized down to ``clkbuf_8``. The power goal is
missed by 2.7 mW; the registers (19.1 mW, most of it the internal power
of their clock pins) and the SRAMs' fixed 64 mW are what remains beyond
the flow's reach without fewer clocked registers.

Timing and clocks, release 1.1 against attempt 2
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

=================================  =============  =============
Figure (slow corner unless named)  Release 1.1    Attempt 2
=================================  =============  =============
worst setup slack                  +2.089 ns      +1.457 ns
worst hold slack                   +0.052 ns      +0.026 ns
``clk_dsp`` insertion delay        3.305 ns       3.551 ns (limit 3.5)
``clk_dsp`` skew                   0.424 ns       0.632 ns (limit 0.6)
port-register skew, ``clk_dsp``    0.189 ns       0.149 ns
worst clock pin slew, typical      143.7 ps       135.8 ps
wire length                        2,990,400 um   2,849,700 um
=================================  =============  =============

The layout
~~~~~~~~~~

.. image:: images/run12_spares.png

The routed database of attempt 2 (``make spare-picture``) with its 704
spare cells highlighted; at this scale the highlight of cells of a few
micrometres does not show, and run 11's picture (``run11_spares.png``)
shows where the clusters lie.

Not done
~~~~~~~~

The root region's tree was not fixed, and no release run followed, since
a new run of the flow and the sign-off takes about two hours. ``make
handoff`` and ``signoff run --release`` were not run, so there is no
``release/1.2``, no 1.2 section in the release notes and no release 1.2
table in the README. The figures that ``--record`` wrote to
``runs/signoff.csv`` in the clone were not committed, because the run is
not a release.

What was tried and failed
-------------------------

- Power recovery (``repair_timing -recover_power``) on global-route
  estimates, run 11 trial D: its slew damage cost more than it saved.
- The flow's own ``RECOVER_POWER`` step, run 11 trial B: it stops on
  STA-0103 with two corners loaded.
- A 20% slew margin alone, run 11 trial A: the rounds did not settle.
- Global-route estimates plus a fixed 17% gap as the last slew repair,
  attempt 1: one net over the limit at sign-off.
- The post-route slew repair with extraction in the router's session, and
  with only the upsized cells' nets rerouted, on a copy of attempt 1's
  database: see above.
