source flow/pin_metal.tcl

# obstructions above the abstract's line (flow/pre_global_route.tcl), which the GDS must not carry
if {[info exists ::env(ABSTRACT_TOP)] && $::env(ABSTRACT_TOP) ne ""} {
  set block [ord::get_db_block]
  set top [expr {round($::env(ABSTRACT_TOP) * [$block getDbUnitsPerMicron])}]
  set removed 0
  foreach obstruction [$block getObstructions] {
    if {[[$obstruction getBBox] yMin] == $top} {
      odb::dbObstruction_destroy $obstruction
      incr removed
    }
  }
  if {$removed != 5} {
    utl::error FLW 7430 "pre final: $removed obstructions above y $::env(ABSTRACT_TOP) um, not 5"
  }
  puts "pre final: $removed routing obstructions above y $::env(ABSTRACT_TOP) um removed, layout bounding box top\
    [expr {[[$block getBBox] yMax] / double([$block getDbUnitsPerMicron])}] um"
}
