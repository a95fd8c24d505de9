# A copy of a placed database with D0 moved east by BAD_SHIFT um, for a check to fail on
read_db $::env(BAD_IN)

# with BAD_DIE_GROW, the die is also wider by that many um
if {[info exists ::env(BAD_DIE_GROW)]} {
  set block [ord::get_db_block]
  set die [$block getDieArea]
  set grow [expr {round($::env(BAD_DIE_GROW) * [$block getDbUnitsPerMicron])}]
  $block setDieArea [odb::new_Rect [$die xMin] [$die yMin] [expr {[$die xMax] + $grow}] [$die yMax]]
}
# with BAD_ROW_STEP, the north row also moves north by that many um
if {[info exists ::env(BAD_ROW_STEP)]} {
  set step [expr {round($::env(BAD_ROW_STEP) * [[ord::get_db_block] getDbUnitsPerMicron])}]
  foreach inst [[ord::get_db_block] getInsts] {
    if {[[$inst getMaster] isBlock] && [regexp {(D0|D1|D2|F0|F1)/} [$inst getName]]} {
      lassign [$inst getLocation] x y
      $inst setPlacementStatus PLACED
      $inst setLocation $x [expr {$y + $step}]
      $inst setPlacementStatus FIRM
    }
  }
}
# with BAD_MET5_WIRE, the hsel net also gets a wire segment on met5, which carries power only
if {[info exists ::env(BAD_MET5_WIRE)]} {
  set block [ord::get_db_block]
  set net [$block findNet hsel]
  set met5 [[ord::get_db_tech] findLayer met5]
  set wire [odb::dbWire_create $net]
  set encoder [odb::new_dbWireEncoder]
  $encoder begin $wire
  $encoder newPath $met5 ROUTED
  $encoder addPoint 100000 100000
  $encoder addPoint 110000 100000
  $encoder end
}
set shift [expr {round($::env(BAD_SHIFT) * [[ord::get_db_block] getDbUnitsPerMicron])}]
set moved 0
foreach inst [[ord::get_db_block] getInsts] {
  if {[[$inst getMaster] isBlock] && [string match *D0* [$inst getName]]} {
    lassign [$inst getLocation] x y
    $inst setPlacementStatus PLACED
    $inst setLocation [expr {$x + $shift}] $y
    $inst setPlacementStatus FIRM
    incr moved
  }
}
if {$moved != 1} {
  error "bad_floorplan: found $moved D0 macros, not one"
}
write_db $::env(BAD_OUT)
