source flow/scan_enable_tree.tcl
source flow/sram_input_buffers.tcl
