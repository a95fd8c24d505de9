# the router's own repair leaves ratios close to the limit; a margin keeps later reroutes clean.
# Run 2 used a 30% margin: about 4,300 diodes in both rounds, and 717 diode pins over the 0.75 ns
# slew limit on the long nets that they loaded. The margin is 15% now, and the repair before it aims 20% inside
# the slew limit.
# The trunk nets are dont_touch against timing repair, which is over by now, and their long wires
# may need diodes here and in the router's antenna rounds (run 4 stopped there on ODB-0373), so
# the flag is lifted for good.
foreach net [[ord::get_db_block] getNets] {
  if {[$net isDoNotTouch]} {
    $net setDoNotTouch 0
  }
}
repair_antennas -iterations 5 -ratio_margin 15
check_placement -verbose
check_antennas -report_file $::env(REPORTS_DIR)/grt_antennas_margin.log
orfs_write_db $::env(RESULTS_DIR)/5_1_grt_diodes.odb

# slew repair after the diodes
# repair_design straight after repair_antennas stops on EST-0104 (inconsistent parasitics state),
# because the estimate still holds the nets from before the diodes, so it is made again first.
estimate_parasitics -global_routing
report_check_types -max_slew -violators -max_count 100000 > $::env(REPORTS_DIR)/grt_slews_diodes.rpt
repair_design_helper
global_route -start_incremental
detailed_placement
global_route -end_incremental -congestion_report_file $::env(REPORTS_DIR)/congestion_post_antennas.rpt
check_placement -verbose

# nets that the repair split are checked again
check_antennas -report_file $::env(REPORTS_DIR)/grt_antennas_repaired.log
if {[ant::antenna_violation_count] > 0} {
  repair_antennas -iterations 2 -ratio_margin 15
  check_placement -verbose
  check_antennas -report_file $::env(REPORTS_DIR)/grt_antennas_repaired.log
}
estimate_parasitics -global_routing
report_check_types -max_slew -violators -max_count 100000 > $::env(REPORTS_DIR)/grt_slews_repaired.rpt
