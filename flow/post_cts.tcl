# the SDC again with the tree built, so that clocks propagate and port budgets follow the tree
set ::clock_tree_built 1
source [file join $::env(HONEYGUIDE_CONSTRAINTS) flow.sdc]

# supplies first: global_connect passes over dont_touch cells
global_connect

# repair leaves the clk_dsp trunk alone; the tree's other inverters may be sized again
set block [ord::get_db_block]
foreach name $::tree_inverters {
  if {![string match clk_dsp_trunk_* $name]} {
    [$block findInst $name] setDoNotTouch 0
  }
}
foreach inst [$block getInsts] {
  if {[string match clk_dsp_trunk_* [$inst getName]] || [string match clk_*_drive_* [$inst getName]] || [$inst getName] eq "clk_dsp_root_buf"} {
    $inst setDoNotTouch 1
  }
}
foreach inst [$block getInsts] {
  if {[string match spare_* [$inst getName]]} {
    $inst setDoNotTouch 1
  }
}
foreach net [$block getNets] {
  if {[string match clk_dsp_trunk_* [$net getName]] || [$net getName] in {clk_dsp clk_dsp_root}} {
    $net setDoNotTouch 1
  }
}

estimate_parasitics -placement
repair_timing_helper
detailed_placement
check_placement -verbose
estimate_parasitics -placement
report_worst_slack -max
report_worst_slack -min
report_clock_skew
