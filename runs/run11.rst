Run 11: power and area of release 1.1, recovery trials for release 1.2
=====================================================================

Run 11 measured where release 1.1's power and cell area go, and tried the
recovery steps of release 1.2 up to the global-route stage. Every trial
started from one synthesis and placement of commit 96f60e0 (release 1.1's
function in ``rtl/``) on eight threads; the global-route trials ran on four
threads each, two side by side, from one clock tree database. No trial
was routed, so the figures of the trials are estimates: cell area as the
sign-off counts it (standard cells without fillers and tap cells), and
power at the typical corner on placement parasitics with the workload's
activity of run 10's sign-off, which named 92% of the trials' pins (the
rest take the default activity). On the same measure run 10's own
global-route database reads 58.9 mW of cell power where its sign-off read
59.8 mW with extracted parasitics, 123.8 mW with the SRAMs' fixed 64 mW.

A release run of commit 956d761 (``make signoff SIGNOFF_ARGS=--record``
from a clean clone) was started and stopped during placement, because it
could not end within the session, so release 1.2 has no sign-off yet.

Power of release 1.1 by group
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

================================  ======  ===========  ============  ==========  ========  =======
Group                             Cells   Internal mW  Switching mW  Leakage mW  Total mW  Share %
================================  ======  ===========  ============  ==========  ========  =======
SRAM (Liberty)                         8       11.386         0.169       0.076    11.631      9.4
SRAM fixed macro_mw (8 x 8 mW)                                                     64.000     51.7
clk_dsp trunk                          3        0.027         0.111       0.000     0.138      0.1
clk_dsp clock gates                    4        0.016         0.025       0.000     0.041      0.0
clk_dsp tree buffers                 846        4.338         4.501       0.000     8.839      7.1
clk_dsp flop clock pins                         0.000         2.078       0.000     2.078      1.7
clk_dsp SRAM clock pins                         0.000         0.013       0.000     0.013      0.0
hclk network                          17        0.100         0.087       0.000     0.187      0.2
clk_xport network                     17        0.137         0.184       0.000     0.321      0.3
registers                           9119       17.294         1.592       0.000    18.886     15.3
combinational logic                45090        3.623         4.942       0.000     8.565      6.9
buffers and inverters, not clock   16977        2.283         6.822       0.000     9.105      7.4
taps, diodes, fillers             294762        0.000         0.000       0.000     0.000      0.0
total                             366843       39.203        20.525       0.076   123.805    100.0
================================  ======  ===========  ============  ==========  ========  =======

Flop and SRAM clock-pin rows hold the share of each leaf net's switching power that the pins' Liberty capacitance has of the net's total (SPEF wire capacitance plus all pin capacitances); the driving buffers' switching power is reduced by the same amount. The clk_dsp network totals 11.110 mW. Register internal power includes the clock-pin internal energy of the flops, which is not split out.

Power by unit
~~~~~~~~~~~~~

==============================  ==========  =============  ========  =======
Unit                            Liberty mW  Fixed SRAM mW  Total mW  Share %
==============================  ==========  =============  ========  =======
u_filterbank                        13.349         32.000    45.349     36.6
u_fft                               15.283         16.000    31.283     25.3
u_split                              4.977          8.000    12.977     10.5
u_detector                           4.029          8.000    12.029      9.7
clock networks (all clocks)          9.447                    9.447      7.6
u_compressor                         2.987                    2.987      2.4
u_framer                             2.177                    2.177      1.8
u_regs                               2.036                    2.036      1.6
u_stream                             0.799                    0.799      0.6
u_sequencer                          0.625                    0.625      0.5
u_blanker                            0.592                    0.592      0.5
flow-inserted, to ports              0.368                    0.368      0.3
flow-inserted, to u_regs             0.237                    0.237      0.2
flow-inserted, to u_filterbank       0.199                    0.199      0.2
flow-inserted, to u_split            0.175                    0.175      0.1
flow-inserted, to u_detector         0.129                    0.129      0.1
flow-inserted, to u_compressor       0.108                    0.108      0.1
flow-inserted, to u_fft              0.048                    0.048      0.0
flow-inserted, to u_blanker          0.029                    0.029      0.0
flow-inserted, to u_framer           0.017                    0.017      0.0
flow-inserted, to u_stream           0.017                    0.017      0.0
flow-inserted, to u_sequencer        0.006                    0.006      0.0
flow-inserted, unattributed          0.000                    0.000      0.0
==============================  ==========  =============  ========  =======

Cell area by stage
~~~~~~~~~~~~~~~~~~

============================================  =====  =======  =======  ==========  =======
Stage and kind (cells in the final database)  New    New um2  Resized  Resize um2  Net um2
============================================  =====  =======  =======  ==========  =======
1_synth: logic                                44912  246,827        0          +0  246,827
1_synth: flip-flops                            9119  216,523        0          +0  216,523
1_synth: buffers and inverters                 6614   24,986        0          +0   24,986
1_synth: clock tree                               4       90        0          +0       90
1_synth: removed by the next stage              324   -7,647
2_floorplan: logic                                0        0        3         +29       29
2_floorplan: flip-flops                           0        0     9119     +57,073   57,073
2_floorplan: tie cells                          128      480        0          +0      480
2_floorplan: tap cells                        33634   42,083        0          +0   42,083
2_floorplan: removed by the next stage         2192  -13,238
3_3_place_gp: logic                               0        0     1512     +10,179   10,179
3_3_place_gp: flip-flops                          0        0      932      +2,212    2,212
3_3_place_gp: buffers and inverters            8519   57,463       85        +385   57,848
3_4_place_resized: logic                          0        0      169      +1,154    1,154
3_4_place_resized: flip-flops                     0        0       36         +64       64
3_4_place_resized: buffers and inverters        728    5,749       69        +203    5,952
4_cts: logic                                      8       60        0          +0       60
4_cts: buffers and inverters                     11      110        0          +0      110
4_cts: clock tree                               883   19,273        0          +0   19,273
5_1_grt: logic                                    0        0     8503     +60,701   60,701
5_1_grt: flip-flops                               0        0      836      +1,274    1,274
5_1_grt: buffers and inverters                 1081    9,543     3038     +11,026   20,568
5_1_grt: antenna diodes                        2722    6,812        0          +0    6,812
5_2_route: antenna diodes                        36       90        0          +0       90
6_final: removed by the next stage              207   -1,301
eco: logic                                       42      285        0          +0      285
eco: flip-flops                                   0        0        1          +1        1
eco: buffers and inverters                       24      170        0          +0      170
============================================  =====  =======  =======  ==========  =======

Cell area by kind
~~~~~~~~~~~~~~~~~

=======================================================  ======  =========
Kind (final database)                                    Cells   Area um2
=======================================================  ======  =========
logic                                                     44962    319,234
flip-flops                                                 9119    277,147
buffers and inverters                                     16977    109,635
clock tree                                                  887     19,364
antenna diodes                                             2758      6,902
tap cells                                                 33634     42,083
tie cells                                                   128        480
fillers                                                  258370  1,786,212
SRAM macros                                                   8  1,525,700
standard cells without fillers and decaps                          774,844
standard cells with fillers and decaps                           2,561,056
sign-off figure /checks/placement/figures/cell_area_um2            732,762
=======================================================  ======  =========

The sign-off's cell area figure excludes fillers, decaps and tap cells.

Global-route stage by session
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

====================  ===========  =======  =======  ======  ========  ===========
Global-route session  Slew margin  Resized  Buffers  Diodes  Log area  Approx. um2
====================  ===========  =======  =======  ======  ========  ===========
5_1_grt.log                   20%      390       92    1973     +0.2%        4,462
5_1_grt_repair_1.log          50%    12495      920     447     +3.3%       73,619
5_1_grt_repair_2.log          50%      844       73     302     +0.2%        4,462
====================  ===========  =======  =======  ======  ========  ===========

The session rows split the stage's database growth (diodes excluded) by the area percentages that each session's repair_design printed, so they are approximations.

The 50% slew margin of the global-route repair rounds is the largest single
area cost after synthesis: round 1 resized 12,495 cells and inserted 920
buffers (+3.3% in its own log), so the stage grew the logic by 60,701 um2
through resizing and added 20,568 um2 of buffers, about 82,000 um2 of the
stage's 89,000 um2 with diodes. The clock networks cost 11.6 mW (9.4% of
the total), of which the clk_dsp leaf and root trees of 846 buffers take
8.8 mW and the flop clock pins about 2.1 mW, for 19,364 um2. The fixed SRAM
part (64 mW) and the SRAMs' Liberty power (11.6 mW) cannot be reduced by
the flow, so the 6.3 mW that release 1.2 must save has to come from the
clock tree buffers (8.8 mW), the non-clock buffers (9.1 mW), the
combinational logic (8.6 mW) and the registers (18.9 mW). The cell area
of the sign-off, 732,762 um2, equals the standard-cell area without
fillers and tap cells, so the 680,000 um2 limit must be met with about
53,000 um2 less, which the repair rounds at a smaller margin alone could
nearly give.

Approximations: the clock-pin rows divide each leaf net's switching power
by capacitance share (SPEF wire capacitance plus Liberty pin capacitance),
the register rows still contain the clock-pin internal energy of the
flops, and the split of the global-route stage into its sessions follows
the area percentages that repair_design printed (one decimal), not the
database. The first session's diode count (1,973) and the stage's 2,722
diodes in the database differ because later rounds remove and replace
some diodes, which was not traced.

Recovery trials
---------------

=============================================  ==========  ============  =========  ===========================================
Trial (global-route database unless named)     Cell area   Cell power    Setup      Slews at the end of the stage
                                               (um2)       (mW, est.)    (ns, GRT)
=============================================  ==========  ============  =========  ===========================================
run 10, release 1.0's database, 50% margin     732,499     58.9          n/a        settled in round 2
A: rounds at 20% on every net                  650,719     55.6          n/a        not settled after 3 rounds: 108.8%, 90.0%,
                                                                                    85.9% of the limit (100.5% with the gap)
B: A with the flow's ``RECOVER_POWER = 100``   n/a         n/a           n/a        stopped on STA-0103 in the step's power
                                                                                    report (two corners loaded)
C: diode nets at 40%, then every net at 20%    652,239     55.7          +0.73      settled in round 3 at 81.0% (94.8% with
                                                                                    the gap)
D: C with ``repair_timing -recover_power       656,939     55.8          +0.70      round 1 began at 773% of the limit;
   100`` and 0.3 ns of setup kept                                                   settled in round 2 at 82.2%
clock tree stage, run 10's leaves              639,432     55.5          +1.77      n/a
clock tree stage, leaves sized, spare cells    644,574     55.2          +1.70      n/a
E: the flow of commit 956d761, clean clone,    658,087     55.5          +1.06      settled in round 3 at 81.0% (94.8% with
   eight threads                                                                    the gap); hold +0.03 ns
=============================================  ==========  ============  =========  ===========================================

The 50% margin's cost is confirmed: at the flow's own 20% the rounds left
about 80,000 um2 out (trial A). The diodes of each round's antenna repair
push the nets that they load above the margin again, so at 20% alone the
worst estimate fell only slowly. Repairing the nets that carry diodes to
60% first (trial C) settled the slews in three rounds for 1,500 um2 more.

Power recovery on global-route estimates resized 6,841 cells and lowered
the worst setup slack from +0.89 to +0.45 ns, but it also left a net at
7.7 times its slew limit, and the rounds that repaired the slews gave back
more area than the recovery had taken (trial D). It was dropped.

The leaf sizing turned 164 of 512 leaf cells into ``clkbuf_8`` and lowered
the clock network by 0.5 mW on these estimates, while the registers rose by
0.2 mW (slower clock edges at their pins and the 128 spare flip-flops).
The 704 spare cells add 6,727 um2.

Trial E is the whole recovery flow of commit 956d761 to the global-route
stage, from a clean clone (its ``make flow`` was stopped there at the end
of the session). With the same offset between these estimates and the
sign-off as run 10, release 1.2 is expected at about 658,000 um2 of cell
area (goal 680,000) and about 120 mW (goal 117.5). The
power goal is therefore listed in the sign-off's pending list after three
attempts. The registers (18.9 mW, most of it the internal power of their
clock pins), the clock networks (11.6 mW) and the SRAMs' fixed 64 mW are
what the flow cannot reduce further without fewer clocked registers.

Spare cells
-----------

.. image:: images/run11_spares.png

The picture is the clock tree database with the 704 spare cells
highlighted: 56 clusters over 13 by 3 bins of the logic band and two at
each of ``u_regs``, ``u_detector``, ``u_compressor`` and ``u_framer``. The
four bins at the west and east ends of the band hold a cluster each
although no logic lies there, because every bin gets one. The floorplan
check with ``--spares 630`` passed on this database, and
``check-floorplan-spares-bad`` failed on a copy without the spares, with
``FAIL: 0 spare cells, under the plan's 630``. ``check_setup`` reported no
unclocked register once the spare flip-flops took the clock of their
nearest register (with their clocks on the tie net it listed all 128).

Not run
-------

Detailed routing, extraction and the sign-off of the recovery flow. The
power estimates use placement parasitics and an activity file of another
netlist, so they compare the trials with each other and with run 10, and
are not sign-off figures.
