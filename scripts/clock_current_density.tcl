# Current density on the clk_dsp tree, from the port net through the trunk, the root and the clock
# gates to the register and SRAM clock pins, against the limits of the kit's technology LEF. Every
# segment and via of a net is taken to carry the whole net's charge C*V per edge, which overstates
# the current beyond the driver's stub. The average current is the charging current alone, C*V*f, and
# the rms current counts both edges as triangular pulses as long as the driver's whole edge, so
# I_rms = C*V*sqrt(8f/(3T)).
#
#   CURRENT_ODB=<routed database> CURRENT_SPEF=<SPEF> CURRENT_LIBS="<cell Liberty> <SRAM Liberty>" \
#   CURRENT_VOLTS=1.95 CURRENT_TLEF=$FLOW_HOME/platforms/sky130hd/lef/sky130_fd_sc_hd.tlef \
#   CURRENT_SDC=constraints/func.sdc HONEYGUIDE_CONSTRAINTS=$PWD/constraints \
#   openroad -no_init -exit scripts/clock_current_density.tcl
#
# C is the net's extracted wire capacitance plus its load pins and f the clk_dsp frequency of the SDC.
# T is the shorter of the driver's rise and fall transitions, which the Liberty measures between its
# slew thresholds (20% and 80% in the kit's libraries), extended to the whole edge as for a linear
# ramp, t / 0.6. Until run 25 the check took t itself as the edge, which overstated I_rms by 29%.
# The fast corner gives the most current. With
# the fast Liberty the max-RC extraction gives more current than the min-RC one in spite of its slower
# edges, so the Makefile passes that one. Exit status 1 is a limit exceeded and 2 a run that could not
# measure.

proc fail_run {message} {
  error $message {} CURRENT
}

proc need_env {name} {
  if {![info exists ::env($name)] || $::env($name) eq ""} {
    fail_run "environment variable $name is not set"
  }
  return $::env($name)
}

# the share of a whole edge that the Liberty's slew thresholds span, the same for rise and fall
proc slew_span {path} {
  set handle [open $path]
  set text [read $handle]
  close $handle
  set values {}
  foreach name {slew_lower_threshold_pct_rise slew_lower_threshold_pct_fall slew_upper_threshold_pct_rise
                slew_upper_threshold_pct_fall slew_derate_from_library} {
    if {![regexp "\\m$name\\s*:\\s*(\[0-9.eE+-\]+)\\s*;" $text -> value] || ![string is double -strict $value]} {
      fail_run "$path: no $name"
    }
    dict set values $name $value
  }
  if {[dict get $values slew_derate_from_library] != 1.0} {
    fail_run "$path: slew_derate_from_library is [dict get $values slew_derate_from_library], not 1"
  }
  set rise [expr {[dict get $values slew_upper_threshold_pct_rise] - [dict get $values slew_lower_threshold_pct_rise]}]
  set fall [expr {[dict get $values slew_upper_threshold_pct_fall] - [dict get $values slew_lower_threshold_pct_fall]}]
  if {$rise != $fall || $rise <= 0.0 || $rise > 100.0} {
    fail_run "$path: slew thresholds span $rise% rising and $fall% falling"
  }
  return [expr {$rise / 100.0}]
}

proc need_file {path what} {
  if {![file isfile $path] || ![file readable $path]} {
    fail_run "$what $path is missing or unreadable"
  }
  return $path
}

# Limits per layer from the LEF: dc and ac in mA/um for routing layers, dc in mA per cut for cut
# layers. The unit is taken from the kit's comment on each line, because LEF syntax alone gives cut
# layers in mA/um2, and a line in any other form stops the run.
proc read_limits {path} {
  set handle [open $path]
  set text [read $handle]
  close $handle
  set limits {}
  set layer ""
  foreach line [split $text \n] {
    if {[regexp {^\s*LAYER\s+(\S+)\s*$} $line -> name]} {
      set layer $name
      continue
    }
    if {$layer ne "" && [regexp {^\s*END\s+(\S+)\s*$} $line -> name] && $name eq $layer} {
      set layer ""
      continue
    }
    if {$layer ne "" && [regexp {^\s*TYPE\s+(\S+)\s*;} $line -> type]} {
      dict set limits $layer type $type
      continue
    }
    if {![string match *CURRENTDENSITY* $line]} {
      continue
    }
    if {$layer eq ""} {
      fail_run "$path: current density outside a layer: [string trim $line]"
    }
    if {![regexp {^\s*(DC|AC)CURRENTDENSITY\s+(AVERAGE|RMS)\s+([0-9.eE+-]+)\s*;\s*#\s*(mA/um|mA per via)\M} \
        $line -> kind measure value unit]} {
      fail_run "$path: unreadable current density on $layer: [string trim $line]"
    }
    set type [expr {[dict exists $limits $layer type] ? [dict get $limits $layer type] : ""}]
    set expected [dict get {ROUTING "mA/um" CUT "mA per via"} [expr {$type eq "CUT" ? "CUT" : "ROUTING"}]]
    if {$type ni {ROUTING CUT} || $unit ne $expected
        || ($kind eq "DC" && $measure ne "AVERAGE") || ($kind eq "AC" && $measure ne "RMS")} {
      fail_run "$path: current density on $layer ($type) not in the expected form: [string trim $line]"
    }
    if {![string is double -strict $value] || $value <= 0.0} {
      fail_run "$path: current density on $layer is '$value'"
    }
    dict set limits $layer [string tolower $kind] $value
  }
  return $limits
}

proc limit {layer kind} {
  if {![dict exists $::limits $layer $kind]} {
    fail_run "the technology LEF gives no [string toupper $kind] current density for $layer, which the clock tree uses"
  }
  return [dict get $::limits $layer $kind]
}

proc is_tree_cell {inst} {
  regexp {__(clkbuf|buf|clkinv|clkinvlp|inv|dlclkp|sdlclkp)_[0-9]+$} [[$inst getMaster] getName]
}

proc output_net {inst} {
  foreach iterm [$inst getITerms] {
    if {[$iterm isOutputSignal]} {
      return [$iterm getNet]
    }
  }
  return NULL
}

# tree nets from the port down, through buffers, inverters and the clock pins of gates
proc tree_nets {block} {
  set root [$block findNet clk_dsp]
  if {$root eq "NULL"} {
    fail_run "no net clk_dsp"
  }
  set nets {}
  set pending [list $root]
  while {[llength $pending]} {
    set pending [lassign $pending net]
    if {[info exists seen($net)]} {
      continue
    }
    set seen($net) 1
    lappend nets $net
    foreach iterm [$net getITerms] {
      set inst [$iterm getInst]
      if {![$iterm isInputSignal] || ![is_tree_cell $inst]} {
        continue
      }
      if {[string match *dlclkp* [[$inst getMaster] getName]] && [[$iterm getMTerm] getName] ne "CLK"} {
        continue
      }
      # the tree builder's dummy loads drive nothing
      set next [output_net $inst]
      if {$next ne "NULL"} {
        lappend pending $next
      }
    }
  }
  return $nets
}

proc driver_pin {net} {
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal]} {
      set name [$iterm getName]
    }
  }
  foreach bterm [$net getBTerms] {
    if {[$bterm getIoType] eq "INPUT"} {
      set name [$bterm getName]
    }
  }
  if {![info exists name]} {
    fail_run "net [$net getName] has no driver"
  }
  set pin [sta::find_pin $name]
  if {$pin eq "" || $pin eq "NULL"} {
    fail_run "timing graph has no pin $name"
  }
  return [list $name $pin]
}

proc cut_count {via} {
  set cuts 0
  foreach box [$via getBoxes] {
    set layer [$box getTechLayer]
    if {$layer ne "NULL" && [$layer getType] eq "CUT"} {
      set cut_layer [$layer getName]
      incr cuts
    }
  }
  if {!$cuts} {
    fail_run "via [$via getName] has no cut"
  }
  return [list $cut_layer $cuts]
}

# Segments as {layer width_dbu} and vias as {cut_layer cuts}, from the wire's encoding. The width is
# that of the path's non-default rule on the segment's layer, else the layer's. Patches (RECT) are left out,
# because they only add metal beside a segment.
proc wire_items {net} {
  set wire [$net getWire]
  if {$wire eq "NULL"} {
    fail_run "net [$net getName] has no wires"
  }
  set segments {}
  set vias {}
  set decoder [odb::new_dbWireDecoder]
  $decoder begin $wire
  set last ""
  set rule NULL
  while {[set opcode [$decoder next]] != $odb::dbWireDecoder_END_DECODE} {
    switch $opcode \
      $odb::dbWireDecoder_PATH - \
      $odb::dbWireDecoder_JUNCTION - \
      $odb::dbWireDecoder_SHORT - \
      $odb::dbWireDecoder_VWIRE {
        set last ""
        set rule NULL
      } \
      $odb::dbWireDecoder_RULE {
        set rule [$decoder getRule]
      } \
      $odb::dbWireDecoder_POINT - \
      $odb::dbWireDecoder_POINT_EXT {
        set layer [$decoder getLayer]
        if {$last ne ""} {
          set width [$layer getWidth]
          if {$rule ne "NULL"} {
            set layer_rule [[$rule getNonDefaultRule] getLayerRule $layer]
            if {$layer_rule ne "NULL"} {
              set width [$layer_rule getWidth]
            }
          }
          lappend segments [list [$layer getName] $width]
        }
        set last $layer
      } \
      $odb::dbWireDecoder_TECH_VIA {
        lappend vias [cut_count [$decoder getTechVia]]
      } \
      $odb::dbWireDecoder_VIA {
        lappend vias [cut_count [$decoder getVia]]
      }
  }
  odb::delete_dbWireDecoder $decoder
  if {![llength $segments] && ![llength $vias]} {
    fail_run "net [$net getName] has an empty wire"
  }
  return [list $segments $vias]
}

proc row_line {row} {
  lassign $row name kind layer width current density limit ratio
  if {[string is double -strict $ratio]} {
    set current [format %.4f $current]
    set density [format %.3f $density]
    set ratio [format %.3f $ratio]
  }
  format "%-34s %-8s %-6s %-10s %9s %9s %8s %7s" $name $kind $layer $width $current $density $limit $ratio
}

proc main {} {
  set odb [need_file [need_env CURRENT_ODB] database]
  set spef [need_file [need_env CURRENT_SPEF] SPEF]
  set tlef [need_file [need_env CURRENT_TLEF] "technology LEF"]
  set sdc [need_file [need_env CURRENT_SDC] SDC]
  set libs [need_env CURRENT_LIBS]
  set volts [need_env CURRENT_VOLTS]
  if {![string is double -strict $volts] || $volts <= 0.0} {
    fail_run "CURRENT_VOLTS is '$volts'"
  }
  need_file [file join [need_env HONEYGUIDE_CONSTRAINTS] common.tcl] "constraints folder, file"
  foreach lib $libs {
    need_file $lib Liberty
  }
  set span [slew_span [lindex $libs 0]]
  set ::limits [read_limits $tlef]
  if {![dict size $::limits]} {
    fail_run "$tlef holds no layers"
  }

  # design
  foreach lib $libs {
    read_liberty $lib
  }
  read_db $odb
  set block [ord::get_db_block]
  set micron [$block getDbUnitsPerMicron]
  set ::clock_tree_built 1
  read_sdc $sdc
  if {[catch {read_spef $spef} message]} {
    fail_run "read_spef $spef: $message"
  }
  set scene [sta::cmd_scene]
  set period [get_property [get_clocks clk_dsp] period]
  if {![string is double -strict $period] || $period <= 0.0} {
    fail_run "clk_dsp has no period in $sdc"
  }
  set frequency [expr {1e9 / $period}]

  set nets [tree_nets $block]
  puts "clock current density: $odb"
  puts "  parasitics $spef, Liberty [join [lmap lib $libs {file tail $lib}] {, }]"
  puts "  limits from $tlef"
  puts [format "  clk_dsp at %.3f MHz, %.2f V, %d nets from the port to the clock pins" \
    [expr {$frequency / 1e6}] $volts [llength $nets]]
  puts "  every segment and via carries its whole net's charge per edge"
  puts [format "  rms over triangular pulses as long as the whole edge, the driver's transition / %.2f" $span]
  puts ""

  # currents and ratios
  set over 0
  set checked 0
  foreach net $nets {
    set name [$net getName]
    set sta_net [sta::find_net $name]
    if {$sta_net eq "" || $sta_net eq "NULL"} {
      fail_run "timing graph has no net $name"
    }
    if {[$sta_net wire_capacitance $scene max] <= 0.0} {
      fail_run "net $name has no extracted capacitance in $spef"
    }
    set capacitance [$sta_net capacitance $scene max]
    lassign [driver_pin $net] driver pin
    set transition 1e9
    foreach property {slew_min_rise slew_min_fall} {
      set value [get_property $pin $property]
      if {![string is double -strict $value] || $value <= 0.0} {
        fail_run "no transition at $driver (read '$value')"
      }
      set transition [expr {min($transition, $value * 1e-9)}]
    }
    set edge [expr {$transition / $span}]
    set charge [expr {$capacitance * $volts}]
    set average [expr {1e3 * $charge * $frequency}]
    set rms [expr {1e3 * $charge * sqrt(8.0 * $frequency / (3.0 * $edge))}]

    lassign [wire_items $net] segments vias
    foreach segment $segments {
      lassign $segment layer width
      set um [expr {double($width) / $micron}]
      foreach {kind current} [list dc $average ac $rms] {
        set density [expr {$current / $um}]
        set ratio [expr {$density / [limit $layer $kind]}]
        incr checked
        if {$ratio > 1.0} {
          incr over
        }
        set key "$name wire_$kind $layer"
        if {![info exists worst($key)] || $ratio > [lindex $worst($key) end]} {
          set worst($key) [list $name "wire $kind" $layer [format "%.3f um" $um] $current $density [limit $layer $kind] $ratio]
        }
      }
    }
    foreach via $vias {
      lassign $via layer cuts
      set density [expr {$average / $cuts}]
      set ratio [expr {$density / [limit $layer dc]}]
      incr checked
      if {$ratio > 1.0} {
        incr over
      }
      set key "$name via_dc $layer"
      if {![info exists worst($key)] || $ratio > [lindex $worst($key) end]} {
        set worst($key) [list $name "via dc" $layer "$cuts cuts" $average $density [limit $layer dc] $ratio]
      }
    }
  }
  if {!$checked} {
    fail_run "no segment or via checked"
  }

  # worst nets, trunk and root nets, worst per check
  set rows [lsort -real -decreasing -index end [lmap key [array names worst] {set worst($key)}]]
  set header [row_line {net check layer width "I (mA)" density limit ratio}]
  puts "worst nets, the worst check on each (density in mA/um for wires, mA per cut for vias):"
  puts $header
  set shown {}
  foreach row $rows {
    if {[lindex $row 0] ni $shown} {
      lappend shown [lindex $row 0]
      puts [row_line $row]
    }
    if {[llength $shown] == 8} {
      break
    }
  }
  puts ""
  puts "trunk and root nets, the worst layer of each check:"
  puts $header
  foreach row [lsort -dictionary -index 0 $rows] {
    lassign $row name kind
    if {[regexp {^clk_dsp(_trunk_[0-9]+|_root)?$} $name] && ![info exists listed($name,$kind)]} {
      set listed($name,$kind) 1
      set matches [lsearch -all -inline -exact -index 1 [lsearch -all -inline -exact -index 0 $rows $name] $kind]
      puts [row_line [lindex $matches 0]]
    }
  }
  puts ""
  foreach kind {"wire dc" "wire ac" "via dc"} {
    set row [lindex [lsearch -all -inline -exact -index 1 $rows $kind] 0]
    if {$row eq ""} {
      fail_run "no $kind figure"
    }
    puts [format "worst %-7s ratio %.3f on %s %s (%s)" $kind [lindex $row end] [lindex $row 0] [lindex $row 2] [lindex $row 3]]
  }

  lassign [lindex $rows 0] name kind layer
  if {$over} {
    puts "clock current density: FAIL, $over of $checked segments and vias over the limits,\
      worst ratio [format %.3f [lindex $rows 0 end]] on $name $layer ($kind)"
    return 1
  }
  puts "clock current density: PASS, worst ratio [format %.3f [lindex $rows 0 end]] on $name $layer ($kind),\
    $checked segments and vias"
  return 0
}

if {[catch {main} status options]} {
  if {[dict get $options -errorcode] eq "CURRENT"} {
    puts "clock current density: ERROR: $status"
  } else {
    puts "clock current density: ERROR: [dict get $options -errorinfo]"
  }
  exit 2
}
exit $status
