Honeyguide-RCH integration notes
================================

The node chip carries two Honeyguide-RCH blocks, one for each return port.
Each is a hard macro with its own views (Honeyguide-RCH hand-off views),
and the node top places, supplies, clocks, resets and tests the two
instances as given here. The block and its ports are specified in the
Honeyguide-RCH specification and the Honeyguide-RCH interface.

The block is signed off by run 8 (commit 5aa1d81), whose ``make signoff``
ended SIGNOFF PASS (runs, Run 8). The views were made from run 8's routed
database by ``make handoff`` in the same build folder after its sign-off.
Every figure below names the run that made it, and each table holds the
figures of one source, so that it can be replaced whole.

Outline and placement
---------------------

==================================  ======================================  =============
Figure                              Value                                   Run
==================================  ======================================  =============
Outline (LEF ``SIZE``, GDS extent)  2,596.24 x 1,738.08 um, origin 0 0      run 8
Core (floorplan)                    10.12 10.88 to 2,586.12 1,727.20 um     run 8
Standard-cell rows                  10.12 54.40 to 2,586.12 1,683.68 um     run 8
Area                                4,512,473 um\ :sup:`2`                  run 8
Layers used                         met1 to met4 (signal routing, li1       run 8
                                    inside the cells only), met1, met4
                                    and met5 (grid)
==================================  ======================================  =============

``clk_dsp`` enters at the southwest corner of each block, and the trunk
inside runs north and east from there (Honeyguide-RCH clock distribution,
Trunk). Both instances are therefore placed in the orientation ``N``
(``R0``). The LEF declares no ``SYMMETRY``, which allows the orientation
``N`` only. A mirrored or turned instance would move ``clk_dsp`` and the
pin groups to other corners and edges, and no view has been checked in
another orientation.

The block's pins lie on the kit's routing tracks (met2 at x = 0.23 +
0.46 n um, met3 at y = 0.34 + 0.68 n um, from the block origin). An instance
origin on a multiple of 0.46 um in x and 0.68 um in y keeps them on the
top's tracks when the top uses the same track offsets. The ADC port of each
instance faces west, the packet stream east and the AHB port and the test
pins south, so the two instances are best placed side by side with their
south edges on one line and a channel between them for the first instance's
stream and the second instance's ADC bus.

Pins
----

All signal pins are at the block's edge. The south pins are met2 shapes of
0.14 x 0.485 um, and the west and east pins met3 shapes of 0.8 x 0.3 um.

=====  =====  ====  ===================================================  =====================
Edge   Layer  Pins  Ports                                                Span of centres (um)
=====  =====  ====  ===================================================  =====================
west   met3   2     ``clk_dsp``, ``rst_dsp_n``                           y 77.86 to 79.22
west   met3   25    ``adc_valid``, ``adc_sample0``, ``adc_sample1``      y 719.78 to 831.30
east   met3   38    ``rst_xport_n``, ``pkt_*``, ``clk_xport``            y 937.38 to 1,017.62
south  met2   18    ``scan_out``, ``scan_en``, ``scan_in``,              x 40.71 to 316.71
                    ``test_mode``
south  met2   93    AHB port, ``irq``, ``hclk``                          x 1,242.23 to 1,326.87
north         0     none
=====  =====  ====  ===================================================  =====================

The figures are pin centres from the LEF of run 8's hand-off. Every count
and span is the same as on run 7's LEF, and so are the pin shapes and the
eight inputs with diodes below. ``htrans[0]``
has a pin but no load inside the block (the slave decodes ``htrans[1]``
only). The antenna areas that the top's antenna check needs are in the LEF
(``ANTENNAGATEAREA`` on inputs, ``ANTENNADIFFAREA`` on outputs and on the
eight inputs whose nets carry antenna diodes inside: ``hwdata[0]``,
``hwdata[4]``, ``hwdata[6]``, ``hwdata[8]``, ``hwdata[10]``,
``hwdata[11]``, ``hwdata[14]`` and ``scan_en``).

Every signal pin is drawn in the GDS as metal of its net over the whole LEF
pin shape, and ``make check-lef-gds`` passed on run 8's views.

Keep-outs and routing over the block
------------------------------------

==========  =======================================  =====================================
Layers      Obstruction in the LEF (um)              What the top may do there
==========  =======================================  =====================================
li1 to      0 0 to 2,596.24 1,687.61                 no wire; the band from y = 1,687.61
met4                                                 to the north edge holds no shape of
                                                     the block and is not obstructed
met5        10.12 54.1 to 2,586.12 1,683.32          lay its supply straps over the
                                                     block's straps, each on its own net,
                                                     and come in across the 10.12 um
                                                     margins at both ends
==========  =======================================  =====================================

The obstructions are those of run 8's LEF. No signal of the top may cross
the block on any layer. Met5 inside the block
carries power only, and the block's timing was extracted without any top
wire above its met4, so a top signal on met5 over the block would add
coupling that no view holds. The obstructions are checked against the GDS
on every layer (``make check-lef-gds``).

Supplies
--------

``VDD`` and ``VSS`` are the met5 straps of the block's grid, 63 of each in
run 8's LEF,
1.6 um high and running east to west from x = 10.12 to 2,586.12 um. The
straps lie between y = 54.1 and 1,683.32 um at the pitch of the core grid,
with a pair added along each SRAM's supply bars, so their spacing is not
regular. Every strap is a pin shape in the LEF and the GDS, and the top must
connect every strap along its whole length, since the analysis below
assumes ideal sources on all of them. There is no other supply pin, and
wells and substrate are tied inside.

=============================================  ======================  ==========================
Figure                                         Value                   Run
=============================================  ======================  ==========================
Power at the typical corner, workload          123.9 mW                run 8 sign-off
of it in the eight SRAMs                       75.6 mW                 run 8 sign-off
of it in the clock network                     11.6 mW                 run 8 sign-off
Supply current at 1.8 V                        about 69 mA             from the power above
Static drop, ``VDD``                           0.253 mV (0.014%)       run 8 sign-off
Static drop, ``VSS``                           0.247 mV (0.014%)       run 8 sign-off
=============================================  ======================  ==========================

The power is that of the workload test at the typical corner, with its
activity from a simulation without cell delays, so glitch power is left
out. The SRAMs' share is what their Liberty view states, so the SRAM power
and the drop are estimates. The static analysis places ideal sources at the
63 met5 pin shapes of each rail and draws the workload's power. The limit is
3% on each rail (48 mV at 1.60 V, Honeyguide-RCH specification, Floorplan)
for the block's share, from its met5 pins to its cells, and the block's
drop is 0.014% of the rail on run 8. Where the chip holds the same 3% from
its pads to the cells, 2.99% of the rail (about 47.8 mV at 1.60 V) is left
for the top's grid up to the block's straps. The top's own analysis must
include both instances (about 138 mA together at 1.8 V).

Clocks
------

Each block has three asynchronous clocks, ``clk_dsp`` (12.207 ns),
``hclk`` (20 ns) and ``clk_xport`` (16 ns). In shift mode every clock runs
at 40 ns. The top's tree ends at each block's clock pin, and the block's
own tree starts there.

Insertion delay inside the block, from the clock pin to the earliest and
latest register or SRAM clock pin, in ns (run 8 hand-off, ``make handoff``,
trunk report on the kit's RC sets, with the SDC's 5% derates and a
``sky130_fd_sc_hd__buf_4`` driving each clock pin):

=========  ================  =================  ================
Clock      slow (``max``)    typical (``nom``)  fast (``min``)
=========  ================  =================  ================
clk_dsp    2.991 to 3.442    1.674 to 1.947     1.122 to 1.303
hclk       0.997 to 1.019    0.566 to 0.579     0.384 to 0.394
clk_xport  1.644 to 1.662    0.934 to 0.946     0.613 to 0.621
=========  ================  =================  ================

The mean clock arrival at the port registers, from which the port budgets
count (Honeyguide-RCH interface, Port timing), and in parentheses the
earliest and latest arrival as the Liberty models hold them
(``min_clock_tree_path`` and ``max_clock_tree_path``), both with no driver
and no derate, in ns (run 8 hand-off, rising edge). The mean is the one
that ``make check-liberty`` measured on the flat block and printed for each
corner, and the earliest and latest are the rise values of the
``min_clock_tree_path`` and ``max_clock_tree_path`` arcs of each clock pin
in the three models:

=========  =================  =================  =================
Clock      slow               typical            fast
=========  =================  =================  =================
clk_dsp    2.822 (2.614 to    1.579 (1.464 to    1.057 (0.978 to
           3.043)             1.724)             1.150)
hclk       0.853 (0.841 to    0.487 (0.479 to    0.332 (0.326 to
           0.861)             0.492)             0.336)
clk_xport  1.486 (1.479 to    0.847 (0.843 to    0.557 (0.554 to
           1.496)             0.854)             0.562)
=========  =================  =================  =================

Clock pin capacitance in the models, in fF (run 8 hand-off):

=========  =====  =======  =====
Clock      slow   typical  fast
=========  =====  =======  =====
clk_dsp    42.8   42.3     41.8
hclk       16.9   16.8     16.4
clk_xport  12.5   12.3     11.9
=========  =====  =======  =====

A ``clkbuf_16`` stands at the ``hclk`` and ``clk_xport`` pins, so those
pins see one buffer input. ``clk_dsp`` drives the first trunk inverter
(``clkinv_16``) and its wire from the southwest corner.

``clk_dsp`` is gated in four regions. Each gate is a
``sky130_fd_sc_hd__sdlclkp_4`` whose enable comes from a flip-flop on the
root clock, and whose test enable is ``scan_en``:

========  ==========================================  ===================================
Region    Enabled while                               Sinks
========  ==========================================  ===================================
filter    run requested, until the last frame has     blanker, filterbank, D0, D1, C0, C1
          left the filterbank, or a host access to
          C0 or C1
fft       run requested, until the last frame has     FFT, split, F0, F1, S0
          left the split
detector  an update frame, or a host access to H0     detector, H0, flag bank
packet    a channel is mapped and the block runs or   notch, compressor, framer, FIFO
          drains, or a FIFO clear is pending          write side
root      always                                      sequencer, enables, register file,
                                                      ``clk_dsp`` side of the bridge
========  ==========================================  ===================================

The full conditions are in the Honeyguide-RCH specification (Run control
and regions). The gating is internal, and the top sees it only in the
supply current, which follows the block's activity.

The Liberty models hold no uncertainty and no derate, so the top adds its
own. The block was signed off with the specification's uncertainty (setup
0.35 ns on ``clk_dsp``, 0.6 ns on ``hclk`` and 0.5 ns on ``clk_xport``, hold
0.05 ns on each) and 5% early and late derates on cells and nets. A top
that keeps the same margins applies them at each instance's pins. Paths
through an SRAM inside the block were signed off with a 10% derate, which
the models cannot carry (Known limits).

The top must time the models with propagated clocks. OpenSTA subtracts the
model's clock tree delay from every check at an instance whose clock is
ideal (``macro clock tree delay`` in the report), which shifts every budget
by the block's insertion delay. With propagated clocks a port budget ``B``
becomes an input or output delay of ``B`` plus the mean arrival of the table
above, against the clock at the block's pin, which is how
``make check-liberty`` applies it.

Resets
------

Each clock domain has its own reset, and the rules for one domain alone
are in the Honeyguide-RCH interface (Resets). All three are asserted
asynchronously. ``rst_dsp_n`` and ``rst_xport_n`` are released through
two-flop synchronisers inside the block, and ``hresetn`` must be released
synchronously to ``hclk`` by the top, as AHB requires.

After power-up:

1. Hold ``rst_dsp_n``, ``rst_xport_n`` and ``hresetn`` low, and
   ``test_mode`` and ``scan_en`` low, until the supplies and all three
   clocks are stable.
2. Release the three resets, in any order. ``hresetn`` rises at an ``hclk``
   edge. Each synchronised reset needs its clock running to release.
3. Poll ``STATUS`` until ``dsp_reset`` reads 0 (nine ``clk_dsp`` cycles
   after the synchroniser releases, about eight ``hclk`` cycles after
   ``rst_dsp_n`` rises at the nominal clocks). Until then every access other than ``ID``
   and ``STATUS`` ends with ERROR. From release 1.1 the same holds after
   ``hresetn`` alone: ``dsp_reset`` reads 1 for at least the first five
   ``hclk`` cycles after it rises, and a bridged access meanwhile ends with
   ERROR, where release 1.0 held it in wait states.
4. Write the coefficients, thresholds, notches and channel map while the
   block is stopped, then set ``CTRL.run``.

==================  ==========================================================
Domain in reset     What its ports do
==================  ==========================================================
``clk_dsp``         ADC inputs are ignored. ``ID`` and ``STATUS`` are answered;
                    every other access ends with ERROR. The stream closes an
                    open packet with a truncated trailer and then sends nothing.
``hclk``            ``hreadyout`` is high and ``hresp`` low (OKAY); ``irq`` is
                    low. ``hrdata`` has no reset and holds its last value,
                    unknown until the first read after power-up.
``clk_xport``       ``pkt_valid``, ``pkt_sop``, ``pkt_eop`` and ``pkt_data`` are
                    low and ``pkt_ready`` is ignored; the first word afterwards
                    is a header.
==================  ==========================================================

Test
----

The block has eight scan chains, stitched by the flow. In shift mode
(``scan_en`` and ``test_mode`` high) every chain shifts at 40 ns on its own
clock, with all three clocks at 25 MHz.

=====  =========  ======  ===================================
Chain  Clock      Flops   Ports
=====  =========  ======  ===================================
0      clk_dsp    1,487   ``scan_in[0]``, ``scan_out[0]``
1      clk_dsp    1,487   ``scan_in[1]``, ``scan_out[1]``
2      clk_dsp    1,488   ``scan_in[2]``, ``scan_out[2]``
3      clk_dsp    1,487   ``scan_in[3]``, ``scan_out[3]``
4      clk_dsp    1,487   ``scan_in[4]``, ``scan_out[4]``
5      clk_dsp    1,488   ``scan_in[5]``, ``scan_out[5]``
6      hclk       104     ``scan_in[6]``, ``scan_out[6]``
7      clk_xport  91      ``scan_in[7]``, ``scan_out[7]``
=====  =========  ======  ===================================

The lengths are run 8's chain report (9,119 flops), the same as run 7's,
and ``make scan-shift`` shifted every chain on run 8's final netlist within
its ``make signoff``. Each ``scan_out`` is an AND
of the chain's last flop with ``scan_en``, so it is low whenever
``scan_en`` is low, in capture cycles too.

The chip's ATPG must know that:

- the four ``clk_dsp`` clock gates are open whenever ``scan_en`` is high,
  and in capture follow their enable flip-flops, which are scan flops of
  the root region,
- with ``test_mode`` high each reset synchroniser passes its port reset
  straight through, so ``rst_dsp_n`` and ``rst_xport_n`` reach their flops
  directly and must be held high while shifting,
- ``hresetn`` has no synchroniser and must be held high while shifting,
- the eight SRAMs are in no chain, and their outputs are unknown to a
  pattern unless the ATPG models them,
- the three clocks are asynchronous, and the crossings between them carry
  only a maximum delay and no hold check, so a capture pulses one clock at
  a time.

Known limits
------------

- The block is signed off by run 8. Its sign-off passed 29 checks, and no
  item is open (``signoff/pending`` is empty). Five checks did not apply:
  the configuration freezes nothing, lists no rebuilt view and no fault,
  has no hardened macro without a netlist, and the record's figures are
  written, not compared. The electrical item that kept run 7 open passed,
  with no pin over the 0.75 ns slew limit at the slow corner (worst
  0.462 ns). The clock targets passed too (Honeyguide-RCH clock
  distribution, Targets): ``clk_dsp`` insertion 3.304 ns and skew 0.422 ns
  at the slow corner on the flow's extraction, and 3.442 ns and 0.451 ns on
  the kit's ``max`` RC set in the hand-off's trunk report, against 3.5 and
  0.6 ns.
- The router's own report on run 8 ended with eight markers (four Metal
  Spacing, four NS Metal) on met4 at four ``addr1`` pins on the east edge of
  S0, on the macro's outline at x = 1,913 um. The sign-off's routing check
  found no violation there and its KLayout deck no marker in the GDS, so
  they were not counted as errors. The markers match via3 pads off the
  pin centre lines that the routed database and the GDS do not hold, and
  the met4 gaps measured in the GDS there are 0.325 um or more (runs,
  Run 8). Why the router reports them was not traced. The sign-off does not
  check inside the SRAMs, so the chip's DRC should look at that edge of S0.
- The sign-off's DRC ran 236 KLayout rules without the density rules, and
  the SRAMs were black boxes to DRC and LVS. Density is left to the chip.
- The SRAM has a typical Liberty view only (TT, 1.8 V, 25 C). It is used at
  every corner, and the block's sign-off gives SRAM cells a 10% derate
  instead of the 5% of other cells. The slow and fast models carry the
  SRAMs' typical delays without that derate, which is optimistic for setup
  in the slow model and for hold in the fast one.
- The models cover the functional mode only. Shift timing is in the shift
  SDC, which applies to the flat netlist.
