# cells by level: inverters where the load is a long wire, buffers where it is light, with an even
# number of inverters on every path
set ::leaf_masters {}
foreach {level cell} {drive clkbuf_16 gate clkbuf_8 1 clkinv_16 2 clkinv_16 3 clkbuf_16} {
  dict set ::leaf_masters $level [[ord::get_db] findMaster sky130_fd_sc_hd__$cell]
}
set ::leaf_size 30
set ::leaf_span [expr {200 * [[ord::get_db_block] getDbUnitsPerMicron]}]
set ::leaf_micron [[ord::get_db_block] getDbUnitsPerMicron]
set ::leaf_step 0.25

# tree plan of the level: four_tap for the four-tap level, unset for the three-tap level
set ::leaf_plan [expr {[info exists ::env(LEAF_TREE_PLAN)] ? $::env(LEAF_TREE_PLAN) : ""}]
if {$::leaf_plan ni {"" four_tap}} {
  utl::error FLW 7211 "clock leaves: LEAF_TREE_PLAN is '$::leaf_plan', not four_tap"
}
if {$::leaf_plan eq "four_tap"} {
  dict set ::leaf_masters pre [[ord::get_db] findMaster sky130_fd_sc_hd__clkinv_2]
  puts "clock leaves: plan four_tap, long drives as inverter pairs, first level regrouped, first and second levels towards their drivers"
}
set ::leaf_pairs {}

# second-level nodes as they are built; the balance pads only these, since the scan_en tree's
# buffers carry names of the same pattern
set ::leaf_second {}
set ::leaf_nodes {}
set ::leaf_leaves {}
set ::leaf_gates {}
set ::leaf_gate_leaves {}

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

# a tree buffer on the site and row nearest to x y, inside the core
proc leaf_move {buffer x y} {
  set block [ord::get_db_block]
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
}

proc leaf_buffer {name x y net level} {
  set block [ord::get_db_block]
  set buffer [odb::dbInst_create $block [dict get $::leaf_masters $level] $name]
  leaf_move $buffer $x $y
  if {$net ne ""} {
    [$buffer findITerm A] connect $net
  }
  set net [odb::dbNet_create $block "${name}_clk"]
  $net setSigType CLOCK
  [clock_output $buffer] connect $net
  return $buffer
}

# Four-tap plan: a drive of a long wire (a first-level drive, or a gate drive beyond gate_far) is
# a clkinv_2 beside the gate and a clkinv_16 that takes the drive's name and output. On run 21's
# placement, at the slow corner on placement estimates, the pair reached the fft region's far
# first-level nodes 0.02 ns sooner than a clkbuf_16, and its 5 fF input against 7.5 fF made the fft
# gate 0.06 ns faster with its eight drives. The pair keeps the parity of the path.
proc leaf_pair {buffer} {
  set block [ord::get_db_block]
  set name [$buffer getName]
  set input [[$buffer findITerm A] getNet]
  set output [[clock_output $buffer] getNet]
  lassign [$buffer getLocation] x y
  odb::dbInst_destroy $buffer
  set first [odb::dbInst_create $block [dict get $::leaf_masters pre] "${name}_pre"]
  set second [odb::dbInst_create $block [dict get $::leaf_masters 1] $name]
  leaf_move $first $x $y
  leaf_move $second $x $y
  [$first findITerm A] connect $input
  set net [odb::dbNet_create $block "${name}_pre_clk"]
  $net setSigType CLOCK
  [clock_output $first] connect $net
  [$second findITerm A] connect $net
  [clock_output $second] connect $output
  lappend ::leaf_pairs "${name}_pre" $name
  return $second
}

# leaves of at most leaf_size sinks within leaf_span
proc leaf_clusters {items {size ""} {span ""}} {
  if {$size eq ""} {
    set size $::leaf_size
    set span $::leaf_span
  }
  set xs [lsort -integer [lmap item $items { lindex $item 0 }]]
  set ys [lsort -integer [lmap item $items { lindex $item 1 }]]
  set width [expr {[lindex $xs end] - [lindex $xs 0] + [lindex $ys end] - [lindex $ys 0]}]
  if {[llength $items] > $size || ([llength $items] > 1 && $width > $span)} {
    return [concat {*}[lmap half [leaf_split $items] { leaf_clusters $half $size $span }]]
  }
  return [list $items]
}

# sinks of a gate's output as {x y iterm}
proc leaf_bank {gate} {
  set bank {}
  foreach sink [[[clock_output $gate] getNet] getITerms] {
    if {[$sink isInputSignal]} {
      set box [$sink getBBox]
      lappend bank [list [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}] $sink]
    }
  }
  if {![llength $bank]} {
    utl::error FLW 7210 "clock leaves: local gate [$gate getName] drives no sinks"
  }
  return $bank
}

# A local gate costs about 0.6 ns from CLK to GCLK at the slow corner, two inverter stages of the
# tree, so a gate hung on a second-level node as a leaf made its flops the latest of clk_dsp on
# release 1.3's first trials (3.749 and 3.793 ns on the estimate, against 3.43 ns in release 1.2).
# Local gates therefore take the place of the first and second levels: each hangs on a drive of
# its own at the regional gate, which still carries the uninverted clock, and drives a leaf buffer
# at its flops' centre. A bank's flops can lie far apart (the compressor's bins follow the
# datapath's bit order, up to 690 um), so the bank is split into clusters like the leaves, at most
# leaf_size flops within leaf_span, each with a copy of the gate on the same enable and test
# enable. A gate drives like a clkbuf_4: in run 14 each copy drove up to 24 flops within 200 um
# itself, and 1,498 flop clock pins behind the copies came out over the 150 ps clock slew limit at
# the typical corner (308 ps at worst). Each copy therefore drives one leaf buffer beside it
# (<net>_gate_leaf_<n>, a clkbuf_16 that the sizing takes down to a clkbuf_8 like any leaf), and
# the buffer drives the cluster. An SRAM wrapper's port gate drives its one clock pin itself from
# beside it, as in run 14: on the first trial with a leaf buffer after every copy the latest sink
# of clk_dsp was the far SRAM's clk1 pin behind a port gate and a leaf buffer (3.520 ns on the
# estimate, against 3.450 ns before the buffers). A copy with a single flop keeps its buffer: on a
# trial without one, such flops were the earliest sinks (2.883 ns against 3.450 ns), because the
# balance pads a drive to its latest sink and their siblings on the drive have the buffer. The gates of a region are grouped by place, at most gate_group to
# a drive within gate_reach, and the balance pads each drive like a second-level node. The drives
# hang on one clkbuf_16 of their own beside the regional gate, and a drive is a clkbuf_8 unless
# its gates lie more than gate_far away. With 13 drives on the filter gate beside its four
# first-level drives, the gate's load rose from 0.040 to 0.095 pF and every filter branch came
# 0.37 ns later (3.750 ns before the balance, where the fft region, unchanged, had 3.41 ns). The
# gates' branches have time for that buffer and for the leaf buffer: a drive, a gate and its flops
# took about 1.4 ns from the regional gate in run 14's trials, where a first-level drive, two
# levels and a leaf take about 1.8 ns.
set ::gate_group 8
set ::gate_reach [expr {300 * $::leaf_micron}]
set ::gate_far [expr {400 * $::leaf_micron}]
set ::gate_leaf_count 0
proc leaf_gate_copies {gate bank} {
  set block [ord::get_db_block]
  set copies {}
  set index 0
  foreach cluster [leaf_clusters $bank] {
    if {$index == 0} {
      set copy $gate
    } else {
      set copy [odb::dbInst_create $block [$gate getMaster] "[$gate getName]_copy_$index"]
      [$copy findITerm GATE] connect [[$gate findITerm GATE] getNet]
      set net [odb::dbNet_create $block "[$gate getName]_copy_${index}_clk"]
      $net setSigType CLOCK
      [clock_output $copy] connect $net
    }
    lassign [leaf_centre $cluster] x y
    leaf_move $copy $x $y
    foreach item $cluster {
      [lindex $item 2] disconnect
    }
    set net [[clock_output $copy] getNet]
    if {[llength $cluster] > 1 || ![[[[lindex $cluster 0 2] getInst] getMaster] isBlock]} {
      set leaf [leaf_buffer "${::leaf_tree}_gate_leaf_[incr ::gate_leaf_count]" $x $y $net 3]
      lappend ::leaf_leaves [$leaf getName]
      dict set ::leaf_gate_leaves [$leaf getName] 1
      set net [[clock_output $leaf] getNet]
    }
    foreach item $cluster {
      [lindex $item 2] connect $net
    }
    lassign [$copy getLocation] x y
    if {$index > 0} {
      leaf_scan_enable $copy $x $y [[$gate findITerm SCE] getNet]
    }
    lappend copies [list $x $y [$copy findITerm CLK]]
    incr index
  }
  return $copies
}

# A copy takes scan_en from the first-level buffer of the scan enable tree nearest to it, so that
# the buffer of the original gate does not drive the whole spread bank's copies.
set ::leaf_enable_buffers {}
foreach inst [[ord::get_db_block] getInsts] {
  if {[regexp {^scan_en_buf_1_[0-9]+$} [$inst getName]]} {
    lappend ::leaf_enable_buffers [list {*}[$inst getLocation] $inst]
  }
}
proc leaf_scan_enable {copy x y fallback} {
  set best ""
  foreach entry $::leaf_enable_buffers {
    lassign $entry bx by buffer
    set distance [expr {abs($bx - $x) + abs($by - $y)}]
    if {$best eq "" || $distance < $best_distance} {
      set best $buffer
      set best_distance $distance
    }
  }
  [$copy findITerm SCE] connect [expr {$best eq "" ? $fallback : [[$best findITerm X] getNet]}]
}

proc leaf_gate_drives {gates net} {
  lassign $::leaf_source x y
  set root [leaf_buffer "${::leaf_tree}_gate_root" [expr {$x - 4 * $::leaf_micron}] [expr {$y - 3 * $::leaf_micron}] $net drive]
  set net [[clock_output $root] getNet]
  set index 0
  # two rows west of the gate, since the first level's drives take the row to the east
  foreach group [leaf_clusters $gates $::gate_group $::gate_reach] {
    incr index
    set step [expr {8 * (($index + 1) / 2) * $::leaf_micron}]
    set row [expr {($index % 2 ? 3 : 6) * $::leaf_micron}]
    lassign [leaf_centre $group] group_x group_y
    set level [expr {abs($group_x - $x) + abs($group_y - $y) > $::gate_far ? "drive" : "gate"}]
    set drive [leaf_buffer "${::leaf_tree}_gate_drive_$index" [expr {$x - $step}] [expr {$y + $row}] $net $level]
    if {$::leaf_plan eq "four_tap" && $level eq "drive"} {
      set drive [leaf_pair $drive]
    }
    lappend ::leaf_second [$drive getName]
    lappend ::leaf_nodes [$drive getName]
    foreach item $group {
      [lindex $item 2] connect [[clock_output $drive] getNet]
    }
  }
  return $index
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
      if {$::leaf_plan eq "four_tap"} {
        set buffer [leaf_pair $buffer]
      }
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
  # local clock gates and their copies go on drives of their own, below
  set flops {}
  set clusters {}
  set leaves {}
  set gates {}
  set gate_count 0
  foreach item $items {
    set inst [[lindex $item 2] getInst]
    if {[[$inst getMaster] isBlock]} {
      lappend clusters [list $item]
    } elseif {[string match *dlclkp* [[$inst getMaster] getName]]} {
      incr gate_count
      lappend gates {*}[leaf_gate_copies $inst [leaf_bank $inst]]
    } else {
      lappend flops $item
    }
  }
  foreach item $gates {
    lappend ::leaf_gates [[[lindex $item 2] getInst] getName]
  }
  lappend clusters {*}[leaf_clusters $flops]
  set index 0
  foreach cluster $clusters {
    lassign [leaf_centre $cluster] x y
    set buffer [leaf_buffer "${::leaf_tree}_buf_3_[incr index]" $x $y "" 3]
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
  set first_second [llength $::leaf_second]
  set first_node [llength $::leaf_nodes]
  leaf_build $leaves 0 $net
  leaf_refine [lrange $::leaf_second $first_second end] [lrange $::leaf_nodes $first_node end]
  # The four-tap plan regroups the first level by the same k-means, but a node takes at most one
  # second-level node more than the fullest after the bisection, because each is a 38 fF clkinv_16
  # input. With the leaves' room of twice the fullest, the fft region's latest node on run 21's
  # placement read 0.03 ns later, behind a first-level node with six.
  if {$::leaf_plan eq "four_tap"} {
    set firsts [lsearch -all -inline -regexp [lrange $::leaf_nodes $first_node end] {_buf_1_[0-9]+$}]
    leaf_refine $firsts {} 1
    leaf_reach $firsts
    leaf_reach [lrange $::leaf_second $first_second end]
  }
  set drives 0
  if {[llength $gates]} {
    set drives [leaf_gate_drives $gates $net]
  }
  puts "clock leaves: $::leaf_tree, [llength $items] sinks, [llength $leaves] leaves, $::leaf_depth bisections above\
    them; $gate_count local gates in [llength $gates] copies on $drives drives"
}

# The bisection splits at the median, so a node can take a leaf far from its others: in run 12 an
# SRAM's leaf 362 um away loaded clk_dsp_root_buf_2_4 with 0.249 pF against about 0.11 pF on its
# neighbours, that node's sinks were the latest of clk_dsp, and its extracted delay fell by only
# 0.03 ns against the estimate where the others fell by about 0.3 ns. The bisection is therefore
# refined by k-means: each leaf goes to the nearest second-level node of its tree that has room (at
# most twice the leaves of the fullest node after the bisection; nearest pairs first), each node
# moves to the centre of its leaves, and this repeats until the assignment stays the same, at most
# ten times. The result is taken only if it shortens the sum of node-to-leaf distances and does not
# lengthen the longest, and leaves no node without leaves; the first-level nodes then move to the
# centre of the nodes they drive.
proc leaf_input {inst} {
  set input [$inst findITerm A]
  if {$input eq "NULL"} {
    set input [$inst findITerm CLK]
  }
  return $input
}

proc leaf_loads {inst} {
  set loads {}
  foreach iterm [[[clock_output $inst] getNet] getITerms] {
    if {[$iterm isInputSignal]} {
      lappend loads [$iterm getInst]
    }
  }
  return $loads
}

# sum and longest of node-to-leaf distances in um, for nodes {x y} and an assignment leaf -> node
proc leaf_lengths {leaf_xy node_xy choice} {
  set sum 0
  set longest 0
  dict for {leaf node} $choice {
    lassign [dict get $leaf_xy $leaf] lx ly
    lassign [dict get $node_xy $node] nx ny
    set distance [expr {abs($lx - $nx) + abs($ly - $ny)}]
    incr sum $distance
    set longest [expr {max($longest, $distance)}]
  }
  list [expr {double($sum) / $::leaf_micron}] [expr {double($longest) / $::leaf_micron}]
}

proc leaf_refine {seconds names {spare ""}} {
  set block [ord::get_db_block]
  set leaf_xy {}
  set node_xy {}
  set start {}
  set room 0
  foreach name $seconds {
    set node [$block findInst $name]
    dict set node_xy $name [$node getLocation]
    set node_leaves [leaf_loads $node]
    foreach leaf $node_leaves {
      dict set leaf_xy [$leaf getName] [$leaf getLocation]
      dict set start [$leaf getName] $name
    }
    set room [expr {max($room, 2 * [llength $node_leaves])}]
  }
  if {$spare ne ""} {
    set room [expr {$room / 2 + $spare}]
  }
  set choice $start
  set passes 0
  for {set pass 1} {$pass <= 10} {incr pass} {
    set pairs {}
    dict for {leaf xy} $leaf_xy {
      lassign $xy lx ly
      dict for {node nxy} $node_xy {
        lassign $nxy nx ny
        lappend pairs [list [expr {abs($lx - $nx) + abs($ly - $ny)}] $leaf $node]
      }
    }
    set next {}
    set counts {}
    foreach pair [lsort -integer -index 0 $pairs] {
      lassign $pair distance leaf node
      if {[dict exists $next $leaf] || ([dict exists $counts $node] && [dict get $counts $node] >= $room)} {
        continue
      }
      dict set next $leaf $node
      dict incr counts $node
    }
    set same 1
    dict for {leaf node} $next {
      if {$node ne [dict get $choice $leaf]} {
        set same 0
      }
    }
    if {[dict size $counts] < [dict size $node_xy] || $same} {
      break
    }
    set choice $next
    set passes $pass
    dict for {node nxy} $node_xy {
      set items {}
      dict for {leaf owner} $choice {
        if {$owner eq $node} {
          lappend items [dict get $leaf_xy $leaf]
        }
      }
      dict set node_xy $node [leaf_centre $items]
    }
  }
  set start_xy {}
  foreach name $seconds {
    dict set start_xy $name [[$block findInst $name] getLocation]
  }
  lassign [leaf_lengths $leaf_xy $start_xy $start] sum_before longest_before
  lassign [leaf_lengths $leaf_xy $node_xy $choice] sum_after longest_after
  set taken [expr {$passes > 0 && $sum_after < $sum_before && $longest_after <= $longest_before}]
  if {$taken} {
    dict for {leaf node} $choice {
      if {$node ne [dict get $start $leaf]} {
        set input [leaf_input [$block findInst $leaf]]
        $input disconnect
        $input connect [[clock_output [$block findInst $node]] getNet]
      }
    }
    dict for {node nxy} $node_xy {
      leaf_move [$block findInst $node] {*}$nxy
    }
    foreach name $names {
      if {[regexp {_buf_1_[0-9]+$} $name]} {
        set inst [$block findInst $name]
        lassign [leaf_centre [lmap load [leaf_loads $inst] { $load getLocation }]] x y
        leaf_move $inst $x $y
      }
    }
  }
  set moves 0
  dict for {leaf node} $choice {
    incr moves [expr {$node ne [dict get $start $leaf]}]
  }
  set items [expr {$spare eq "" ? "leaves" : "second-level nodes"}]
  puts "clock leaves: $::leaf_tree, k-means over [dict size $leaf_xy] $items on [dict size $node_xy] nodes,\
    [expr {$taken ? "taken" : "not taken"}] after $passes passes ($moves $items moved): node-to-leaf sum\
    [format %.0f $sum_before] to [format %.0f $sum_after] um, longest [format %.0f $longest_before] to [format %.0f $longest_after] um"
}

# Four-tap plan: a first- or second-level node stands at the corner of its loads' bounding box
# nearest its driver rather than at their centre. Its own net spans the box either way, and the
# driver's net becomes shorter by the distance moved. On run 21's placement, before the balance,
# the first level's move and regrouping took the fft region's latest node from 3.606 to 3.515 ns
# with the pairs, and the second level's from 3.515 to 3.452 ns.
proc leaf_reach {names} {
  set block [ord::get_db_block]
  foreach name $names {
    set inst [$block findInst $name]
    set places [lmap load [leaf_loads $inst] { $load getLocation }]
    set xs [lsort -integer [lmap place $places { lindex $place 0 }]]
    set ys [lsort -integer [lmap place $places { lindex $place 1 }]]
    lassign [[[trunk_driver [[$inst findITerm A] getNet]] getInst] getLocation] x y
    set x [expr {max([lindex $xs 0], min($x, [lindex $xs end]))}]
    set y [expr {max([lindex $ys 0], min($y, [lindex $ys end]))}]
    leaf_move $inst {*}[leaf_centre [list [list $x $y]]]
  }
}

# Second-level nodes whose latest sink is early against the latest of all get a clkbuf_4 ahead of
# them, one per pass, until every node lies within leaf_step of the latest. Placement estimates
# with propagated clocks give the arrivals; the clocks go back to ideal for the tree builder. A pad
# costs up to 0.5 ns on these estimates, so it can overshoot: a pad that makes its node later than
# the latest sink of the first pass (by more than 0.02 ns) is taken out again. Taking a pad out puts
# a clkinv_16 input (38 fF against 2 fF) back on its driver and slows the node's siblings, so the
# check repeats until no new pad is over. In run 12 the balance had no such bound and raised the
# latest sink in each pass, from 3.375 to 3.591 ns in seven passes, and the extracted tree missed
# the 3.5 ns target; a check in one round only, against each pass's own latest sink, still let it
# climb from 3.412 to 3.511 ns on a trial of the same placement. No pad may take its node past
# LEAF_PAD_CEILING either, since a node's estimate can fall short of its extracted arrival.
proc leaf_node_latest {inst} {
  set node_latest 0.0
  foreach leaf [[[clock_output $inst] getNet] getITerms] {
    if {![$leaf isInputSignal]} {
      continue
    }
    foreach sink [[[clock_output [$leaf getInst]] getNet] getITerms] {
      if {![$sink isInputSignal]} {
        continue
      }
      # below a drive the loads are local gates, and their flops lie behind the gates' leaf buffers
      if {[dict exists $::leaf_gate_leaves [[$sink getInst] getName]]} {
        foreach flop [[[clock_output [$sink getInst]] getNet] getITerms] {
          if {[$flop isInputSignal]} {
            set node_latest [expr {max($node_latest, [get_property [sta::find_pin [$flop getName]] arrival_max_rise])}]
          }
        }
      } else {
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
    if {$pass == 1} {
      set ceiling [expr {min($latest + $tolerance, $::env(LEAF_PAD_CEILING))}]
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
    # Pads that overshoot come out again. A node without its pad loads its driver with a clkinv_16
    # input again (38 fF against 2 fF), which slows its siblings, so this repeats until no new pad
    # overshoots.
    set removed 0
    for {set round 1} {$round <= 8} {incr round} {
      estimate_parasitics -placement
      set over {}
      set left {}
      foreach entry $added {
        lassign $entry inst pad
        if {[leaf_node_latest $inst] > $ceiling} {
          lappend over $entry
        } else {
          lappend left $entry
        }
      }
      if {[llength $over] == 0} {
        break
      }
      foreach entry $over {
        lassign $entry inst pad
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
      set added $left
    }
    set kept [llength $added]
    incr pads $kept
    puts "clock leaves: balance pass $pass, latest sink [format %.3f $latest] ns at $latest_name,\
      [llength $nodes] nodes, [expr {$kept + $removed}] padded, $removed taken out again"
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
