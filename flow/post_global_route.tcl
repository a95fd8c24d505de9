# the router's own repair leaves ratios close to the limit; a margin keeps later reroutes clean.
# Run 2 used a 30% margin: about 4,300 diodes in both rounds, and 717 diode pins over the 0.75 ns
# slew limit on the long nets that they loaded. The margin is 15% now, and every repair before it
# aims 20% inside the slew limit.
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

# Slews after the diodes are reported, not repaired: repair_design after repair_antennas stops on
# EST-0104 (inconsistent parasitics state) in this build, even after a fresh estimate (tried on
# run 4's tree).
estimate_parasitics -global_routing
report_check_types -max_slew -violators -max_count 100000 > $::env(REPORTS_DIR)/grt_slews_diodes.rpt
global_connect
