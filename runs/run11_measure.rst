Power and cell area of release 1.1
----------------------------------

The figures below are of run 10's build of release 1.1: the routed ECO
database, the sign-off's power run at tt_025C_1v80 with the workload
activity (123.8 mW), and the release 1.0 stage databases and logs that the
ECO started from. They were made by ``scripts/power_area_breakdown.py``
(database queries in ``scripts/power_area_query.py``), which reads the
power run's per-instance table and adds the fixed 8.0 mW per SRAM of the
locked limits.

Power by group (run 10, release 1.1)
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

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
