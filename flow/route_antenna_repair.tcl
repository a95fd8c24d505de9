# Antenna violations left by the detailed-route stage, one round in each session of the route marker
# stage (route_marker_stage.tcl, run by the Makefile up to ROUTE_ANTENNA_ROUNDS times).
#
# The stage's antenna rounds put their diodes beside the net's driver, which protects a macro input
# only if the input's met3 reaches them through lower metal. In run 18 (commit cb17abc) the router
# changed track on the wire of u_filterbank/C1/macro/addr0[1] with a 2 um jog on met4, 123 um from
# the pin, where the global route had guided it on met3 all the way: the met3 on the pin's side of
# the jog kept no diode (side-area ratio 3,308 against 400), its 19 diodes stood 150 um away beside
# the driver, and the sign-off's antenna check failed. No row lies under the macro's edge for a
# diode beside the pin, and the net routed again, alone or with its neighbours, jogged on met4 at
# the same place. So the met4 pieces of each net over the ratio, away from its macro pins, are
# closed on met4 to within 2 um by obstructions, the net loses its wire, and so does every net
# whose met3 guide covers such a piece. The router then routes them again from their guides. A jog
# on met2 keeps the met3 joined to the diodes through lower metal.
#
# The closures are made before the router's first call in the session, because a router already
# set up in the session did not see obstructions added later (run 18's database: the jog came back
# inside the closure), and they are kept in a file for the later rounds, since a jog closed to one
# net moved to its neighbour in the next round. They are removed before the database is written.
set block [ord::get_db_block]
set met3 [[ord::get_db_tech] findLayer met3]
set met4 [[ord::get_db_tech] findLayer met4]
set round $::env(ROUTE_ANTENNA_ROUND)
set closure_file $::env(REPORTS_DIR)/route_antenna_closures.txt
set ::route_antenna_lines {}
set ::route_antenna_ripped 0
set ::route_antenna_closures {}

proc antenna_line {line} {
  lappend ::route_antenna_lines $line
  puts $line
}

# the pins over the ratio in a check_antennas report; a line not understood stops the flow
proc antenna_pins {file} {
  if {![file exists $file]} {
    utl::error FLW 7430 "route antenna repair: no antenna report $file"
  }
  set handle [open $file]
  set lines [split [read $handle] \n]
  close $handle
  set pins {}
  set pin ""
  foreach line $lines {
    if {[regexp {^Net: (\S+)$} $line -> net]} {
      set pin ""
    } elseif {[regexp {^\s+Pin:\s+(\S+) \(\S+\)$} $line -> name]} {
      set pin $name
    } elseif {[regexp {\(VIOLATED\)\s*$} $line]} {
      if {$pin eq ""} {
        utl::error FLW 7431 "route antenna repair: a violation in $file belongs to no pin"
      }
      lappend pins $pin
    } elseif {![regexp {^\s*$|^\s+(Layer|Partial area|Cumulative area|Required ratio)} $line]} {
      utl::error FLW 7432 "route antenna repair: line not understood in $file: $line"
    }
  }
  lsort -unique $pins
}

# a point within 3 um of one of the net's macro pins, whose met4 access must stay open
proc near_pin {net first second} {
  set margin [expr {3 * [[ord::get_db_block] getDbUnitsPerMicron]}]
  foreach iterm [$net getITerms] {
    if {![[[$iterm getInst] getMaster] isBlock]} {
      continue
    }
    set box [$iterm getBBox]
    foreach point [list $first $second] {
      lassign $point x y
      if {$x >= [$box xMin] - $margin && $x <= [$box xMax] + $margin &&
          $y >= [$box yMin] - $margin && $y <= [$box yMax] + $margin} {
        return 1
      }
    }
  }
  return 0
}

# the met4 pieces of a net's wire, away from its macro pins
proc met4_pieces {net met4} {
  set pieces {}
  if {[$net getWire] eq "NULL"} {
    return $pieces
  }
  set decoder [odb::dbWireDecoder]
  $decoder begin [$net getWire]
  set layer ""
  set last ""
  while {[set opcode [$decoder next]] != $::odb::dbWireDecoder_END_DECODE} {
    if {$opcode == $::odb::dbWireDecoder_PATH || $opcode == $::odb::dbWireDecoder_JUNCTION ||
        $opcode == $::odb::dbWireDecoder_SHORT} {
      set layer [$decoder getLayer]
      set last ""
    } elseif {$opcode == $::odb::dbWireDecoder_POINT || $opcode == $::odb::dbWireDecoder_POINT_EXT} {
      set point [lrange [$decoder getPoint] 0 1]
      if {$last ne "" && $layer eq $met4 && ![near_pin $net $last $point]} {
        lappend pieces [list [expr {min([lindex $last 0], [lindex $point 0])}] [expr {min([lindex $last 1], [lindex $point 1])}] \
          [expr {max([lindex $last 0], [lindex $point 0])}] [expr {max([lindex $last 1], [lindex $point 1])}]]
      }
      set last $point
    } elseif {$opcode == $::odb::dbWireDecoder_VIA || $opcode == $::odb::dbWireDecoder_TECH_VIA} {
      set via [expr {$opcode == $::odb::dbWireDecoder_VIA ? [$decoder getVia] : [$decoder getTechVia]}]
      set layer [expr {[$via getTopLayer] eq $layer ? [$via getBottomLayer] : [$via getTopLayer]}]
    }
  }
  return $pieces
}

# the closures of the earlier rounds
set closures {}
if {[file exists $closure_file]} {
  set handle [open $closure_file]
  foreach line [split [string trim [read $handle]] \n] {
    if {![regexp {^(-?\d+) (-?\d+) (-?\d+) (-?\d+)$} $line -> x1 y1 x2 y2]} {
      utl::error FLW 7435 "route antenna repair: line not understood in $closure_file: $line"
    }
    lappend closures [list $x1 $y1 $x2 $y2]
  }
  close $handle
}

set antenna_report $::env(REPORTS_DIR)/5_route_antennas_$round.log
file delete -force $antenna_report
set violations [check_antennas -report_file $antenna_report]
set pins [antenna_pins $antenna_report]
antenna_line "route antenna repair: round $round, $violations nets over the antenna ratio in the database, [llength $pins] pins"

if {[llength $pins]} {
  set nets {}
  foreach name $pins {
    set split [string last / $name]
    set inst_name [string range $name 0 [expr {$split - 1}]]
    set inst [$block findInst $inst_name]
    if {$inst eq "NULL"} {
      set inst [$block findInst [string map {\\ {}} $inst_name]]
    }
    if {$inst eq "NULL"} {
      utl::error FLW 7433 "route antenna repair: no instance for pin $name"
    }
    set iterm [$inst findITerm [string range $name [expr {$split + 1}] end]]
    if {$iterm eq "NULL" || [$iterm getNet] eq "NULL"} {
      utl::error FLW 7434 "route antenna repair: no pin or net for $name"
    }
    lappend nets [$iterm getNet]
  }
  set reach [expr {2 * [$block getDbUnitsPerMicron]}]
  set pieces {}
  foreach net [lsort -unique $nets] {
    lappend pieces {*}[met4_pieces $net $met4]
  }
  set handle [open $closure_file a]
  foreach piece $pieces {
    lassign $piece x1 y1 x2 y2
    set closure [list [expr {$x1 - $reach}] [expr {$y1 - $reach}] [expr {$x2 + $reach}] [expr {$y2 + $reach}]]
    lappend closures $closure
    puts $handle [join $closure " "]
  }
  close $handle
  foreach other [$block getNets] {
    foreach guide [$other getGuides] {
      if {[$guide getLayer] ne $met3} {
        continue
      }
      set box [$guide getBox]
      foreach piece $pieces {
        lassign $piece x1 y1 x2 y2
        if {[$box xMax] >= $x1 && [$box xMin] <= $x2 && [$box yMax] >= $y1 && [$box yMin] <= $y2} {
          lappend nets $other
        }
      }
    }
  }
  set names {}
  foreach net [lsort -unique $nets] {
    if {[$net getWire] ne "NULL"} {
      odb::dbWire_destroy [$net getWire]
    }
    lappend names [$net getName]
  }
  set names [lsort -unique $names]
  antenna_line "route antenna repair: round $round, [llength $pieces] met4 pieces of the nets over the ratio closed on met4,\
    [llength $closures] closures in all"
  antenna_line "route antenna repair: round $round, the wires of [llength $names] nets removed: [join $names {, }]"
  set ::route_antenna_ripped 1
  set ::route_marker_changed 1
}
if {$::route_antenna_ripped} {
  foreach closure $closures {
    lappend ::route_antenna_closures [odb::dbObstruction_create $block $met4 {*}$closure]
  }
}

# after the session's route: the result, and the closures taken out again
proc route_antenna_finish {} {
  set round $::env(ROUTE_ANTENNA_ROUND)
  if {$::route_antenna_ripped} {
    set report $::env(REPORTS_DIR)/5_route_antennas_${round}_routed.log
    set violations [check_antennas -report_file $report]
    set pins [antenna_pins $report]
    foreach closure $::route_antenna_closures {
      odb::dbObstruction_destroy $closure
    }
    antenna_line "route antenna repair: round $round, $violations nets over the antenna ratio after the route: [join $pins {, }]"
  } else {
    set violations 0
  }
  if {$violations == 0} {
    antenna_line "route antenna repair: clean"
  }
  set handle [open $::env(REPORTS_DIR)/route_antenna_repair_$round.txt w]
  puts $handle [join $::route_antenna_lines \n]
  close $handle
}
