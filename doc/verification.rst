Honeyguide-RCH verification
===========================

The top-level testbench ``honeyguide_rch_tb`` checks the block through its
ports alone, against the cases that the reference model generates under
``tests/cases``. It is written from the Honeyguide-RCH specification and the
Honeyguide-RCH interface, reaches nothing inside ``dut`` and overrides no
parameter. It is built by Verilator (``--binary --timing``) and runs once
for each run in the table below, selected by ``+test=NAME``. Every run ends
with ``BENCH PASS`` or ``BENCH FAIL`` as its last line, and a watchdog ends a
run that hangs with ``BENCH FAIL``.

Testbench
---------

The files are ``tb/honeyguide_rch_tb_pkg.sv`` (constants and pure functions)
and ``tb/honeyguide_rch_tb.sv`` (the top module). The clocks run at
12.207 ns (``clk_dsp``), 20 ns (``hclk``) and 16 ns (``clk_xport``), starting
at 1.3 ns, 3.1 ns and 5.7 ns. ``+dsp_period_ns``, ``+hclk_period_ns`` and
``+xport_period_ns`` set other periods, and ``+dsp_phase_ns``,
``+hclk_phase_ns`` and ``+xport_phase_ns`` other starts. ``+period_ns`` also
sets the ``clk_dsp`` period, but ``+dsp_period_ns`` takes precedence, because
sign-off appends ``+period_ns=12.207`` to every run.

When 82 ``clk_xport`` periods exceed 128 ``clk_dsp`` periods, the port cannot
carry a full packet in each frame (Honeyguide-RCH specification, Framer and
packet FIFO). A run at such a ratio prints a note, accepts truncated packets
and dropped frames as if ``pkt_ready`` had been held low, and expects
``COUNTS`` and the dropped and truncated bits of ``IRQ_STATUS`` to match
what it received. Inputs change at the falling
edge of their clock and outputs are sampled there, so every sample is the
value that the next rising edge takes. The clocks run for four ``clk_dsp``
cycles with the resets released before all three resets are asserted, so
that every reset synchroniser sees a falling edge of its reset.

A run starts the block as the specification's Frames section gives it. The
register writes of ``setup.hex`` are issued in order, the coefficients of
``coef.hex`` are written to ``COEF_C0`` and ``COEF_C1`` as 512 pipelined
transfers, every register that the setup wrote is read back, ``CTRL.run`` is
set, and ``STATUS`` is polled until ``running`` and ``busy`` read 1. The ADC
port then carries ``adc.hex`` from line 0 (pair 0 of frame 0), and gap pairs
after its last line. To stop, ``CTRL.run`` is cleared at pair 16 of the last
frame wanted, so the last frame taken is known, and the bench waits for
``busy`` to clear and the stream to go idle.

The AHB-Lite master is one process that runs lists of NONSEQ transfers. The
next address phase is presented during the current data phase and held
through its wait states. Between lists the bus is IDLE with ``hsel``
alternating. The bench also holds a second slave with two wait states, so
the block sees address phases with ``hsel`` high while ``hready`` is low.
The master checks the protocol on every transfer:

- ERROR takes exactly two cycles, the first with ``hreadyout`` low;
- an IDLE transfer gets a zero-wait OKAY;
- ``ID`` and ``STATUS`` are answered with no wait state;
- ``hreadyout`` is high while ``hresetn`` is asserted and while the other
  slave holds the data phase;
- no transfer waits more than 400 cycles.

The stream checker drives ``pkt_ready`` (held high, held low for a count, or
random) and takes every word that moves. It checks the stream rules and the
packet format of the interface specification:

====================  =======================================================
Check                 Rule
====================  =======================================================
valid/ready           ``pkt_valid``, ``pkt_data``, ``pkt_sop`` and ``pkt_eop``
                      hold until the word moves; ``pkt_valid`` is low while
                      ``rst_xport_n`` is asserted
packet boundaries     no word outside a packet; every header has ``pkt_sop``
                      and every packet ends with a trailer with ``pkt_eop``;
                      at most 82 words
word types            header, descriptor and trailer types in place; reserved
                      bits zero; exponent at most 8; mask not zero
records               groups in the order 0, 15, 1, 14, ..., 7, 8; mantissas of
                      unmapped bins zero; the trailer counts the whole records
truncation            a truncated packet is a prefix of whole records of the
                      packet expected; a partial record is accepted only in the
                      packet cut by ``rst_dsp_n``
frame order           frame numbers rise; a missing frame sets the dropped flag
                      of the next header, and nothing else does
header flags          gap and blank flags equal those computed from
                      ``adc.hex`` and ``BLANK`` by the specification's rules
content               every word equals ``packets.hex`` (or ``packets_b.hex``)
                      for the header's frame number, dropped flag aside
====================  =======================================================

Frames past the end of ``adc.hex`` carry gap pairs only. From frame
``FRAMES + TAPS - 1`` on their bins are exactly zero, so each record must be
its descriptor with exponent 0 and zero mantissas. The ``TAPS - 1`` frames
between are checked for structure only.

When a run writes the channel map while the block runs, the bench keeps the
list of maps in the order they were written. Each packet must match one map
of that list, no earlier than the map of the packet before, which fails a
packet whose map changed inside it. A record is compared with the record
that ``packets.hex`` or ``packets_b.hex`` holds for the same group and mask,
since a record depends only on its bins and its mask. A record whose mask
neither file holds is checked for structure only.

Runs
----

All twelve runs together take about 10 s of Verilator time (the history and
reset_dsp runs about 2.3 s each, each other run 0.3 to 0.8 s). Twelve is the most that the
sign-off bench check takes, so new checks join the run whose setting they
share rather than adding runs.

==============  ==========  ===============================================================================
Run             Case        Checks
==============  ==========  ===============================================================================
workload        workload    every packet with ``pkt_ready`` high; ``COUNTS`` zero; ``FRAME`` equals the
                            last header; ``IRQ_STATUS`` and ``irq``; H0 read back after the last update
                            frame equals ``history.hex``; prints ``FIGURE frame_cycles``, 128 times the
                            eligible frames over the packets received for them
reset_dsp       short       ``rst_dsp_n`` alone in a packet with a read in flight: the read ends with
                            ERROR, the open packet ends with a truncated trailer counting its whole
                            records, no stale word follows; during the reset ``ID`` and ``STATUS`` answer
                            at once, ``STATUS.dsp_reset`` reads 1, bridged accesses end with ERROR; a write
                            in the first ``hclk`` cycle after the release ends with OKAY and lands or with
                            ERROR and changes nothing; the transfer after the ``STATUS`` read that shows
                            the reset over is taken; reset values, writable fields, read-only registers,
                            addresses outside the map, byte, halfword and misaligned transfers, transfers
                            behind the other slave's wait states; coefficients kept; a second reset while
                            ``pkt_ready`` is low and the FIFO full, after which back-to-back ``STATUS``
                            reads show ``dsp_reset`` set until the earliest release time; the restart
                            matches ``packets.hex`` from the first eligible frame and H0 equals
                            ``history.hex``; then ``rst_dsp_n`` with ``test_mode`` high: ``STATUS``
                            shows the reset, the registers read their reset values after it, and
                            ``dsp_reset`` reads clear at least eight ``clk_dsp`` periods and one
                            ``hclk`` period after the release, two ``clk_dsp`` periods earlier than
                            the functional release measured before (within one ``hclk`` period); last,
                            refused accesses (C0 and C1 words while busy, unmapped addresses, writes
                            and reads) with ``rst_dsp_n`` asserted at 0.75 ns steps from the address
                            phase to 10 ``hclk`` plus 10 ``clk_dsp`` periods after it, past the end of
                            each access: every one ends with the two-cycle ERROR, a refused
                            coefficient write leaves its word unchanged, and the sweep fails if its
                            last step falls inside an access
reset_ahb       short       ``hresetn`` alone five times during history reads in update frames, then a
                            write in the first ``hclk`` cycle after the release and its read-back; once
                            during a pipelined run of writes; packets unbroken; H0 equals ``history.hex``
reset_xport     short       ``rst_xport_n`` alone twice in a packet, each time asserted at a falling edge of
                            ``clk_xport`` while a word waits with ``pkt_valid`` high: a quarter cycle
                            later ``pkt_valid``, ``pkt_sop`` and ``pkt_eop`` are low; the first word after it is a header,
                            the next packet is of the next frame and carries the dropped flag, later
                            packets match; ``COUNTS.dropped`` counts the two frames
stop_restart    short       coefficient access while running and while draining ends with ERROR and
                            changes nothing; ``CTRL.run`` set while draining ends with ERROR; a stop
                            mid-frame ends with the packet of that frame, whole and correct; a stop near a
                            frame end ends with one of the two frames; restarts number from 0 and match
                            ``packets.hex``; ``IRQ_STATUS.stopped``; a start with ``adc_valid`` low
                            keeps ``STATUS`` at running and busy for three frames with no packet, and a
                            stop then ends it with ``IRQ_STATUS`` showing ``stopped`` alone and
                            ``FRAME`` and ``COUNTS`` unchanged; H0 equals ``history.hex`` after the
                            next start, whose first update still loads after ``CTRL.hist_clear``;
                            last, ``CTRL.run`` is set while the port already carries valid zero
                            pairs, so the first pair is taken in the ``ARMED`` cycle and the first
                            frame end follows the start by a fixed number of cycles; the packets
                            must run from frame 2 in order with zero flags and zero records, and
                            ``FRAME`` must equal the last header
backpressure    short       ``pkt_ready`` low for 20, 200 and 2,000 cycles inside packets, and at random
                            for two frames: whole or truncated packets, dropped frames counted and
                            flagged, ``COUNTS`` and ``IRQ_STATUS`` agree, the packets after recovery match
                            (zero packets past the case's end)
history         short       history reads back to back with update frames every frame, each answered
                            within one frame plus 20 ``hclk`` cycles, bits 31:25 zero, average not above
                            the peak, peak never falling; H0 equals ``history.hex``; again after
                            ``rst_dsp_n`` with a full H0 (the first update must load); with
                            ``DETECT.interval`` 255 the load frame gives average = peak x 256 and no flag;
                            reads of bin 64 (the frame's last bin) once the load frame's header is on
                            the port and of bin 0 after it return the loaded word, never H0's old
                            content; reads until frame 258 see no change, and the update of frame 259
                            equals the bench's own update of a zero bin
tones           tones       every packet; variant b written from frame 6 pair 40, each written map
                            tracked, packets of the first and of the last map seen
fullscale       fullscale   every packet with ``FFT_SCALE`` 0x7F and H0; after ``rst_dsp_n`` every packet
                            of variant b (``FFT_SCALE`` 0)
impulses        impulses    every packet, header gap and blank flags against the bench's own blanking,
                            ``IRQ_STATUS`` gap and blank, H0
detector        detector    interval 7 with all channels mapped: every packet and H0; after ``rst_dsp_n``
                            variant b (update every frame) written at frame 5, every packet equals
                            ``packets_b.hex``; history reads from frame 8 to 19, while every bin keeps
                            its power, return the loaded word unchanged within the wait-state limit
mapping         mapping     one channel register swapped between its two settings at a different pair in
                            each of 16 frames (pairs 5 + 53 n modulo 128), then the rest of variant b;
                            every packet one written map; frames to 27, zero packets past the case's end
==============  ==========  ===============================================================================

Clock ratio runs
~~~~~~~~~~~~~~~~

Six more runs repeat the reset runs at other clock periods and phases. They
stand in the sign-off configuration as an extra bench of the same top, since
the twelve runs above are the most that the bench check takes. The coverage
and mutants checks run them, and the mutants check fails when one of them
fails without a mutant. The bench check does not run them, and a release does
not count them.

===============================================================================  ===========================================================================
Plusargs                                                                         Purpose
===============================================================================  ===========================================================================
``+test=reset_dsp +dsp_period_ns=10``                                            port slower than the packets, the bridge's release in fewer ``hclk`` cycles
``+test=reset_dsp +dsp_period_ns=15``                                            the bridge's release outlasting a bridged write
``+test=reset_dsp +hclk_phase_ns=12.9 +xport_phase_ns=13.3``                     the reset run at other phases
``+test=reset_ahb +dsp_period_ns=15 +hclk_phase_ns=12.9``                        ``hresetn`` alone with a slower ``clk_dsp``
``+test=reset_xport +dsp_period_ns=15 +xport_phase_ns=13.3``                     ``rst_xport_n`` alone with T_dsp close to T_x
``+test=reset_xport +xport_period_ns=13 +hclk_period_ns=25 +hclk_phase_ns=0.2``  a faster port and a slower bus
===============================================================================  ===========================================================================

The ratios that the reset paths rely on are derived in the specification
(Honeyguide-RCH specification, Clocks, resets and crossings). The runs stay
inside them, and the closest to the limits are 2 T_dsp = 30 ns against 3 T_h = 60 ns, 6 T_dsp =
90 ns against 14 T_x = 224 ns, and T_dsp = 15 ns against T_x = 16 ns. None
of the runs shortens ``rst_xport_n`` to less than one ``clk_dsp`` period, so
the last condition is argued and not simulated.

Review findings
---------------

Each finding of the design review (Design review, First review and Second
review) that the testbench can reach is covered by a run whose check fails on
the faulty behaviour.

=====  ============  ================================================================================
Item   Run           Failing check
=====  ============  ================================================================================
DR-1   tones         group 8 records against ``packets.hex`` (tones in bins 64 and 70)
DR-2   tones         all 16 groups, then groups 5 and 10 alone, against both files
DR-3   history,      wait-state limit of a history read in back-to-back update frames; the word read
       detector      equals the word held before and after the update
DR-4   backpressure  every ``pkt_sop`` has its ``pkt_eop``; truncation at a record boundary
DR-5   reset_dsp,    truncated trailer, no stale word, next packet clean
       reset_xport
DR-6   reset_dsp,    ERROR for pending and new accesses, no hang, the first access after each reset
       reset_ahb
DR-7   stop_restart  packet of the last frame taken, whole and equal to ``packets.hex``
DR-12  fullscale     every record with ``FFT_SCALE`` 0x7F and 0x00
DR-13  detector      packets and H0 with flags enabled over a quiet band
DR-14  detector      packets of the non-update frames with update every eight frames
DR-15  (flow)        ``make scan-shift`` on the stitched netlist (Gate-level checks), not this testbench
DR-16  impulses      header flags for the ``TAPS`` frames after each burst and gap
DR-17  mapping       packet against the list of written maps
R2-1   reset_ahb     read-back of the write made in the first cycle after ``hresetn``
R2-2   history,      H0 after the first update of a run equals ``history.hex`` with zero, random or
       workload      full content before it
R2-3   reset_xport   first word after the reset is a header
R2-4   mapping       group 2 with bins 16 to 19 mapped beside the unmapped carrier in bin 22
R2-5   reset_dsp     no word outside a packet and no packet while the block is in reset or stopped
I-1    reset_ahb     ``STATUS.dsp_reset`` read 1 in each of the first three cycles after ``hresetn``,
       (1.1)         with ``clk_dsp`` idle and in reset (Release 1.1)
I-2    reset_ahb     a bridged write after a 2 ns ``hresetn`` ends with ERROR and changes nothing;
       (1.1)         every ``clk_dsp`` access equals a host transfer (Release 1.1)
=====  ============  ================================================================================

Bound checkers
--------------

Two limits inside the block are checked by modules bound into the design,
because the sign-off's bench may reach nothing inside ``dut`` and also runs
on flat netlists. ``scripts/bench_probe.py`` builds the testbench with the
checker and the kit's cell and SRAM models by Verilator, runs the runs of a
design description with ``+period_ns`` appended as the sign-off does, and
judges each run on the checker's lines alone. A run passes when it prints
the checker's summary line and no checker error. The bench's own verdict is
printed for information, since the sign-off's bench check owns it. A missing
summary, a build failure or a run over 300 s fails the target.

``tb/blank_latency_check.sv`` is bound into ``u_blanker`` and holds the
limit that the port register to the blanking multiplexer takes at most six
cycles (Honeyguide-RCH specification, Blanker). It keeps the last 15 values
of the port registers. A pair at the multiplexer output that is not zero
and equals exactly one of them is a marked pair, and its age in cycles is
its latency. A frame start is timed the same way from ``pair_sof`` to the
output register. A latency above six cycles, or an output pair that matches
no port value, stops the run with ``$error``.

==========================  ======================================================================
Target                      What it runs
==========================  ======================================================================
``make blank-latency``      the checker in all twelve runs of ``design.json``
``make blank-latency-bad``  the checker on a copy of ``rtl/blanker.sv`` with ``STAGES`` one
                            larger, made by ``sed`` in the build folder; the workload run must fail
                            with the latency message
==========================  ======================================================================

At commit f34006d every run printed a latency of 6 cycles for every marked
pair and every frame start, with 1,536 to 10,160 marked pairs a run
(workload 9,216, 72 frame starts). The bad copy stopped the workload run at
152,498 ns::

   %Error: blank_latency_check.sv:48: Assertion failed in honeyguide_rch_tb.dut.u_blanker.
   u_blank_latency_check.unnamedblk1: blank latency: pair f34124 reached the multiplexer output
   7 cycles after the port registers, limit 6

Output comparison
-----------------

Release 1.3 places clock gates on register banks that hold in most cycles
and removes their hold multiplexers, so the outputs of the block must stay
those of release 1.2 in every cycle. ``make equivalence-outputs`` compares
the top-level outputs of ``rtl/`` with those of a reference commit
(``REFERENCE``, default 2c7fb39, release 1.2), which ``git archive`` extracts
with its ``design.json`` into ``build/equivalence/reference``. Both designs
are built with the testbench of the working tree, so the stimulus is the
same.

``tests/equivalence/output_trace.sv`` is bound into ``honeyguide_rch`` and
writes the value of every output port at time 0 and at each of its changes,
with the time in ps, to the file named by ``+output_trace``. A final line
marks a run that reached ``$finish``. ``scripts/equivalence_outputs.py``
builds both designs with the flags of the sign-off's bench build
(``--timing --timescale 1ns/1ps -DFUNCTIONAL --x-initial unique --x-assign
unique``, ``-O1``), with ``--threads 1`` and two C++ builds of two jobs at
once. The SRAM takes the kit's Verilog model, as in the sign-off.
``sky130_fd_sc_hd__sdlclkp_4`` takes ``tests/equivalence/cell_models.sv``,
written from the cell's Liberty function (``M0`` follows ``GATE | SCE``
while ``CLK`` is low, ``GCLK = CLK & M0``). Every run of ``design.json`` and
of the extra bench in the sign-off configuration runs on both designs with
``+verilator+seed+1`` and ``+period_ns=12.207`` appended, four runs at once.

Each trace is reduced to the settled value of each port at the end of each
time step, and the two reductions must be equal. A run fails on the first
difference, which is printed with its time, its port and both values. It
also fails when either design's run exits with an error, runs over 300 s or
is stopped by the testbench's watchdog, and when a trace is missing, empty,
has an unparsed line or lacks its final line. The testbench's own verdict is
printed for information only.

=================================  ================================================================
Target                             What it runs
=================================  ================================================================
``make equivalence-outputs``       ``rtl/`` against ``REFERENCE`` in all 18 runs
``make equivalence-outputs-bad``   a copy of ``rtl/`` with the reset value of ``DETECT.shift`` at 5
                                   instead of 4, made by ``sed`` in the build folder; every failing
                                   run must fail on a difference
=================================  ================================================================

The check is a comparison on the testbench's stimulus and not a formal
proof. A change that does not reach an output in these 18 runs, with this
seed, is not seen, and internal registers are not compared. Verilator
simulates two states with zero delay, so the clock gates are checked for
their function and not for their timing. The values that registers hold
before reset come from Verilator's seeded start values, which depend on each
variable's name, so a renamed register that reaches an output before reset
can differ while the design is correct.

Results
~~~~~~~

``make equivalence-outputs`` on ``rtl/`` of commit ecca105, which equals
2c7fb39's, passed all 18 runs with 87,591 output changes compared, in 81 s.
No port changed more than once within one time step after time 0, so the
reduction removed nothing there.

=====================================================================  ==============
Run                                                                    Output changes
=====================================================================  ==============
workload                                                               8,618
reset_dsp                                                              4,024
reset_ahb                                                              3,222
reset_xport                                                            2,482
stop_restart                                                           5,128
backpressure                                                           2,324
history                                                                23,087
tones                                                                  1,654
fullscale                                                              3,154
impulses                                                               2,773
detector                                                               9,298
mapping                                                                1,778
reset_dsp, dsp_period_ns=10                                            3,663
reset_dsp, dsp_period_ns=15                                            4,055
reset_dsp, hclk_phase_ns=12.9, xport_phase_ns=13.3                     4,026
reset_ahb, dsp_period_ns=15, hclk_phase_ns=12.9                        3,313
reset_xport, dsp_period_ns=15, xport_phase_ns=13.3                     2,496
reset_xport, xport_period_ns=13, hclk_period_ns=25, hclk_phase_ns=0.2  2,496
=====================================================================  ==============

The bad copy failed all 18 runs on ``hrdata`` when ``DETECT`` was read back
(reference ``00000400``, copy ``00000500``, at 1,013,100 ps in the nominal
runs). The testbench itself failed only the four reset_dsp runs on it.

Two copies of ``rtl/regs.sv`` were also compared outside the targets. With
``BLANK``'s two fields behind a ``clock_gate`` enabled by ``register_write &
hit_blank`` and their hold multiplexer removed, all 18 runs were equal. With
the gate enabled by ``hit_blank`` alone, so that the bank also loads on
reads of ``BLANK``, only impulses differed (``irq`` at 154,273,100 ps), and
the other 17 runs were equal. An enable that is too wide is therefore found
only where a run exercises the extra load, which is a weakness of the
comparison.

Since the bridge holds its error across ``rst_dsp_n`` and the reset_dsp run
ends with the refused-access sweep, the comparison no longer passes against
release 1.2. At commit d1f0d08 it found 14 of the 18 runs equal. The four
reset_dsp runs differ first on ``hreadyout``, at 357,153,100 ps (``clk_dsp``
at 10 ns), 382,153,100 ps (nominal), 382,222,900 ps (other phases) and
456,573,100 ps (``clk_dsp`` at 15 ns), each inside the sweep, which starts at
281,883,100 ps in the nominal run. There release 1.2's bridge ends some
refused accesses with OKAY and its bench run fails. The parts of those runs
before the first difference compared equal, and the parts after it were not
compared.

Release 1.1
-----------

This section describes release 1.1 as it was verified at commit b9ddad4.
From commit 96f60e0, ``rtl/`` holds the fix and ``tb/`` the patched bench
with both bound checkers, as locked copies that are not edited. The base
function check then runs the patched bench, ``make bridge-monitor`` runs the
bridge access monitor and the latency checker in every run of the base
(the former ``make eco-monitor``), and ``make bridge-monitor-bad`` runs
reset_ahb on release 1.0's bridge and slave, made by
``tests/bad/bridge_release_1_0.patch`` on a copy (the former ``make
eco-bench-base-bad``). At commit 96f60e0 the function check passed its lock,
design, bench, coverage and mutant checks, and ``bridge-monitor-bad``
failed on all four expected messages.

Release 1.1 fixes the interface findings I-1 and I-2 (Design review,
Interface reading). Its RTL and the bench changes that test it are one patch,
which ``make eco-source`` applies to copies of ``rtl/`` and ``tb/`` in
``build/eco/src``, so ``rtl/`` and ``tb/`` stay those of release 1.0.
``signoff/honeyguide_rch_eco.toml`` judges the copy, with ``eco/design.json``
naming its files. ``make function-eco`` runs its lock, design and bench
checks, and ``make ci-function`` runs it after the base's function check.

The patched bench keeps the twelve runs and changes reset_ahb alone:

- each of the five ``hresetn`` pulses during history reads is followed by a
  write in the first cycle, which must end with ERROR; ``STATUS`` is then
  polled with an ``IRQ_ENABLE`` read behind each poll, and the read behind
  the poll that shows ``dsp_reset`` clear must be taken and return the value
  from before the reset, after which a write must land (R2-1);
- after the pulse in a pipelined run of writes, a ``STATUS`` read in the
  first cycle must show ``dsp_reset`` and the write behind it must end with
  ERROR;
- ``STATUS`` is read in each of the first 16 cycles after an ``hresetn``
  pulse, once with ``clk_dsp`` idle and out of reset and once while
  ``rst_dsp_n`` is asserted; ``dsp_reset`` must read 1 in the first three,
  and in all 16 while ``clk_dsp`` is in reset (I-1);
- with the block stopped, four ``hresetn`` pulses of 2 ns, each 1 ns after
  the ``clk_dsp`` edge that first samples a bridged write to ``NOTCH``, two
  ``hclk`` cycles after its address phase, and each followed by a bridged
  write to another ``NOTCH`` register whose address phase is taken at the
  first ``hclk`` edge after the pulse; the new write must end with ERROR
  and leave its register unchanged, and the write in flight must land as
  issued (I-2). Each write in flight follows eight idle cycles, so that the
  acknowledge of the access before has fallen and the launch is not
  delayed.

The bench master now ends its transfer list at the falling edge of
``hresetn``, so that a pulse between two clock edges ends the list as a
longer one does. ``tb/bridge_access_monitor.sv``, bound into the block,
records every transfer taken at the AHB port with its write data and checks
that each ``access_strobe`` of ``u_bridge`` carries the address, direction
and, for a write, the data of a transfer issued after the one that the
access before it matched. ``make eco-monitor`` runs it with the latency
checker in all twelve runs of the patched copy.

On the patched copy at the nominal clocks, ``STATUS.dsp_reset`` reads 1 in
cycles 1 to 5 after ``hresetn`` and 0 in cycle 6 with ``clk_dsp`` idle, and 1
in all 16 cycles with ``clk_dsp`` in reset. The same counts hold with
``clk_dsp`` at 10 ns and at 15 ns (``hclk`` from 12.9 ns), and with ``hclk``
at 25 ns. In every short pulse of these four settings the write in flight
landed and the new write ended with ERROR. A first form of the attempt,
without the idle cycles, had the write dropped by the pulse once at
``clk_dsp`` 15 ns, most likely because the acknowledge of the write before
had not yet fallen and the write was still pending (not traced).

``make eco-bench-base-bad`` runs the patched reset_ahb on release 1.0's RTL
with the monitor. It must fail with the I-1 messages of both polls, the
ERROR expected of the new write after the short pulse and the monitor's
message. At commit 134d020 the run gave 28 bench errors and 4 monitor errors,
among them::

   STATUS read in hclk cycle 1 after hresetn (clk_dsp idle) shows dsp_reset 0
   bridge access monitor: clk_dsp performed a write of 0048 with a5c30000 that the host did not issue
   bridged write in the first cycle after a short hresetn (attempt 0) ended with OKAY, ERROR expected
   short hresetn attempt 0: register 0048 reads 3c5a0000 after the write that ended with ERROR, 00002200 expected
   short hresetn attempt 0: register 0040 reads 00001100, the write a5c30000 in flight expected
   STATUS read in hclk cycle 1 after hresetn shows dsp_reset 0 while rst_dsp_n is asserted

The monitor's line is the fault of I-2 itself: release 1.0 loaded the new
write's address into the held registers while the ``clk_dsp`` side was
taking the old request, which then wrote the old data to the new address.
It did so in all four attempts, and the write in flight was lost each time.

The figures of the patched copy at commit 134d020 (``signoff run
signoff/honeyguide_rch_eco.toml --only lock,design,bench,coverage,mutants
-j 6 --out build/signoff/eco_function``, 229 s for the mutants check) are
those of release 1.0:

=====================  ==================  ===================
Check                  Bar                 Release 1.1 copy
=====================  ==================  ===================
Bench                  all runs pass       17 of 17 items
Lines                  90%                 99.83% (1205/1207)
Branches               90%                 99.84% (634/635)
Mutants, all modules   26 of 30            27 of 30
Mutants, control       14 of 20            20 of 20
=====================  ==================  ===================

The uncovered branch is the ``WAKING`` stop of the sequencer (Coverage). The
three survivors are those of release 1.0, with the reasons given in Status.
Three mutants fell in the changed files and were caught: the ``dsp_reset``
bit of ``STATUS`` and the trust condition of ``u_bridge.trusted_q`` by
reset_ahb, and the settling count by reset_dsp. ``make eco-monitor`` passed
all twelve runs at the same commit, with 565 to 2,201 accesses checked a run.

Interpretations
---------------

Where the specifications leave a choice, the testbench takes the reading
below.

- The flag bank survives a stop, so the first eligible frame after a restart
  is notched with the flags of the previous run. The runs that restart
  without ``rst_dsp_n`` use the ``short`` case, whose flags are off; the
  variants of ``fullscale`` and ``detector`` start after ``rst_dsp_n``.
- Coefficients survive ``rst_dsp_n``. The reset_dsp run reads four of them
  back and restarts without writing them again.
- A write in the first ``hclk`` cycle after ``rst_dsp_n`` rises may end with
  ERROR, because ``STATUS.dsp_reset`` stays set for about six more cycles.
  It must then change nothing. The first access after ``STATUS.dsp_reset``
  falls must be taken.
- After ``rst_dsp_n`` rises, ``STATUS.dsp_reset`` must read 1 for at least
  nine ``clk_dsp`` periods and one ``hclk`` period (110 ns and 20 ns at the
  nominal clocks). That is the least time that the two flops of the reset
  synchroniser, the eight ``clk_dsp`` cycles and the ``hclk`` synchroniser
  can take. The interface specification gives the end of the wait only as
  about eight ``hclk`` cycles at the nominal clocks, so no upper bound is checked beyond the limit of
  four frames that every ``STATUS`` poll has.
- ``rst_xport_n`` is held for six cycles, so the clear ends inside the frame
  whose packet it cuts and the next packet is of the next frame.
- A variant that differs only in the channel map is written while the block
  runs. Its sixteen register writes take more than a frame, so packets of
  intermediate maps are expected between the two files' packets.
- A history read may wait one frame (78 ``hclk`` cycles) for its bin and
  about 10 cycles for each crossing. The limit is one frame plus 20 cycles.
- A slave that is not in a data phase keeps ``hreadyout`` high, and so does
  a slave in reset, as AHB-Lite requires.

Coverage
--------

Code coverage is measured by the sign-off command from the project's root::

   signoff run signoff/honeyguide_rch.toml --only coverage -j 6 --out build/signoff/coverage

It builds the bench with Verilator line and branch coverage, runs the twelve
runs and merges them. ``build/signoff/coverage/report.json`` gives the
figures and ``coverage/uncovered.txt`` under that folder lists what no run
reached. The bar is 90% of the lines and 90% of the branches (both arms of
each ``if`` and ``?:``, each case item); a module's instances count once, and
code that constants switch off at ``TAPS`` 3 is not counted (55 points).

The run of commit 2064dc2 (``signoff`` 1.6d; the check takes 63 to 88 s
with ``-j 6``, 64 s wall time in the run that gave these figures):

==============  ===================  ===================
Figure          Before 2064dc2       2064dc2
==============  ===================  ===================
Lines           99.50% (1201/1207)   99.83% (1205/1207)
Branches        99.37% (631/635)     99.84% (634/635)
==============  ===================  ===================

Commit 2064dc2 added three checks for the points that no run reached:
the stop before the first valid pair (stop_restart, sequencer ``ARMED``
stop), history reads in a load frame (history, the detector's
``catch_load`` answer) and ``rst_dsp_n`` in test mode (reset_dsp, the
bypass arm of ``reset_sync``).

One branch and its two lines remain uncovered, and no input reaches them:

=========================  =======================================================================
Place                      Why no input reaches it
=========================  =======================================================================
``rtl/sequencer.sv:107``,  the stop in state ``WAKING``. ``run_request`` is ``CTRL.run`` in the
108                        register file, changed only by a register write taken from the bridge
                           (``rst_dsp_n`` clears the sequencer with it). The sequencer leaves
                           ``STOPPED`` in the cycle after ``run`` rises (a write of 1 while busy is
                           refused) and leaves ``WAKING`` two cycles later (``WAKE_CYCLES``). A
                           second write would have to be taken within those two cycles, but the
                           bridge strobes once per four-phase handshake: its ``clk_dsp`` side
                           acknowledges, the ``hclk`` side sees that through a two-flop synchroniser
                           and drops its request, and the ``clk_dsp`` side sees the drop through its
                           own synchroniser before it can strobe again, many more than two cycles
=========================  =======================================================================

There is no ``[[coverage.exclude]]`` entry. An exclusion matches by the text
of a line, and the ``WAKING`` lines ``if (!run_request) begin`` and
``state_q <= STOPPED;`` read exactly as those of the ``ARMED`` stop, which
the stop_restart run reaches: an exclusion of that text also removed the
covered ``ARMED`` branch from the count (tried: 100% of 1,203 lines and 633
branches). The figures above therefore count the unreachable branch as
missed.

Four-tap level
~~~~~~~~~~~~~~

The four-tap level runs the same bench with ``TAPS`` = 4, set by the
define of its design file. The bench then reads its cases from
``tests/cases/taps4/``, which ``python3 model/make_cases.py --taps 4``
writes from the model for the same named runs (that folder's README gives
their frames, packets and words); the three-tap cases are unchanged. The
bench differs from release 1.4's in that one line:

::

   -    return $sformatf("tests/cases/%s/%s", case_name, name);
   +    return $sformatf("tests/cases/%s/%s", TAPS == 4 ? {"taps4/", case_name} : case_name, name);

``signoff run signoff/honeyguide_rch_taps4.toml --only
lock,design,bench,coverage,mutants`` passed 17 of 17 bench items, with
coverage of 99.68% of the lines (1,229 of 1,233) and 99.68% of the branches
(631 of 633), the code that ``TAPS`` = 3 switches off now counted, and
27 of 30 and 20 of 20 mutants caught on the level's own draw. The
uncovered points are the ``WAKING`` stop above and two lines of
``sram_256x32`` (81, 82). The survivors are ``u_fft.F0.port1_read_q``
stuck at 1, ``detector_enable_q`` without its reset and ``framer_busy``
stuck at 0 in ``packet_busy``. The draw allows four survivors of 30.

Two faults of the fourth tap stand in the level's configuration, and the
bench fails every one of its twelve runs on each, at the first eligible
frame's first packet:

==========================================  ===================================================
Fault                                       First failure
==========================================  ===================================================
``tests/faults/taps4_drop_tap3.patch``      ``frame 3 word 2: expected c7000327, got c7000226``
(the fourth product left out of the sum)
``tests/faults/taps4_tap3_from_d1.patch``   ``expected c7000327, got c8000126``
(the fourth tap's samples from D1)
==========================================  ===================================================

Status
------

All twelve runs pass against the RTL present when this plan was written.
The first start after power-up failed on data in every run while the three
resets were asserted from time zero (impulses, frame 3: ``800000ff`` expected,
``800100ff`` received), while a second ``rst_dsp_n`` pulse made every run
pass. The likely cause is that the synchronised ``clk_dsp`` reset started
low and gave the flops behind the regional gates no edge. The power-up
sequence above removes that artefact. The regional gates are also held open
while ``rst_dsp_n`` is asserted, so the flops behind them see their reset on
a running clock; the bench has not been run again with the resets asserted
from time zero to show that this alone is enough.

The reset_dsp run failed when ``clk_dsp`` was given a period of 10 ns or
15 ns in place of 12.207 ns. Both failures were faults of the testbench, not
of the RTL, and the RTL is unchanged:

- At 15 ns the write in the first ``hclk`` cycle after the release ended with
  ERROR, and the testbench read ``IRQ_ENABLE`` back at once, expecting OKAY.
  ``STATUS.dsp_reset`` stays set for the two stages of the reset
  synchroniser, the eight settling cycles, one more ``clk_dsp`` cycle and two
  ``hclk`` cycles, which is 11 x 15 ns + 40 ns after the release. The probe of
  ``u_bridge`` showed ``dsp_in_reset`` falling at the ``hclk`` edge at
  195,873.1 ns, one cycle after the bridge had aborted the read (``pending``
  and ``dsp_in_reset`` both high at 195,853.1 ns). At 12.207 ns the same wait
  is 31 ns shorter, so the read arrived just after the release. The read-back
  now follows the ``STATUS`` poll that shows the reset over.
- At 10 ns the stream carries 80 words in a frame time against packets of up
  to 82 words, so the FIFO gained two words a frame with ``pkt_ready`` high.
  The framer's used count reached 28 at the first record of frame 12
  (215,296.3 ns), above the 26 that a record needs, and the packet was
  truncated as the specification requires. The testbench now derives from
  the periods whether the port keeps up (Testbench, above).

The probe was a copy of the testbench with hierarchical displays, built in
the build folder only. It is not committed, because the testbench reaches
nothing inside ``dut``.

The benches catch 27 of the 30 mutants drawn over all modules and
20 of the 20 drawn in control logic (26 and 14 are required), and the
design's own twelve runs alone catch the same 27 and 20 (90% and 100% in
the report). These figures come from commit dd31fac (``signoff run
signoff/honeyguide_rch.toml --only lock,design,bench,coverage,mutants -j 3
--out build/signoff/function``, 645 s for the mutants check). One more
mutant in each draw was replaced as proved equivalent.

Bit 3 of the sequencer's next frame number (``u_sequencer.end_number_q``)
inverted at the output of its frame-end multiplexer is a control mutant that
the twelve runs caught only by chance before dd31fac. The inverted bit
toggles in every cycle without a frame end, so a session numbers its frames
correctly or with bit 3 wrong throughout, depending on the parity of the
cycles between the start and the first frame end. That count is fixed by
the pipeline, plus the wait in ``ARMED`` for the first valid pair. In every earlier
session of the bench the wait depends on the ``STATUS`` polls, so the catch
moved between runs as the bench's timing changed. The stop_restart run now
ends with a session that is started while the port already carries valid
pairs. The wait is then zero, and the mutant gives frame 10 where frame 2 is
expected. A copy of the RTL with the mutant applied by hand fails
stop_restart at the nominal clocks, at ``clk_dsp`` 10 ns and 15 ns, at
``hclk`` 25 ns and with the clock-ratio phases, and the RTL passes all five.
The mutants check now names stop_restart as the run that catches it.

Three mutants survive the bench. Each has a test or a proof outside it.

==================================================  ==============================================================
Survivor                                            Test and result
==================================================  ==============================================================
``u_fft.F0.port1_read_q`` stuck at 1                proved equal by ``make prove-mutants``. F0 ties
                                                    ``port1_enable`` to 1, so ``port1_read_q`` is 1 from the first
                                                    edge on and the mutant differs only in the first cycle
                                                    after power-up. The proof builds a Yosys miter of
                                                    ``sram_256x32`` with F0's ties against the same module with
                                                    the register's use replaced by 1, and ABC's ``pdr`` proves
                                                    both read ports equal in every cycle from a start of zeros.
                                                    The macro is a cycle model (``scripts/sram_proof_model.v``)
                                                    whose output is not held between reads. The same mutant
                                                    with ``port1_enable`` free, and the register stuck at 0,
                                                    each give a counterexample (frames 2 and 0), so the proof
                                                    can fail
``u_clock_regions.detector_enable_q`` not reset     caught by the regional clock check of ``make xcheck``
                                                    (Gate-level checks) on the netlist with that flop's set
                                                    removed (``make xcheck-gate-bad``, ``clk_detector`` high after
                                                    0 of 17 edges in reset); not seen by the bench, so the mutants
                                                    check still counts it as a survivor
``framer_busy`` stuck at 0 in the packet region's   proved never to differ by ``make prove-framer-busy`` on a harness
busy term                                           of the packet region under stated bin stream assumptions; see
                                                    below. The bench still cannot see it, so the mutants check
                                                    counts it as a survivor
==================================================  ==============================================================

The framer's busy flag is its open-packet flag. It rises after the framer
takes a frame's START entry and falls after it takes the END entry, or on a
FIFO clear. The compressor is busy from the frame's first bin at the notch
output until its queue is empty. The framer alone can hold the packet busy
term only if a frame's END entry is never queued while its packet is open,
which takes a gap in the bins before bin 64, a new frame before bin 64 or
an overflow of the compressor's four-entry queue. Neither has a cause at the ports. A stop takes
effect after the last pair of a frame, so every frame that starts reaches bin
64. ``rst_xport_n`` clears the FIFO, which closes the packet. ``pkt_ready``
low never holds the framer, because the framer truncates a packet instead of
waiting for room, so it takes a START or END entry in one cycle and a record
in at most five. In pair order the lower group g completes at slot 16g + 13
and the upper group 15 - g at slot 16g + 16, so the framer has ten cycles of
records to write in every 16. At a frame end the queue holds at most the
last two records, END and the next START, which is its depth.

``make prove-framer-busy`` proves this argument with ABC's BDD reachability
(``reach``). The harness (``scripts/packet_busy_proof.sv``) holds the
compressor and the framer on one clock, from a start of zeros, and raises
``bad`` where ``framer_busy`` is high and ``compressor_busy`` low. Its bin
stream is free except for these assumptions:

- bins follow pair order (0, 1, 127, 2, 126, ..., 63, 65, 64), as the
  split's output counter gives them
- ``sof`` comes only with bin 0, after an idle cycle or straight after bin 64
- once a frame is under way its bins run to bin 64 without a gap
- a stream may begin inside a frame only after a cycle in which the region
  was idle and its latched map (``map_any``) empty, because only then can the
  packet clock have been off while the split sent bins, and the frame is
  then inactive
- after such an idle region, the second bin of a stream may skip one bin in
  pair order, and a skipped bin 64 is followed by ``sof``

The last assumption follows from the packet gate. Its enable is a flop
ahead of the gate's latch, so the region gets one more edge after the cycle
in which it went idle with an empty map. If the split starts a frame in that
cycle, the notch takes the first bin, the edge after it is held back, and
the split's next bin is never taken. This needs the map to be cleared, or
the FIFO clear to end, in the cycle in which the first bin of a frame leaves
the split, which nothing at the ports forbids. A probe of
``clock_regions`` with the kit's gate model in Icarus Verilog, the map cleared
at the edge where a counter standing in for the split starts, showed the
notch taking counts 1, 3, 4 and so on. The probe was built outside the
repository and is not committed.

The channel map, the frame information, the FIFO clear and the read pointer
are free. Cut points make the group masks, the map's non-empty flags and the
framer's room flags free in every cycle, which only adds behaviour. A stopped
packet clock freezes the whole region, so it adds no state beyond the late
start above. A reset returns the region to the start state.

The compressor's local clock gates are read with a cycle model of the kit's
gate (``scripts/clock_gate_proof_model.v``), whose latch is transparent while
the clock is low. Yosys's ``formalff -declockgate`` then moves every flop
behind a gate onto the harness clock with the gate's enable as its clock
enable, so the harness keeps one clock. The latch's data input is cleared of
the undefined value that it takes while the clock is high before
``setundef`` runs, because ``setundef`` would otherwise make the enable
depend on the clock level. The target fails if any cell other than a clock
pin still reads the clock after this step. On the form without that clearing
the check found 23 such cells, and a miter of the gated compressor against
its ungated form gave a difference in frame 4. With it, the same miter was
proved equal by ``pdr`` (a probe outside the repository).

The target runs three cases, each with a limit of 120 s:

========================  ===============================================  ==========================
Case                      What it asks                                     Result at commit 723c1b9
========================  ===============================================  ==========================
``framer_busy``           ``bad`` on the harness above                     unreachable after 519
                                                                           image steps, 2.6 s to 4.8 s
``framer_busy_gaps``      the same with a gap allowed before bin 64        trace in frame 6, must fail
``framer_busy_cover``     an open packet with four entries queued          trace in frame 133, must be
                                                                           reached
========================  ===============================================  ==========================

The cover shows that the assumptions leave the tight case of the argument
reachable, with the queue holding the last two records, END and the next
START at the first frame end. Each case is one ``yosys-abc`` process. Only
the lines ``The miter is proved unreachable`` and ``was asserted in frame``
decide a case, so a BDD blow-up, an iteration limit or a time-out fails the
target. At ``reach``'s default limit of 50,000 BDD nodes the main case blew
up, and the target sets 1,000,000. The whole ``make prove-mutants``,
which runs this target first, took 6.6 s in the working copy and 10.5 s in
a clean clone of fa9b951, with a layout run on the same machine.

A first form of the harness let a stream begin inside a frame at any time.
``bmc3`` then gave a counterexample in frame 138. After a whole frame, single
bins 64 with idle cycles between them each queued a record and an END entry
for the frame that was still marked active, the queue overflowed and an END
entry was lost. That start is not possible in the design, so the harness
holds the condition in the fourth assumption. That form, before the skip
was allowed, was not decided by ``pdr``, which stopped at frame 132 after
600 s, and ``bmc3`` found no counterexample in the first 142 cycles before
its 600 s limit. The harness has 49 flops but a diameter of more than 500
cycles, about four frames, which is beyond both engines, while the exact
reachable set takes seconds. Interpolation (``int``) did not decide the
present form in 300 s either.

The proof covers the packet region from its inputs on. The stream
assumptions at the notch output rest on the argument above about the split,
the sequencer's drain hold and the packet gate, which no proof covers.

The late ``rst_xport_n`` clear (a reset synchroniser whose second flop lost
its reset) and a shortened ``clk_dsp`` settling wait in the bridge are
caught by the reset_xport and reset_dsp checks above. With the nominal
clocks the settling wait reads clear about 190 ns after ``rst_dsp_n`` rises,
against the bound of 130 ns, and the shortened wait about 97 ns.

Gate-level checks
-----------------

Two checks of the project's own run on a gate-level netlist of the block in
Icarus Verilog, beside the gate-level bench runs that sign-off makes itself.
Sign-off neither traces the scan chains nor looks for X after reset, so
these checks cover both. Each script reads the netlist, writes a testbench
into the build folder, compiles it with the kit's cell models
(``primitives.v`` and ``sky130_fd_sc_hd.v`` with ``FUNCTIONAL`` and
``UNIT_DELAY=#1``) and judges the simulator's output line by line.

The unit delay on sequential outputs is needed because the clock reaches the
flops through different numbers of buffers and regional gates, and a
zero-delay simulation then races. Icarus rejects the kit's SRAM model, since
its messages index the memory before it is declared. The stand-in
``scripts/sram_model.v`` has the same behaviour without the messages: its
outputs go X one unit after every rising edge and take read data three
units after the falling edge.

========================  ====================================================================
Target                    What it runs
========================  ====================================================================
``make scan-shift``       shift simulation of ``NETLIST`` against the chain report ``CHAINS``
``make xcheck``           four-state reset check of ``NETLIST``
``make xcheck-synth``     the same check on the synthesized netlist (``1_2_yosys.v``)
``make scan-shift-bad``   the scan check on a copy with chain 3 broken, which must fail
``make xcheck-bad``       the reset check on a copy whose ``pkt_valid`` flop has no reset,
                          which must fail
``make xcheck-gate-bad``  the reset check on a copy whose ``detector_enable_q`` flop has no
                          set, which must fail on ``clk_detector`` alone
========================  ====================================================================

``NETLIST`` defaults to ``final.v`` in the flow's work folder, which
``scripts/write_final.tcl`` writes from ``6_final.odb`` when it is missing.
``CHAINS`` defaults to ``scan_chains.txt`` in the results folder. A missing
file, a compile error, an unparsed report or simulator line, a time-out or a
simulation that does not reach its end makes a check fail.

Scan shift
~~~~~~~~~~

The testbench holds ``test_mode`` and ``scan_en`` at 1 and runs all three
clocks at 40 ns with unrelated phases. The three resets are pulsed low with
the clocks running and then held high. Every ``scan_in`` bit then takes its
own pattern at once, changed at the falling edge of the chain's clock, and
every ``scan_out`` bit is sampled at the falling edge before the change.

For a chain of length L in the report, ``scan_out`` at cycle m must equal
``scan_in`` at cycle m - L for every cycle from L to the end of the run. The
Q of the report's first flop must equal the bit of the cycle before, and the
Q of its last flop must equal ``scan_out``. An X or Z counts as a mismatch.
The chain lengths must also add up to the number of ``sdf*`` and ``sedf*``
instances in the netlist. The script prints one PASS or FAIL line per chain
and names the ``scan_in`` bit and delay that a failing ``scan_out`` follows.

The run lasts 2 L + 64 cycles for the longest chain, so every chain returns
more checked bits than the longest chain holds. The pattern is a series of
alternating runs of 1 to 15 equal bits with random lengths (seed 1). A fresh
random bit in every cycle took 413 s on the placed netlist against
99 s, because the whole datapath toggles with the chains. A length that is
wrong by one still shows at every run boundary: a chain of 104 flops
reported as 105 failed with 370 mismatched bits.

Reset X check
~~~~~~~~~~~~~

The testbench holds ``test_mode``, ``scan_en`` and ``scan_in`` at 0, the AHB
port idle (``hsel`` 0, ``htrans`` 0, ``hready`` 1, the other AHB inputs 0),
the ADC inputs at 0 and ``pkt_ready`` at 1. The clocks run at 12.207 ns
(``clk_dsp``), 20 ns (``hclk``) and 16 ns (``clk_xport``) with unrelated
phases. The resets are high from time zero. Each is asserted at a falling
edge of its own clock after 50 ns, held for 200 ns and released at a falling
edge of its own clock, so ``hresetn`` is released synchronously to ``hclk``.
The run ends 2,000 ``clk_dsp`` cycles after the last release.

Each output is sampled at both edges of its own clock, from the edge after
its reset is asserted to the end of the run. A control output that is X or
Z in any sample fails the check with its first time. Data outputs are
reported for information only, because many datapath flops have no reset
and the SRAM outputs start X.

=============  ==========  ===========
Output         Clock       Kind
=============  ==========  ===========
``hreadyout``  hclk        control
``hresp``      hclk        control
``irq``        hclk        control
``pkt_valid``  clk_xport   control
``pkt_sop``    clk_xport   control
``pkt_eop``    clk_xport   control
``hrdata``     hclk        information
``pkt_data``   clk_xport   information
``scan_out``   clk_dsp     information
=============  ==========  ===========

``scan_out`` is excluded from the check because it carries meaning in test
mode only. Samples are taken while the reset is asserted as well as after
the release, because the reset of every control output is relied on by the
interface (Honeyguide-RCH interface, Resets). The window in reset is what
finds a lost reset. With the clocks running through the reset, a flop
without its reset loads a known value at its first rising edge, because its
next-state logic is itself in reset. Sampling after the release alone
passed both bad copies that were tried (``pkt_valid`` and ``hreadyout``
without their resets), and each fails on the first edge after the
assertion.

The check also reads the output (``GCLK``) of each of the four regional clock
gates, found by their instance names ``u_clock_regions.u_gate_REGION.cell``,
3 ns after every rising edge of ``clk_dsp`` while ``rst_dsp_n`` is asserted.
Each must read exactly 1 in every such sample, because the specification
keeps the gates open in reset so that every gated flop takes its reset on a
running clock. A missing gate fails the check. This is the test for the
lost-reset mutant of ``u_clock_regions.detector_enable_q``. At the ports
that mutant shows nothing in the bench, since every gated flop there also
takes its reset from the falling edge of the synchronised reset.

Bad inputs
~~~~~~~~~~

``scripts/break_netlist.py`` writes both bad copies into the build folder.
For ``scan-shift-bad`` it traces chain 3 from ``scan_in[3]`` through
buffers and moves the ``SCD`` pin of the middle flop to ``scan_in[5]``. The
target passes only if chain 3 fails with its ``scan_out`` differing from
``scan_in[3]`` and no other line fails. For ``xcheck-bad`` it traces
``pkt_valid`` back through buffers to its flop and ties the flop's
``RESET_B`` to ``1'b1``. The target passes only if ``pkt_valid`` fails and
no other line does.
For ``xcheck-gate-bad`` it ties the ``SET_B`` pin of the flop that drives
``u_clock_regions.detector_enable_q`` to ``1'b1``, which is the lost-reset
mutant in the netlist. The target passes only if ``clk_detector`` fails and
no other line does.

Results
~~~~~~~

The routed netlist does not exist yet. The figures below come from the
placed netlist before the clock tree, with the chains stitched (98,065
cells, 9,119 scan flops, eight SRAMs), and its chain report. The
synthesized netlist is the three-tap ``1_2_yosys.v``.

=====  ==========  ======  =============  ======
Chain  Clock       Flops   Bits checked   Result
=====  ==========  ======  =============  ======
0      clk_dsp     1,487   1,553          pass
1      clk_dsp     1,487   1,553          pass
2      clk_dsp     1,488   1,552          pass
3      clk_dsp     1,487   1,553          pass
4      clk_dsp     1,487   1,553          pass
5      clk_dsp     1,488   1,552          pass
6      hclk        104     2,936          pass
7      clk_xport   91      2,949          pass
=====  ==========  ======  =============  ======

The lengths add up to the 9,119 scan flops of the netlist, and the first and
last flops of every chain agree with the report.

On the routed netlist of run 2 (written from its final database, 392,310
instances with fill and taps, clock tree and hold buffers included) every
chain passes with the same lengths and bit counts, in 326 s of simulation.
The reset check on the same netlist passes with the sample counts given
below for the placed netlist, and ``scan_out`` is known throughout, since
the and2 with ``scan_en`` holds it low.

Neither check runs with ``scan_en`` low on a running datapath, so neither
could see that the run-2 netlist lost write-data bit 14 in functional
operation (the and2 sat behind a repair buffer that also fed
``u_bridge.access_wdata[14]``). The sign-off's equivalence check and gate-level
bench found it; the flow script was then corrected. On the routed netlist
of run 3, with the corrected script, every chain passes again (295 s), the
reset check passes (66 s), and the sign-off's gate-level bench passes every
run from every start.

The reset check passes on the placed netlist and on the synthesized
netlist. Every control output is known in all 20 (``hclk``) or 26
(``clk_xport``) samples in reset and in all 2,441 or 3,052 samples after the
release. ``hrdata`` is X in every sample of both netlists, since it is loaded
only in a read data phase and has no reset. ``pkt_data`` is known
throughout. ``scan_out`` is partly X on the placed netlist and 0 on the
synthesized one, where it is still tied low.

With the regional clock check added, ``xcheck`` passes on the synthesized
netlist of the flow folder (14 s) and on run 3's routed netlist (44 s): each
of the four gate outputs reads 1 after all 17 ``clk_dsp`` edges in reset.
The copy of the synthesized netlist without the set of
``detector_enable_q`` fails on ``clk_detector`` alone (1 of 17 edges would
already fail it, and it read 1 after none), and the other three gates pass.

The bad copies fail as required. In the broken chain 3, flop 744 of 1,487
was moved, and ``scan_out[3]`` differed in 719 of 1,553 bits and followed
``scan_in[5]`` delayed by 744 cycles. Every other chain passed. The
``pkt_valid`` flop without reset gave X in 1 of 26 samples in reset, at
61 ns, and every other output passed.

The checks were run twice. The first run used the netlist as written after
placement, and the second used the default ``NETLIST``, which
``scripts/write_final.tcl`` wrote from the placed database in 1.5 s. Both
gave the results above, and the times differ with the load on the machine.

==================  =========  ==========  =====================================
Target              First run  Second run  Note
==================  =========  ==========  =====================================
``scan-shift``      101 s      186 s       3,040 shift cycles
``scan-shift-bad``  126 s      245 s       run beside other targets
``xcheck``          14 s       24 s
``xcheck-bad``      15 s       27 s
``xcheck-synth``    12 s       20 s        the first run as ``make xcheck``
==================  =========  ==========  =====================================

Limits
~~~~~~

- The routed netlist has not been checked, so the clock tree, hold buffers
  and repair buffers in the scan paths have not been simulated.
- Neither check has timing. Combinational cells have zero delay and flops
  a unit delay, so shift hold and setup are left to static timing.
- Only shifting is simulated. Capture cycles, the switching of ``scan_en``
  and the reset bypass of ``test_mode`` beyond holding the resets high are
  not covered.
- The reset check runs with the block idle. An X that appears only with
  register traffic or a running datapath is not seen, and nothing between
  clock edges is sampled.
- The SRAM is the stand-in model, not the kit's.
