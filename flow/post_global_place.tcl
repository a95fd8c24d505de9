source flow/scan_enable_tree.tcl

# the scan_en tree was built by odb edits, which the estimate does not follow
estimate_parasitics -placement
source flow/sram_input_buffers.tcl
