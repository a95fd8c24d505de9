# ECO pictures: the routed database with the cells that the ECO added highlighted, the whole block
# and the region around them
read_db $::env(IMAGE_ODB)
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set die [$block getDieArea]

set file [open $::env(IMAGE_CELLS)]
set names {}
foreach line [split [string trim [read $file]] \n] {
  lappend names [lindex $line 0]
}
close $file
if {[llength $names] == 0} {
  error "eco picture: no added cells listed in $::env(IMAGE_CELLS)"
}

# bounds of the added cells
set x1 [$die xMax]
set y1 [$die yMax]
set x2 0
set y2 0
foreach name $names {
  set inst [$block findInst $name]
  if {$inst eq "NULL"} {
    error "eco picture: no instance $name"
  }
  set box [$inst getBBox]
  set x1 [expr {min($x1, [$box xMin])}]
  set y1 [expr {min($y1, [$box yMin])}]
  set x2 [expr {max($x2, [$box xMax])}]
  set y2 [expr {max($y2, [$box yMax])}]
  select -type Inst -name $name -highlight 0
}
puts "eco picture: [llength $names] cells within [expr {double($x1) / $dbu}] [expr {double($y1) / $dbu}]\
  [expr {double($x2) / $dbu}] [expr {double($y2) / $dbu}] um"

gui::set_display_controls "Layers/*" visible false
gui::set_display_controls "Layers/met2" visible true
gui::set_display_controls "Layers/met3" visible true
gui::set_display_controls "Nets/Power" visible false
gui::set_display_controls "Nets/Ground" visible false
gui::set_display_controls "Instances/Physical/*" visible false
set area [list 0 0 [expr {double([$die xMax]) / $dbu}] [expr {double([$die yMax]) / $dbu}]]
save_image -area $area -width 2400 $::env(IMAGE_PREFIX)_routed.png

# 40 um around the added cells
set margin [expr {40 * $dbu}]
set zoom [list [expr {double(max(0, $x1 - $margin)) / $dbu}] [expr {double(max(0, $y1 - $margin)) / $dbu}] \
  [expr {double(min([$die xMax], $x2 + $margin)) / $dbu}] [expr {double(min([$die yMax], $y2 + $margin)) / $dbu}]]
gui::set_display_controls "Layers/*" visible false
gui::set_display_controls "Nets/*" visible false
save_image -area $zoom -width 1600 $::env(IMAGE_PREFIX)_cells.png
exit
