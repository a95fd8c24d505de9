# scan_en in the shift mode, one corner a run: setup and hold from the port to every sink, and the
# slews along its tree. Without CHECK_SPEF the database is a placed one (placement estimates, ideal
# clocks), with it a routed one (its extraction, propagated clocks). CHECK_COLLAPSE=1 puts every sink
# back on the port's net and CHECK_WEAKEN=1 every tree buffer down to buf_1, copies that must fail.
set failures 0
proc fail {message} {
  incr ::failures
  puts "scan_enable_check: FAIL: $message"
}

foreach lib $::env(CHECK_LIBS) {
  read_liberty $lib
}
read_db $::env(CHECK_ODB)
set block [ord::get_db_block]
set port_net [[$block findBTerm scan_en] getNet]
set corner $::env(CHECK_CORNER)
set slew_limit $::env(CHECK_SLEW)

# sinks and tree inputs, from the port through the buffers
proc enable_walk {net} {
  set found {}
  foreach iterm [$net getITerms] {
    if {![$iterm isInputSignal]} {
      continue
    }
    set inst [$iterm getInst]
    if {[regexp {__buf_[0-9]+$} [[$inst getMaster] getName]]} {
      set output [[$inst findITerm X] getNet]
      if {$output ne "NULL"} {
        lappend found [list $iterm buffer]
        lappend found {*}[enable_walk $output]
        continue
      }
    }
    lappend found [list $iterm sink]
  }
  return $found
}

if {[info exists ::env(CHECK_COLLAPSE)] && $::env(CHECK_COLLAPSE)} {
  foreach entry [enable_walk $port_net] {
    lassign $entry iterm kind
    if {$kind eq "sink"} {
      $iterm disconnect
      $iterm connect $port_net
    }
  }
  puts "scan_enable_check: every sink moved to the port's net"
}

if {[info exists ::env(CHECK_WEAKEN)] && $::env(CHECK_WEAKEN)} {
  set weak [[ord::get_db] findMaster sky130_fd_sc_hd__buf_1]
  set weakened 0
  foreach entry [enable_walk $port_net] {
    lassign $entry iterm kind
    if {$kind eq "buffer"} {
      [$iterm getInst] swapMaster $weak
      incr weakened
    }
  }
  puts "scan_enable_check: $weakened tree buffers swapped to buf_1"
}

set entries [enable_walk $port_net]
set sinks 0
set sce 0
foreach entry $entries {
  lassign $entry iterm kind
  if {$kind eq "sink"} {
    incr sinks
    if {[[$iterm getMTerm] getName] eq "SCE"} {
      incr sce
    }
  }
}
set buffers [expr {[llength $entries] - $sinks}]
puts "scan_enable_check: $corner corner, $sinks sinks ($sce SCE pins) behind $buffers buffers"
if {$sce < 9000} {
  fail "only $sce SCE pins behind scan_en"
}

# shift mode with scan_en timed as data, launched from the tester on every shift clock
set routed [expr {[info exists ::env(CHECK_SPEF)] && $::env(CHECK_SPEF) ne ""}]
if {$routed} {
  set ::clock_tree_built 1
}
read_sdc [file join $::env(HONEYGUIDE_CONSTRAINTS) shift.sdc]
unset_case_analysis [get_ports scan_en]
foreach clock {clk_dsp hclk clk_xport} {
  set period [get_property [get_clocks $clock] period]
  set_input_delay {*}[at_mean_arrival $clock] -max [expr {0.25 * $period}] -add_delay [get_ports scan_en]
  set_input_delay {*}[at_mean_arrival $clock] -min 0.0 -add_delay [get_ports scan_en]
}
if {$routed} {
  read_spef $::env(CHECK_SPEF)
  puts "scan_enable_check: extracted parasitics from $::env(CHECK_SPEF), clocks propagated"
} else {
  source $::env(PLATFORM_DIR)/setRC.tcl
  estimate_parasitics -placement
  puts "scan_enable_check: placement estimates, clocks ideal"
}

# every net of the tree annotated
if {$routed} {
  set drivers [list scan_en]
  foreach entry $entries {
    lassign $entry iterm kind
    if {$kind eq "buffer"} {
      lappend drivers "[[$iterm getInst] getName]/X"
    }
  }
  set listing [file join $::env(CHECK_WORK) scan_enable_annotation_$corner.txt]
  report_parasitic_annotation -report_unannotated > $listing
  set handle [open $listing]
  set annotation [split [read $handle] "\n"]
  close $handle
  set counted 0
  set missing 0
  foreach line $annotation {
    if {[regexp {^Found \d+ (partially )?unannotated drivers\.$} $line]} {
      incr counted
    } elseif {[regexp {^ (\S+)$} $line -> pin]} {
      if {$pin in $drivers} {
        incr missing
      }
    } elseif {![regexp {^  \S+$} $line] && [string trim $line] ne ""} {
      fail "unparsed line in report_parasitic_annotation: $line"
    }
  }
  if {$counted != 2} {
    fail "report_parasitic_annotation gave $counted of its two counts"
  }
  if {$missing} {
    fail "$missing of [llength $drivers] scan_en tree nets not fully annotated"
  }
}

# setup and hold at the sinks
foreach side {max min} check {setup hold} {
  set paths [find_timing_paths -from [get_ports scan_en] -path_delay $side -sort_by_slack \
    -group_path_count 1 -endpoint_path_count 1]
  if {[llength $paths] == 0} {
    fail "no $check path from scan_en"
    continue
  }
  set path [lindex $paths 0]
  set slack [get_property $path slack]
  set endpoint [get_full_name [get_property $path endpoint]]
  puts [format "scan_enable_check: worst %s slack %.3f ns at %s" $check $slack $endpoint]
  if {$slack < 0} {
    fail "$check slack [format %.3f $slack] ns at $endpoint"
  }
}

# slews along the tree
set worst 0.0
set worst_pin ""
set over 0
foreach entry $entries {
  set pin [get_pins [[lindex $entry 0] getName]]
  set slew [expr {max([get_property $pin slew_max_rise], [get_property $pin slew_max_fall])}]
  if {$slew > $worst} {
    set worst $slew
    set worst_pin [get_full_name $pin]
  }
  if {$slew > $slew_limit} {
    incr over
  }
}
puts [format "scan_enable_check: worst slew %.3f ns at %s, %d of %d pins over %.2f ns" \
  $worst $worst_pin $over [llength $entries] $slew_limit]
if {$over} {
  fail "$over pins over the slew limit"
}

if {$failures} {
  puts "scan_enable_check: $failures failures"
  exit 1
}
puts "scan_enable_check: pass"
