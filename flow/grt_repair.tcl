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

# The first session repaired every net to 80% of its slew limit before its antenna round, so the
# nets over that mark now are mostly the ones its diodes loaded, and those are where the later
# antenna rounds add more. In run 11's first trial a round's diodes raised the worst net from 80% to
# 90% of its limit, so the nets that carry diodes are repaired first to 60%, two such rounds below
# the limit (GRT_DIODE_SLEW_MARGIN), with every other net held. Then every net is repaired at the
# flow's own margin (GRT_REPAIR_SLEW_MARGIN, SLEW_MARGIN by default).
set slew_margin $::env(SLEW_MARGIN)
if {[info exists ::env(GRT_REPAIR_SLEW_MARGIN)]} {
  set slew_margin $::env(GRT_REPAIR_SLEW_MARGIN)
}
set round 1
if {[info exists ::env(GRT_REPAIR_ROUND)]} {
  set round $::env(GRT_REPAIR_ROUND)
}
set worst_before [expr {1.0 - [sta::max_slew_check_slack_limit]}]
puts "grt_repair: round $round, worst slew [format %.3f $worst_before] of its limit"

set block [ord::get_db_block]
set diode_nets {}
foreach inst [$block getInsts] {
  if {[string match *__diode_* [[$inst getMaster] getName]]} {
    foreach iterm [$inst getITerms] {
      if {[$iterm isInputSignal] && [$iterm getNet] ne "NULL"} {
        dict set diode_nets [[$iterm getNet] getName] 1
      }
    }
  }
}
set held {}
foreach net [$block getNets] {
  if {![$net isDoNotTouch] && ![dict exists $diode_nets [$net getName]]} {
    $net setDoNotTouch 1
    lappend held $net
  }
}
puts "grt_repair: [dict size $diode_nets] nets with diodes, slew margin $::env(GRT_DIODE_SLEW_MARGIN)%"
repair_design -verbose -slew_margin $::env(GRT_DIODE_SLEW_MARGIN) -cap_margin $::env(CAP_MARGIN) -match_cell_footprint
foreach net $held {
  $net setDoNotTouch 0
}

puts "grt_repair: every net, slew margin $slew_margin%"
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

# Settled: after the diodes, every estimated slew stays inside its limit once the extraction's larger
# reading is added (GRT_SLEW_GAP, the gap between global-route estimates and extracted slews, 17% on
# run 6's worst net). Otherwise the target runs another round on the new diodes.
set gap [expr {$::env(GRT_SLEW_GAP) / 100.0}]
set worst_ratio [expr {1.0 - [sta::max_slew_check_slack_limit]}]
set verdict [expr {$worst_ratio * (1.0 + $gap) <= 1.0 ? "settled" : "not settled"}]
set summary [open $::env(REPORTS_DIR)/grt_repair_$round.txt w]
puts $summary "grt_repair: $verdict: round $round, slew margin $slew_margin%,\
 worst slew [format %.4f $worst_ratio] of its limit ([format %.4f [expr {$worst_ratio * (1.0 + $gap)}]] with the\
 extraction gap of $::env(GRT_SLEW_GAP)%), [sta::max_slew_violation_count] pins over the limit"
close $summary
puts "grt_repair: $verdict: worst slew [format %.4f $worst_ratio] of its limit"
global_connect
orfs_write_db $::env(RESULTS_DIR)/5_1_grt.odb
orfs_write_sdc $::env(RESULTS_DIR)/5_1_grt.sdc
