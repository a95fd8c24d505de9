# A session of its own for flow/route_slew_repair.tcl: the extractor rewrites the wires of the database
# that it reads, which the detailed router then rejects (DRT-1010, non-orthogonal wires), so the stage
# writes its database out and this session extracts the copy. It lists each input pin of a data net
# over ROUTE_SLEW_THRESHOLD ns at any corner as instance, pin and slew, and ends with a line of the
# count and the worst slew of all data pins.
source $::env(SCRIPTS_DIR)/load.tcl
load_design $::env(ROUTE_SLEW_ODB) 5_1_grt.sdc
set_propagated_clock [all_clocks]
log_cmd extract_parasitics -ext_model_file $::env(ROUTE_SLEW_RULES)
log_cmd write_spef $::env(ROUTE_SLEW_SPEF)
log_cmd read_spef $::env(ROUTE_SLEW_SPEF)
set out [open $::env(ROUTE_SLEW_LIST) w]
set count 0
set checked 0
set worst 0.0
set worst_pin none
foreach pin [get_pins -hierarchical *] {
  if {[get_property $pin direction] ne "input" || [get_property $pin is_clock]} {
    continue
  }
  set slew [get_property $pin slew_max]
  if {$slew eq ""} {
    continue
  }
  incr checked
  if {$slew > $worst} {
    set worst $slew
    set worst_pin [get_full_name $pin]
  }
  if {$slew > $::env(ROUTE_SLEW_THRESHOLD)} {
    set iterm [sta::sta_to_db_pin $pin]
    if {$iterm eq "NULL" || $iterm eq ""} {
      utl::error FLW 7401 "route slew extract: no database pin for [get_full_name $pin]"
    }
    puts $out [list [[$iterm getInst] getName] [[$iterm getMTerm] getName] $slew]
    incr count
  }
}
if {$checked == 0} {
  utl::error FLW 7406 "route slew extract: no input pin has a slew"
}
puts $out "count $count of $checked worst $worst $worst_pin"
close $out
