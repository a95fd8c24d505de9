include = "signoff/honeyguide_rch.limits.toml"
design = "eco/design.json"
patience = 4

# release 1.1: the RTL and bench of eco/honeyguide_rch_1_1.patch, applied to build/eco/src by make eco-source
[files]
synth = "build/eco/synth/results/sky130hd/honeyguide_rch/base/1_2_yosys.v"
odb = "build/eco/flow/results/sky130hd/honeyguide_rch/eco/6_final.odb"
gds = "build/eco/flow/results/sky130hd/honeyguide_rch/eco/6_final.gds"

# Release 1.0's routed database is the start. The ECO keeps every pin, the pin order, the outline and
# the place of every released cell; it removes the released cells listed below, which make eco writes
# to eco_removed_cells.txt, as it does on each run of the same patch.
[frozen]
start = "build/flow/results/sky130hd/honeyguide_rch/base/6_final.odb"
keep = ["pins", "pin_order", "outline", "placement"]
except = [
  "_0732_", "_0733_", "_0734_", "_0741_", "_0742_", "_0758_",
  "_0759_", "_0760_", "_0761_", "_0762_", "_0763_", "_0764_",
  "_0765_", "_0768_", "_0769_", "_0770_", "_0771_", "_0772_",
  "_0773_", "_0774_", "_1372_", "_1387_", "_1388_", "_1389_",
  "_1390_", "_1391_", "_1392_", "_1393_", "_1394_", "_1395_",
  "_1396_", "_1397_", "_1398_", "_1399_", "_1404_", "max_cap18858",
  "max_cap18871", "place11432", "place11433", "place11891", "place13119", "place13130",
  "place16471", "wire18402", "wire18857",
]
reason = "the released logic of the changed register pins' fan-in cones and its buffers, which drive nothing once the new cones are in"

# the ECO's own targets: at most 300 cells added, removed or resized, no released cell moved, and at
# most 1,400 nets rerouted (2% of the nets)
[[goal]]
figure = "eco_cell_changes"
value = "cells_added + cells_removed + cells_resized"
max = 300

[[goal]]
figure = "cells_moved"
max = 0

[[goal]]
figure = "nets_rerouted"
max = 1400

# the flow's run-time copy of the LEF, with antenna gate areas on the inputs
[[macro]]
name = "sky130_sram_1kbyte_1rw1r_32x256_8"
lef = "build/flow/views/sky130_sram_1kbyte_1rw1r_32x256_8.lef"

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
from = ["u_bridge.error_q", "u_regs.access_rdata"]
to = ["u_ahb.state_q", "u_ahb.hrdata"]
reason = "answer and error are held on the clk_dsp side until the request drops; hclk takes them on the synchronised acknowledge"

# the bench at other clock ratios and phases; design.json already holds the twelve runs that the
# bench check takes, so these are run by the coverage and mutants checks only
[[extra_bench]]
top = "honeyguide_rch_tb"
files = ["build/eco/src/tb/honeyguide_rch_tb_pkg.sv", "build/eco/src/tb/honeyguide_rch_tb.sv"]
plusargs = [
  "+test=reset_dsp +dsp_period_ns=10",
  "+test=reset_dsp +dsp_period_ns=15",
  "+test=reset_dsp +hclk_phase_ns=12.9 +xport_phase_ns=13.3",
  "+test=reset_ahb +dsp_period_ns=15 +hclk_phase_ns=12.9",
  "+test=reset_xport +dsp_period_ns=15 +xport_phase_ns=13.3",
  "+test=reset_xport +xport_period_ns=13 +hclk_period_ns=25 +hclk_phase_ns=0.2",
]
