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

# Clock insertion. While the latest register clock pin arrives after ROUTE_CLOCK_TARGET ns, each
# buffer or inverter on its path below the trunk is tried with every stronger cell of its family, and
# the trial that leaves the latest pin earliest is kept, at most ROUTE_CLOCK_CHANGES times.
# ROUTE_CLOCK_LIST gets one line a change (instance, cell before, cell after, latest arrival before
# and after) and ends with the latest arrival and its pin.
proc latest_sink {} {
  set worst 0.0
  set worst_pin ""
  foreach pin [sta::all_registers -clock_pins] {
    set arrival [get_property $pin arrival_max_rise]
    if {![string is double -strict $arrival]} {
      continue
    }
    if {$arrival > $worst} {
      set worst $arrival
      set worst_pin $pin
    }
  }
  if {$worst_pin eq ""} {
    utl::error FLW 7421 "route clock extract: no register clock pin has an arrival"
  }
  return [list $worst [get_full_name $worst_pin] $worst_pin]
}

# buffers and inverters from the sink up to the trunk, through the clock gates
proc path_cells {sink} {
  set cells {}
  set iterm [sta::sta_to_db_pin $sink]
  for {set step 0} {$step < 64} {incr step} {
    set net [$iterm getNet]
    if {$net eq "NULL"} {
      break
    }
    set driver ""
    foreach other [$net getITerms] {
      if {[$other isOutputSignal]} {
        set driver [$other getInst]
      }
    }
    if {$driver eq "" || [string match clk_dsp_trunk* [$driver getName]]} {
      break
    }
    set master [[$driver getMaster] getName]
    if {[regexp {__(clkbuf|clkinv|buf|inv)_[0-9]+$} $master]} {
      lappend cells $driver
      set iterm [$driver findITerm A]
    } elseif {[regexp {__s?dlclkp_[0-9]+$} $master]} {
      set iterm [$driver findITerm CLK]
    } else {
      break
    }
  }
  return $cells
}

proc stronger_cells {master_name} {
  if {![regexp {^(.*)_([0-9]+)$} $master_name -> family drive]} {
    return {}
  }
  set found {}
  foreach lib [[ord::get_db] getLibs] {
    foreach master [$lib getMasters] {
      set name [$master getName]
      if {[regexp "^[string map {. \\.} $family]_(\[0-9\]+)\$" $name -> other] && $other > $drive} {
        set banned 0
        foreach pattern $::env(DONT_USE_CELLS) {
          if {[string match $pattern $name]} {
            set banned 1
          }
        }
        if {!$banned} {
          lappend found [list $other $name]
        }
      }
    }
  }
  return [lmap entry [lsort -integer -index 0 $found] { lindex $entry 1 }]
}

set block [ord::get_db_block]
set target $::env(ROUTE_CLOCK_TARGET)
set out [open $::env(ROUTE_CLOCK_LIST) w]
lassign [latest_sink] latest latest_name latest_pin
puts "route clock extract: latest clock pin [format %.4f $latest] ns at $latest_name"
for {set change 0} {$latest > $target && $change < $::env(ROUTE_CLOCK_CHANGES)} {incr change} {
  set best ""
  foreach inst [path_cells $latest_pin] {
    set name [$inst getName]
    set before [[$inst getMaster] getName]
    set kept [$inst isDoNotTouch]
    $inst setDoNotTouch 0
    foreach master [stronger_cells $before] {
      replace_cell $name $master
      lassign [latest_sink] trial trial_name trial_pin
      puts "route clock extract: trial $name $before -> $master, latest [format %.4f $trial] ns at $trial_name"
      if {$best eq "" || $trial < [lindex $best 3]} {
        set best [list $name $before $master $trial $trial_name $trial_pin]
      }
    }
    replace_cell $name $before
    $inst setDoNotTouch $kept
  }
  if {$best eq "" || [lindex $best 3] >= $latest} {
    break
  }
  lassign $best name before master trial trial_name trial_pin
  set inst [$block findInst $name]
  set kept [$inst isDoNotTouch]
  $inst setDoNotTouch 0
  replace_cell $name $master
  $inst setDoNotTouch $kept
  puts $out [list $name $before $master $latest $trial]
  set latest $trial
  set latest_name $trial_name
  set latest_pin $trial_pin
}
puts $out [list latest $latest $latest_name]
close $out
