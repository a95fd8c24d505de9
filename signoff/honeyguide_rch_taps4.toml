include = "signoff/honeyguide_rch_taps4.limits.toml"
design = "designs/honeyguide_rch_taps4.json"
patience = 4

# signoff run ... -D work=build/run2 judges another flow folder
[vars]
work = "build/taps4"

[files]
synth = "$work/results/sky130hd/honeyguide_rch/taps4/1_2_yosys.v"
odb = "$work/results/sky130hd/honeyguide_rch/taps4/6_final.odb"
gds = "$work/results/sky130hd/honeyguide_rch/taps4/6_final.gds"

# the flow's run-time copy of the LEF, with antenna gate areas on the inputs
[[macro]]
name = "sky130_sram_1kbyte_1rw1r_32x256_8"
lef = "$work/views/sky130_sram_1kbyte_1rw1r_32x256_8.lef"

[[timing.macro_pin]]
name = ["*/macro/din0*", "*/macro/addr0*", "*/macro/wmask0*", "*/macro/addr1*"]
reason = "the SRAM's typical Liberty sets a 0.04 ns transition limit on these pins that no cell meets; the SDC's 0.75 ns limit holds them instead"

[[mode]]
name = "func"
sdc = ["constraints/func.sdc"]

[[mode]]
name = "shift"
sdc = ["constraints/shift.sdc"]

[[inserted]]
hold = { scan_en = 0 }
ports = ["scan_in*", "scan_out*"]
stage = "layout"
reason = "the flow stitches the scan chains by location after synthesis; scan_out is tied low in the RTL until then"

# outline fixed from the level's first synthesis: cells and nine macros at 46%, 3:2
# (core 2,693.30 x 1,795.20 um, die 2,713.54 x 1,816.96 um)
[[goal]]
figure = "die_area_um2"
min = 4930000
max = 4931000

[[allow]]
what = "unread_input"
names = ["htrans[0]"]
reason = "an AHB-Lite slave without burst handling answers SEQ and NONSEQ alike and takes BUSY as IDLE, so htrans[1] alone decides a transfer"

# clock-domain crossings
[[crossing]]
scheme = "synchroniser"
from = ["u_bridge.ack_q", "u_bridge.idle_q", "u_bridge.req_q", "u_bridge.seen_low_q", "u_framer.write_pointer_gray", "u_regs.irq_level", "u_regs.run_request", "u_sequencer.busy", "u_stream.read_pointer_gray"]
reason = "bridge handshake levels, Gray FIFO pointers and status levels, each into a two-flop synchroniser"

[[crossing]]
scheme = "reset"
from = ["rst_dsp_n"]
to = ["u_reset_dsp.release_q", "u_reset_dsp.stage_q"]
modes = ["func"]
reason = "asynchronous clk_dsp reset pin, released through its reset synchroniser"

[[crossing]]
scheme = "reset"
from = ["rst_xport_n"]
to = ["u_reset_xport.release_q", "u_reset_xport.stage_q"]
modes = ["func"]
reason = "asynchronous clk_xport reset pin, released through its reset synchroniser"

[[crossing]]
scheme = "reset"
from = ["u_reset_dsp.release_q", "u_reset_xport.release_q"]
reason = "each domain's synchronised reset clears the other side's catch and synchroniser flops asynchronously"

[[crossing]]
scheme = "qualified"
from = ["u_framer.fifo_words"]
to = ["u_stream.packet_open_q", "u_stream.pkt_data", "u_stream.pkt_eop", "u_stream.pkt_sop"]
reason = "FIFO words are read only below the synchronised Gray write pointer, so they are stable when taken"

[[crossing]]
scheme = "qualified"
from = ["u_ahb.request_write", "u_ahb.request_wdata", "u_ahb.request_address"]
to = ["u_bridge.access_write", "u_bridge.access_wdata", "u_bridge.access_address"]
reason = "the bridge holds address, data and direction from its request until the acknowledge returns; clk_dsp takes them on the synchronised request"

[[crossing]]
scheme = "qualified"
from = ["u_bridge.error_q"]
to = ["u_ahb.state_q"]
reason = "the bridge loads error_q with each answer before the acknowledge rises and has no reset on it, so it holds from the acknowledge to the next access, across rst_dsp_n too; hclk takes it on the synchronised acknowledge"

[[crossing]]
scheme = "qualified"
from = ["u_regs.access_rdata"]
to = ["u_ahb.hrdata"]
reason = "the register file's read data has no reset and changes only in an access, which needs a new request, so it holds from the acknowledge until hclk takes it on the synchronised acknowledge; hrdata also loads it on an abort, whose response is ERROR, so that word is never read data"

# the bench at other clock ratios and phases; design.json already holds the twelve runs that the
# bench check takes, so these are run by the coverage and mutants checks only
[[extra_bench]]
top = "honeyguide_rch_tb"
files = ["tb/honeyguide_rch_tb_pkg.sv", "tb/honeyguide_rch_tb.sv"]
plusargs = [
  "+test=reset_dsp +dsp_period_ns=10",
  "+test=reset_dsp +dsp_period_ns=15",
  "+test=reset_dsp +hclk_phase_ns=12.9 +xport_phase_ns=13.3",
  "+test=reset_ahb +dsp_period_ns=15 +hclk_phase_ns=12.9",
  "+test=reset_xport +dsp_period_ns=15 +xport_phase_ns=13.3",
  "+test=reset_xport +xport_period_ns=13 +hclk_period_ns=25 +hclk_phase_ns=0.2",
]

# the fourth tap, which the three-tap level does not build: its product dropped from the tap sum,
# and its samples taken from D1 in place of D2; the bench must fail on each
[[fault]]
patch = "tests/faults/taps4_drop_tap3.patch"
fails = "bench"

[[fault]]
patch = "tests/faults/taps4_tap3_from_d1.patch"
fails = "bench"
