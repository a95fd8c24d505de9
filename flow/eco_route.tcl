# Detailed routing of the placed ECO (flow/eco_place.tcl), in a session of its own, since the
# router can stop on a pin that has lost its access point (DRT-1231), even on a net that the ECO
# left alone. make eco then lists the pin in ECO_STRIP_FILE and runs this session again, which
# removes the wire of each listed pin's net first.
source $::env(SCRIPTS_DIR)/load.tcl
load_design eco_2_place.odb eco_2_place.sdc
set_propagated_clock [all_clocks]
set block [ord::get_db_block]
set reports $::env(REPORTS_DIR)
set summaries {}

if {[file exists $::env(ECO_STRIP_FILE)]} {
  set file [open $::env(ECO_STRIP_FILE)]
  set pins [split [string trim [read $file]] \n]
  close $file
  foreach pin $pins {
    set split [string last / $pin]
    set inst [$block findInst [string range $pin 0 [expr {$split - 1}]]]
    if {$inst eq "NULL"} {
      utl::error FLW 7310 "eco route: no instance for pin $pin"
    }
    set net [[$inst findITerm [string range $pin [expr {$split + 1}] end]] getNet]
    if {[$net getWire] ne "NULL"} {
      odb::dbWire_destroy [$net getWire]
    }
  }
  lappend summaries "eco route: wires removed from the nets of [llength $pins] pins without access point: [join $pins {, }]"
  puts [lindex $summaries end]
}

# detailed routing and antenna rounds
source flow/pre_detail_route.tcl
set route_args [list -output_drc $reports/eco_route_drc.rpt -output_maze $::env(RESULTS_DIR)/eco_maze.log \
  -droute_end_iter $::env(DETAILED_ROUTE_END_ITERATION) -verbose 1]
log_cmd detailed_route {*}$route_args
set antenna_rounds 0
while {[check_antennas -report_file $reports/eco_antennas_$antenna_rounds.log] > 0 &&
       $antenna_rounds < $::env(ECO_ANTENNA_ROUNDS)} {
  incr antenna_rounds
  log_cmd repair_antennas
  log_cmd detailed_route {*}$route_args
}
source flow/post_detail_route.tcl
set antenna_nets [check_antennas -report_file $reports/eco_antennas.log]
lappend summaries "eco route: $antenna_rounds antenna rounds, $antenna_nets nets over the antenna ratio after routing"
puts [lindex $summaries end]

source flow/eco_check.tcl

log_cmd filler_placement $::env(FILL_CELLS)
check_placement
global_connect

set summary [open $reports/eco_summary.txt a]
puts $summary [join $summaries \n]
close $summary
orfs_write_db $::env(RESULTS_DIR)/6_1_fill.odb
orfs_write_sdc $::env(RESULTS_DIR)/6_1_fill.sdc
