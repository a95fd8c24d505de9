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
