# A copy of a database in which every met1 and met2 segment of the clock tree is a quarter as wide:
# the layers' default widths and the non-default rules' widths on them are cut to a quarter, so the
# driver stubs that the router draws at the default width (clk_dsp_trunk_0's among them) are narrowed,
# for the clock current density check to fail on. The copy keeps the original's extraction, so the
# capacitance read for it is that of the full-width wires.
#
#   CURRENT_IN=<database> CURRENT_BAD=<copy> openroad -no_init -exit scripts/current_density_bad.tcl

foreach name {CURRENT_IN CURRENT_BAD} {
  if {![info exists ::env($name)] || $::env($name) eq ""} {
    error "current_density_bad: $name is not set"
  }
}
read_db $::env(CURRENT_IN)
set block [ord::get_db_block]
set tech [[ord::get_db] getTech]
set grid [$tech getManufacturingGrid]
proc quarter {width} {
  return [expr {max($::grid, $width / 4 / $::grid * $::grid)}]
}

foreach name {met1 met2} {
  set layer [$tech findLayer $name]
  set width [$layer getWidth]
  $layer setWidth [quarter $width]
  puts "current_density_bad: $name default width $width to [$layer getWidth]"
  foreach rule [$block getNonDefaultRules] {
    set layer_rule [$rule getLayerRule $layer]
    if {$layer_rule ne "NULL"} {
      set width [$layer_rule getWidth]
      $layer_rule setWidth [quarter $width]
      puts "current_density_bad: $name in rule [$rule getName] $width to [$layer_rule getWidth]"
    }
  }
}
if {[$block findNet clk_dsp_trunk_0] eq "NULL"} {
  error "current_density_bad: no net clk_dsp_trunk_0"
}
write_db $::env(CURRENT_BAD)
