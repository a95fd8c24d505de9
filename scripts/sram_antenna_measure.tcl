set sram_master sky130_sram_1kbyte_1rw1r_32x256_8
set out $::env(MEASURE_DIR)
file mkdir $out

read_liberty $::env(PDK_ROOT)/sky130A/libs.ref/sky130_fd_sc_hd/lib/sky130_fd_sc_hd__ss_100C_1v60.lib
read_liberty $::env(MACRO_VIEWS)/$sram_master.lib
read_db $::env(MEASURE_ODB)
read_sdc $::env(MEASURE_SDC)

# a saved stage keeps no global route, so either its guides are read back or the design is routed again
if {[info exists ::env(MEASURE_GUIDES)]} {
  read_guides $::env(MEASURE_GUIDES)
} else {
  source flow/pre_global_route.tcl
  global_route -congestion_report_file $out/congestion.rpt
}
set_propagated_clock [all_clocks]
estimate_parasitics -global_routing

# diodes
set block [ord::get_db_block]
set diodes 0
set worst_net ""
set worst_count 0
foreach net [$block getNets] {
  if {[$net getSigType] in {POWER GROUND}} {
    continue
  }
  set count 0
  foreach iterm [$net getITerms] {
    if {[[[$iterm getInst] getMaster] getType] eq "CORE_ANTENNACELL"} {
      incr count
    }
  }
  incr diodes $count
  if {$count > $worst_count} {
    set worst_count $count
    set worst_net [$net getName]
  }
}

# antenna ratio on the global route
check_antennas -report_file $out/antennas.rpt
set antenna_nets [ant::antenna_violation_count]

# slews at the slow corner
report_check_types -max_slew -violators -max_count 100000 > $out/slews.rpt
set over 0
set on_sram 0
set stream [open $out/slews.rpt]
while {[gets $stream line] >= 0} {
  if {![regexp {^(\S+)\s+\S+\s+\S+\s+-\S+\s+\(VIOLATED\)} $line -> name]} {
    continue
  }
  incr over
  set pin [get_pins -quiet $name]
  if {$pin ne "" && [[[sta::sta_to_db_inst [$pin instance]] getMaster] getName] eq $sram_master} {
    incr on_sram
  }
}
close $stream

set worst_sram 0
set stream [open $out/sram_slews.tsv w]
foreach inst [$block getInsts] {
  if {[[$inst getMaster] getName] ne $sram_master} {
    continue
  }
  foreach iterm [$inst getITerms] {
    if {[[$iterm getMTerm] getIoType] ne "INPUT" || [$iterm getNet] eq "NULL"} {
      continue
    }
    set pin [get_pins [$iterm getName]]
    set slew [expr {max([get_property $pin slew_max_rise], [get_property $pin slew_max_fall])}]
    set worst_sram [expr {max($worst_sram, $slew)}]
    puts $stream "[$iterm getName]\t$slew"
  }
}
close $stream

puts "measure: diodes $diodes"
puts "measure: most diodes on one net $worst_count ($worst_net)"
puts "measure: antenna nets over the ratio $antenna_nets"
puts "measure: slow-corner pins over the slew limit $over, on SRAM pins $on_sram"
puts "measure: worst SRAM input slew [format %.3f $worst_sram] ns"
report_worst_slack -max
report_worst_slack -min
