# The GDS writer puts a port's shape on the pin datatype only, which is no mask layer, and the router ends
# each port wire inside the shape. A wire of the port's own layer over every pin shape, in the net's own
# routing, makes the whole shape metal in the final database, in the DEF and so in the GDS.
set block [ord::get_db_block]
set encoder [odb::new_dbWireEncoder]
set count 0
set skipped 0

# segments already in a net's routing, as layer and box
proc wire_segments {wire} {
  set segments {}
  set paths [odb::new_dbWirePathItr]
  set path [odb::new_dbWirePath]
  set path_shape [odb::new_dbWirePathShape]
  $paths begin $wire
  while {[$paths getNextPath $path]} {
    while {[$paths getNextShape $path_shape]} {
      set shape [$path_shape cget -shape]
      if {![$shape isVia]} {
        lappend segments [list [[$shape getTechLayer] getName] [$shape xMin] [$shape yMin] [$shape xMax] [$shape yMax]]
      }
    }
  }
  odb::delete_dbWirePathItr $paths
  return $segments
}

foreach bterm [$block getBTerms] {
  set net [$bterm getNet]
  if {[$net isSpecial]} {
    continue
  }
  # A database that has been through this already (an ECO's input) keeps its segments, and a second
  # copy over the same shape is not drawn.
  set wire [$net getWire]
  set segments {}
  if {$wire ne "NULL"} {
    set segments [wire_segments $wire]
  }
  set boxes {}
  foreach bpin [$bterm getBPins] {
    foreach box [$bpin getBoxes] {
      set key [list [[$box getTechLayer] getName] [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
      if {$key in $segments} {
        incr skipped
      } else {
        lappend boxes $box
      }
    }
  }
  if {[llength $boxes] == 0} {
    continue
  }
  if {$wire eq "NULL"} {
    set wire [odb::dbWire_create $net]
    $encoder begin $wire
  } else {
    $encoder append $wire
  }
  foreach box $boxes {
    set layer [$box getTechLayer]
    set x1 [$box xMin]
    set y1 [$box yMin]
    set x2 [$box xMax]
    set y2 [$box yMax]
    set half [expr {[$layer getWidth] / 2}]

    # A segment of the layer's default width, whose ends extend by half a width, covers the shape exactly.
    # The extractor's wire ordering asserts on a net whose routing is a lone patch (unread inputs).
    $encoder newPath $layer ROUTED
    if {[$box getDX] == 2 * $half && [$box getDY] > 2 * $half} {
      $encoder addPoint [expr {$x1 + $half}] [expr {$y1 + $half}]
      $encoder addPoint [expr {$x1 + $half}] [expr {$y2 - $half}]
    } elseif {[$box getDY] == 2 * $half && [$box getDX] > 2 * $half} {
      $encoder addPoint [expr {$x1 + $half}] [expr {$y1 + $half}]
      $encoder addPoint [expr {$x2 - $half}] [expr {$y1 + $half}]
    } else {
      utl::error FLW 91 "pin metal: [$bterm getName] has a [$layer getName] shape of\
        [$box getDX] by [$box getDY], which no default-width segment covers"
    }
    incr count
  }
  $encoder end
}

odb::delete_dbWireEncoder $encoder
puts "pin metal: $count port shapes covered by wire segments, $skipped already covered"
