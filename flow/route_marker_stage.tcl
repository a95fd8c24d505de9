# The route marker and antenna repairs (flow/route_marker_repair.tcl, flow/route_antenna_repair.tcl)
# in a session of their own, after the detailed-route stage has written 5_2_route.odb; the Makefile
# runs it again while antenna violations are left (detail-route).
#
# In the stage's own session (commit e90afe0, run 16, release 1.3) the router, called a third time
# after the stage's route and its antenna round, did not start again from the database: its first
# round began at 8 markers where a new session on the same database began at 22, and it ended with
# 7 markers where the new session ended with one, the notch that the patch then filled. So the
# repairs read the stage's database here and put the SRAM pin obstructions back as the route had
# them (flow/pre_detail_route.tcl). The nets over the antenna ratio lose their wires first, with
# their closures in place, and the router's checker then lists the markers of the database
# (5_route_markers_read.rpt). The marker repair routes with the stage's arguments, and the router
# runs once more if it did not and the antenna repair removed wires. If either changed the
# database, the obstructions come out again (flow/post_detail_route.tcl) and the database is
# written over the stage's.
source $::env(SCRIPTS_DIR)/load.tcl
load_design 5_2_route.odb 5_1_grt.sdc
source flow/pre_detail_route.tcl
set ::all_args [list -output_drc $::env(REPORTS_DIR)/5_route_drc.rpt -output_maze $::env(RESULTS_DIR)/maze.log \
  -droute_end_iter $::env(DETAILED_ROUTE_END_ITERATION) -verbose 1 -drc_report_iter_step 5]
set ::route_marker_changed 0
set ::route_marker_routed 0

# The router set up in this session, routing the repairs' nets, also cut the port stub of clk_dsp,
# a trunk net with its own non-default rule, and reported nothing (run 19: clk_dsp open at its pin,
# found by the sign-off's routing and LVS checks). The ECO flow met the same with the trunk nets
# (flow/eco_place.tcl). So before each route in this session the trunk nets lose their wires too,
# and the router routes them again whole.
#
# The router of this session can also stop on a pin without an access point (DRT-1231) on a net that
# no repair touched: run 27 stopped here at u_regs/channel_first[39]'s reset pin after the route slew
# repair's partial route, as release 1.1's ECO and run 24 did. That net then loses its wires too and
# the router runs again, at most five times, as in the route slew repair (route_again).
proc route_session {} {
  set block [ord::get_db_block]
  foreach net [$block getNets] {
    set rule [$net getNonDefaultRule]
    if {$rule ne "NULL" && [$rule getName] eq "clk_trunk" && [$net getWire] ne "NULL"} {
      odb::dbWire_destroy [$net getWire]
    }
  }
  for {set attempt 1} {1} {incr attempt} {
    utl::redirectStringBegin
    set failed [catch {log_cmd detailed_route {*}$::all_args} message]
    set output [utl::redirectStringEnd]
    puts $output
    if {!$failed} {
      return
    }
    if {$attempt == 5 || ![regexp {DRT-1231\] Pin (\S+) does not have access point} $output -> pin]} {
      utl::error FLW 7441 "route marker stage: detailed routing failed: $message"
    }
    set pin [string map {\\ {}} $pin]
    set split [string last / $pin]
    set inst_name [string range $pin 0 [expr {$split - 1}]]
    set inst ""
    foreach candidate [$block getInsts] {
      if {[string map {\\ {}} [$candidate getName]] eq $inst_name} {
        set inst $candidate
        break
      }
    }
    if {$inst eq ""} {
      utl::error FLW 7442 "route marker stage: no instance for $pin"
    }
    set net [[$inst findITerm [string range $pin [expr {$split + 1}] end]] getNet]
    if {[$net getWire] ne "NULL"} {
      odb::dbWire_destroy [$net getWire]
    }
    puts "route marker stage: [$net getName] routed again, since $pin had no access point"
  }
}
source flow/route_antenna_repair.tcl
set ::route_markers_read $::env(REPORTS_DIR)/5_route_markers_read.rpt
file delete -force $::route_markers_read
drt::check_drc -output_file $::route_markers_read
source flow/route_marker_repair.tcl
if {$::route_antenna_ripped && !$::route_marker_routed} {
  route_session
}
route_antenna_finish
if {$::route_marker_changed} {
  source flow/post_detail_route.tcl
  orfs_write_db $::env(RESULTS_DIR)/5_2_route.odb
}
