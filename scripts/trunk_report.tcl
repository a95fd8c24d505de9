# One corner of the clock trunk report, run by the Makefile's trunk-report. Exit status 1 is a missed
# target at the judged corner and 2 a run that could not measure, so that a bad input never reads as
# a timing miss.

set report {}
proc out {line} {
  lappend ::report $line
  puts $line
}

proc fail_run {message} {
  error $message {} TRUNK
}

proc need_env {name} {
  if {![info exists ::env($name)] || $::env($name) eq ""} {
    fail_run "environment variable $name is not set"
  }
  return $::env($name)
}

proc need_file {path what} {
  if {![file isfile $path] || ![file readable $path]} {
    fail_run "$what $path is missing or unreadable"
  }
  return $path
}

proc ns {value} {
  format %.3f $value
}

# netlist classes
proc liberty_cell {master} {
  if {![info exists ::liberty_cells($master)]} {
    set cell [sta::find_liberty_cell $master]
    if {$cell eq "" || $cell eq "NULL"} {
      fail_run "no Liberty cell for master $master"
    }
    set ::liberty_cells($master) $cell
  }
  return $::liberty_cells($master)
}

proc sta_pin {iterm} {
  set pin [sta::find_pin [$iterm getName]]
  if {$pin eq "" || $pin eq "NULL"} {
    fail_run "timing graph has no pin [$iterm getName]"
  }
  return $pin
}

proc is_register {inst} {
  foreach iterm [$inst getITerms] {
    if {[$iterm isInputSignal] && [[$iterm getMTerm] getSigType] eq "CLOCK"
        && [get_property [sta_pin $iterm] is_register_clock]} {
      return 1
    }
  }
  return 0
}

proc output_net {inst} {
  foreach iterm [$inst getITerms] {
    if {[$iterm isOutputSignal]} {
      return [$iterm getNet]
    }
  }
  return NULL
}

proc has_outputs {inst} {
  expr {"OUTPUT" in [lmap mterm [[$inst getMaster] getMTerms] {$mterm getIoType}]}
}

proc net_driver {net} {
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal]} {
      return $iterm
    }
  }
  return ""
}

# Walks a clock network from a net through buffers, inverters and clock gates. Each sink is kept as
# {region kind iterm inverted}; the region is the regional gate's, or root ahead of every gate. A
# gate of u_clock_regions starts a region. Any other gate is a local gate, which keeps the region
# of its own clock pin, so its registers count as behind that region's gate; ::local_gates lists
# them as {region inst} and ::behind_local maps each of their sinks to the gate. Buffers and
# inverters with a floating output are the tree builder's dummy loads, and cells without outputs are
# antenna diodes; both are only counted.
proc trace_clock {start} {
  set sinks {}
  set gates {}
  set others {}
  set nets {}
  set ::dummy_loads 0
  set ::diodes 0
  set ::local_gates {}
  set ::nested_gates {}
  array unset ::behind_local
  set queue [list [list $start root 0 ""]]
  while {[llength $queue]} {
    set queue [lassign $queue entry]
    lassign $entry net region inverted local
    if {[info exists seen($net)]} {
      fail_run "clock network loops back to net [$net getName]"
    }
    set seen($net) 1
    lappend nets $net
    foreach bterm [$net getBTerms] {
      if {[$bterm getIoType] ne "INPUT"} {
        lappend others "port [$bterm getName]"
      }
    }
    foreach iterm [$net getITerms] {
      if {![$iterm isInputSignal]} {
        continue
      }
      set inst [$iterm getInst]
      set master [[$inst getMaster] getName]
      set term [[$iterm getMTerm] getName]
      if {[[$inst getMaster] isBlock]} {
        if {[[$iterm getMTerm] getSigType] eq "CLOCK"} {
          lappend sinks [list $region sram $iterm $inverted]
        } else {
          lappend others "[$iterm getName] ($master)"
        }
        continue
      }
      if {[get_property [sta_pin $iterm] is_register_clock]} {
        lappend sinks [list $region flop $iterm $inverted]
        if {$local ne ""} {
          set ::behind_local([$inst getName]) $local
        }
        continue
      }
      if {![has_outputs [$iterm getInst]]} {
        incr ::diodes
        continue
      }
      set cell [liberty_cell $master]
      set next [output_net $inst]
      if {([$cell is_buffer] || [$cell is_inverter]) && $next eq "NULL"} {
        incr ::dummy_loads
      } elseif {[$cell is_buffer] || [$cell is_inverter]} {
        lappend queue [list $next $region [expr {$inverted ^ [$cell is_inverter]}] $local]
      } elseif {[string match *dlclkp* $master] && $term eq "CLK" && $next ne "NULL"} {
        if {[regexp {^u_clock_regions[./]u_gate_([a-z]+)} [$inst getName] -> gate_region]} {
          lappend gates [list $gate_region $inst $region]
          lappend queue [list $next $gate_region $inverted $local]
        } else {
          if {$local ne ""} {
            lappend ::nested_gates "[$inst getName] behind $local"
          }
          lappend ::local_gates [list $region $inst]
          lappend queue [list $next $region $inverted [$inst getName]]
        }
      } else {
        lappend others "[$iterm getName] ($master)"
      }
    }
  }
  return [list $sinks $gates $others $nets]
}

# Cells between a gate's GATE pin and the registers or ports that drive it
proc enable_cone {gate} {
  set net [[$gate findITerm GATE] getNet]
  if {$net eq "NULL"} {
    fail_run "[$gate getName]/GATE is unconnected"
  }
  set sources {}
  set cells {}
  set queue [list $net]
  while {[llength $queue]} {
    set queue [lassign $queue net]
    if {[info exists seen($net)]} {
      continue
    }
    set seen($net) 1
    foreach bterm [$net getBTerms] {
      if {[$bterm getIoType] eq "INPUT"} {
        lappend sources "port [$bterm getName]"
      }
    }
    set driver [net_driver $net]
    if {$driver eq ""} {
      continue
    }
    set inst [$driver getInst]
    if {[[$inst getMaster] isBlock] || [is_register $inst]} {
      lappend sources [$inst getName]
      continue
    }
    lappend cells $inst
    if {[llength $cells] > 200} {
      fail_run "enable cone of [$gate getName] passes 200 cells, not a register's output"
    }
    foreach iterm [$inst getITerms] {
      if {[$iterm isInputSignal] && [$iterm getNet] ne "NULL"} {
        lappend queue [$iterm getNet]
      }
    }
  }
  return [list $sources $cells]
}

proc centre {inst} {
  set box [$inst getBBox]
  set micron [[ord::get_db_block] getDbUnitsPerMicron]
  list [expr {([$box xMin] + [$box xMax]) / 2.0 / $micron}] [expr {([$box yMin] + [$box yMax]) / 2.0 / $micron}]
}

proc arrival {iterm inverted} {
  set edge [expr {$inverted ? "fall" : "rise"}]
  set value [get_property [sta_pin $iterm] arrival_max_$edge]
  if {![string is double -strict $value] || $value < 0.0 || $value > 1000.0} {
    fail_run "no clock arrival at [$iterm getName] (read '$value')"
  }
  return $value
}

proc spread {values} {
  set values [lsort -real $values]
  return [list [lindex $values 0] [lindex $values end] [expr {[lindex $values end] - [lindex $values 0]}]]
}

proc verdict {name value limit unit passed} {
  set result [expr {$passed ? "PASS" : "FAIL"}]
  out [format "%-8s %-28s %10s %-3s limit %8s %-3s %s" $::corner $name $value $unit $limit $unit $result]
  if {!$passed} {
    incr ::missed
  }
}

proc main {} {
  set ::corner [need_env TRUNK_CORNER]
  set judged [need_env TRUNK_JUDGED]
  set odb [need_file [need_env TRUNK_ODB] database]
  set sdc [need_file [need_env TRUNK_SDC] SDC]
  set libs [need_env TRUNK_LIBS]
  set parasitics [need_env TRUNK_PARASITICS]
  # the synthesized netlist that the caller names, for the count of local gates
  set ::netlist [need_file [need_env TRUNK_NETLIST] "synthesized netlist"]
  set handle [open $::netlist]
  set ::netlist_gates [llength [regexp -all -inline -line {^\s*sky130_fd_sc_hd__sdlclkp_4\s} [read $handle]]]
  close $handle
  need_file [file join [need_env HONEYGUIDE_CONSTRAINTS] common.tcl] "constraints folder, file"
  foreach lib $libs {
    need_file $lib Liberty
  }
  if {$parasitics eq "estimate"} {
    set rc [need_file [need_env TRUNK_RC] "RC settings"]
  } elseif {$parasitics eq "extracted"} {
    set spef [need_file [need_env TRUNK_SPEF] SPEF]
    set rc_corner [need_env TRUNK_RC_CORNER]
  } else {
    fail_run "TRUNK_PARASITICS is '$parasitics', not extracted or estimate"
  }

  # design
  foreach lib $libs {
    read_liberty $lib
  }
  read_db $odb
  set block [ord::get_db_block]
  set ::clock_tree_built 1
  read_sdc $sdc

  # parasitics, after the SDC's loads
  if {$parasitics eq "estimate"} {
    source $rc
    estimate_parasitics -placement
    set parasitics_note "placement estimate, not extracted (estimate_parasitics -placement with [file tail $rc])"
  } else {
    if {[catch {read_spef $spef} message]} {
      fail_run "read_spef $spef: $message (the reader's message is in the log)"
    }
    set listing [file join [file dirname [need_env TRUNK_OUT]] trunk_annotation_$::corner.txt]
    report_parasitic_annotation -report_unannotated > $listing
    set handle [open $listing]
    set annotation [split [read $handle] "\n"]
    close $handle
    set unannotated {}
    set counted 0
    set found 0
    foreach line $annotation {
      if {[regexp {^Found (\d+) (partially )?unannotated drivers\.$} $line -> drivers]} {
        incr counted
        incr found $drivers
        continue
      }
      # a partially annotated driver is followed by its unannotated loads, indented one step further
      if {[regexp {^ (\S+)$} $line -> pin]} {
        lappend unannotated $pin
      } elseif {[regexp {^  \S+$} $line]} {
        continue
      } elseif {[string trim $line] ne ""} {
        fail_run "unparsed line in report_parasitic_annotation: $line"
      }
    }
    if {$counted != 2 || $found != [llength $unannotated]} {
      fail_run "report_parasitic_annotation: $counted of two counts, $found drivers counted, [llength $unannotated] listed"
    }
    set parasitics_note "extracted, RC corner $rc_corner, $spef"
  }

  # clock networks
  set clock_net [[$block findBTerm clk_dsp] getNet]
  lassign [trace_clock $clock_net] sinks gates others clock_nets
  set local_gates $::local_gates
  set nested_gates $::nested_gates
  array set behind_local [array get ::behind_local]
  set dummy_loads $::dummy_loads
  set diodes $::diodes
  if {[llength $others]} {
    fail_run "clk_dsp reaches loads that are not clock pins: [join [lrange $others 0 9] {, }]"
  }
  if {![llength $sinks]} {
    fail_run "clk_dsp reaches no sinks"
  }
  if {$parasitics eq "extracted"} {
    set clock_drivers {}
    foreach net $clock_nets {
      set driver [net_driver $net]
      if {$driver ne ""} {
        lappend clock_drivers [$driver getName]
      }
      foreach bterm [$net getBTerms] {
        lappend clock_drivers [$bterm getName]
      }
    }
    set missing {}
    foreach pin $unannotated {
      if {$pin in $clock_drivers} {
        lappend missing $pin
      }
    }
    if {[llength $missing]} {
      fail_run "SPEF leaves [llength $missing] clk_dsp nets unannotated: [join [lrange $missing 0 9] {, }]"
    }
  }
  set inverted 0
  foreach sink $sinks {
    lassign $sink region kind iterm flipped
    incr inverted $flipped
    set time [arrival $iterm $flipped]
    lappend times($region) $time
    lappend all_times $time
    incr count($region,$kind)
    incr total($kind)
    set sink_region([[$iterm getInst] getName]) $region
  }

  # trunk stages up to the tap, the first net with more than one load; diodes are not loads
  set net $clock_net
  set stages {}
  set trunk_parity 0
  while {1} {
    set loads {}
    foreach iterm [$net getITerms] {
      if {[$iterm isInputSignal] && [has_outputs [$iterm getInst]]} {
        lappend loads $iterm
      }
    }
    if {[llength $loads] != 1} {
      break
    }
    set inst [[lindex $loads 0] getInst]
    set cell [liberty_cell [[$inst getMaster] getName]]
    if {![$cell is_buffer] && ![$cell is_inverter]} {
      break
    }
    set net [output_net $inst]
    if {$net eq "NULL"} {
      fail_run "trunk buffer [$inst getName] drives nothing"
    }
    set trunk_parity [expr {$trunk_parity ^ [$cell is_inverter]}]
    lappend stages [list $inst $trunk_parity]
  }
  set tap_net $net
  set tap_driver [net_driver $tap_net]
  set root_inputs {}
  foreach iterm $loads {
    set inst [$iterm getInst]
    set cell [liberty_cell [[$inst getMaster] getName]]
    if {([$cell is_buffer] || [$cell is_inverter]) && [output_net $inst] ne "NULL"} {
      lassign [trace_clock [output_net $inst]] branch_sinks branch_gates
      if {[llength $branch_sinks] && ![llength $branch_gates]} {
        lappend root_inputs $iterm
      }
    }
  }

  # header
  out "corner $::corner: [join [lmap lib $libs {file tail $lib}] {, }]"
  out "  the SRAM has one Liberty view (typical), read at every corner"
  out "  database $odb"
  out "  parasitics: $parasitics_note"
  out "  synthesized netlist $::netlist: $::netlist_gates sdlclkp_4 cells"
  if {$parasitics eq "extracted"} {
    out "  nets with unannotated drivers: [llength $unannotated], none on clk_dsp"
  }
  out "  constraints $sdc, clocks propagated"
  out "  arrivals: late rise arrivals from the clock source, SDC derates applied"
  if {$::corner eq $judged} {
    out "  targets are judged at this corner"
  } else {
    out "  figures and verdicts at this corner are for information; the targets are judged at $judged"
  }
  out ""

  # regions
  set gate_arrivals {}
  foreach gate $gates {
    lassign $gate region inst parent
    set gate_arrival($region) [arrival [$inst findITerm CLK] 0]
    lappend gate_arrivals $gate_arrival($region)
    if {$parent ne "root"} {
      out "  note: gate [$inst getName] sits behind the $parent gate"
    }
  }
  # the root pin is the input of the buffer on the tap net that leads to ungated sinks only
  if {![llength $root_inputs]} {
    out "  note: no buffer on the tap net leads to ungated sinks only, so the root has no clock pin"
    set root_pin "none"
  } else {
    set root_times [lmap iterm $root_inputs {arrival $iterm 0}]
    set gate_arrival(root) [lindex [lsort -real $root_times] end]
    set root_pin [join [lmap iterm $root_inputs {$iterm getName}] ", "]
    if {[llength $root_inputs] > 1} {
      out "  note: [llength $root_inputs] buffers on the tap net lead to ungated sinks only ($root_pin), the latest is shown"
    }
  }
  out [format "%-10s %10s %10s %10s %8s %7s %6s" region "clock pin" "min" "max" skew flops SRAM]
  set gated 0
  set regions {}
  foreach region {filter fft detector packet} {
    if {$region in [lmap gate $gates {lindex $gate 0}]} {
      lappend regions $region
    }
  }
  foreach gate $gates {
    if {[lindex $gate 0] ni $regions} {
      lappend regions [lindex $gate 0]
    }
  }
  foreach region [lappend regions root] {
    foreach kind {flop sram} {
      if {![info exists count($region,$kind)]} {
        set count($region,$kind) 0
      }
    }
    if {$region ne "root"} {
      incr gated $count($region,flop)
    }
    set pin_time -
    if {[info exists gate_arrival($region)]} {
      set pin_time [ns $gate_arrival($region)]
    }
    if {![info exists times($region)]} {
      out [format "%-10s %10s %10s %10s %8s %7d %6d" $region $pin_time - - - 0 0]
      continue
    }
    lassign [spread $times($region)] low high width
    out [format "%-10s %10s %10s %10s %8s %7d %6d" $region $pin_time \
      [ns $low] [ns $high] [ns $width] $count($region,flop) $count($region,sram)]
  }
  foreach kind {flop sram} {
    if {![info exists total($kind)]} {
      set total($kind) 0
    }
  }
  lassign [spread $all_times] low insertion skew
  out [format "%-10s %10s %10s %10s %8s %7d %6d" clk_dsp - [ns $low] [ns $insertion] [ns $skew] $total(flop) $total(sram)]
  out "  clock pin: the gate's CLK, for root $root_pin; min, max and skew over the region's sinks (ns)"
  out "  on clk_dsp but not sinks: $dummy_loads dummy loads of the tree builder, $diodes cells without outputs (diodes)"
  if {$inverted} {
    out "  note: $inverted sinks sit behind an odd number of inverters, so their falling arrival is the one taken"
  }
  out ""

  # trunk
  out "trunk from port clk_dsp, arrival at each buffer or inverter output, its own edge (ns):"
  set listing [lmap stage $stages {
    lassign $stage inst parity
    set output [lindex [lmap iterm [$inst getITerms] {expr {[$iterm isOutputSignal] ? $iterm : [continue]}}] 0]
    expr {"[$inst getName] [ns [arrival $output $parity]]"}
  }]
  foreach {first second} $listing {
    out [format "  %-32s %-32s" $first $second]
  }
  out "  tap net [$tap_net getName] with [llength $loads] loads"
  out ""

  # gates and their enables
  out "clock gates on clk_dsp: [llength $gates]"
  set enable_depth 0
  set enable_ports 0
  set enable_slack 1e9
  foreach region [lrange $regions 0 end-1] {
    set inst [lindex [lsearch -index 0 -inline $gates $region] 1]
    lassign [enable_cone $inst] sources cells
    set masters {}
    foreach cell $cells {
      dict incr masters [[$cell getMaster] getName]
    }
    set listing [join [lmap {master number} $masters {expr {"$number $master"}}] ", "]
    set sources [lmap source $sources {
      expr {[info exists sink_region($source)] ? "$source (clocked by $sink_region($source))" : $source}
    }]
    out [format "  %-8s %-36s enable from %s, %d cells between%s" $region [$inst getName] \
      [join $sources ", "] [llength $cells] [expr {[llength $cells] ? " ($listing)" : ""}]]
    set enable_depth [expr {max($enable_depth, [llength $cells])}]
    foreach source $sources {
      if {[string match "port *" $source]} {
        incr enable_ports
      }
    }
    set pin [sta_pin [$inst findITerm GATE]]
    set paths [find_timing_paths -to $pin -path_delay max]
    if {![llength $paths]} {
      fail_run "no timed path to [$inst getName]/GATE"
    }
    set slack [get_property [lindex $paths 0] slack]
    set hold_paths [find_timing_paths -to $pin -path_delay min]
    set hold none
    if {[llength $hold_paths]} {
      set hold [ns [get_property [lindex $hold_paths 0] slack]]
    }
    set enable_slack [expr {min($enable_slack, $slack)}]
    out [format "  %-8s GATE setup slack %s ns against its own CLK, hold %s ns" "" [ns $slack] $hold]
    lassign [centre $inst] x y
    if {$tap_driver ne ""} {
      lassign [centre [$tap_driver getInst]] tap_x tap_y
      set distance [format ", %.0f um from %s" [expr {abs($x - $tap_x) + abs($y - $tap_y)}] [[$tap_driver getInst] getName]]
    } else {
      set distance ""
    }
    out [format "  %-8s at %.1f %.1f um%s" "" $x $y $distance]
  }
  if {[llength $gate_arrivals]} {
    lassign [spread $gate_arrivals] low high gate_spread
  } else {
    set gate_spread 0.0
  }
  set share [expr {$total(flop) ? 100.0 * $gated / $total(flop) : 0.0}]
  out "gate clock-pin arrival spread [ns $gate_spread] ns"
  out "flops behind a gate: $gated of $total(flop) ([format %.1f $share]%), local gates' flops counted in their region"
  out ""

  # local gates: each must sit in the region of its unit's other registers
  foreach sink $sinks {
    lassign $sink region kind iterm flipped
    set name [[$iterm getInst] getName]
    if {$kind eq "flop" && ![info exists behind_local($name)]} {
      set unit [lindex [split $name ./] 0]
      dict set unit_regions $unit $region 1
    }
  }
  set local_misplaced [llength $nested_gates]
  foreach entry $nested_gates {
    out "  local gate $entry, not behind its region's tree"
  }
  set local_slack 1e9
  set local_hold 1e9
  set local_worst none
  foreach entry $local_gates {
    lassign $entry region inst
    dict incr local_count $region
    set unit [lindex [split [$inst getName] ./] 0]
    if {![info exists unit_regions] || ![dict exists $unit_regions $unit]} {
      out "  local gate [$inst getName] on $region: its unit $unit has no registers outside local gates"
      incr local_misplaced
    } elseif {![dict exists $unit_regions $unit $region]} {
      out "  local gate [$inst getName] on $region, but $unit's other registers are on\
        [join [dict keys [dict get $unit_regions $unit]] {, }]"
      incr local_misplaced
    }
    set paths [find_timing_paths -to [sta_pin [$inst findITerm GATE]] -path_delay max]
    if {![llength $paths]} {
      fail_run "no timed path to [$inst getName]/GATE"
    }
    set slack [get_property [lindex $paths 0] slack]
    if {$slack < $local_slack} {
      set local_slack $slack
      set local_worst [$inst getName]
    }
    set hold_paths [find_timing_paths -to [sta_pin [$inst findITerm GATE]] -path_delay min]
    if {[llength $hold_paths]} {
      set local_hold [expr {min($local_hold, [get_property [lindex $hold_paths 0] slack])}]
    }
  }
  # the synthesized netlist's count is the least the layout may hold: every sdlclkp_4 instance of
  # the netlist that the caller names, but the four regional gates
  set expected [expr {$::netlist_gates - 4}]
  if {$expected < 0} {
    fail_run "the synthesized netlist $::netlist holds $::netlist_gates sdlclkp_4 cells, fewer than the four regional gates"
  }
  if {[llength $local_gates]} {
    set listing [join [lmap {region number} $local_count {expr {"$number on $region"}}] ", "]
    out "local clock gates on clk_dsp: [llength $local_gates] ($listing), [array size behind_local] flops behind them"
    out "  worst GATE setup slack [ns $local_slack] ns against its own CLK, at $local_worst;\
      worst hold [expr {$local_hold < 1e9 ? [ns $local_hold] : "none"}] ns"
  } else {
    out "local clock gates on clk_dsp: none"
    set local_slack 0.0
  }
  out "  local gates expected from the synthesized netlist: $expected"
  out ""

  # other clocks, for information
  out [format "%-10s %10s %10s %8s %7s %6s %6s" clock "min" "max" skew flops SRAM gates]
  foreach port {hclk clk_xport} {
    set bterm [$block findBTerm $port]
    if {$bterm eq "NULL" || [$bterm getNet] eq "NULL"} {
      fail_run "no net on port $port"
    }
    lassign [trace_clock [$bterm getNet]] port_sinks port_gates port_others
    if {[llength $port_others]} {
      fail_run "$port reaches loads that are not clock pins: [join [lrange $port_others 0 9] {, }]"
    }
    if {![llength $port_sinks]} {
      fail_run "$port reaches no sinks"
    }
    set port_times {}
    set port_count(flop) 0
    set port_count(sram) 0
    foreach sink $port_sinks {
      lassign $sink region kind iterm flipped
      lappend port_times [arrival $iterm $flipped]
      incr port_count($kind)
    }
    lassign [spread $port_times] low high width
    out [format "%-10s %10s %10s %8s %7d %6d %6d" $port [ns $low] [ns $high] [ns $width] \
      $port_count(flop) $port_count(sram) [llength $port_gates]]
  }
  out ""

  # targets
  set ::missed 0
  verdict "insertion delay, clk_dsp" [ns $insertion] [ns 3.5] ns [expr {$insertion <= 3.5}]
  verdict "skew, clk_dsp" [ns $skew] [ns 0.6] ns [expr {$skew <= 0.6}]
  verdict "gate arrival spread" [ns $gate_spread] [ns 0.3] ns [expr {$gate_spread <= 0.3}]
  verdict "flops behind a gate" [format %.1f $share] 85.0 % [expr {$share >= 85.0}]
  verdict "clock gates on clk_dsp" [llength $gates] 4 "" [expr {[llength $gates] <= 4}]
  verdict "enable cells, flop to gate" $enable_depth 4 "" [expr {$enable_depth <= 4 && !$enable_ports}]
  verdict "enable setup slack at gates" [ns $enable_slack] [ns 0.0] ns [expr {$enable_slack >= 0.0}]
  verdict "local gates off their region" $local_misplaced 0 "" [expr {$local_misplaced == 0}]
  verdict "local gates on clk_dsp" [llength $local_gates] $expected "" [expr {[llength $local_gates] >= $expected}]
  verdict "local gate enable slack" [ns $local_slack] [ns 0.0] ns [expr {$local_slack >= 0.0}]
  # the verdict line: the last line of a complete report, and the only one that the callers take as
  # the corner's result
  if {$::corner ne $judged} {
    out "trunk_report: corner $::corner verdict [expr {$::missed ? "FAIL" : "PASS"}] (information only),\
      targets missed: $::missed"
    return 0
  }
  out "trunk_report: corner $::corner verdict [expr {$::missed ? "FAIL" : "PASS"}], targets missed: $::missed"
  return [expr {$::missed ? 1 : 0}]
}

if {[catch {main} status options]} {
  if {[dict get $options -errorcode] eq "TRUNK"} {
    out "trunk_report: ERROR: $status"
  } else {
    out "trunk_report: ERROR: [dict get $options -errorinfo]"
  }
  set status 2
}
if {[catch {
  set handle [open $::env(TRUNK_OUT) w]
  puts $handle [join $report "\n"]
  close $handle
} message]} {
  puts "trunk_report: ERROR: report not written: $message"
  exit 2
}
exit $status
