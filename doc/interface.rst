Honeyguide-RCH interface
========================

The block has three clock domains, each with its own interface: the ADC
input on ``clk_dsp``, the AHB-Lite register slave on ``hclk`` and the packet
stream on ``clk_xport``. The three clocks are asynchronous to one another.
The function behind these ports is given in the Honeyguide-RCH
specification.

Ports
-----

=================  =====  =========  =========  ==========================================
Port               Dir    Width      Clock      Function
=================  =====  =========  =========  ==========================================
``clk_dsp``        in     1                     81.92 MHz sample clock, half the ADC rate
``rst_dsp_n``      in     1          async      reset of the ``clk_dsp`` domain, active low
``adc_sample0``    in     12         clk_dsp    earlier sample of the pair, two's complement
``adc_sample1``    in     12         clk_dsp    later sample of the pair
``adc_valid``      in     1          clk_dsp    the pair is valid
``hclk``           in     1                     50 MHz fabric clock
``hresetn``        in     1          hclk       AHB reset, active low
``hsel``           in     1          hclk       AHB slave select
``haddr``          in     16         hclk       byte address
``htrans``         in     2          hclk       transfer type
``hwrite``         in     1          hclk       write transfer
``hsize``          in     3          hclk       transfer size; only 3'b010 (word) is taken
``hwdata``         in     32         hclk       write data
``hready``         in     1          hclk       previous transfer done on the bus
``hreadyout``      out    1          hclk       transfer done
``hresp``          out    1          hclk       0 OKAY, 1 ERROR
``hrdata``         out    32         hclk       read data
``irq``            out    1          hclk       interrupt, active high, level
``clk_xport``      in     1                     62.5 MHz transport clock
``rst_xport_n``    in     1          async      reset of the ``clk_xport`` domain, active low
``pkt_data``       out    32         clk_xport  packet word
``pkt_valid``      out    1          clk_xport  ``pkt_data`` holds a word
``pkt_sop``        out    1          clk_xport  first word of a packet
``pkt_eop``        out    1          clk_xport  last word of a packet
``pkt_ready``      in     1          clk_xport  the receiver takes the word
``scan_en``        in     1          per chain  scan shift enable
``test_mode``      in     1          static     test mode, bypasses the reset synchronisers
``scan_in``        in     8          per chain  scan chain inputs
``scan_out``       out    8          per chain  scan chain outputs
=================  =====  =========  =========  ==========================================

``scan_out`` is low whenever ``scan_en`` is low. The eight chains are stitched
by the flow: six on ``clk_dsp``, one on ``hclk`` and one on ``clk_xport``.
Each chain's last flip-flop reaches its ``scan_out`` through an AND with
``scan_en``, so the outputs stay quiet in functional operation and carry the
chain only while shifting. In the RTL ``scan_in`` is not read and
``scan_out`` is tied low, so a simulation of the RTL sees ``scan_out`` at
zero in both modes. ``scan_en`` and ``test_mode`` are low in functional
operation.

Port timing
-----------

Every budget counts from the mean clock arrival at the block's own port
registers, at each corner, and gives the time taken outside the block: an
input delay is the time after that mean arrival at which the data reaches
the block's pin, and an output delay is the time that the receiver needs
before the next clock edge. Minimum delays are zero, so the block holds its
own hold time against data that changes at the mean arrival. The output
load is 20 fF on every output, and every input is driven by a
``sky130_fd_sc_hd__buf_4``.

======================================================  =========  ===========  ============
Ports                                                   Clock      Input delay  Output delay
======================================================  =========  ===========  ============
``adc_sample0``, ``adc_sample1``, ``adc_valid``         clk_dsp    5.0 ns
``hsel``, ``haddr``, ``htrans``, ``hwrite``             hclk       10.0 ns
``hsize``, ``hwdata``, ``hready``, ``hresetn``          hclk       10.0 ns
``hreadyout``, ``hresp``, ``hrdata``, ``irq``           hclk                    9.0 ns
``pkt_ready``                                           clk_xport  6.4 ns
``pkt_data``, ``pkt_valid``, ``pkt_sop``, ``pkt_eop``   clk_xport               7.2 ns
``scan_in[0]`` to ``scan_in[5]``                        clk_dsp    a quarter
                                                                   period
``scan_out[0]`` to ``scan_out[5]``                      clk_dsp                 a quarter
                                                                                period
``scan_in[6]``, ``scan_out[6]``                         hclk       a quarter    a quarter
                                                                   period       period
``scan_in[7]``, ``scan_out[7]``                         clk_xport  a quarter    a quarter
                                                                   period       period
``scan_en`` (shift mode)                                every      a quarter
                                                        clock      period
``rst_dsp_n``, ``rst_xport_n``                          own clock  0 ns
``test_mode``                                           static     none
======================================================  =========  ===========  ============

``rst_dsp_n`` and ``rst_xport_n`` are asserted asynchronously and are bound
only to reach every register within one period of their clock. Their
release is synchronised inside the block. ``hresetn`` is released
synchronously to ``hclk`` and may be asserted at any time. A pulse shorter
than one ``hclk`` cycle, with no ``hclk`` edge while it lasts, is defined: it
clears the slave as a longer one does, and the held address, direction and
write data of an access launched before it stay as the host issued them for
as long as the ``clk_dsp`` side may still take them (Resets). The scan budgets apply in shift
mode, in which every clock runs at 40 ns, and ``scan_en`` meets the budget
of each clock, since it reaches the chains of all three. ``test_mode`` is
held constant in each mode and has no budget.

ADC input
---------

A pair is taken in every ``clk_dsp`` cycle while the block runs, from the
first pair with ``adc_valid`` high after the start. ``adc_valid`` low marks
a gap pair, which the block counts as two zero samples and reports with the
gap flag. There is no back-pressure on this port.

Stream output
-------------

The stream follows the usual valid/ready rule: a word moves in a cycle in
which ``pkt_valid`` and ``pkt_ready`` are both high, and ``pkt_valid``,
``pkt_data``, ``pkt_sop`` and ``pkt_eop`` hold until it moves. ``pkt_ready``
may be low for any time. All outputs are registered.

Packet format
~~~~~~~~~~~~~

A packet is one frame: a header with ``pkt_sop``, a record for each sent
group, and a trailer with ``pkt_eop``. Bits 31:30 give the word type of
header, descriptor and trailer words. Mantissa words use all 32 bits and
are known by their position (the four words after a descriptor).

============  ======  =================================================================
Word          Bits    Field
============  ======  =================================================================
header        31:30   2'b01
header        29      gap flag: a gap pair in this frame or the ``TAPS - 1`` before it
header        28      blank flag: a blanked pair in this frame or the ``TAPS - 1`` before it
header        27      dropped flag: a frame was dropped since the previous header
header        26:16   zero
header        15:0    frame number since the start
descriptor    31:30   2'b10
descriptor    29:24   zero
descriptor    23:20   group index ``g`` (bins ``8g`` to ``8g+7``)
descriptor    19:16   exponent ``e``, 0 to 8
descriptor    15:8    zero
descriptor    7:0     bin mask: bit ``i`` set when bin ``8g+i`` is mapped
mantissa w    31:24   I of bin ``8g+2w``, ``w`` = 0 to 3
mantissa w    23:16   Q of bin ``8g+2w``
mantissa w    15:8    I of bin ``8g+2w+1``
mantissa w    7:0     Q of bin ``8g+2w+1``
trailer       31:30   2'b11
trailer       29      truncation flag: records of this packet were discarded
trailer       28:5    zero
trailer       4:0     number of records in the packet, 0 to 16
============  ======  =================================================================

A bin's value is its mantissa times ``2^e``. An unmapped bin in a sent
group has zero mantissas. Records follow the fixed group order 0, 15, 1,
14, 2, 13, 3, 12, 4, 11, 5, 10, 6, 9, 7, 8, with unsent groups left out.

AHB-Lite slave
--------------

The slave takes a transfer in the address phase when ``hsel``, ``hready``
and ``htrans[1]`` are high (NONSEQ or SEQ). ``htrans[0]`` is not read, so
SEQ is taken as NONSEQ, and IDLE and BUSY get a zero-wait OKAY. An address
phase with ``hready`` low is ignored, and one presented in the second cycle
of an ERROR response is taken. Only word transfers (``hsize`` 3'b010) at
word addresses are taken; any other size, and an address that is not in the
register map, ends with the two-cycle ERROR response and changes nothing.
Bursts are taken as a sequence of single transfers. ``hburst``, ``hprot``
and ``hmastlock`` are not ports.

All registers but ``ID`` and ``STATUS`` live in ``clk_dsp`` and are reached
through the bridge: such an access holds ``hreadyout`` low for the crossing,
typically 6 to 10 ``hclk`` cycles and at most 20 ``hclk`` plus 20
``clk_dsp`` cycles at any ratio of the clocks, and a history read up to 128
``clk_dsp`` cycles more (one frame, 1.56 us). ``ID`` and ``STATUS`` are answered in ``hclk`` with no wait
state, also while ``clk_dsp`` is in reset, and a write to either ends the
same way and changes nothing. ``hrdata`` is valid in the last cycle of a
read that ends OKAY, and has no defined value in other cycles.

Register map
~~~~~~~~~~~~

=======================  =============  ======  ==================================================
Offset                   Name           Access  Fields
=======================  =============  ======  ==================================================
0x0000                   ID             RO      0x5243_0100
0x0004                   CTRL           RW      [0] run; [1] hist_clear, write 1, reads 0
0x0008                   STATUS         RO      [0] busy; [1] running; [2] dsp_reset;
                                                [3] irq (the ``irq`` port)
0x000C                   IRQ_STATUS     RW1C    [0] dropped; [1] truncated; [2] blank; [3] gap;
                                                [4] stopped
0x0010                   IRQ_ENABLE     RW      bits as IRQ_STATUS
0x0014                   FFT_SCALE      RW      [6:0] stage scaling bits, reset 0x7F
0x0018                   BLANK          RW      [11:0] threshold (0 disables); [23:16] hold
0x001C                   DETECT         RW      [7:0] threshold; [10:8] shift, reset 4;
                                                [23:16] interval; [31] flag_enable
0x0020                   COUNTS         RO      [15:0] dropped; [31:16] truncated
0x0024                   FRAME          RO      [15:0] number of the last header written
0x0040 + 4n, n = 0-3     NOTCH0-3       RW      bit ``i`` notches bin ``32n + i``
0x0080 + 4c, c = 0-15    CHANNEL0-15    RW      [31] enable; [14:8] last bin; [6:0] first bin
0x1000 + 4n, n = 0-255   COEF_C0        RW      C0 word ``n``: [15:0] tap 0, [31:16] tap 1
0x1400 + 4n, n = 0-255   COEF_C1        RW      C1 word ``n``: [15:0] tap 2, [31:16] tap 3
0x2000 + 4k, k = 0-127   HISTORY        RO      history word of bin ``k``: [15:0] average,
                                                [23:16] peak, [24] flag
=======================  =============  ======  ==================================================

Fields not listed read as zero and ignore writes. Writes to RO registers
(``HISTORY`` included) are ignored with OKAY. All RW fields reset to zero
except where given. The two counters of ``COUNTS`` stop at 0xFFFF and are
cleared only by ``rst_dsp_n``. ``FRAME`` and ``COUNTS`` read zero after
``rst_dsp_n``, and a stop or a start leaves both unchanged. ``COEF_C0``,
``COEF_C1`` and ``HISTORY`` are SRAM words and have no reset value. With
``TAPS = 3`` bits 31:16 of ``COEF_C1`` are stored and read back but not
used. ``DETECT.shift`` 0 is taken as 1.

Bin ``k`` is sent when some enabled ``CHANNEL`` has first bin ``<= k <=``
last bin (Honeyguide-RCH specification, Compressor). A channel whose first
bin is above its last maps nothing.

``STATUS.busy`` is set from a start until every region has drained after a
stop. ``STATUS.running`` is the run bit as seen in ``clk_dsp``.
``STATUS.dsp_reset`` is set while the logic behind the bridge counts as in
reset: while ``clk_dsp`` is in reset, as seen through a synchroniser, and
after ``hresetn`` until the ``clk_dsp`` side's idle level has read high in
three successive ``hclk`` cycles (Resets). A bridged access taken while it is
set ends at once with the two-cycle ERROR response and changes nothing.

Each ``IRQ_STATUS`` bit is set by its event and cleared by writing 1 (an
event in the cycle of the clearing write keeps its bit set): dropped (a
frame was dropped whole), truncated (a packet was truncated), blank (a frame
had a blanked pair), gap (a frame had a gap pair), stopped (``busy`` fell).
The blank and gap bits are set when a frame that had such a pair ends at the
blanker output, and not again for the later frames whose headers carry the
held flags. An event of a bit that is already set leaves no trace in
``IRQ_STATUS``, whereas ``COUNTS`` counts every dropped frame and truncated
packet.

``irq`` is high while any bit of ``IRQ_STATUS`` is set whose
``IRQ_ENABLE`` bit is set, and follows a change within four ``hclk`` cycles
after the register changes in ``clk_dsp``. The level is updated in the same
``clk_dsp`` cycle as the registers, one cycle ahead of the bridge's
acknowledge, so after a write to ``IRQ_STATUS`` or ``IRQ_ENABLE`` the new
level is on ``irq`` by the last cycle of that write's data phase. A handler
that clears its bit therefore never sees the old level after the OKAY.

Run control
~~~~~~~~~~~

Writing ``CTRL.run`` with 1 while stopped and drained starts the block
(Honeyguide-RCH specification, Frames). Writing it with 1 while running
leaves the run as it is and ends with OKAY, and a ``hist_clear`` in the same
write is taken. Writing it with 0 stops the block at the
end of the frame in progress, or at once when no pair has been taken yet.
The block is draining from that write until ``STATUS.busy`` falls, even
while the port still takes the last frame. A write of ``CTRL`` with
``run`` set while draining ends with ERROR and changes nothing,
``hist_clear`` included. A write with ``run`` clear is taken while draining,
so ``hist_clear`` alone can be written then.

``CTRL.hist_clear`` makes the next update frame a load frame. That is the
first update frame whose frame information the sequencer hands over after
the write, four cycles before the frame's first bin leaves the split. An
update frame already under way at the detector updates normally. The request is kept across a
stop and a start until a load frame has used it.

Requests that meet
------------------

The register file takes one access at a time, in the order of the bus, so
two host accesses never meet. The table gives the outcome wherever an
access meets the datapath, a reset or an event on one register or memory,
and wherever two requests of the datapath meet. Where the RTL leaves the
order to the crossings, the row says that the order is free.

==================================================  ==============================================================
Case                                                Outcome
==================================================  ==============================================================
Two transfers back to back                          the second address phase is held by the master while
                                                    ``hreadyout`` is low and taken when it rises, so the register
                                                    file sees the accesses one at a time in bus order
ID or STATUS read behind a bridged access           cannot meet it, because ``hreadyout`` stays low until the
                                                    bridged access ends
C0 or C1 access while ``busy``                      ERROR, nothing changes
C0 or C1 access while stopped and drained           done; the filter region runs for the access
Write and read of one SRAM address in one cycle     never happens. D0 and D1 read pair ``m + 1`` while writing
                                                    pair ``m``, F0 and F1 read three words ahead of the write, and
                                                    S0 reads each word of a half at least one cycle after its
                                                    write while the next frame writes the other half. H0 is
                                                    written six cycles after the read of the same bin, and a host
                                                    read uses either that read or a cycle with no bin in flight.
                                                    C0 and C1 take host accesses only while the filterbank holds
                                                    no pair
History read outside an update frame                the stored word, from a free cycle of port 1
History read in a load frame                        the word that the load writes, never the old content, wherever
                                                    the bin is
History read in another update frame, bin to come   the word before that frame's update, from the detector's own
                                                    read of the bin
History read in another update frame, bin passed    the word after that frame's update, from the next update
                                                    frame's read of the bin or from a free cycle after the frame,
                                                    or the loaded word when the next frame loads (Honeyguide-RCH
                                                    specification, Narrowband detector)
History read with update frames back to back        answered within one frame
History read before the first load frame            the stored word, which is undefined after power-up because H0
                                                    has no reset
Two channels that cover one bin                     the bin is sent once, in its group's record
Channel map written mid-frame                       applies from the next frame whose first bin reaches the
                                                    compressor after the write; never within a packet
NOTCH written mid-frame                             each bin uses the mask in force as it passes the notch, so the
                                                    frame in progress may mix the old and the new mask; later
                                                    frames use the new
BLANK written mid-frame                             the new threshold applies to the pairs in the port registers
                                                    from the second cycle after the write. A blanking window
                                                    already open keeps its length, and the next hot pair uses the
                                                    new hold. A hot pair restarts the window with the hold in
                                                    force, so a window already open keeps its length only until
                                                    the next hot pair
DETECT threshold, shift or flag_enable written      each bin uses the values in force as it passes the flag
                                                    compare and the average step, so the frame in progress may mix
                                                    them
DETECT.interval written while running               the update phase counts the frames since the last update frame
                                                    and is compared with the interval in force at each frame end
                                                    at the blanker output, which decides whether the next frame
                                                    updates. A new interval therefore counts on from the last
                                                    update frame. When that count has already reached it, the
                                                    frame after the one that ends next is an update frame
FFT_SCALE written while running                     each stage uses its bit as an element passes it, so a frame
                                                    may be scaled partly the old and partly the new way; the host
                                                    should write it while stopped
``CTRL.hist_clear`` while running                   the next update frame handed over after the write loads (Run
                                                    control)
``CTRL.run`` written with 1 while draining          ERROR, nothing changes (Run control)
``CTRL.run`` cleared before the first valid pair    the block stops without a frame; ``busy`` falls and
                                                    ``stopped`` is set
``CTRL.run`` cleared near the end of a frame        order free: the frame in progress or the next one is the last
                                                    taken, as the crossing falls (Honeyguide-RCH specification,
                                                    Frames)
``adc_valid`` low after a start                     frame 0 begins at the first pair with ``adc_valid`` high;
                                                    ``busy`` and ``running`` read 1 meanwhile
``adc_valid`` low while running                     the pair counts as zeros and is never hot; the gap flag is set
                                                    for ``TAPS`` frames and ``IRQ_STATUS.gap`` at the frame's end
``pkt_ready`` low                                   words wait; the FIFO takes whole records only, then truncates
                                                    or drops (Honeyguide-RCH specification, Framer and packet
                                                    FIFO)
FIFO full at a header                               the frame is dropped whole, counted, and flagged in the next
                                                    header
``IRQ_STATUS`` cleared in the cycle of its event    the bit stays set (set wins)
``IRQ_STATUS`` or ``IRQ_ENABLE`` written            ``irq`` shows the new level by the last cycle of the write's
                                                    data phase
Event of an ``IRQ_STATUS`` bit that is set          the bit stays set; ``COUNTS`` still counts a dropped frame or
                                                    a truncated packet
Dropped and truncated events in one cycle           cannot happen, because the framer takes one queue entry per
                                                    cycle
Event at a count of 0xFFFF                          the count stays at 0xFFFF
``COUNTS``, ``FRAME`` or ``IRQ_STATUS`` read        order free against an event: the read takes all fields in one
                                                    ``clk_dsp`` cycle, before or after it
``STATUS`` read as its bits change                  order free: each bit passes its own synchroniser, so the bits
                                                    of one read may come from different ``clk_dsp`` cycles
Unmapped or misaligned address, other size          misaligned or other size: ERROR at once; unmapped: ERROR after
                                                    the crossing
Access while ``clk_dsp`` is in reset                ERROR at once, with no crossing, except ID and STATUS. The
                                                    same holds after ``hresetn`` until ``STATUS.dsp_reset``
                                                    reads 0
Access pending when ``rst_dsp_n`` is asserted       ERROR, unless the ``clk_dsp`` side had already performed it.
                                                    It then ends with OKAY, a read with the word from before the
                                                    reset, and the reset clears what a write changed
``CTRL.run`` set when ``rst_dsp_n`` is asserted     the block stops at once and stays stopped after the reset
                                                    until ``CTRL.run`` is written again; no ``stopped`` interrupt
                                                    follows, since ``IRQ_STATUS`` is cleared too
``rst_dsp_n`` with a packet open on the port        the stream closes it with a truncated trailer once the word in
                                                    its output register has moved (Resets)
``hresetn`` or ``rst_xport_n`` while running        the datapath runs on and ``CTRL.run`` keeps its value (Resets)
``hresetn`` during a bridged access                 see Resets, ``hresetn`` alone
``STATUS`` read just after ``hresetn``              ``dsp_reset`` reads 1 in cycles 1 to 5 with ``clk_dsp`` idle
                                                    and out of reset and 0 from cycle 6, and stays 1 while
                                                    ``clk_dsp`` is in reset or still busy with an old access.
                                                    ``busy`` and ``running`` read 0 in the first two cycles, and
                                                    ``irq`` (port and bit) stays low for three, whatever
                                                    ``clk_dsp`` holds
``hresetn`` shorter than one ``hclk`` cycle         the access launched before it is performed in ``clk_dsp`` as
                                                    the host issued it or not at all; a bridged access after it
                                                    ends with ERROR until ``STATUS.dsp_reset`` reads 0 (Resets)
``rst_xport_n`` held while packets run              every frame that would start a packet meanwhile is dropped and
                                                    counted (Resets)
==================================================  ==============================================================


Resets
------

Each domain has its own reset, and a reset of one domain alone leaves the
others working. No port accepts a transfer while the logic behind it is in
reset.

``rst_dsp_n`` alone
  Clears the run state, the frame numbering, the sequencer, all registers
  of the register file, the flag bank and the framer, and holds the
  regional clock gates open while it lasts. C0, C1 and H0 keep their
  content, but the next update frame is a load frame. No ``stopped``
  interrupt follows, since ``IRQ_STATUS`` is cleared with the rest.

  The packet FIFO write pointer is cleared. The stream side sees the clear
  through a synchroniser and stops reading. Until it sees the clear, at most
  three ``clk_xport`` cycles after the assertion, the stream side sends words
  as usual, and a packet that it opens meanwhile is closed the same way. A
  packet that is open on its
  port is ended, once the word in the output register has moved, with a
  trailer whose truncation flag is set and whose count is the number of
  whole records sent. The stream side then clears its read pointer and
  takes new words only after both pointers read zero in ``clk_xport`` and
  16 ``clk_xport`` cycles have passed since it saw the reset end. The
  synchronised write pointer is delayed two cycles more than the clear, so
  the stream side never sees a cleared pointer before the clear. Packets
  that were already whole in the FIFO when the reset came are lost.

  An AHB access arriving while the reset lasts ends with ERROR, and so does
  one pending at the assertion unless the ``clk_dsp`` side had already
  performed it. Such an access can still end with OKAY within three
  ``hclk`` cycles of the assertion, a read with the word from before the
  reset, and the reset then clears what a write changed.
  ``STATUS.dsp_reset`` reads 1 from at most two ``hclk`` cycles after the
  assertion until the ``clk_dsp`` side is out of reset and idle, which is
  nine ``clk_dsp`` cycles after the reset synchroniser releases, seen
  through a synchroniser in ``hclk``. At the nominal clocks it falls 140 to
  175 ns after ``rst_dsp_n`` rises, about eight ``hclk`` cycles. Until then
  the logic behind the bridge counts as in reset, and a bridged access ends
  with ERROR. The first access after ``STATUS.dsp_reset`` falls is taken
  normally, and the block is then stopped.

``hresetn`` alone
  Clears the AHB slave, the ``hclk`` side of the bridge and the ``hclk``
  synchronisers of the status bits. ``hreadyout`` is high while the reset
  lasts. The slave's held address, direction and write data have no reset
  and keep the last bridged access. An access that the ``clk_dsp`` side had
  already taken, or takes from its synchroniser after the reset, is completed
  or dropped there as the host issued it, and its response is discarded.

  After the release the logic behind the bridge counts as in reset until the
  ``clk_dsp`` side's idle level has read high in three successive ``hclk``
  cycles, by which time any old access has finished and its acknowledge has
  fallen. Until then ``STATUS.dsp_reset`` reads 1, and a bridged access ends
  at once with the two-cycle ERROR response and loads none of the held
  registers, the same rule as after ``rst_dsp_n``. With ``clk_dsp`` idle and
  out of reset, a ``STATUS`` read whose address phase is in cycle 1 to 5
  after the release reads ``dsp_reset`` as 1 and one in cycle 6 reads 0, so
  the first bridged access can be taken in cycle 6. While ``clk_dsp`` is in
  reset, ``dsp_reset`` stays 1 until the ``clk_dsp`` side is out of reset
  and idle (``rst_dsp_n`` alone). Software polls ``STATUS`` until
  ``dsp_reset`` reads 0 before its first bridged access.

  The pulse may be shorter than one ``hclk`` cycle. A request launched
  before such a pulse is still taken by the ``clk_dsp`` side two or three
  ``clk_dsp`` cycles after the request rose, through its two-flop
  synchroniser. Because no bridged access loads the held registers until
  ``STATUS.dsp_reset`` reads 0, that side always reads the address, direction
  and data that the host issued with the request.

  Because the synchronisers restart from zero, ``irq`` is low while the
  reset lasts and for three ``hclk`` cycles after it, and ``STATUS`` reads
  ``busy`` and ``running`` as 0 in the first two cycles, whatever
  ``clk_dsp`` holds. The datapath keeps running, and ``CTRL.run`` keeps its
  value.

  Release 1.0 behaves differently after ``hresetn``. ``STATUS.dsp_reset``
  read 0 in the first two cycles whatever ``clk_dsp`` held, the first
  bridged access was taken in its first cycle and held in wait states until
  the idle level was trusted (about ten cycles at the nominal clocks), and
  an access while ``clk_dsp`` was in reset ended with ERROR only after the
  crossing. ``hresetn`` had to be low at one ``hclk`` edge at least, because
  after a shorter pulse a new transfer could replace the held address and
  data while the ``clk_dsp`` side was still taking a request launched before
  the pulse.

``rst_xport_n`` alone
  Clears the stream outputs, the read pointer and the stream side's packet
  state. The clear reaches ``clk_dsp`` through a synchroniser and clears the
  write pointer. The framer abandons a packet in progress, counts its frame
  as dropped, and writes nothing until the header of the first frame that
  starts after the clear ends. The clear lasts as long as the reset, so
  every frame that would start a packet meanwhile is dropped and counted
  as well (``COUNTS.dropped`` and ``IRQ_STATUS.dropped``), and the next
  header carries the dropped flag. Whole packets still in the FIFO are lost
  without a count. The first word on the port after the reset is therefore
  a header with ``pkt_sop``. ``pkt_ready`` is ignored while the reset
  lasts, and the stream side waits 16 ``clk_xport`` cycles after its reset
  synchroniser releases before it reads, so that the clear has reached the
  write pointer. The datapath keeps running, and ``CTRL.run`` keeps its
  value.

Every reset is asserted asynchronously. ``rst_dsp_n`` and ``rst_xport_n``
are released through two-flop reset synchronisers. ``hresetn`` is released
synchronously by the system, as AHB requires.
