source flow/spare_cells.tcl
source flow/clock_trunk.tcl
