set block [ord::get_db_block]
set db [ord::get_db]
set dbu [$block getDbUnitsPerMicron]
set core [$block getCoreArea]
set row_height [[[lindex [$block getRows] 0] getSite] getHeight]

# the logic band between the macro rows
set macros {}
foreach inst [$block getInsts] {
  if {[[$inst getMaster] isBlock]} {
    lappend macros $inst
  }
}
set core_middle [expr {([$core yMin] + [$core yMax]) / 2}]
set band_bottom [$core yMin]
set band_top [$core yMax]
foreach inst $macros {
  set box [$inst getBBox]
  if {([$box yMin] + [$box yMax]) / 2 < $core_middle} {
    set band_bottom [expr {max($band_bottom, [$box yMax])}]
  } else {
    set band_top [expr {min($band_top, [$box yMin])}]
  }
}
if {[llength $macros] == 0 || $band_bottom >= $band_top} {
  utl::error FLW 7301 "spare cells: no logic band between the macro rows"
}

# targets keep out of the halo and of the channel blockages, which reach 30 um into the band
set halo [expr {10 * $dbu}]
if {[info exists ::env(MACRO_PLACE_HALO)]} {
  set halo [expr {round([lindex $::env(MACRO_PLACE_HALO) 1] * $dbu)}]
}
set inner_bottom [expr {$band_bottom + $halo}]
set inner_top [expr {$band_top - $halo}]
foreach blockage [$block getBlockages] {
  set box [$blockage getBBox]
  if {[$box yMin] < $inner_bottom && [$box yMax] > $inner_bottom} {
    set inner_bottom [$box yMax]
  }
  if {[$box yMax] > $inner_top && [$box yMin] < $inner_top} {
    set inner_top [$box yMin]
  }
}

# bins of about 200 um over the band
set bin_size [expr {200 * $dbu}]
set columns [expr {max(1, round(double([$core dx]) / $bin_size))}]
set rows [expr {max(1, round(double($band_top - $band_bottom) / $bin_size))}]
set bin_width [expr {double([$core dx]) / $columns}]
set bin_height [expr {double($band_top - $band_bottom) / $rows}]

# logic area by bin and cell centroids of the four modules
set modules {u_regs u_detector u_compressor u_framer}
foreach module $modules {
  set module_area($module) 0.0
  set module_x($module) 0.0
  set module_y($module) 0.0
}
for {set bin 0} {$bin < $columns * $rows} {incr bin} {
  set bin_area($bin) 0.0
}
set logic_cells 0
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  if {[$master getType] ne "CORE" || [string match spare_* [$inst getName]]} {
    continue
  }
  incr logic_cells
  set box [$inst getBBox]
  set x [expr {([$box xMin] + [$box xMax]) / 2}]
  set y [expr {([$box yMin] + [$box yMax]) / 2}]
  set area [expr {double([$master getWidth]) * [$master getHeight]}]
  if {$y >= $band_bottom && $y < $band_top} {
    set column [expr {min($columns - 1, int(($x - [$core xMin]) / $bin_width))}]
    set row [expr {min($rows - 1, int(($y - $band_bottom) / $bin_height))}]
    set bin_area([expr {$row * $columns + $column}]) [expr {$bin_area([expr {$row * $columns + $column}]) + $area}]
  }
  if {[regexp {^(u_[a-z_]+)[/.]} [$inst getName] match module] && $module in $modules} {
    set module_area($module) [expr {$module_area($module) + $area}]
    set module_x($module) [expr {$module_x($module) + $area * $x}]
    set module_y($module) [expr {$module_y($module) + $area * $y}]
  }
}

# cluster contents
set kinds {
  nand0 sky130_fd_sc_hd__nand2_2 nand1 sky130_fd_sc_hd__nand2_2
  nor0 sky130_fd_sc_hd__nor2_2 nor1 sky130_fd_sc_hd__nor2_2
  inv0 sky130_fd_sc_hd__inv_2 inv1 sky130_fd_sc_hd__inv_2
  mux0 sky130_fd_sc_hd__mux2_2 buf0 sky130_fd_sc_hd__buf_4
  flop0 sky130_fd_sc_hd__dfrtp_1 flop1 sky130_fd_sc_hd__dfrtp_1
  tie sky130_fd_sc_hd__conb_1
}
set module_clusters 2
set clusters [expr {int(ceil(0.01 * $logic_cells / ([llength $kinds] / 2)))}]
set band_clusters [expr {$clusters - $module_clusters * [llength $modules]}]

# every bin gets one cluster, the rest go by logic area, largest remainder first
set total_area 0.0
for {set bin 0} {$bin < $columns * $rows} {incr bin} {
  set total_area [expr {$total_area + $bin_area($bin)}]
}
set free [expr {$band_clusters - $columns * $rows}]
if {$free < 0 || $total_area == 0} {
  utl::error FLW 7302 "spare cells: $band_clusters clusters for $columns x $rows bins"
}
set remainders {}
set given 0
for {set bin 0} {$bin < $columns * $rows} {incr bin} {
  set share [expr {$free * $bin_area($bin) / $total_area}]
  set bin_clusters($bin) [expr {1 + int($share)}]
  incr given [expr {int($share)}]
  lappend remainders [list $bin [expr {$share - int($share)}]]
}
foreach item [lrange [lsort -real -decreasing -index 1 $remainders] 0 [expr {$free - $given - 1}]] {
  incr bin_clusters([lindex $item 0])
}

# targets: spread over each bin's part of the inner band, and at each module's centroid
set targets {}
for {set bin 0} {$bin < $columns * $rows} {incr bin} {
  set column [expr {$bin % $columns}]
  set row [expr {$bin / $columns}]
  set bottom [expr {max($inner_bottom, $band_bottom + $row * $bin_height)}]
  set top [expr {min($inner_top, $band_bottom + ($row + 1) * $bin_height)}]
  set count $bin_clusters($bin)
  for {set index 0} {$index < $count} {incr index} {
    set x [expr {[$core xMin] + ($column + ($index + 0.5) / $count) * $bin_width}]
    set y [expr {($bottom + $top) / 2}]
    lappend targets "band${column}_${row}_$index" "band $column $row" $x $y
  }
}
foreach module $modules {
  if {$module_area($module) == 0} {
    utl::error FLW 7303 "spare cells: no cells of $module"
  }
  set x [expr {$module_x($module) / $module_area($module)}]
  set y [expr {max($inner_bottom, min($inner_top - $row_height, $module_y($module) / $module_area($module)))}]
  puts "spare cells: $module at [format "%.1f %.1f" [expr {$x / $dbu}] [expr {$y / $dbu}]] um"
  for {set index 0} {$index < $module_clusters} {incr index} {
    lappend targets "[string range $module 2 end]$index" $module $x $y
  }
}

# occupied stretches of each row of the inner band, taps and fixed cells included
set ::spare_rows [dict create]
foreach row [$block getRows] {
  set y [lindex [$row getOrigin] 1]
  if {$y >= $inner_bottom && $y + $row_height <= $inner_top} {
    set box [$row getBBox]
    dict lappend ::spare_rows $y [list [$box xMin] [$box xMax] [$row getOrient]]
  }
}
foreach inst [$block getInsts] {
  if {![$inst isPlaced]} {
    continue
  }
  set box [$inst getBBox]
  for {set y [expr {[$core yMin] + (([$box yMin] - [$core yMin]) / $row_height) * $row_height}]} {$y < [$box yMax]} {incr y $row_height} {
    lappend ::spare_used($y) [list [$box xMin] [$box xMax]]
  }
}

# the free stretch nearest the target that holds the cell and a site either side
proc spare_site {x y width} {
  set x [expr {round($x)}]
  set y [expr {round($y)}]
  set best ""
  set best_cost ""
  set row_height [[[lindex [[ord::get_db_block] getRows] 0] getSite] getHeight]
  set site_width [[[lindex [[ord::get_db_block] getRows] 0] getSite] getWidth]
  set start [lindex [dict keys $::spare_rows] 0]
  set home [expr {$start + round(double($y - $start) / $row_height) * $row_height}]
  for {set step 0} {$best_cost eq "" || $step * $row_height < $best_cost} {incr step} {
    if {$step > 400} {
      break
    }
    foreach row_y [list [expr {$home + $step * $row_height}] [expr {$home - $step * $row_height}]] {
      if {![dict exists $::spare_rows $row_y]} {
        continue
      }
      set used [lsort -integer -index 0 [expr {[info exists ::spare_used($row_y)] ? $::spare_used($row_y) : {}}]]
      foreach row [dict get $::spare_rows $row_y] {
        lassign $row row_start row_end orient
        set gap_start $row_start
        foreach stretch [concat $used [list [list $row_end $row_end]]] {
          lassign $stretch used_start used_end
          set low [expr {$gap_start + $site_width}]
          set high [expr {min($used_start, $row_end) - $site_width - $width}]
          if {$high >= $low} {
            set left [expr {max($low, min($high, $x))}]
            set left [expr {$row_start + (($left - $row_start + $site_width - 1) / $site_width) * $site_width}]
            if {$left <= $high} {
              set cost [expr {abs($left - $x) + abs($row_y - $y)}]
              if {$best_cost eq "" || $cost < $best_cost} {
                set best [list $left $row_y $orient]
                set best_cost $cost
              }
            }
          }
          set gap_start [expr {max($gap_start, $used_end)}]
        }
      }
    }
  }
  if {$best ne ""} {
    lassign $best left row_y
    lappend ::spare_used($row_y) [list $left [expr {$left + $width}]]
  }
  return $best
}

# clusters: cells at free sites near the target, every input on the tie cell's LO output
set ::spare_insts {}
set ::spare_nets {}
foreach {cluster region x y} $targets {
  set tie_net [odb::dbNet_create $block "spare_${cluster}_lo"]
  lappend ::spare_nets $tie_net
  foreach {kind master_name} $kinds {
    set master [$db findMaster $master_name]
    set inst [odb::dbInst_create $block $master "spare_${cluster}_$kind"]
    set site [spare_site $x $y [$master getWidth]]
    if {$site eq ""} {
      utl::error FLW 7304 "spare cells: no free site near [expr {$x / $dbu}] [expr {$y / $dbu}] for [$inst getName]"
    }
    $inst setLocation [lindex $site 0] [lindex $site 1]
    $inst setOrient [lindex $site 2]
    $inst setPlacementStatus PLACED
    foreach iterm [$inst getITerms] {
      set mterm [$iterm getMTerm]
      if {$kind eq "tie" && [$mterm getName] eq "LO"} {
        $iterm connect $tie_net
      } elseif {[$mterm getSigType] eq "CLOCK" || [$mterm getName] eq "CLK"} {
        continue
      } elseif {[$mterm getIoType] eq "INPUT" && [$mterm getSigType] ni {POWER GROUND}} {
        $iterm connect $tie_net
      }
    }
    lappend ::spare_insts $inst
    set spare_region([$inst getName]) $region
  }
}

# legalise with the conb padding, then supplies before dont_touch, which global_connect passes over
set_placement_padding -masters sky130_fd_sc_hd__conb_1 -left 1 -right 1
detailed_placement
check_placement -verbose

# Each spare flop takes the clock of the nearest register, so that it joins the region of the logic
# around it and the tree builder hangs it on a leaf there. Behind a local gate that is the gate's
# clock, not the bank's. With its clock on the tie net the timer
# counts it as an unclocked register, which the sign-off's constraint check fails. D and RESET_B stay
# on LO, so it holds 0 whatever the clock does.
set registers {}
foreach inst [$block getInsts] {
  if {[string match spare_* [$inst getName]] || ![string match sky130_fd_sc_hd__*df* [[$inst getMaster] getName]]} {
    continue
  }
  set clock [$inst findITerm CLK]
  if {$clock eq "NULL" || [$clock getNet] eq "NULL"} {
    continue
  }
  # a register behind a local gate lends the gate's own clock, since its bank's clock runs only
  # when the bank loads
  set net [$clock getNet]
  foreach iterm [$net getITerms] {
    set driver [$iterm getInst]
    if {[$iterm isOutputSignal] && [string match *dlclkp* [[$driver getMaster] getName]] &&
        ![string match u_clock_regions* [$driver getName]]} {
      set net [[$driver findITerm CLK] getNet]
    }
  }
  lassign [$inst getLocation] rx ry
  lappend registers [list $rx $ry $net]
}
set clocked 0
set clock_nets {}
foreach inst $::spare_insts {
  set clock [$inst findITerm CLK]
  if {$clock eq "NULL"} {
    continue
  }
  lassign [$inst getLocation] sx sy
  set best ""
  foreach register $registers {
    lassign $register rx ry net
    set distance [expr {abs($rx - $sx) + abs($ry - $sy)}]
    if {$best eq "" || $distance < $best_distance} {
      set best $net
      set best_distance $distance
    }
  }
  if {$best eq ""} {
    utl::error FLW 7305 "spare cells: no clocked register for [$inst getName]"
  }
  $clock connect $best
  dict incr clock_nets [$best getName]
  incr clocked
}
puts "spare cells: $clocked spare flops clocked from the nearest register, by clock net: $clock_nets"
global_connect
# the flops follow after the tree, whose builder moves their clock pins onto leaves
foreach inst $::spare_insts {
  if {[$inst findITerm CLK] eq "NULL"} {
    $inst setDoNotTouch 1
  }
}
foreach net $::spare_nets {
  $net setDoNotTouch 1
}

# summary by region and kind
set area 0.0
foreach inst $::spare_insts {
  set master [$inst getMaster]
  set cell_area [expr {double([$master getWidth]) * [$master getHeight] / $dbu / $dbu}]
  set area [expr {$area + $cell_area}]
  set region $spare_region([$inst getName])
  set group [expr {[string match band* $region] ? "band" : $region}]
  dict incr by_region $group
  dict incr by_kind [$master getName]
}
puts "spare cells: band [expr {double($band_bottom) / $dbu}]..[expr {double($band_top) / $dbu}] um, targets in [expr {double($inner_bottom) / $dbu}]..[expr {double($inner_top) / $dbu}] um, $columns x $rows bins"
puts "spare cells: $clusters clusters of [expr {[llength $kinds] / 2}] cells for $logic_cells logic cells, $band_clusters in the band, $module_clusters at each of $modules"
for {set row [expr {$rows - 1}]} {$row >= 0} {incr row -1} {
  set line {}
  for {set column 0} {$column < $columns} {incr column} {
    lappend line $bin_clusters([expr {$row * $columns + $column}])
  }
  puts "spare cells: clusters in bin row $row: $line"
}
dict for {group count} $by_region {
  puts "spare cells: $group [expr {$count / ([llength $kinds] / 2)}] clusters, $count cells"
}
dict for {kind count} $by_kind {
  puts "spare cells: $kind $count"
}
puts "spare cells: [llength $::spare_insts] cells, [format %.1f $area] um2"
