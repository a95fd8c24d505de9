read_db $::env(HANDOFF_ODB)
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set die [$block getDieArea]
set lef $::env(HANDOFF_LEF)

if {![info exists ::env(HANDOFF_CHECK_ONLY)]} {
  # The abstract's obstructions span the layout's bounding box. Where the level keeps its wires under
  # a line that the node top's abstract gives, the obstructions reach that line, so that they do not
  # follow the highest wire of each build. A shape above the line still raises them.
  if {[info exists ::env(HANDOFF_ABSTRACT_TOP)] && $::env(HANDOFF_ABSTRACT_TOP) ne ""} {
    set top [expr {round($::env(HANDOFF_ABSTRACT_TOP) * $dbu)}]
    puts "handoff_lef: layout bounding box top [expr {[[$block getBBox] yMax] / double($dbu)}] um,\
      obstructions to at least $::env(HANDOFF_ABSTRACT_TOP) um"
    odb::dbObstruction_create $block [[ord::get_db_tech] findLayer met1] [$die xMin] [expr {$top - 1}] [$die xMax] $top
  }
  write_abstract_lef -bloat_occupied_layers $lef

  # cell pins on each port net, for the antenna areas that scripts/handoff_lef.py adds to the LEF
  set handle [open $::env(HANDOFF_PORT_PINS) w]
  foreach bterm [$block getBTerms] {
    set net [$bterm getNet]
    if {[$net getSigType] in {POWER GROUND}} {
      continue
    }
    puts $handle "port [$bterm getName] [$bterm getIoType]"
    foreach iterm [$net getITerms] {
      set mterm [$iterm getMTerm]
      puts $handle "pin [[$iterm getInst] getName] [[$mterm getMaster] getName] [$mterm getName] [$mterm getIoType]"
    }
  }
  close $handle
}

set failures 0
proc fail {message} {
  incr ::failures
  puts "handoff_lef: FAIL: $message"
}

# pins of the lef, with their met5 rectangles in database units from the die origin
set pins {}
set pin ""
set layer ""
set handle [open $lef]
foreach line [split [read $handle] "\n"] {
  if {[regexp {^\s*PIN\s+(\S+)\s*$} $line -> pin]} {
    dict set pins $pin {}
  } elseif {$pin ne "" && [regexp {^\s*END\s+(\S+)\s*$} $line -> name] && $name eq $pin} {
    set pin ""
  } elseif {$pin ne "" && [regexp {^\s*LAYER\s+(\S+)} $line -> layer]} {
  } elseif {$pin ne "" && $layer eq "met5" && [regexp {^\s*RECT\s+(\S+)\s+(\S+)\s+(\S+)\s+(\S+)\s*;} $line -> x0 y0 x1 y1]} {
    dict lappend pins $pin [lmap value [list $x0 $y0 $x1 $y1] {expr {round($value * $dbu)}}]
  }
}
close $handle

# every block terminal is a pin, and nothing else is
set terms [lmap bterm [$block getBTerms] {$bterm getName}]
foreach name $terms {
  if {![dict exists $pins $name]} {
    fail "port $name has no PIN in the LEF"
  }
}
foreach name [dict keys $pins] {
  if {$name ni $terms} {
    fail "LEF PIN $name is no port of the block"
  }
}

# each supply pin carries exactly the met5 straps of the grid
set x0 [$die xMin]
set y0 [$die yMin]
set supplies 0
foreach net [$block getNets] {
  if {[$net getSigType] ni {POWER GROUND}} {
    continue
  }
  incr supplies
  set straps {}
  foreach swire [$net getSWires] {
    foreach box [$swire getWires] {
      if {![$box isVia] && [[$box getTechLayer] getName] eq "met5"} {
        lappend straps [list [expr {[$box xMin] - $x0}] [expr {[$box yMin] - $y0}] \
          [expr {[$box xMax] - $x0}] [expr {[$box yMax] - $y0}]]
      }
    }
  }
  set name [$net getName]
  set lef_straps [expr {[dict exists $pins $name] ? [dict get $pins $name] : {}}]
  if {[llength $straps] == 0} {
    fail "supply $name has no met5 strap in the database"
  }
  set missing {}
  foreach box $straps {
    if {$box ni $lef_straps} {
      lappend missing $box
    }
  }
  set extra {}
  foreach box $lef_straps {
    if {$box ni $straps} {
      lappend extra $box
    }
  }
  if {[llength $missing] || [llength $extra]} {
    fail "supply $name: [llength $straps] met5 straps in the grid, [llength $lef_straps] met5 rectangles in the LEF,\
      missing [llength $missing] [lrange $missing 0 1], extra [llength $extra] [lrange $extra 0 1]"
  } else {
    puts "handoff_lef: supply $name has its [llength $straps] met5 straps as LEF pin shapes"
  }
}
if {$supplies == 0} {
  fail "the database has no supply net"
}

puts "handoff_lef: [dict size $pins] LEF pins, [llength $terms] ports, $failures failures"
if {$failures} {
  exit 1
}
