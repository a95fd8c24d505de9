# A session of its own after the global-route stage. The diodes of the stage's antenna repair load
# long nets that its slew repair had already passed (run 6: ten nets up to 0.98 ns against 0.75 ns),
# and repair_design in that session stops on EST-0104 once repair_antennas has run. Here the design
# is routed again with its diodes, repaired, and the changed nets get their own antenna round.
# The global-route target runs this session in rounds until the slews settle (see the end).
source $::env(SCRIPTS_DIR)/load.tcl
load_design 5_1_grt.odb 5_1_grt.sdc
source flow/pre_global_route.tcl

global_route {*}$::env(GLOBAL_ROUTE_ARGS)
set_propagated_clock [all_clocks]
estimate_parasitics -global_routing
report_check_types -max_slew -violators -max_count 100000 > $::env(REPORTS_DIR)/grt_slews_rerouted.rpt

# The sign-off's extraction read run 6's worst net 17% slower than these estimates (1.146 ns
# against 0.98 ns), and the antenna round below adds diodes. At a 30% margin run 7 still kept two
# nets over the limit at sign-off (0.910 and 0.779 ns), both loaded by this session's own diodes;
# the margin is 50% now (GRT_REPAIR_SLEW_MARGIN; the target falls back to 30% if a round at 50%
# does not finish).
set slew_margin 50
if {[info exists ::env(GRT_REPAIR_SLEW_MARGIN)]} {
  set slew_margin $::env(GRT_REPAIR_SLEW_MARGIN)
}
puts "grt_repair: round [expr {[info exists ::env(GRT_REPAIR_ROUND)] ? $::env(GRT_REPAIR_ROUND) : 1}], slew margin $slew_margin%"
repair_design -verbose -slew_margin $slew_margin -cap_margin $::env(CAP_MARGIN) -match_cell_footprint
set_placement_padding -global \
  -left $::env(CELL_PAD_IN_SITES_DETAIL_PLACEMENT) \
  -right $::env(CELL_PAD_IN_SITES_DETAIL_PLACEMENT)
global_route -start_incremental
detailed_placement
global_route -end_incremental

repair_antennas -iterations 5 -ratio_margin 15
check_placement -verbose
check_antennas -report_file $::env(REPORTS_DIR)/grt_antennas_repaired.log

estimate_parasitics -global_routing
report_check_types -max_slew -max_capacitance -violators -max_count 100000 > $::env(REPORTS_DIR)/grt_slews_repaired.rpt
report_worst_slack -max
report_worst_slack -min

# Settled: after the diodes, no slew on these estimates above 80% of its limit, so that the
# extraction's larger reading (17% in run 6) stays inside it. Otherwise the target runs another
# round, which routes the design again with the new diodes and repairs what they load.
set round 1
if {[info exists ::env(GRT_REPAIR_ROUND)]} {
  set round $::env(GRT_REPAIR_ROUND)
}
set slew_slack_ratio [sta::max_slew_check_slack_limit]
set verdict [expr {$slew_slack_ratio >= 0.2 ? "settled" : "not settled"}]
set summary [open $::env(REPORTS_DIR)/grt_repair_$round.txt w]
puts $summary "grt_repair: $verdict: round $round, slew margin $slew_margin%,\
 worst slew slack [format %.4f $slew_slack_ratio] of its limit, [sta::max_slew_violation_count] pins over the limit"
close $summary
puts "grt_repair: $verdict: worst slew slack [format %.4f $slew_slack_ratio] of its limit"
global_connect
orfs_write_db $::env(RESULTS_DIR)/5_1_grt.odb
orfs_write_sdc $::env(RESULTS_DIR)/5_1_grt.sdc
