# The route marker repair (flow/route_marker_repair.tcl) in a session of its own, after the
# detailed-route stage has written 5_2_route.odb (Makefile, detail-route).
#
# In the stage's own session (commit e90afe0, run 16, release 1.3) the router, called a third time
# after the stage's route and its antenna round, did not start again from the database: its first
# round began at 8 markers where a new session on the same database began at 22, and it ended with
# 7 markers where the new session ended with one, the notch that the patch then filled. So the
# repair reads the stage's database here and puts the SRAM pin obstructions back as the route had
# them (flow/pre_detail_route.tcl). The router's checker then lists the markers of the database as
# read (5_route_markers_read.rpt); without a marker nothing is routed and the database stays as the
# stage wrote it. Otherwise the repair routes with the stage's arguments. Nets that the stage left over
# the antenna ratio are routed again (flow/route_antenna_repair.tcl). If either changed the
# database, the obstructions come out again (flow/post_detail_route.tcl) and the database is written
# over the stage's.
source $::env(SCRIPTS_DIR)/load.tcl
load_design 5_2_route.odb 5_1_grt.sdc
source flow/pre_detail_route.tcl
set ::all_args [list -output_drc $::env(REPORTS_DIR)/5_route_drc.rpt -output_maze $::env(RESULTS_DIR)/maze.log \
  -droute_end_iter $::env(DETAILED_ROUTE_END_ITERATION) -verbose 1 -drc_report_iter_step 5]
set ::route_markers_read $::env(REPORTS_DIR)/5_route_markers_read.rpt
file delete -force $::route_markers_read
drt::check_drc -output_file $::route_markers_read
source flow/route_marker_repair.tcl
source flow/route_antenna_repair.tcl
if {$::route_marker_changed} {
  source flow/post_detail_route.tcl
  orfs_write_db $::env(RESULTS_DIR)/5_2_route.odb
}
