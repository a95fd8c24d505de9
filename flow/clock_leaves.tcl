# cells by level: inverters where the load is a long wire, buffers where it is light, with an even
# number of inverters on every path
set ::leaf_masters {}
foreach {level cell} {drive clkbuf_16 1 clkinv_16 2 clkinv_16 3 clkbuf_16} {
  dict set ::leaf_masters $level [[ord::get_db] findMaster sky130_fd_sc_hd__$cell]
}
set ::leaf_size 30
set ::leaf_span [expr {200 * [[ord::get_db_block] getDbUnitsPerMicron]}]
set ::leaf_micron [[ord::get_db_block] getDbUnitsPerMicron]
set ::leaf_step 0.25

# second-level nodes as they are built; the balance pads only these, since the scan_en tree's
# buffers carry names of the same pattern
set ::leaf_second {}
set ::leaf_nodes {}
set ::leaf_leaves {}

# macros with a margin for their halo, which no tree buffer may enter
set ::leaf_keepouts {}
foreach inst [[ord::get_db_block] getInsts] {
  if {[[$inst getMaster] isBlock]} {
    set box [$inst getBBox]
    set margin [expr {15 * $::leaf_micron}]
    lappend ::leaf_keepouts [list [expr {[$box xMin] - $margin}] [expr {[$box yMin] - $margin}] \
      [expr {[$box xMax] + $margin}] [expr {[$box yMax] + $margin}]]
  }
}

proc leaf_centre {items} {
  set x 0
  set y 0
  foreach item $items {
    set x [expr {$x + [lindex $item 0]}]
    set y [expr {$y + [lindex $item 1]}]
  }
  set x [expr {$x / [llength $items]}]
  set y [expr {$y / [llength $items]}]
  foreach box $::leaf_keepouts {
    lassign $box left bottom right top
    if {$x > $left && $x < $right && $y > $bottom && $y < $top} {
      set moves [list [list [expr {$x - $left}] $left $y] [list [expr {$right - $x}] $right $y] \
        [list [expr {$y - $bottom}] $x $bottom] [list [expr {$top - $y}] $x $top]]
      lassign [lindex [lsort -integer -index 0 $moves] 0] distance x y
    }
  }
  list $x $y
}

# halves at the median of the longer side of the bounding box
proc leaf_split {items} {
  set xs [lsort -integer [lmap item $items { lindex $item 0 }]]
  set ys [lsort -integer [lmap item $items { lindex $item 1 }]]
  set axis [expr {[lindex $xs end] - [lindex $xs 0] >= [lindex $ys end] - [lindex $ys 0] ? 0 : 1}]
  set items [lsort -integer -index $axis $items]
  set half [expr {[llength $items] / 2}]
  list [lrange $items 0 $half-1] [lrange $items $half end]
}

proc leaf_buffer {name x y net level} {
  set block [ord::get_db_block]
  set buffer [odb::dbInst_create $block [dict get $::leaf_masters $level] $name]
  set row [lindex [$block getRows] 0]
  set site [[$row getSite] getWidth]
  set height [[$row getSite] getHeight]
  set core [$block getCoreArea]
  set x [expr {max([$core xMin], min($x, [$core xMax] - 20 * $site))}]
  set y [expr {max([$core yMin], min($y, [$core yMax] - $height))}]
  set row [expr {($y - [$core yMin]) / $height}]
  $buffer setLocation [expr {[$core xMin] + (($x - [$core xMin]) / $site) * $site}] [expr {[$core yMin] + $row * $height}]
  $buffer setOrient [expr {$row % 2 ? "MX" : "R0"}]
  $buffer setPlacementStatus PLACED
  if {$net ne ""} {
    [$buffer findITerm A] connect $net
  }
  set net [odb::dbNet_create $block "${name}_clk"]
  $net setSigType CLOCK
  [clock_output $buffer] connect $net
  return $buffer
}

# leaves of at most leaf_size sinks within leaf_span
proc leaf_clusters {items} {
  set xs [lsort -integer [lmap item $items { lindex $item 0 }]]
  set ys [lsort -integer [lmap item $items { lindex $item 1 }]]
  set span [expr {[lindex $xs end] - [lindex $xs 0] + [lindex $ys end] - [lindex $ys 0]}]
  if {[llength $items] > $::leaf_size || ([llength $items] > 1 && $span > $::leaf_span)} {
    return [concat {*}[lmap half [leaf_split $items] { leaf_clusters $half }]]
  }
  return [list $items]
}

# The first level is driven from a clkbuf_16 of its own beside the gate, so that each long wire
# out of the tap has one driver and one load.
proc leaf_build {items depth net} {
  if {[dict exists $::leaf_levels $depth]} {
    set level [dict get $::leaf_levels $depth]
    dict incr ::leaf_count $level
    set index [dict get $::leaf_count $level]
    if {$level == 1} {
      lassign $::leaf_source x y
      set step [expr {8 * $index * $::leaf_micron}]
      set buffer [leaf_buffer "${::leaf_tree}_drive_$index" [expr {$x + $step}] [expr {$y + 3 * $::leaf_micron}] $net drive]
      set net [[clock_output $buffer] getNet]
    }
    lassign [leaf_centre $items] x y
    set node [leaf_buffer "${::leaf_tree}_buf_${level}_$index" $x $y $net $level]
    lappend ::leaf_nodes [$node getName]
    if {$level == 2} {
      lappend ::leaf_second [$node getName]
    }
    set net [[clock_output $node] getNet]
  }
  if {$depth == $::leaf_depth} {
    foreach item $items {
      [lindex $item 2] connect $net
    }
    return
  }
  foreach half [leaf_split $items] {
    leaf_build $half [expr {$depth + 1}] $net
  }
}

# Sinks of a gated net, or of the root net, are clustered into leaves first, a clkbuf_16 at the
# centre of each. The leaf buffers then go into a balanced tree of bisections. The second level
# lies on the depth that leaves about eight leaves to each node and the first level two
# bisections above it, so that every region has a driver and three levels below its gate.
proc leaf_tree {net} {
  set items {}
  foreach iterm [$net getITerms] {
    if {[$iterm isInputSignal]} {
      set box [$iterm getBBox]
      lappend items [list [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}] $iterm]
    } else {
      lassign [[$iterm getInst] getLocation] x y
      set ::leaf_source [list $x $y]
    }
  }
  foreach item $items {
    [lindex $item 2] disconnect
  }
  set ::leaf_tree [$net getName]
  # Each SRAM clock pin gets a leaf of its own beside the macro. A leaf shared with flops ran up to
  # 950 um of met3 into pins of 0.06 um2 gate area, and the antenna repair hung 64 diodes on it.
  set flops {}
  set clusters {}
  foreach item $items {
    if {[[[[lindex $item 2] getInst] getMaster] isBlock]} {
      lappend clusters [list $item]
    } else {
      lappend flops $item
    }
  }
  lappend clusters {*}[leaf_clusters $flops]
  set leaves {}
  foreach cluster $clusters {
    lassign [leaf_centre $cluster] x y
    set buffer [leaf_buffer "${::leaf_tree}_buf_3_[expr {[llength $leaves] + 1}]" $x $y "" 3]
    lappend ::leaf_leaves [$buffer getName]
    foreach item $cluster {
      [lindex $item 2] connect [[clock_output $buffer] getNet]
    }
    lassign [$buffer getLocation] x y
    lappend leaves [list $x $y [$buffer findITerm A]]
  }
  set ::leaf_depth [expr {max(3, int(ceil(log([llength $leaves] / 8.0) / log(2))))}]
  set ::leaf_levels [dict create [expr {max(2, $::leaf_depth - 2)}] 1 $::leaf_depth 2]
  set ::leaf_count {}
  leaf_build $leaves 0 $net
  puts "clock leaves: $::leaf_tree, [llength $items] sinks, [llength $leaves] leaves, $::leaf_depth bisections above them"
}

# Second-level nodes whose latest sink is early against the latest of all get a clkbuf_4 ahead of
# them, one per pass, until every node lies within leaf_step of the latest. Placement estimates
# with propagated clocks give the arrivals; the clocks go back to ideal for the tree builder. A pad
# that makes its node later than the latest sink before the pass is taken out again, so that the
# balance does not raise the insertion delay: in run 12 each pass raised the latest sink, from
# 3.375 to 3.591 ns in seven passes, and the extracted tree missed the 3.5 ns target.
proc leaf_node_latest {inst} {
  set node_latest 0.0
  foreach leaf [[[clock_output $inst] getNet] getITerms] {
    if {![$leaf isInputSignal]} {
      continue
    }
    foreach sink [[[clock_output [$leaf getInst]] getNet] getITerms] {
      if {[$sink isInputSignal]} {
        set node_latest [expr {max($node_latest, [get_property [sta::find_pin [$sink getName]] arrival_max_rise])}]
      }
    }
  }
  return $node_latest
}

proc leaf_balance {} {
  set block [ord::get_db_block]
  set pad_master [[ord::get_db] findMaster sky130_fd_sc_hd__clkbuf_4]
  set_propagated_clock [all_clocks]
  set pads 0
  set tolerance 0.02
  for {set pass 1} {$pass <= 8} {incr pass} {
    estimate_parasitics -placement
    set nodes {}
    set latest 0.0
    set latest_name ""
    foreach name $::leaf_second {
      set inst [$block findInst $name]
      set node_latest [leaf_node_latest $inst]
      lappend nodes [list $inst $node_latest]
      if {$node_latest > $latest} {
        set latest $node_latest
        set latest_name $name
      }
    }
    set added {}
    foreach node $nodes {
      lassign $node inst node_latest
      if {$latest - $node_latest <= $::leaf_step} {
        continue
      }
      set input [$inst findITerm A]
      set net [$input getNet]
      set pad [odb::dbInst_create $block $pad_master "[$inst getName]_pad_$pass"]
      lassign [$inst getLocation] x y
      $pad setLocation $x $y
      $pad setOrient [$inst getOrient]
      $pad setPlacementStatus PLACED
      $input disconnect
      [$pad findITerm A] connect $net
      set net [odb::dbNet_create $block "[$inst getName]_pad_${pass}_clk"]
      $net setSigType CLOCK
      [clock_output $pad] connect $net
      $input connect $net
      lappend added [list $inst $pad]
    }
    # pads that overshoot come out again
    estimate_parasitics -placement
    set removed 0
    foreach entry $added {
      lassign $entry inst pad
      if {[leaf_node_latest $inst] > $latest + $tolerance} {
        set input [$inst findITerm A]
        set pad_net [$input getNet]
        set net [[$pad findITerm A] getNet]
        $input disconnect
        [$pad findITerm A] disconnect
        odb::dbInst_destroy $pad
        odb::dbNet_destroy $pad_net
        $input connect $net
        incr removed
      }
    }
    set kept [expr {[llength $added] - $removed}]
    incr pads $kept
    puts "clock leaves: balance pass $pass, latest sink [format %.3f $latest] ns at $latest_name,\
      [llength $nodes] nodes, [llength $added] padded, $removed taken out again"
    if {$kept == 0} {
      break
    }
  }
  estimate_parasitics -placement
  set latest 0.0
  foreach name $::leaf_second {
    set latest [expr {max($latest, [leaf_node_latest [$block findInst $name]])}]
  }
  puts "clock leaves: balanced, $pads pads, latest sink [format %.3f $latest] ns"
  unset_propagated_clock [all_clocks]
}

# Leaf buffers whose sinks stay below leaf_slew_limit with a clkbuf_8 take one, since a clkbuf_16
# spends about twice the internal power on every edge. The limit is the 150 ps clock slew target at
# the typical corner less 20% for the routed wires, times 1.5 for the slow corner of these estimates
# (0.204 against 0.137 ns on run 11's fullest leaf).
set ::leaf_slew_limit 0.18
proc leaf_size_down {} {
  set_propagated_clock [all_clocks]
  estimate_parasitics -placement
  set sized 0
  foreach name $::leaf_leaves {
    set net [get_nets -of_objects [get_pins $name/X]]
    replace_cell $name sky130_fd_sc_hd__clkbuf_8
    set worst 0.0
    foreach pin [get_pins -of_objects $net -filter "direction == input"] {
      set worst [expr {max($worst, [get_property $pin slew_max])}]
    }
    if {$worst <= $::leaf_slew_limit} {
      incr sized
    } else {
      replace_cell $name [[dict get $::leaf_masters 3] getName]
    }
  }
  unset_propagated_clock [all_clocks]
  puts "clock leaves: $sized of [llength $::leaf_leaves] leaf buffers sized down to clkbuf_8"
}
