# clk_dsp nets by region, one highlight colour each: IMAGE_ODB in, IMAGE_PREFIX_regions.png out
read_db $::env(IMAGE_ODB)
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set die [$block getDieArea]
set area [list 0 0 [expr {double([$die xMax]) / $dbu}] [expr {double([$die yMax]) / $dbu}]]

# macros and wires only, so that the colours stand out
gui::set_display_controls "Layers/*" visible true
gui::set_display_controls "Layers/met5" visible false
gui::set_display_controls "Nets/*" visible false
gui::set_display_controls "Instances/StdCells/*" visible false

# highlight groups: trunk, root, filter, fft, detector, packet
set group 0
foreach pattern {clk_dsp_trunk* clk_dsp_root* clk_filter* clk_fft* clk_detector* clk_packet*} {
  set count [llength [lsearch -all -glob [lmap net [$block getNets] {$net getName}] $pattern]]
  if {!$count} {
    error "clock picture: no net matches $pattern"
  }
  select -type Net -name $pattern -highlight $group
  puts "clock picture: group $group, $pattern, $count nets"
  incr group
}
save_image -area $area -width 2400 $::env(IMAGE_PREFIX)_regions.png
exit
