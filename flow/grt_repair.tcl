# A session of its own after the global-route stage. The diodes of the stage's antenna repair load
# long nets that its slew repair had already passed (run 6: ten nets up to 0.98 ns against 0.75 ns),
# and repair_design in that session stops on EST-0104 once repair_antennas has run. Here the design
# is routed again with its diodes, repaired, and the changed nets get their own antenna round.
source $::env(SCRIPTS_DIR)/load.tcl
load_design 5_1_grt.odb 5_1_grt.sdc
source flow/pre_global_route.tcl

global_route {*}$::env(GLOBAL_ROUTE_ARGS)
set_propagated_clock [all_clocks]
estimate_parasitics -global_routing
report_check_types -max_slew -violators -max_count 100000 > $::env(REPORTS_DIR)/grt_slews_rerouted.rpt

# The sign-off's extraction read run 6's worst net 17% slower than these estimates (1.146 ns
# against 0.98 ns), and the antenna round below adds diodes, so this repair aims 30% inside the
# limit.
repair_design -verbose -slew_margin 30 -cap_margin $::env(CAP_MARGIN) -match_cell_footprint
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
global_connect
orfs_write_db $::env(RESULTS_DIR)/5_1_grt.odb
orfs_write_sdc $::env(RESULTS_DIR)/5_1_grt.sdc
