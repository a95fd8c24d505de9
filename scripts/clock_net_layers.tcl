# Metal per layer on the clk_dsp tree nets above the leaves, for checking that they stay on the
# clock layers (met3 and met4). Run from the project's root:
#
#   CLOCK_LAYERS_ODB=build/flow/results/sky130hd/honeyguide_rch/base/6_final.odb \
#   openroad -no_init -exit scripts/clock_net_layers.tcl
#
# or with the database opened by openroad's own -db argument. CLOCK_LAYERS_SOURCE=guides measures the global-route
# guides instead of the routed wires, each guide box from its first to its last gcell centre.
# CLOCK_LAYERS_OUT also writes the table to a file. Sourced in a session that has a database
# loaded, it measures that one. A net above the leaves is a CLOCK net reached from the clk_dsp
# port whose every load, antenna diodes aside, is a clock buffer, inverter or clock gate. Wire
# lengths are centre-line lengths of the segments, vias and li1 left out.

proc fail {message} {
  puts "FAIL clock_net_layers: $message"
  exit 1
}

if {[ord::get_db_block] ne "NULL"} {
  set database "the session's database"
} elseif {[info exists ::env(CLOCK_LAYERS_ODB)] && $::env(CLOCK_LAYERS_ODB) ne ""} {
  set database $::env(CLOCK_LAYERS_ODB)
} else {
  fail "no database (CLOCK_LAYERS_ODB or openroad -db)"
}
set source wires
if {[info exists ::env(CLOCK_LAYERS_SOURCE)] && $::env(CLOCK_LAYERS_SOURCE) ne ""} {
  set source $::env(CLOCK_LAYERS_SOURCE)
}
if {$source ni {wires guides}} {
  fail "CLOCK_LAYERS_SOURCE is '$source', not wires or guides"
}
if {[ord::get_db_block] eq "NULL"} {
  if {![file readable $database]} {
    fail "cannot read $database"
  }
  read_db $database
}
set block [ord::get_db_block]
set micron [$block getDbUnitsPerMicron]

proc is_diode {inst} {
  return [string match *__diode_* [[$inst getMaster] getName]]
}

proc is_tree_cell {inst} {
  return [regexp {__(clkbuf|buf|clkinv|clkinvlp|inv|dlclkp|sdlclkp)_[0-9]+$} [[$inst getMaster] getName]]
}

# tree nets above the leaves, from the port down
set root [$block findNet clk_dsp]
if {$root eq "NULL"} {
  fail "no net clk_dsp in $database"
}
set pending [list $root]
set visited {}
set tree_nets {}
while {[llength $pending] > 0} {
  set net [lindex $pending 0]
  set pending [lrange $pending 1 end]
  if {[dict exists $visited [$net getName]]} {
    continue
  }
  dict set visited [$net getName] 1
  if {[$net getSigType] ne "CLOCK"} {
    continue
  }
  set loads {}
  set diodes 0
  set above 1
  foreach iterm [$net getITerms] {
    set inst [$iterm getInst]
    if {[$iterm isOutputSignal]} {
      continue
    }
    if {[is_diode $inst]} {
      incr diodes
      continue
    }
    if {![is_tree_cell $inst]} {
      set above 0
    }
    lappend loads $inst
  }
  if {!$above || [llength $loads] == 0} {
    continue
  }
  lappend tree_nets [list $net $diodes]
  foreach inst $loads {
    foreach iterm [$inst getITerms] {
      if {[$iterm isOutputSignal] && [$iterm getNet] ne "NULL"} {
        lappend pending [$iterm getNet]
      }
    }
  }
}
if {[llength $tree_nets] == 0} {
  fail "no clk_dsp tree net above the leaves in $database"
}

# length per layer, in database units
proc wire_lengths {net} {
  set wire [$net getWire]
  if {$wire eq "NULL"} {
    return ""
  }
  set lengths {}
  set paths [odb::new_dbWirePathItr]
  set path [odb::new_dbWirePath]
  set path_shape [odb::new_dbWirePathShape]
  $paths begin $wire
  while {[$paths getNextPath $path]} {
    while {[$paths getNextShape $path_shape]} {
      set shape [$path_shape cget -shape]
      if {[$shape isVia]} {
        continue
      }
      set dx [$shape getDX]
      set dy [$shape getDY]
      dict incr lengths [[$shape getTechLayer] getName] [expr {max($dx, $dy) - min($dx, $dy)}]
    }
  }
  odb::delete_dbWirePathShape $path_shape
  odb::delete_dbWirePath $path
  odb::delete_dbWirePathItr $paths
  return $lengths
}

proc guide_lengths {net} {
  set guides [$net getGuides]
  if {[llength $guides] == 0} {
    return ""
  }
  set lengths {}
  foreach guide $guides {
    set box [$guide getBox]
    set dx [$box dx]
    set dy [$box dy]
    dict incr lengths [[$guide getLayer] getName] [expr {max($dx, $dy) - min($dx, $dy)}]
  }
  return $lengths
}

set lines [list [format "%-36s %6s %12s %12s" net diodes met1+met2 met3+met4]]
set total_low 0.0
set total_high 0.0
set total_diodes 0
set with_diodes 0
set low_with_diodes 0.0
set low_nets 0
foreach entry [lsort -index 0 -command {apply {{a b} {string compare [$a getName] [$b getName]}}} $tree_nets] {
  lassign $entry net diodes
  if {$source eq "wires"} {
    set lengths [wire_lengths $net]
  } else {
    set lengths [guide_lengths $net]
  }
  if {$lengths eq ""} {
    fail "net [$net getName] has no $source to read in $database"
  }
  set low 0.0
  set high 0.0
  dict for {layer length} $lengths {
    set um [expr {double($length) / $micron}]
    if {$layer in {met1 met2}} {
      set low [expr {$low + $um}]
    } elseif {$layer in {met3 met4}} {
      set high [expr {$high + $um}]
    }
  }
  lappend lines [format "%-36s %6d %12.1f %12.1f" [$net getName] $diodes $low $high]
  set total_low [expr {$total_low + $low}]
  set total_high [expr {$total_high + $high}]
  incr total_diodes $diodes
  if {$low > 0} {
    incr low_nets
  }
  if {$diodes > 0} {
    incr with_diodes
    set low_with_diodes [expr {$low_with_diodes + $low}]
  }
}
lappend lines [format "%-36s %6d %12.1f %12.1f" total $total_diodes $total_low $total_high]
lappend lines "clock_net_layers: $database ($source), [llength $tree_nets] nets above the leaves,\
 $low_nets with met1/met2, $with_diodes with diodes holding [format %.1f $low_with_diodes] um of met1/met2"
puts [join $lines \n]
if {[info exists ::env(CLOCK_LAYERS_OUT)] && $::env(CLOCK_LAYERS_OUT) ne ""} {
  set file [open $::env(CLOCK_LAYERS_OUT) w]
  puts $file [join $lines \n]
  close $file
}
