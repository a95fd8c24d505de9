set block [ord::get_db_block]
set micron [$block getDbUnitsPerMicron]
set ::enable_master [[ord::get_db] findMaster sky130_fd_sc_hd__buf_8]
set ::enable_root_master [[ord::get_db] findMaster sky130_fd_sc_hd__buf_16]

# levels from the SCE pins up: at most this many loads within this half perimeter (um)
set ::enable_levels {{32 200} {6 500} {6 1000} {4 2000} {3 5000}}

# macros with a margin for their halo
set ::enable_keepouts {}
foreach inst [$block getInsts] {
  if {[[$inst getMaster] isBlock]} {
    set box [$inst getBBox]
    set margin [expr {15 * $micron}]
    lappend ::enable_keepouts [list [expr {[$box xMin] - $margin}] [expr {[$box yMin] - $margin}] \
      [expr {[$box xMax] + $margin}] [expr {[$box yMax] + $margin}]]
  }
}

proc enable_centre {items} {
  set x 0
  set y 0
  foreach item $items {
    set x [expr {$x + [lindex $item 0]}]
    set y [expr {$y + [lindex $item 1]}]
  }
  set x [expr {$x / [llength $items]}]
  set y [expr {$y / [llength $items]}]
  foreach box $::enable_keepouts {
    lassign $box left bottom right top
    if {$x > $left && $x < $right && $y > $bottom && $y < $top} {
      set moves [list [list [expr {$x - $left}] $left $y] [list [expr {$right - $x}] $right $y] \
        [list [expr {$y - $bottom}] $x $bottom] [list [expr {$top - $y}] $x $top]]
      lassign [lindex [lsort -integer -index 0 $moves] 0] distance x y
    }
  }
  list $x $y
}

# halves at the median of the longer side, until each cluster is small and close enough
proc enable_clusters {items size span} {
  set xs [lsort -integer [lmap item $items { lindex $item 0 }]]
  set ys [lsort -integer [lmap item $items { lindex $item 1 }]]
  set width [expr {[lindex $xs end] - [lindex $xs 0]}]
  set height [expr {[lindex $ys end] - [lindex $ys 0]}]
  if {[llength $items] <= $size && ([llength $items] == 1 || $width + $height <= $span)} {
    return [list $items]
  }
  set items [lsort -integer -index [expr {$width >= $height ? 0 : 1}] $items]
  set half [expr {[llength $items] / 2}]
  concat [enable_clusters [lrange $items 0 $half-1] $size $span] \
    [enable_clusters [lrange $items $half end] $size $span]
}

# on a row and a site inside the core, turned as the row is
proc enable_buffer {master name x y} {
  set block [ord::get_db_block]
  set row [lindex [$block getRows] 0]
  set site [[$row getSite] getWidth]
  set height [[$row getSite] getHeight]
  set core [$block getCoreArea]
  set x [expr {max([$core xMin], min($x, [$core xMax] - 40 * $site))}]
  set y [expr {max([$core yMin], min($y, [$core yMax] - $height))}]
  set row [expr {($y - [$core yMin]) / $height}]
  set buffer [odb::dbInst_create $block $master $name]
  $buffer setLocation [expr {[$core xMin] + (($x - [$core xMin]) / $site) * $site}] [expr {[$core yMin] + $row * $height}]
  $buffer setOrient [expr {$row % 2 ? "MX" : "R0"}]
  $buffer setPlacementStatus PLACED
  [$buffer findITerm X] connect [odb::dbNet_create $block "${name}_X"]
  return $buffer
}

set port [$block findBTerm scan_en]
set root_net [$port getNet]

# A tree from an earlier placement goes first, its sinks back on the port's net. Scan stitching
# builds one on the first placement and holds it dont_touch through the timing-driven rounds.
set old {}
foreach inst [$block getInsts] {
  if {[regexp {^scan_en_(buf_[0-9]+_[0-9]+|rep_[0-9]+|root)$} [$inst getName]]} {
    lappend old $inst
    $inst setDoNotTouch 0
    [[$inst findITerm X] getNet] setDoNotTouch 0
  }
}
$root_net setDoNotTouch 0
foreach inst $old {
  foreach iterm [[[$inst findITerm X] getNet] getITerms] {
    if {[$iterm isInputSignal] && ![string match scan_en_* [[$iterm getInst] getName]]} {
      $iterm disconnect
      $iterm connect $root_net
    }
  }
}
foreach inst $old {
  set net [[$inst findITerm X] getNet]
  odb::dbInst_destroy $inst
  odb::dbNet_destroy $net
}

# sce pins; the regional clock gates move to the trunk tap at clock tree synthesis, so they go on
# the root, while local gates stay beside their registers and join the tree like them
set items {}
set gates {}
foreach iterm [$root_net getITerms] {
  if {![$iterm isInputSignal]} {
    continue
  }
  if {[string match u_clock_regions*sdlclkp* "[[$iterm getInst] getName][[[$iterm getInst] getMaster] getName]"]} {
    lappend gates $iterm
    continue
  }
  set box [$iterm getBBox]
  lappend items [list [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}] $iterm]
}
foreach item $items {
  [lindex $item 2] disconnect
}
set pins [llength $items]

# A wire longer than enable_reach gets repeaters at even steps along the line to its load. With
# the placement estimate on met1, 2 mm from the port to the root alone gave a 1.6 ns slew.
set ::enable_reach [expr {500 * $micron}]
set ::enable_repeaters 0
proc enable_connect {net x y item} {
  lassign $item to_x to_y iterm
  set steps [expr {(abs($to_x - $x) + abs($to_y - $y)) / $::enable_reach}]
  for {set step 1} {$step <= $steps} {incr step} {
    set fraction [expr {double($step) / ($steps + 1)}]
    set point [list [expr {int($x + $fraction * ($to_x - $x))}] [expr {int($y + $fraction * ($to_y - $y))}]]
    lassign [enable_centre [list $point]] step_x step_y
    set repeater [enable_buffer $::enable_master "scan_en_rep_[incr ::enable_repeaters]" $step_x $step_y]
    [$repeater findITerm A] connect $net
    set net [[$repeater findITerm X] getNet]
  }
  $iterm connect $net
}

# levels of clusters, a buffer at the centre of each
set level 0
set counts {}
foreach limits $::enable_levels {
  lassign $limits size span
  incr level
  set index 0
  set next {}
  foreach cluster [enable_clusters $items $size [expr {$span * $micron}]] {
    lassign [enable_centre $cluster] x y
    set buffer [enable_buffer $::enable_master "scan_en_buf_${level}_[incr index]" $x $y]
    set net [[$buffer findITerm X] getNet]
    lassign [$buffer getLocation] x y
    foreach item $cluster {
      enable_connect $net $x $y $item
    }
    lappend next [list $x $y [$buffer findITerm A]]
  }
  lappend counts $index
  set items $next
}

# The root goes to the centre of the top level, so that the long wire from the south edge has a
# single load. The clock gates join it there, near the trunk tap that they move to.
lassign [enable_centre $items] x y
set root [enable_buffer $::enable_root_master scan_en_root $x $y]
lassign [$root getLocation] x y
foreach item $items {
  enable_connect [[$root findITerm X] getNet] $x $y $item
}
set box [$port getBBox]
enable_connect $root_net [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}] \
  [list $x $y [$root findITerm A]]
foreach gate $gates {
  $gate disconnect
  $gate connect [[$root findITerm X] getNet]
}
puts "scan enable tree: $pins sce pins, [join $counts {, }] buffers by level from the pins, root with [llength $items] buffers and [llength $gates] clock gates, $::enable_repeaters repeaters"

global_connect
