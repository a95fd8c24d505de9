# Router markers left by the detailed-route stage, repaired in a session of its own
# (route_marker_stage.tcl) with the SRAM pin obstructions in place.
#
# The router stops after its iteration limit (DETAILED_ROUTE_END_ITERATION) whether or not markers are
# left, and the flow's antenna round routes again with the same limit. In run 15 (commit 4da1d79) the
# first route ended with 3 markers and the antenna round with the same 3 (met3 and met4 spacing at the
# pins of u_fft/F1 and u_filterbank/C1), which the sign-off's routing and DRC checks then failed.
#
# The first markers are those of the router's checker on the database as read
# ($::route_markers_read); each round's are those of its own route (5_route_drc.rpt).
# Two kinds of marker are told apart:
# - A marker between two objects: the nets that it names lose their wires and the router runs again
#   from their guides, with the stage's own arguments, at most ROUTE_MARKER_ROUNDS times; from the
#   second round the nets whose guides cover a marker lose their wires too. On run 15's routed
#   database the first round cleared the two markers at u_fft/F1. Rounds run only while such a
#   marker is left.
# - A Metal Spacing marker that names one net and nothing else: a notch in that net's own metal. The
#   router draws it again from the same access point: u_filterbank/C1/macro_dout0[0] leaves the via3
#   on its pin's centre line, which lies off the met3 tracks, with a 0.52 um met3 jog to the next
#   track, and the via's met3 pad and the wire above it leave a gap of 0.21 um (spacing 0.30). It
#   came back after three rounds with that net alone, after two with its neighbours too, after two
#   with an obstruction on the gap, and after one route of 30 iterations. Its net is therefore not
#   routed again for it: each notch left after the rounds (or in the database, where no round runs)
#   is filled with a patch of the net's own metal on the marker's box (a rectangle of the net's wire,
#   as the router's own patches), which joins the two shapes. Nothing else moves, and the
#   connectivity is unchanged. No patch is drawn where the router left no notch. Routing a notch's
#   net again in this session also routes the trunk nets again whole (route_session), which beside
#   the other nets' wires can leave spacing markers that were not there: in run 29 the database's
#   eight notches (six on clk_dsp_trunk_1's met3 at the tap, two on met2) became 14 markers between
#   the trunk and its neighbours, and stayed 14 after a round with 162 nets.
# A report that cannot be read stops the flow. Markers other than notches still left after the last
# round are printed and left to the sign-off's routing and DRC checks, which also judge the patches:
# the flow does not check them again. ::route_marker_changed and ::route_marker_routed tell the
# caller whether the database changed and whether the router ran.
set block [ord::get_db_block]
set marker_report $::env(REPORTS_DIR)/5_route_drc.rpt

# the markers of a report as {type layer nets box others}: the nets it names, its box in database
# units and the count of its other sources (instances, obstructions); a line not understood stops
# the flow
proc route_markers {file} {
  if {![file exists $file]} {
    utl::error FLW 7420 "route marker repair: no router report $file"
  }
  set handle [open $file]
  set lines [split [read $handle] \n]
  close $handle
  set markers {}
  set type ""
  set nets {}
  foreach line $lines {
    if {[regexp {^violation type: (.*)$} $line -> next]} {
      if {$type ne ""} {
        utl::error FLW 7421 "route marker repair: a marker of $file has no bbox line"
      }
      set type $next
      set nets {}
      set others 0
    } elseif {[regexp {^\s*srcs: (.*)$} $line -> sources]} {
      foreach source [regexp -all -inline {\S+} $sources] {
        if {[regexp {^net:(.*)$} $source -> net]} {
          lappend nets $net
        } else {
          incr others
        }
      }
    } elseif {[regexp {^\s*bbox = \(([-0-9.]+), ([-0-9.]+)\) - \(([-0-9.]+), ([-0-9.]+)\) on Layer (\S+)$} $line -> \
        x1 y1 x2 y2 layer]} {
      if {$type eq ""} {
        utl::error FLW 7422 "route marker repair: a bbox line of $file has no marker"
      }
      set box [lmap value [list $x1 $y1 $x2 $y2] { expr {round($value * [[ord::get_db_block] getDbUnitsPerMicron])} }]
      lappend markers [list $type $layer $nets $box $others]
      set type ""
    } elseif {[string trim $line] ne ""} {
      utl::error FLW 7423 "route marker repair: line not understood in $file: $line"
    }
  }
  if {$type ne ""} {
    utl::error FLW 7421 "route marker repair: a marker of $file has no bbox line"
  }
  return $markers
}

proc notch {marker} {
  lassign $marker type layer nets box others
  expr {$type eq "Metal Spacing" && [llength $nets] == 1 && $others == 0}
}

proc marker_net {name} {
  # the report escapes the brackets of a bus bit as the database's name does; try it without too
  set net [[ord::get_db_block] findNet $name]
  if {$net eq "NULL"} {
    set net [[ord::get_db_block] findNet [string map {\\ {}} $name]]
  }
  if {$net eq "NULL"} {
    utl::error FLW 7425 "route marker repair: no net $name"
  }
  return $net
}

# The checker also marks li1 shapes inside the cells' pins (96 Metal Spacing and NS Metal markers on
# run 16's database, which the sign-off's DRC passed). The router draws nothing below
# MIN_ROUTING_LAYER, so those markers are counted and left to the sign-off's DRC.
set marker_lines {}
set lowest [[[ord::get_db_tech] findLayer $::env(MIN_ROUTING_LAYER)] getRoutingLevel]
set markers {}
set below 0
foreach marker [route_markers $::route_markers_read] {
  set tech_layer [[ord::get_db_tech] findLayer [lindex $marker 1]]
  if {$tech_layer eq "NULL"} {
    utl::error FLW 7427 "route marker repair: no layer [lindex $marker 1] in the technology"
  }
  if {[$tech_layer getRoutingLevel] < $lowest} {
    incr below
  } else {
    lappend markers $marker
  }
}
lappend marker_lines "route marker repair: [llength $markers] markers in the stage's database (router's checker),\
  and $below below $::env(MIN_ROUTING_LAYER) in cell pin shapes, left to the sign-off's DRC"
puts [lindex $marker_lines end]
# rounds run while a marker other than a notch is left, on the nets of those markers
for {set round 1} {$round <= $::env(ROUTE_MARKER_ROUNDS)} {incr round} {
  set others {}
  foreach marker $markers {
    if {![notch $marker]} {
      lappend others $marker
    }
  }
  if {![llength $others]} {
    break
  }
  set names {}
  foreach marker $others {
    lassign $marker type layer nets
    lappend names {*}$nets
  }
  # from the second round on, the nets whose global-route guides cover a marker lose their wires too,
  # so that the router can move its neighbours
  if {$round > 1} {
    foreach net [$block getNets] {
      foreach guide [$net getGuides] {
        set guide_box [$guide getBox]
        foreach marker $others {
          lassign [lindex $marker 3] x1 y1 x2 y2
          if {[$guide_box xMax] >= $x1 && [$guide_box xMin] <= $x2 && [$guide_box yMax] >= $y1 && [$guide_box yMin] <= $y2} {
            lappend names [$net getName]
          }
        }
      }
    }
  }
  set names [lsort -unique $names]
  if {![llength $names]} {
    utl::error FLW 7424 "route marker repair: the markers name no net"
  }
  foreach name $names {
    set net [marker_net $name]
    if {[$net getWire] ne "NULL"} {
      odb::dbWire_destroy [$net getWire]
    }
  }
  lappend marker_lines "route marker repair: round $round, the wires of [llength $names] nets removed: [join $names {, }]"
  puts [lindex $marker_lines end]
  set ::route_marker_changed 1
  set ::route_marker_routed 1
  route_session
  set markers [route_markers $marker_report]
  lappend marker_lines "route marker repair: round $round, [llength $markers] markers"
  puts [lindex $marker_lines end]
}

# patches on the notches, each marker once
set patched {}
foreach marker [lsort -unique $markers] {
  if {![notch $marker]} {
    continue
  }
  lassign $marker type layer nets box
  lassign $box x1 y1 x2 y2
  set net [marker_net [lindex $nets 0]]
  set tech_layer [[ord::get_db_tech] findLayer $layer]
  if {$tech_layer eq "NULL" || [$tech_layer getType] ne "ROUTING" || [$net getWire] eq "NULL"} {
    utl::error FLW 7426 "route marker repair: no routing layer $layer or no wire of [$net getName] for a patch"
  }
  set x [expr {($x1 + $x2) / 2}]
  set y [expr {($y1 + $y2) / 2}]
  set encoder [odb::dbWireEncoder]
  $encoder append [$net getWire]
  $encoder newPath $tech_layer ROUTED
  $encoder addPoint $x $y
  $encoder addRect [expr {$x1 - $x}] [expr {$y1 - $y}] [expr {$x2 - $x}] [expr {$y2 - $y}]
  $encoder end
  set ::route_marker_changed 1
  lappend patched $box
  lappend marker_lines "route marker repair: a $layer patch of [$net getName] on the notch at\
    [format {(%.3f, %.3f) - (%.3f, %.3f) um} {*}[lmap v $box { expr {double($v) / [$block getDbUnitsPerMicron]} }]]"
  puts [lindex $marker_lines end]
}

set left [expr {[llength [lsort -unique $markers]] - [llength $patched]}]
if {$left} {
  lappend marker_lines "route marker repair: $left markers other than notches left after the last round, for the sign-off"
  puts [lindex $marker_lines end]
}
lappend marker_lines "route marker repair: [llength $patched] notches patched; the sign-off's routing and DRC checks judge the result"
if {!$::route_marker_changed} {
  lappend marker_lines "route marker repair: nothing routed or patched, the stage's database is kept"
}
puts [lindex $marker_lines end]
set handle [open $::env(REPORTS_DIR)/route_marker_repair.txt w]
puts $handle [join $marker_lines \n]
close $handle
