Run 8: slews settled before routing, first sign-off pass
========================================================

Run 8 is one ``make signoff SIGNOFF_ARGS=--record`` from a clean clone of
commit 5aa1d81, with an empty home folder and an empty build folder, on
eight threads. Its one change from run 7 is in the global-route stage: the
second session repairs slews at a 50% margin and runs again, routing the
design with its new diodes, until no estimated slew is above 80% of its
limit. Synthesis to the GDS took 85 minutes (detailed routing 36 of them)
and the whole target 111 minutes. ``make handoff`` and
``signoff run --release`` then ran on the same build folder.

The sign-off passed, and so did the project's own checks in the same
target (trunk report at every corner, scan shift on all eight chains, the
four-state reset check, the floorplan check)::

   SIGNOFF PASS honeyguide_rch: 29 passed; not applicable: frozen, rebuilt, levels, faults, record

Cause and fix
-------------

In run 7 two nets stayed over the 0.75 ns slew limit at the slow corner
(0.910 and 0.779 ns). Both were repaired at a 30% margin and then loaded
by diodes from the same session's antenna round, and ``repair_design``
cannot follow ``repair_antennas`` in one session (EST-0104). The session
now aims 50% inside the limit and reports, after its antenna round, the
worst slew on global-route estimates as a share of its limit. The target
runs it again while that share is above 80%, since the sign-off's
extraction read run 6's worst net 17% slower than these estimates.

=========  ======  ============================  =======  =====================  ============
Round      Margin  Slew and load violations      Resized  Buffers (nets)         Diodes added
=========  ======  ============================  =======  =====================  ============
1          50%     13,006 slew, 5 capacitance    12,495   920 (937)              447
2          50%     984 slew, 6 capacitance       844      73 (152)               302
=========  ======  ============================  =======  =====================  ============

Round 1 ended one pin 1.25% over its limit on estimates (``grt_repair:
not settled``), and round 2 at 73.8% of it (``grt_repair: settled ...
worst slew slack 0.2623 of its limit, 0 pins over the limit``). Round 1
took 15 minutes and round 2 three. The first session's antenna round put
1,973 diodes and the router's own antenna rounds 36, so the routed design
has 2,758 diodes on 778 nets, with at most 50 on one net (``net18853``). The sign-off's electrical check then read::

   pass slew/func/ss_100C_1v60 : 0 pins over; worst u_split/S0/macro/addr0[5] 0.462 ns (at most 0.75)
   pass capacitance/func/ss_100C_1v60 : 0 pins over; worst u_fft/F1/macro/dout1[13] 26.16 fF (at most 27.56)

The wider margin resized about a sixth of the cells, so the cell area grew
by 11% and the worst setup slack rose from +1.364 to +2.089 ns.

Results
-------

=====================================  ===============  ===============  =========
Figure (slow corner unless named)      Run 7            Run 8            Target
=====================================  ===============  ===============  =========
``clk_dsp`` insertion, extracted       3.295 ns         3.304 ns         3.5 ns
``clk_dsp`` skew, extracted            0.451 ns         0.422 ns         0.6 ns
gate clock-pin spread                  0.001 ns         0.001 ns         0.3 ns
``clk_dsp`` flops behind a gate        91.8%            91.8%            85%
enable setup at the gates              8.212 ns         8.189 ns         0
``clk_dsp`` port-register skew         0.208 ns         0.208 ns         0.5 ns
worst clock pin slew, typical          141.7 ps         143.7 ps         150 ps
worst setup slack (sign-off)           +1.364 ns        +2.089 ns        0
worst hold slack (sign-off)            +0.043 ns        +0.052 ns        0
slow-corner pins over 0.75 ns          29 (two nets)    0 (0.462 ns)     0
nets over the antenna ratio            0                0                0
router markers, sign-off's check       0                0                0
DRC markers (236 rules)                0                0                0
LVS                                    10 of 10         10 of 10         clean
cell area                              658,174 um2      732,589 um2      n/a
power, typical, workload               121.0 mW         123.9 mW         n/a
static drop, worst rail                0.013 %          0.014 %          3 %
=====================================  ===============  ===============  =========

The insertion delay is 1.955 ns at the typical corner and 1.400 ns at the
fast corner. The worst setup path runs from ``u_compressor/queue_read_q[0]``
to ``u_framer/fifo_words[788]``, and the worst hold path lies in the FFT's
flip-flop delay of stage 3 at the fast corner.

What stays open
---------------

The router's own report ended with eight met4 markers at S0's ``addr1[4]``
to ``addr1[7]`` (``sram_input_429`` to ``432``), four Metal Spacing and
four NS Metal, all between x = 1,912.975 and 1,913.2 um. The sign-off's
routing check found no violation there and its KLayout deck no marker in
the GDS. Each marker box matches a via3 whose 0.33 um met4 pad is centred
where the met4 track at x = 1,913.14 um crosses the met3 track 0.16 um
below the pin's centre line. Such a pad would overlap its pin by only
0.225 by 0.195 um and would lie 0.165 um from the pin below it or, at
``addr1[5]``, from the obstruction strip that the pre-route hook ends at
y = 465.81 um. The routed database and the GDS hold no such pads. In both,
the four via3 sit on the pin centre lines, as at the other 623 connected
turned pins of the eight SRAMs, and the met4 gaps measured in the GDS in a
window around the pins are 0.325 um from a pad to the next pin and 0.350 um
between pads, against the 0.30 um rule. The markers therefore describe a
routing state that was not written out. Why the router's final marker list
differs from its written routes was not traced, and run 7's markers at D1
were not examined, because that build no longer exists. The DRC deck ran
without its density rules.

.. image:: images/run8_routed.png
.. image:: images/run8_clock_regions.png
