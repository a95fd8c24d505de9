Honeyguide-RCH specification
============================

Honeyguide-RCH is the return channelizer of the digital return node. It
takes the return-band ADC stream at 163.84 MS/s as two 12-bit samples per
``clk_dsp`` cycle, removes impulse bursts, splits the 5 to 65 MHz band into
128 bins of 640 kHz with a polyphase filterbank and a real-input FFT, zeroes
narrowband ingress and host-notched bins, and sends the bins of the mapped
channels as block floating point packets on a 32-bit valid/ready stream. The
node chip carries two of these blocks, one per return port.

A frame is 256 samples, so one frame enters every 128 ``clk_dsp`` cycles and
one packet leaves for every frame, with no stall anywhere in the datapath.
Every unit advances once per ``clk_dsp`` cycle, so latencies are fixed and no
unit ever waits. Ports, registers and the packet format are given in the
interface specification (Honeyguide-RCH interface). This document is the
reference for the function, the arithmetic, the memories, the clocks and the
physical plan. The reference model (``model/``) implements the arithmetic
below bit for bit.

Names
-----

================================  ==============================================
Item                              Name
================================  ==============================================
Top module (one flat level)       ``honeyguide_rch``
Package                           ``honeyguide_rch_pkg``
Clocks (SDC names equal ports)    ``clk_dsp``, ``hclk``, ``clk_xport``
Resets                            ``rst_dsp_n``, ``hresetn``, ``rst_xport_n``
Modes                             ``func``, ``shift``
Regions of ``clk_dsp``            ``filter``, ``fft``, ``detector``, ``packet``
Sizing parameter                  ``TAPS`` in the package, 3 (3 or 4 accepted)
Four-tap level                    ``honeyguide_rch_taps4``, the same top module
                                  with ``HONEYGUIDE_TAPS`` defined as 4
================================  ==============================================

Sizing
------

``TAPS`` sets the number of delay-line macros and of tap multipliers
(two for each tap), and leaves the throughput unchanged. The first synthesis with
four taps gave 66,082 cells against the planned 39,000, so ``TAPS`` is 3,
which is nearer: one delay-line macro (D2) and two tap multipliers
fewer, eight SRAMs in all. The reference model and the floorplan take
``TAPS`` from the package. Cell counts and the run that gave them are in
the run records (``runs/``).

The four-tap level is a derivative of the node chip built from the same
RTL with ``TAPS`` = 4. The package takes ``TAPS`` from the define
``HONEYGUIDE_TAPS`` when it is set, and the level's design file
(``designs/honeyguide_rch_taps4.json``) and flow configuration
(``flow/taps4.mk``) set it. D2 is then built and fed with D1's output, the
fourth tap's two multipliers are added, ``COEF_C1`` bits 31:16 carry
c[3][n], the gap and blank flags are held for four frames, and frame 3 is
the first eligible frame. Ports, clocks, constraints, register map,
throughput and regions are those of the three-tap level.

=========================  ======  =============  =====  ====================
Level                      Cells   Cell area      SRAMs  Run
=========================  ======  =============  =====  ====================
``honeyguide_rch``         62,343  488,527 um2    8      run 20 (release 1.4)
``honeyguide_rch_taps4``   65,111  508,027 um2    9      run 21
=========================  ======  =============  =====  ====================

The counts are those of the synthesized netlist, before scan, taps, clock
tree and repair.

RTL freeze
----------

The RTL is frozen at the state that run 2 was built from. The first
routed pass and its sign-off called for no change to the logic: the one
structural finding (``htrans[0]`` is not read, because an AHB-Lite slave
without burst handling treats SEQ and NONSEQ alike) is allowed in the
sign-off configuration with that reason. Scan stitching and the AND of each
``scan_out`` with ``scan_en`` are added by the flow, not the RTL. A later
change to ``rtl/`` needs a reason from a report, a review finding or a
failing test, named in its commit and in the run record that follows it.

The outline was derived from the frozen synthesized netlist (standard-cell
area plus macro area at 46% utilization, 3:2) and is a constant of the flow
since then: a core of 2,576.0 x 1,716.3 um and a die of 2,596.24 x
1,738.08 um (Floorplan).

Data flow
---------

===================  ========  ==============================================  ==============
Unit (instance)      Region    Function                                        Memories
===================  ========  ==============================================  ==============
``u_blanker``        filter    ADC port registers, impulse blanking            none
``u_filterbank``     filter    256-branch polyphase filterbank, TAPS taps      D0, D1, C0, C1
``u_fft``            fft       128-point complex radix-2\ :sup:`2` SDF FFT     F0, F1
``u_split``          fft       reorder, real-input split into 128 bins         S0
``u_detector``       detector  bin power, spectral history, flag bank          H0
``u_notch``          packet    zeroes flagged and notched bins                 none
``u_compressor``     packet    block floating point records                    none
``u_framer``         packet    packet assembly, FIFO write side                none
``u_stream``         xport     FIFO read side, stream port                     none
``u_sequencer``      root      run control, frame numbering, frame info        none
``u_clock_regions``  root      regional enables and the four regional gates    none
``u_regs``           root      register file in ``clk_dsp``                    none
``u_bridge``         both      four-phase request/acknowledge bridge           none
``u_ahb``            hclk      AHB-Lite slave, local status, interrupt         none
===================  ========  ==============================================  ==============

Every multiplier is one module, ``booth_multiplier``: a pipelined radix-4
Booth multiplier with a 4:2 and 3:2 compressor tree and a fast final adder,
with a latency of three cycles (``MULTIPLIER_LATENCY``). SRAMs, clock gates,
synchronisers and reset synchronisers are used only through the wrappers
``sram_256x32``, ``clock_gate``, ``sync_bits`` and ``reset_sync``.

Notation
--------

All samples and bins are two's complement integers. ``sat16(v)`` clips
``v`` to -32768..32767 and ``sat8(v)`` to -128..127. ``v >>> k`` is an
arithmetic shift right, which rounds towards minus infinity. ``round_k(v)``
is ``(v + 2^(k-1)) >>> k`` for ``k > 0`` and ``v`` for ``k = 0``: rounding
half up. A complex value ``z`` has the parts ``z.re`` and ``z.im``.

Frames
------

Run and frame numbering
~~~~~~~~~~~~~~~~~~~~~~~

The host starts the block by setting ``CTRL.run``. The first ADC pair
with ``adc_valid`` high after the run bit has reached ``clk_dsp`` is pair 0
of frame 0. From then on pairs are counted on every ``clk_dsp`` cycle,
whatever ``adc_valid`` says: pair ``m`` (0 to 127) of frame ``f`` is the
port's value in cycle ``c0 + 128 f + m``, where ``c0`` is the cycle of pair 0
of frame 0. A pair whose ``adc_valid`` is low is a gap pair and counts as two
zero samples. The stream index of a pair is ``p = 128 f + m``.

Frame numbers count from 0 at each start and wrap at 65536. A start always
begins at frame 0, and the blanker, the frame flags and the frame numbering
start cleared.

When the host clears ``CTRL.run``, the frame in progress at the ADC port is
completed and no later frame is taken. Each region then runs until its
pipeline has drained, and ``STATUS.busy`` stays set until every region has
drained. The last frame taken is therefore the one whose pair 0 reached the
port before the clear took effect in ``clk_dsp``; which of two frames that is
depends on the crossing and is not specified.

Eligible frames and update frames
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

The filterbank combines each frame with the ``TAPS - 1`` frames before it.
After a start, frames 0 to ``TAPS - 2`` still see samples from before the
start in the delay lines (random after power-up), so they are not eligible:
they produce no packet and no history update. Frame ``f`` is eligible when
``f >= TAPS - 1``.

Frame ``f`` is an update frame when it is eligible and
``(f - (TAPS - 1)) mod U == 0``, where ``U = DETECT.interval + 1`` (1 to 256).
With ``U = 1`` every eligible frame is an update frame.

Frame flags
~~~~~~~~~~~

Frame ``f`` carries the gap flag when any pair of frames ``f - TAPS + 1`` to
``f`` (counting only frames of the current run) is a gap pair. It carries the
blank flag when any pair of those frames is blanked. Each flag is therefore
held for ``TAPS`` frames, as long as the delay lines carry the damaged
samples.

Blanker
-------

The blanker registers the ADC port (the port registers), finds impulse
bursts and replaces a window of pairs around each burst with zeros.

A pair is hot when it is not a gap pair, ``BLANK.threshold`` is not zero, and
``|s0| >= threshold`` or ``|s1| >= threshold``, where ``|s|`` is the 12-bit
magnitude (``|-2048| = 2048``). Pair ``p`` is blanked when a hot pair ``h``
of the current run exists with ``p - hold <= h <= p + 4``, where ``hold`` is
``BLANK.hold`` (0 to 255 pairs) and 4 is the pre-burst window
(``BLANK_PRE_PAIRS``). Pairs before the start and after the last frame
taken are never hot.

The output pair is zero when the pair is blanked or is a gap pair, and the
input pair otherwise. The pre-burst window is made by delaying the samples
by four pairs behind the envelope comparison. The port register to the
blanking multiplexer takes at most six cycles.

Filterbank
----------

The filterbank has 256 branches with ``TAPS`` taps each. Branch ``n``
(0 to 255) of frame ``f`` is

``y_f[n] = sat16(round_11( sum_{t=0}^{TAPS-1} c[t][n] * x_{f-t}[n] ))``

where ``x_f[n]`` is sample ``n`` of frame ``f`` after blanking (sample
``2m`` is ``s0`` and sample ``2m+1`` is ``s1`` of pair ``m``), and
``c[t][n]`` is the signed 16-bit coefficient of tap ``t`` of branch ``n``.
The sum is exact. For ``f - t < 0`` the term uses whatever the delay line
holds, which is why such frames are not eligible. The output scale is 16
times the input sample scale for a coefficient of 1.0 (32768 would be 1.0,
so a coefficient 0x7FFF gives just under that).

One pair of branches ``(2m, 2m+1)`` is computed per cycle with eight
12 x 16 multipliers, and the pair forms one complex FFT input sample
``z_f[m] = y_f[2m] + j y_f[2m+1]``.

The coefficients are written by the host. C0 word ``n`` holds ``c[0][n]`` in
bits 15:0 and ``c[1][n]`` in bits 31:16; C1 word ``n`` holds ``c[2][n]`` and
``c[3][n]``. With ``TAPS = 3`` bits 31:16 of C1 are not used.

FFT
---

The FFT is a 128-point complex radix-2\ :sup:`2` single-path delay feedback
pipeline with seven butterfly stages and a twiddle multiplier after stages
2, 4 and 6. It takes one complex sample per cycle in natural order and gives
its output in bit-reversed order. Each stage output is 16-bit I and Q.

The arithmetic is defined on the frame array ``a[0..127]`` (``a = z_f``).
For stage ``s`` = 1 to 7, with span ``L = 2^(7-s)``, every pair of
elements ``u = a[i]`` and ``v = a[i+L]`` with bit ``log2 L`` of ``i`` clear
becomes

- stages 1, 3, 5 and 7: ``u + v`` at ``i`` and ``u - v`` at ``i+L``;
- stages 2, 4 and 6: the same with ``v`` replaced by ``-j v`` (that is
  ``(v.im, -v.re)``) when bit ``log2 L + 1`` of ``i`` is set.

The sums are exact. When bit ``s-1`` of ``FFT_SCALE`` is set, each part
becomes ``round_1`` of itself. Each part is then ``sat16``.

After stages 2, 4 and 6 (span ``L`` = 32, 8, 2, pass ``q`` = 0, 1, 2), each
element ``a[i]`` is multiplied by the twiddle ``W^e`` with
``W = exp(-2 pi j / 128)`` and

``e = (i mod L) * (k1 + 2 k2) * 4^q``,

where ``k2`` is bit ``log2 L`` of ``i`` and ``k1`` is bit ``log2 L + 1``.
Twiddles are 16-bit with 14 fraction bits:
``w.re = round(16384 cos(2 pi e / 128))`` and
``w.im = round(-16384 sin(2 pi e / 128))``, rounded to the nearest integer
(no value falls on a half). The product parts are
``sat16(round_14(a.re w.re - a.im w.im))`` and
``sat16(round_14(a.re w.im + a.im w.re))``. For ``e = 0`` the twiddle is
16384 + 0j and the element passes unchanged.

After stage 7, element ``i`` holds ``Z[bitrev7(i)]``, the transform bin
``bitrev7(i)``. Without rounding and saturation this is exactly the DFT
``Z[k] = sum_m z[m] W^(mk)``. The reset value of ``FFT_SCALE`` is 0x7F, which
scales every stage and cannot overflow; the host may clear bits for more
gain and accepts saturation in return.

The 64-word and 32-word feedback delays of stages 1 and 2 are the SRAMs F0
and F1. The delays of 16 words and less are flip-flops. The outputs of a
frame depend only on the inputs of that frame.

Split
-----

The split turns the 128-point complex transform of the sample pairs into the
first 128 bins of the 256-point transform of the real samples.

The FFT output is written into the reorder buffer S0 at the natural bin
address, alternating between two halves of 128 words frame by frame. The
split reads the other half in pair order: ``Z[0]`` first, then ``Z[j]`` and
``Z[128-j]`` for ``j`` = 1 to 63 on consecutive cycles, and ``Z[64]`` last.
The output of a frame therefore follows its input by at least one frame.

For each ``k`` in 0 to 64, with ``Z[128] = Z[0]``:

- ``A = Z[k] + conj(Z[128-k])`` and ``B = Z[k] - conj(Z[128-k])``, exact;
- ``C = -j B = (B.im, -B.re)``, exact;
- ``P = W256^k C`` with ``W256 = exp(-2 pi j / 256)``, twiddle
  ``w.re = round(16384 cos(2 pi k / 256))``,
  ``w.im = round(-16384 sin(2 pi k / 256))``, and
  ``P.re = round_14(C.re w.re - C.im w.im)``,
  ``P.im = round_14(C.re w.im + C.im w.re)``, exact (no saturation);
- ``F[k].re = sat16(round_1(A.re + P.re))``,
  ``F[k].im = sat16(round_1(A.im + P.im))``;
- for ``k`` = 1 to 63 also
  ``F[128-k].re = sat16(round_1(A.re - P.re))`` and
  ``F[128-k].im = sat16(-round_1(A.im - P.im))``.

So ``F[0] = Z[0].re + Z[0].im`` (with a zero imaginary part) and
``F[64] = conj(Z[64])``, up to rounding. Bins leave one per cycle in pair
order: ``F[0]``, then ``F[j]`` and ``F[128-j]`` alternately for ``j`` = 1 to
63, and ``F[64]`` in the last cycle. The lower half runs from 0 up to 63 and
the upper half from 127 down to 64. Bin ``k`` is 640 kHz wide and centred on
``k`` times 640 kHz.

Narrowband detector
-------------------

The detector keeps an average and a peak of each bin's power in the
spectral history H0, one word per bin, and sets a flag for each bin that
stands above its average. It works only in update frames.

The power of bin ``k`` is ``P = F.re^2 + F.im^2`` (unsigned, at most 2^31, which
two parts of -32768 reach).
Its log value ``Lg`` is 8 bits: 0 for ``P < 2``; otherwise, with ``e`` the
position of the leading one of ``P`` (``P >= 2^e``, ``P < 2^(e+1)``) and
``m`` the three bits below it (``(P << 3) >> e`` minus 8, with missing bits
taken as zero), ``Lg = 8 e + m``. One step of ``Lg`` is an eighth of an
octave of power (about 0.38 dB).

The history word of a bin holds ``avg`` in bits 15:0 (``Lg`` with eight
more fraction bits), ``peak`` in bits 23:16 and the flag in bit 24. Bits
31:25 are zero. In an update frame, bin ``k`` is read, updated and written
back:

- in a load frame: ``avg = Lg * 256``, ``peak = Lg``, ``flag = 0``;
- otherwise: ``flag = DETECT.flag_enable and Lg > (avg >> 8) + DETECT.threshold``
  with the stored ``avg``; then ``avg = avg + ((Lg * 256 - avg) >>> DETECT.shift)``
  and ``peak = max(peak, Lg)``.

``DETECT.shift`` is 1 to 7 (0 is taken as 1). A load frame is the first
update frame after ``rst_dsp_n`` and the first update frame after the host
writes ``CTRL.hist_clear``. The stored word of a bin is not used in a load
frame, so the random power-up content of H0 never reaches a flag or a host
read of an updated bin.

The flag bank holds the 128 flags in flip-flops of the detector region. It
is cleared by ``rst_dsp_n`` and written with each bin's new flag. The notch
applies to frame ``f`` the flags of the last update frame before ``f``:
the detector writes a bin's flag only after the notch has taken that bin of
the same frame.

Host reads of the history go through the bridge. Outside update frames the
read uses a free cycle of port 1. In an update frame the answer is the
detector's own port-1 read of that bin in that frame, which is the value
before the frame's update. When that bin has already passed, the read waits
for the bin in the next frame, or for a free cycle after the frame, so the
wait is at most one frame even when update frames follow one another.

Notch
-----

Bin ``k`` leaves the notch as zero when ``flag[k]`` or ``NOTCH`` bit ``k``
is set, and unchanged otherwise.

Compressor
----------

The compressor sends the bins of the mapped channels as block floating
point over aligned groups of eight bins: group ``g`` holds bins ``8g`` to
``8g+7``.

Bin ``k`` is mapped when some channel ``c`` of the channel map is enabled
and ``CHANNEL[c].first <= k <= CHANNEL[c].last``. The compressor latches the
whole channel map at the first bin of each frame and uses that copy for the
whole frame, so a map written at any time applies to whole packets.

A group is sent when at least one of its bins is mapped. Its exponent is
taken over the mapped bins only. With ``acc`` the OR over the mapped bins'
parts ``v`` of ``v XOR (v >>> 15)``, and ``n`` the bit length of ``acc``
(0 for 0), the exponent is ``e = max(0, n - 7)`` (0 to 8). The mantissa of
each part of a mapped bin is ``sat8(round_e(v))``, and an unmapped bin's
mantissas are zero. An unmapped bin therefore never scales a mapped one.

A record is a descriptor word followed by four mantissa words (interface
specification, Packet format). Groups complete in the order of their last
bin in the pair order, so the record order within a packet is fixed: groups
0, 15, 1, 14, 2, 13, 3, 12, 4, 11, 5, 10, 6, 9, 7, 8, with the unsent groups
left out. Group ``g`` of the lower half completes 16 g + 13 cycles after the
frame's first bin and group ``15 - g`` of the upper half 16 g + 16 cycles
after it (the last, group 8, at cycle 127), so at most ten words arrive in
any 16 cycles. A finished group moves at once into a record register for
its half, and a queue of two records feeds the framer one word per cycle.

Framer and packet FIFO
----------------------

A packet holds one frame: a header word, one record per sent group, and a
trailer word. An eligible frame with at least one mapped bin in its latched
map produces a packet. Other frames produce nothing.

The framer writes into the packet FIFO, 32 words of flip-flop storage with
Gray-coded pointers, from which ``u_stream`` sends words on the stream port
in ``clk_xport``. The framer sees the free space through the synchronised
read pointer, so it never overestimates it. It keeps one entry for the
trailer of the open packet at all times:

- The header is written when at least two entries are free. Otherwise the
  frame is dropped whole: nothing of it is written, ``COUNTS.dropped`` is
  incremented, the dropped interrupt is raised and the next header carries
  the dropped flag.
- A record is written whole when at least six entries are free. Otherwise it
  and every later record of the packet are discarded, and the trailer
  carries the truncation flag (``COUNTS.truncated`` counts such packets).
- The trailer is always written, with the number of records written.

So every packet that starts also ends, and with ``pkt_ready`` held high no
frame is dropped or truncated: a packet has at most 82 words, and the stream
carries 97.6 words in one frame time. This holds while 82 ``clk_xport``
periods fit in 128 ``clk_dsp`` periods. With ``clk_dsp`` at 10 ns and
``clk_xport`` at 16 ns the stream carries 80 words a frame, the FIFO gains
two words with every full packet, and records are then discarded as above.

Run control and regions
-----------------------

``u_sequencer`` numbers frames at the ADC port, records each frame's flags
when its last pair leaves the blanker, and hands each frame's information
(number, gap, blank, eligible, update, load) to the detector and the packet
region four cycles before that frame's first bin leaves the split.

``clk_dsp`` reaches every register through one of four regional gates,
except the root: the sequencer, the regional enable registers, the register
file and the ``clk_dsp`` side of the bridge. Each regional enable is a
flip-flop on the root clock with no logic after it.

==========  ===============================================================  ======================================
Region      Enabled while                                                    Gated sinks
==========  ===============================================================  ======================================
filter      run requested, until the last pair of the last frame has left    blanker, filterbank, D0, D1, C0, C1
            the filterbank, or a host access to C0 or C1
fft         run requested, until the last frame has left the split           FFT, split, F0, F1, S0
detector    an update frame, from four cycles before its first bin until     detector, H0, flag bank
            its last history write, or a host access to H0
packet      a channel is mapped in the registers or in the latched copy,     notch, compressor, framer, FIFO
            and the block runs or drains, until the last trailer is in the   storage and write pointer
            FIFO; or a FIFO clear is pending
==========  ===============================================================  ======================================

Register fields that a gated region reads (channel map, notch mask,
thresholds, FFT scaling) live in the root, so the host can always write
them. Each gate's test enable is ``scan_en``, so every gate is open while
shifting.

The bin stream passes from the fft region to the packet region without a
register on the detector clock, because that clock stops between update
frames.

Local clock gates
~~~~~~~~~~~~~~~~~

Banks that hold in most cycles sit behind local gates (``clock_gate``) inside
their units, under the clock of their unit's region. Each enable is the
bank's load condition, taken from registers through a short cone, and the
bank has no hold multiplexer. Each test enable is ``scan_en``, so every
local gate is open while shifting. The choice of banks and their measured
activity are given in Honeyguide-RCH power (Plan for release 1.3).

============  ======================================  =====  ==================================  ==================================
Unit          Gate                                    Count  Registers behind each               Enable
============  ======================================  =====  ==================================  ==================================
u_regs        ``gen_notch[w].u_gate_word``                4  ``notch_mask_q`` word ``w`` (32)    register write to NOTCH word ``w``
u_regs        ``gen_channel[c].u_gate_channel``          16  channel ``c``'s enable, first       register write to CHANNEL ``c``
                                                             and last (15)
u_regs        ``u_gate_blank``, ``u_gate_detect``         2  BLANK and DETECT fields (20 each)   register write to BLANK or DETECT
u_regs        ``u_gate_dropped``,                         2  ``dropped_count_q``,                event while the count is not
              ``u_gate_truncated``                           ``truncated_count_q`` (16 each)     saturated
u_bridge      ``u_gate_address``, ``u_gate_wdata``        2  access address (16), write data     request taken (idle to busy)
                                                             (32)
u_sequencer   ``gen_info[i].u_gate_info``                 4  ``info_q[i]`` (20)                  frame end into queue entry ``i``
u_sequencer   ``u_gate_end_number``,                      2  ``end_number_q``,                   start or frame end; pop of the
              ``u_gate_frame_number``                        ``frame_number`` (16 each)          frame queue
u_detector    ``gen_flags[w].u_gate_flags``               4  flag word ``w`` (32)                average stage valid on word ``w``
u_detector    ``u_gate_host_word``                        1  ``host_word_q`` (25)                host read or catch
u_compressor  ``g_record[h].g_word[w].u_gate_word``       8  record mantissa word and its        record push into half ``h``
                                                             two mask bits (34)
u_compressor  ``g_buffer[h].g_bin[p].u_gate_bin``        16  one bin's real, imaginary and       bin ``p`` of half ``h`` valid
                                                             mask (33)
u_compressor  ``g_map_word[w].u_gate_first``,             8  four channels of the latched        first bin of a frame
              ``u_gate_last``                                map (28)
u_compressor  ``u_gate_frame_info``                       1  latched channel enables and         first bin of a frame
                                                             frame number (32)
u_compressor  ``g_queue[i].u_gate_entry``                 4  ``queue_q[i]`` (20)                 push into queue entry ``i``
D0, D1        ``gen_gated.u_gate_port0``,                 4  macro ``clk0`` and ``clk1``         the port's select
              ``u_gate_port1``
D0, D1        ``gen_gated.u_gate_capture1``               2  port 1 read capture (32)            read issued at the last edge
C0, C1        ``gen_gated.u_gate_port0``,                 4  macro ``clk0`` and ``clk1``         the port's select
              ``u_gate_port1``
C0, C1        ``u_gate_capture0``,                        4  port 0 and port 1 read captures     read issued at the last edge
              ``u_gate_capture1``                            (32 each)
============  ======================================  =====  ==================================  ==================================

An SRAM port behind a gate is clocked only in the cycles in which it is
selected, because the macro's Liberty view charges every clock edge. Its
select pin still decides the access, so the gate changes no access. F0,
F1, S0 and H0 keep a free clock, since they are selected in nearly every
cycle that their region runs. In layout a bank may be split in clusters,
each with a copy of its gate on the same enable (Honeyguide-RCH clock
distribution).

Memories
--------

All memories are ``sky130_sram_1kbyte_1rw1r_32x256_8`` behind
``sram_256x32``. Port 0 reads and writes and port 1 only reads. Address and
control are taken at the rising edge, a write lands at the following falling
edge, and read data is valid from after the falling edge until just after
the next rising edge, at which it is registered.

=====  ===========  ========================================================
Macro  Unit         Use and port schedule
=====  ===========  ========================================================
D0     filterbank   one-frame delay of 128 sample pairs (24 bits per word);
                    port 0 writes pair ``m`` of the current frame; port 1
                    reads pair ``m+1`` one cycle ahead, so no address is
                    read and written in one cycle
D1     filterbank   the same, fed with D0's output
D2     filterbank   the same, fed with D1's output; absent with ``TAPS = 3``
C0     filterbank   coefficients of taps 0 and 1; port 0 reads branch ``2m``
                    and port 1 branch ``2m+1`` every cycle while running;
                    host writes through port 0 while stopped
C1     filterbank   taps 2 and 3, scheduled as C0
F0     FFT          64-word feedback delay of stage 1, 16-bit I and Q
F1     FFT          32-word feedback delay of stage 2
S0     split        reorder buffer, two halves of 128 words; port 0 writes
                    the FFT output, port 1 reads in pair order
H0     detector     spectral history, one word per bin; port 1 reads bin
                    ``k``, port 0 writes it back a few cycles later
=====  ===========  ========================================================

The host writes coefficients only while the datapath is stopped and drained
(``STATUS.busy`` clear). Any other access to C0 or C1 ends with an AHB
ERROR and changes nothing.

Clocks, resets and crossings
----------------------------

===========  ===========  ============  ===================  ==================
Clock        func period  shift period  setup uncertainty    hold uncertainty
===========  ===========  ============  ===================  ==================
clk_dsp      12.207 ns    40 ns         0.35 ns              0.05 ns
hclk         20 ns        40 ns         0.6 ns               0.05 ns
clk_xport    16 ns        40 ns         0.5 ns               0.05 ns
===========  ===========  ============  ===================  ==================

The three clocks are asynchronous. Every crossing uses one of three schemes:
two-flop synchronisers (``sync_bits``) for levels, the four-phase bridge with
held address and data, and the Gray-pointer packet FIFO. Crossings are
bounded in the SDC with ``set_max_delay -ignore_clock_latency`` and
``set_false_path -hold``.

``rst_dsp_n`` and ``rst_xport_n`` are asserted asynchronously and released
through ``reset_sync``. ``hresetn`` follows the AHB rule: it is asserted
asynchronously and released synchronously to ``hclk`` by the system, and is
used without a synchroniser, so a transfer in the first cycle after it rises
is taken. In test mode every reset synchroniser passes its port reset
straight through, so shifting never resets the chains. What a reset of one
domain alone does is given in the interface specification (Resets).

Clock ratios
~~~~~~~~~~~~

The crossings hold for any ratio of the clocks, except for three reset paths
that rely on the ratio of the periods instead of a handshake. With
``T_dsp``, ``T_h`` and ``T_x`` the periods of ``clk_dsp``, ``hclk`` and
``clk_xport``, they need:

================================  =====================  ============================
Path                              Condition              At the specified periods
================================  =====================  ============================
bridge after ``hresetn`` alone    2 T_dsp < 3 T_h        24.4 ns against 60 ns
stream after ``rst_xport_n``      6 T_dsp < 14 T_x       73.2 ns against 224 ns
FIFO clear after ``rst_xport_n``  T_dsp < T_x            12.207 ns against 16 ns
================================  =====================  ============================

Each condition also has to leave room for a flip-flop's clock-to-output and
setup time, which is small against the margins above.

After ``hresetn`` alone, the request flop of the bridge clears at the
assertion. A request launched just before it may still be in the ``clk_dsp``
synchroniser, whose first flop took it at the last edge before the assertion
at the latest. The ``clk_dsp`` side then leaves idle at the second edge after
that, so the idle level falls at most 2 T_dsp after the assertion. The
``hclk`` side is released synchronously, takes its first idle sample at the
edge after the release and accepts a request only after three successive
samples of idle, so the last of them comes at least 3 T_h after the
assertion. When the idle level falls before that sample, one of the three
samples sees it low, or the old access has already ended and its
acknowledge has dropped. A new request is then never answered by the
acknowledge of the old one.

After ``rst_xport_n``, the write pointer is cleared through the ``clk_dsp``
side. The reset reaches ``clk_dsp`` through a two-flop synchroniser (at most
3 T_dsp after the assertion, a missed first sample included), the clear
request is registered (one cycle), the packet region's enable follows it
(one cycle) and the framer clears its pointer at the next edge of the
regional clock, at most 6 T_dsp after the assertion. The stream side leaves
reset at the second ``clk_xport`` edge after the release and counts 16
cycles before it reads. Its first read uses the write pointer that the
four-flop synchroniser took at its 13th cycle, which is more than 14 T_x
after the assertion. So the stream never reads a pointer from before the
clear.

The clear request itself is taken by a two-flop synchroniser in ``clk_dsp``
without a pulse catcher. The stream side's reset lasts at least one
``clk_xport`` period after the shortest assertion of ``rst_xport_n``, so
every reset is seen while T_dsp < T_x. A ``clk_dsp`` slower than
``clk_xport`` also needs ``rst_xport_n`` held for at least one ``clk_dsp``
period.

Floorplan
---------

Utilization is standard-cell plus macro area over core area. The 46% is
taken from the synthesized netlist before scan, tap and buffer insertion,
and the placed figure is reported beside it. The plan's estimate, 38,000
cells of about 11.5 um\ :sup:`2` and nine macros of 0.191 mm\ :sup:`2`, gave
a core of about 4.7 mm\ :sup:`2`. With three taps the synthesized netlist
has 0.509 mm\ :sup:`2` of cells and 1.526 mm\ :sup:`2` of macros (eight), so
46% gives 4.42 mm\ :sup:`2`, 2,576.0 x 1,716.3 um at 3:2 (run 1).

Synthesis is not exactly repeatable (two identical runs gave core widths
1 um apart), so the outline is not recomputed. It was fixed at RTL freeze
from run 2's netlist and is set in the flow configuration:

=========  ===============================  ======================================
Outline    Lower left, upper right (um)     Derivation
=========  ===============================  ======================================
core       10.12 10.88 2,586.12 1,727.20    5,600 sites of 0.46 um by 631 rows of
                                            2.72 um, nearest to
                                            sqrt(2,035,144 / 0.46 x 1.5) by 1/1.5
                                            of it
die        0 0 2,596.24 1,738.08            the core and a margin of at least 10 um,
                                            rounded up to whole sites and rows
=========  ===============================  ======================================

The cell area of the netlist at freeze was 509,444 um\ :sup:`2` and the macro
area 1,525,700 um\ :sup:`2`, so the core is 46.03% used as synthesized and
the die is 4,512,494 um\ :sup:`2`. The floorplan check fails when the placed
outline differs from this table by more than 0.005 um.

The four-tap level has an outline of its own, derived the same way by
``scripts/outline.py`` from that level's first synthesis (run 21: 508,027
um\ :sup:`2` of cells and nine macros of 1,716,413 um\ :sup:`2`) and fixed
in ``flow/taps4.mk`` from then on:

=========  ===============================  ======================================
Outline    Lower left, upper right (um)     Derivation
=========  ===============================  ======================================
core       10.12 10.88 2,703.42 1,806.08    5,855 sites by 660 rows, nearest to
                                            sqrt(2,224,440 / 0.46 x 1.5) by 1/1.5
                                            of it, 46.01% used as synthesized
die        0 0 2,713.54 1,816.96            the same margins as the three-tap
                                            level, 4,930,394 um\ :sup:`2`
=========  ===============================  ======================================

Its macro rows are placed by the same script: D0, D1, D2, F0 and F1 in the
north row in the order of the data flow, C0, C1, S0 and H0 in the south
row. The logic band between them is 755.3 um high (532.45 to 1,287.77 um).
Its pins are release 1.1's, each kept on its edge and moved along it in
proportion to the die's width or height onto the nearest track of its
layer (``flow/pins.tcl``), so that every interface keeps its place against
the macro rows, which scale with the outline too: the ADC bus on the west
edge at the band, the packet stream on the east edge, the AHB-Lite slave
in the south row's gap between C1 and S0, the test ports west of C0, and
``clk_dsp`` on the west edge 81 um above the south-west corner. The
floorplan check holds the level to this table and to the rules above.

::

   north  | D0 |c| D1 |c| (D2) |c| F0 |c| F1 |   (no clk_dsp sinks)
          |------------ logic band, trunk on its centre line ----------> pkt_*
   adc_* >|  filter        |      fft         | detector | packet   |
          |--------------------------------------------------------|
   south  | root | C0 |c| C1 | AHB gap | S0 |c| H0 |               |
          ^ clk_dsp (southwest corner)

The macros are turned by 90 degrees so that the data pins of both ports
face channels of at least 60 um. Five unturned macros with channels would
not fit in one row of 2,660 um. Address and control pins lie on the short
edges, so each macro stands at least 15 um from the core edge and at least
35 um from the core's north or south edge, where rows between macro and
edge take the buffers and antenna diodes of those pins (run 3 had none
there, and the diodes of one address pin sat up to 200 um away at the
macro's corner). D0 has a 60 um channel on its west side. The logic band
between the rows is about 673 um high (1,716 um less two turned macros of
479.78 um, 41.8 um of margin in the south and 42.5 um in the north, each
rounded to the 6.9 um steps of the macro edges).

The pins on a turned macro's long edges are met4 bars across the met3
tracks, all at one pitch of the track grid, so the row's height sets how
far every pin's centre line lies from a met3 track. Each row stands where
that distance is at least 0.1 um: at 0.16 and 0.14 um (run 3) the router
reached every pin with a via3 on its centre line, and at 0.04 um (run 6's
north row, 35.6 um from the edge) it left 274 markers at those pins. One
6.9 um step shifts the distance by 0.1 um, so the north row stands one
step lower than its margin alone would put it.

Signals route on met1 to met4. The grid has met4 straps (vertical) and met5
straps (horizontal, power only). A turned macro's met4 supply bars run east
to west, parallel to met5, so each macro gets its own pair of met5 straps
laid along its VDD and VSS bars at each long edge, placed by query from the
macro's origin and orientation, and the core's met4 straps stop at the
macro's halo.

The static drop limit is 3% on each rail, 48 mV at 1.60 V, with 8 mW per
SRAM. It is the block's share: the node top's own grid drop to the block's
met5 pins comes on top of it. Eight SRAMs draw 64 mW, about 40 mA at
1.60 V, and the logic adds its workload power. The met5 straps are the
block's supply pins and are fed along their whole length by the top, so
the drop is mostly in met4 and the vias across the 780 um logic band.

Spare cells
~~~~~~~~~~~

Spare cells for metal-only changes are added at the start of the clock tree
stage (``flow/spare_cells.tcl``), on the detailed placement and before the
trunk is built. They are placed in clusters, and each cluster contains these
cells:

==========  ===================  =========================================
Cells       Cell                 Inputs
==========  ===================  =========================================
2           ``nand2_2``          A, B on LO
2           ``nor2_2``           A, B on LO
2           ``inv_2``            A on LO
1           ``mux2_2``           A0, A1, S on LO
1           ``buf_4``            A on LO
2           ``dfrtp_1``          D and RESET_B on LO, CLK on the nearest
                                 register's clock net
1           ``conb_1``           none, LO drives the cluster's inputs
==========  ===================  =========================================

Every input but the flip-flops' clock is tied to the tie cell's LO output,
so nothing floats. With RESET_B low the flip-flops are held in reset with Q
at 0, whatever their clock and data pins do. Each flip-flop's CLK joins the
clock net of the nearest register, so it belongs to the region of the
logic around it, and the leaf trees of the clock tree stage take it as a
sink. On a tie net the timer would count it as an unclocked register, which
the sign-off's constraint check fails. The HI output is left open
and can serve a change that needs a constant 1. No output of a spare cell
is connected, and the flip-flops are not scan flops, so scan stitching,
which runs earlier, never sees them.

The number of clusters is 1% of the standard cells of the placement
(taps excepted), divided by 11 and rounded up. The regions are found in the
database. The logic band is the space between the top of the south macro row
and the bottom of the north row. Targets keep out of the 10 um macro halo and
of the soft channel blockages, which reach 30 um into the band. The band is
split into bins of about 200 um (13 by 3 on this floorplan). Every bin gets
one cluster, and the remaining band clusters go to the bins in proportion to
their standard-cell area, largest remainder first. Two further clusters stand
at the area-weighted centroid of the cells of each of ``u_regs``,
``u_detector``, ``u_compressor`` and ``u_framer`` (cells named
``u_detector/...``), clipped into the band.

Each cell is put on the free stretch of a row nearest its cluster's target
with a site free on either side. Detailed placement then legalizes the
block with the ``conb_1`` padding in force, followed by ``check_placement``
and ``global_connect``. The tie nets and the spare cells other than the
flip-flops are then marked dont_touch, so that repair neither sizes nor
removes them. The flip-flops follow in the tree stage's own hook, because the
leaf trees move their clock pins. Instances are
named ``spare_<cluster>_<cell>``, with clusters ``band<column>_<row>_<n>``
and ``regs0``, ``detector1`` and so on, and cells ``nand0``, ``nor1``,
``inv0``, ``mux0``, ``buf0``, ``flop0``, ``flop1`` and ``tie``. The tie net
is ``spare_<cluster>_lo``.

The spare stage gave these counts on two placements:

===================================  ===========  ========  ======  ==========  =================
Placement (``3_place``)              Logic cells  Clusters  Cells   Area (um2)  Cells moved (max)
===================================  ===========  ========  ======  ==========  =================
release 1.0                          70,065       64        704     6,726.5     201 (6.15 um)
release 1.2, first placement         69,647       64        704     6,726.5     210 (5.52 um)
===================================  ===========  ========  ======  ==========  =================

Of the 64 clusters, 56 are in the band and 8 at the modules. The floorplan
check counts them by region when it is given ``--spares`` with the planned
minimum of 630 cells (``make check-floorplan-final``). It fails when the
total is lower, when a bin of the band has no spare cell, when no spare
cell lies within 100 um (Manhattan) of one of the four centroids, or when a
spare cell lies outside the targets' part of the band or over a channel
blockage. A spare flip-flop whose D and RESET_B are on a tie net is counted
apart from the scan flops. ``make check-floorplan-spares-bad`` runs the check on a copy
of ``4_cts.odb`` without its spare cells, where it must fail.

A spare flip-flop is already clocked, by a leaf of the region of the
register nearest to it. In a metal-only change it keeps that clock when the
logic it joins is in the same region. Otherwise its CLK is cut from that leaf
and joined to the nearest leaf net (``<net>_buf_3_<n>_clk``,
Honeyguide-RCH clock distribution, Leaf trees) of the region that clocks the
logic it joins (Data flow), because a flip-flop on another region's clock
would keep running while that region is gated off. RESET_B is moved from LO
to the region's reset, and D to its new driver. Such a flip-flop is no longer
a spare and not a scan flop, so the floorplan check's scan rule fails on the
changed database until the flip-flop is named there. On release 1.0's
placement after the clock tree stage, the nearest leaf of the module's own
region lay within 73 um of each module cluster:

===============  ==============  ===================  ===============
Clusters         Region          Distance to leaf     Sinks on leaf
===============  ==============  ===================  ===============
``regs*``        root            21 um                23
``detector*``    detector        55 to 73 um          21
``compressor*``  packet          56 to 67 um          20
``framer*``      packet          6 to 17 um           19
===============  ==============  ===================  ===============

A band cluster can join any region. The nearest leaf of all was an fft leaf
for 24 of the 64 clusters, a filter, packet or root leaf for 11 each, and a
detector leaf for 7. For ``compressor*`` a root leaf lay 3 um nearer than the
packet leaf, which shows that the nearest leaf is not always of the right
region.

Timing budget
-------------

At the slow corner a full adder takes about 1.25 ns. A scan flop's
clock-to-output and setup, the 0.35 ns uncertainty and the 5% derate take
about 2 ns of the 12.207 ns cycle, so a pipeline stage holds at most six
full-adder levels. Every FFT stage, twiddle product, split output and
mantissa saturates.

SRAM read data arrives after the falling edge and is registered at the next
rising edge, so it has half a cycle, and skew at the macro's clock pin lands
directly on that path. The capture registers sit at the macro's pins.

Clock trunk
-----------

``clk_dsp`` enters at the southwest corner. A hand-placed trunk of
``clkbuf_16`` cells runs north into the logic band and east along its
centre line to a tap, from which short balanced branches reach the four
regional gates and the small root tree. The gates are placed near the tap,
where the trunk arrives at about 1.3 ns, and the leaf tree under each gate
covers both the distance and the fanout in three or four levels. The
slow-corner budget is 1.4 ns for the pin and trunk, 0.45 ns for the gate and
1.6 ns for the leaf tree, against the specification's 3.5 ns of insertion
delay. Skew over all of ``clk_dsp`` is held to 0.6 ns, the four gate clock
pins to within 0.3 ns of one another, and at least 85% of the ``clk_dsp``
flip-flops sit behind a gate (root flops are planned at about 800 of about
9,000).

Scan enable
-----------

``scan_en`` drives the SCE pin of every scan flip-flop (9,119 ``sdf*`` and
``sedf*`` cells), the test enable of the four regional gates and of the 88
local gates and their copies, and the B input of the eight ``scan_out``
ANDs. Case analysis holds it at 0 in the
functional mode and at 1 in the shift mode, so neither sign-off mode times
it. The flow's SDC times it as data against ``clk_dsp``, so that its paths
get hold repair and its slews are seen.

The flow builds a buffer tree by region for it (``flow/scan_enable_tree.tcl``).
Loads are split in halves at the median of the longer side of their bounding
box until each cluster meets both limits of its level, and each buffer is
placed at the mean position of its loads, on a row and a site and outside
the 15 um halo of every macro:

=====  ============  ====================================  ==============
Level  Cell          Loads                                 Half perimeter
=====  ============  ====================================  ==============
1      ``buf_8``     at most 32 SCE pins                   200 um
2      ``buf_8``     at most 6 level 1 buffers             500 um
3      ``buf_8``     at most 6 level 2 buffers             1,000 um
4      ``buf_8``     at most 4 level 3 buffers             2,000 um
5      ``buf_8``     at most 3 level 4 buffers             5,000 um
root   ``buf_16``    the level 5 buffers, the four gates   none
=====  ============  ====================================  ==============

The root stands at the mean position of level 5 and is fed from the port.
A wire longer than 500 um gets ``buf_8`` repeaters at even steps along it,
because on the placement estimate (met1) the 2 mm from the port to the root
alone gave a slew of 1.6 ns (trial on run 2's first placement). The regional gates hang on the root, since the
clock trunk construction moves them beside its tap.

Scan stitching builds the tree on the first placement and marks its buffers
and nets dont_touch. Global placement then leaves them alone and places the
buffers among their loads. Afterwards the tree is taken down and built again
from the final positions, without dont_touch, so that later repair can size
its buffers, and detailed placement legalizes them. Without the tree, the
timing-driven rounds of global placement estimated the parasitics of the
9,000-pin net again and again: the stage took 34.9 minutes in run 2 (eight
threads), and 12.1 minutes with the tree (CI flow at commit e6e31cf, four
threads). Marking only the net dont_touch
did not help: in that trial (commit 44caaef, stopped) the first round was
still running after 11 minutes.

In the shift mode ``scan_en`` is launched by the tester on every shift
clock, with an input delay of a quarter of the 40 ns period at most and 0
at least. Both sign-off modes hold ``scan_en`` by case analysis, so these
paths are timed by ``make scan-enable-check`` alone. On a placed database
(``SCAN_ENABLE_ODB``, by default ``3_3_place_gp.odb``) it uses placement
estimates and ideal clocks, and it runs in the CI flow.
``make scan-enable-check-routed`` reads the routed database (``FINAL_ODB``)
with the extraction that the sign-off times each corner with (max RC at
slow, min RC at fast) and the clocks propagated through the built tree,
and it runs in the own checks of ``make signoff``. Each fails when fewer
than 9,000 SCE pins lie behind the port, when a setup or hold slack from
the port is negative, or when a pin of the tree is over the 0.75 ns slew
limit, and the routed one also when a net of the tree is not wholly
annotated. ``make scan-enable-check-bad`` puts every sink back on the
port's net and must fail on setup and on slew, and
``make scan-enable-check-routed-bad`` swaps every buffer of the routed tree
for ``buf_1`` and must fail on slew. Figures from the CI flow at commit
e6e31cf (placed) and from run 23's routed database (release 1.5):

============================  ==================  ==================
Database, corner              Setup, hold (ns)    Worst slew (ns)
============================  ==================  ==================
``3_3_place_gp``, slow        +24.355, +1.936     0.478
``3_3_place_gp``, fast        +27.537, +0.744     0.241
``3_place``, slow             +24.404, +1.935     0.472
``3_place``, fast             +27.555, +0.743     0.248
``6_final``, slow, max RC     +15.736, +0.344     0.515
``6_final``, fast, min RC     +18.447, +0.071     0.228
============================  ==================  ==================

On the placed databases the worst hold slack is at the SCE pin of a
regional gate. On the routed one both worst slacks are at ``scan_out[7]``,
since each ``scan_out`` port is the AND of its chain's last flop and
``scan_en`` and carries the output delay of a quarter period. The worst
setup slack into an SCE pin is +23.98 ns at slow. On the routed database the tree has 715 buffers
and 9,373 sinks, 9,347 of them the SCE pins of the 9,119 scan flops and the
228 clock gates, and its bad copy put 9,621 pins over the limit.

In the CI flow at e6e31cf the tree has 717 buffers (537, 130, 32, 8 and 4
by level, the root and five repeaters), and detailed placement moved them
by 9.5 um on average and 20.6 um at most.

Internal interfaces
-------------------

All unit streams are on ``clk_dsp``. A stream carries ``valid``, ``sof``
(first element of a frame) and its data; ``valid`` is high for every element
of every frame taken, and frames follow each other with no gap while
running. Each unit has a fixed latency and delays ``valid`` and ``sof`` with
its data.

===========================  ===============================  ==============================================
From, to                     Signals                          Meaning
===========================  ===============================  ==============================================
sequencer to blanker         ``pair_active``, ``pair_sof``    the pair in the port registers belongs to the
                                                              run; it is pair 0 of a frame
blanker to sequencer         ``port_valid``                   ``adc_valid`` in the port registers
blanker to sequencer         ``frame_end``, ``frame_gap``,    pulse with the last pair of a frame at the
                             ``frame_blank``                  blanker output; the frame had a gap or blanked
                                                              pair
blanker to filterbank        ``valid``, ``sof``,              blanked pair ``x[2m]``, ``x[2m+1]``
                             ``sample0``, ``sample1`` (12b)
filterbank to FFT            ``valid``, ``sof``,              ``z[m] = y[2m] + j y[2m+1]``
                             ``re``, ``im`` (16b)
FFT to split                 ``valid``, ``sof``,              element ``i`` of the frame, ``Z[bitrev7(i)]``
                             ``re``, ``im`` (16b)
split to detector and notch  ``valid``, ``sof``,              ``F[index]`` in pair order
                             ``index`` (7b), ``re``, ``im``
split to sequencer           ``lead``                         pulse exactly four cycles before each ``sof``
sequencer to regions         ``frame_info``                   number, gap, blank, eligible, update, load of
                                                              the frame whose ``lead`` came last; stable
                                                              from the cycle after ``lead`` for 124 cycles
detector to notch            ``flags`` (128b)                 the flag bank
notch to compressor          ``valid``, ``sof``, ``index``,   notched bins
                             ``re``, ``im``
compressor to framer         record queue                     start, record and end entries of each frame
framer to stream             packet FIFO                      words with start and end of packet marks
===========================  ===============================  ==============================================

Units with memories that the host reaches (C0 and C1 in the filterbank, H0
in the detector) take a host access as a one-cycle ``host_strobe`` with
``host_write``, ``host_select``, ``host_address`` (8b) and ``host_wdata``,
and answer with a one-cycle ``host_done`` and ``host_rdata``. The history
address is 7 bits wide. The register
file requests the region's clock first and strobes no earlier than the third
cycle after the request.
