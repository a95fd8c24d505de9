Power
=====

The power goal of the specification is 117.5 mW, read by the sign-off on
the routed netlist with extracted parasitics and the activity of the
workload run at the typical corner. Each SRAM is charged a fixed 8 mW on
top of its Liberty power, so 64 mW of the total is outside the design's
reach. Release 1.2 (run 13) read 119.90 mW.

Where the power goes
--------------------

Run 13's breakdown (``scripts/power_area_breakdown.py`` on the sign-off's
per-instance table) gives, beside the fixed 64 mW:

================================  =====  ====================================================
Group                             mW     Set by
================================  =====  ====================================================
registers                         19.07  internal energy of every clocked edge, loaded or not
SRAMs (Liberty)                   11.63  one energy per clock edge on each port
clk_dsp tree buffers               7.91  the leaf nets and the registers behind them
data buffers and inverters         7.41  repair of long data nets
combinational logic                7.07  the datapath
flop clock pins                    2.11  pin capacitance on the leaf nets
================================  =====  ====================================================

The flow cannot lower the first two rows: a register spends its
clock-edge energy in every cycle that its clock runs, and the SRAM's
Liberty view charges the same internal energy on every edge of ``clk0``
and ``clk1`` whether the port is selected or not (its ``when`` conditions
on ``csb0``, ``web0`` and ``csb1`` all carry 9.59).

Activity of the workload
------------------------

``scripts/register_activity.py BUILD`` reads a signed-off build: the final
netlist, the sign-off's activity annotation and its per-instance power. For
every ``clk_dsp`` register it gives the share of cycles in which its clock
runs and the share in which its value changes. The clock-edge energy of
each cell kind is the median of the registers of that kind whose output
never moved in the workload (39.8 fJ for ``sdfxtp_1``, 47.2 fJ for
``sdfrtp_1`` and 49.3 fJ for ``sedfxtp_1`` in run 13), and a bank's
held-edge power is that energy times the cycles in which it is clocked but
holds. On run 13's build the registers spent 11.5 mW of their 16.7 mW of
internal power in such cycles. The tables are in the run record of
release 1.3 (runs, Run 14).

=================  =====  =========  ==========  ============
Unit               Flops  Clocked    Changing    Held-edge mW
=================  =====  =========  ==========  ============
u_fft               2778  0.374      0.158       1.984
u_regs               505  1.000      0.001       1.952
u_compressor        1285  0.375      0.019       1.837
u_framer            1147  0.375      0.005       1.714
u_filterbank        1170  0.524      0.150       1.486
u_detector           672  0.403      0.105       0.704
u_split              873  0.374      0.148       0.656
u_sequencer          156  1.000      0.005       0.614
=================  =====  =========  ==========  ============

The datapath units (FFT, filterbank, split) hold in the cycles between
samples, but each of their registers loads every sample, so a gate there
would close for one or two cycles at a time and its enable would be the
sample strobe of a whole pipeline stage. The other units hold for
thousands of cycles: configuration written by the host, the compressor's
frame buffers, the sequencer's frame information, and the FIFO entries.

Plan for release 1.3
--------------------

Each bank that holds in most cycles gets a local clock gate
(``clock_gate``) whose enable is the bank's old load condition, and its
hold multiplexer is removed. A gate serves at most 34 flops, so that it can
stand in the clock tree as a leaf. A filterbank SRAM port is clocked only
in the cycles in which it is selected, and its read capture only after a
read. The expected gain of a bank is its held-edge power, less the gate's
own clock-pin energy (about 49 fJ an edge, 4 uW on a free-running clock).
It leaves out the leaf-net switching of the gated pins and the smaller
edge energy of ``sdfxtp`` against ``sedfxtp`` flops, both of which add to
the gain.

============================  =====  =====  ========  ========  ==========
Step                          Flops  Gates  Held mW   Gates mW  Expected mW
============================  =====  =====  ========  ========  ==========
register file configuration     436     24  1.69      0.10      1.59
and event counters
compressor buffers and maps    1136     40  1.69      0.06      1.63
sequencer frame information     112      4  0.45      0.02      0.43
detector flags, host word       153      5  0.24      0.01      0.23
bridge access registers          48      2  0.20      0.01      0.19
filterbank SRAM ports             -     12  2.00      0.03      1.97
and read captures               160         0.26                0.26
total                                       6.53      0.23      6.30
============================  =====  =====  ========  ========  ==========

The gate counts and the SRAM row are estimates from the measured shares
(SRAM: half its Liberty power a port, times the share of clocked cycles in
which the port is not selected). The 2.4 mW that release 1.2 missed is
covered more than twice. The FIFO entries (1,088 flops, 1.64 mW held) were
gated too at first, one gate per entry, but an entry's flops lie in the
storage's bit order across the packet region, up to 729 um apart on the
first trial placement, and the entries' gates set the latest clock sink
(Design review, Local clock gate review, LG-1). They are left ungated. Run 14 measured 113.53 mW, 6.37 mW under release 1.2,
and run 16, which built release 1.3 with a leaf buffer after each local gate,
113.59 mW (Honeyguide-RCH releases, Release 1.3).

Registers above drive 1
~~~~~~~~~~~~~~~~~~~~~~~

Of run 13's 8,924 ``clk_dsp`` registers, 870 are above drive 1. The 131
whose output drives 9 pins or more were sized for their load by the
placement repair. The 739 with up to 8 loads were sized by the timing
repair or for a long wire. Their internal power is 1.9 mW in all, so sizing
them down could give a few tenths of a milliwatt at the cost of setup
margin. Release 1.3 leaves them to the flow.

SRAM accesses
~~~~~~~~~~~~~

Since the Liberty view charges every edge, dropping an access whose data
is not used gains nothing while the clock still runs. The gain is in the
clock itself. F0 and F1 are selected in every cycle that the fft region
runs, and S0 in 97% of them, so they keep a free clock. H0 is selected in
87% of the detector region's cycles (0.16 mW at most) and is left as it
is.
