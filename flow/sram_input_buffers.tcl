# Every SRAM signal input is given its own buf_4 just outside the macro halo, so that the long
# wire from the driver ends on a cell input and the net into the pin is a few microns. The pins
# carry 0.06 um2 of gate area and sit 10 um inside the halo, where no diode can be placed, so the
# antenna repair could only pile diodes on the far side of the long met3 and met4 runs.
set sram_master sky130_sram_1kbyte_1rw1r_32x256_8
set buffer_master sky130_fd_sc_hd__buf_4
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set core [$block getCoreArea]
# the macro halo of the floorplan (MACRO_PLACE_HALO), which this stage is not given
set halo_x 10
set halo_y 10
set reach 3

proc clamp {value low high} {
  expr {min(max($value, $low), $high)}
}

set buffers {}
set index 0
foreach sram [$block getInsts] {
  if {[[$sram getMaster] getName] ne $sram_master} {
    continue
  }
  set macro [$sram getBBox]
  foreach iterm [$sram getITerms] {
    set mterm [$iterm getMTerm]
    if {[$mterm getIoType] ne "INPUT" || [$mterm getSigType] ne "SIGNAL" || [$iterm getNet] eq "NULL"} {
      continue
    }

    # the buffer goes out from the edge that the pin lies on, level with the pin
    set pin [$iterm getBBox]
    set x [expr {([$pin xMin] + [$pin xMax]) / 2.0 / $dbu}]
    set y [expr {([$pin yMin] + [$pin yMax]) / 2.0 / $dbu}]
    if {[$pin xMin] <= [$macro xMin]} {
      set x [expr {[$macro xMin] / double($dbu) - $halo_x - $reach}]
    } elseif {[$pin xMax] >= [$macro xMax]} {
      set x [expr {[$macro xMax] / double($dbu) + $halo_x + $reach}]
    } elseif {[$pin yMin] <= [$macro yMin]} {
      set y [expr {[$macro yMin] / double($dbu) - $halo_y - $reach}]
    } elseif {[$pin yMax] >= [$macro yMax]} {
      set y [expr {[$macro yMax] / double($dbu) + $halo_y + $reach}]
    } else {
      utl::error FLW 7101 "SRAM input buffers: [$iterm getName] lies on no edge of its macro"
    }
    set x [clamp $x [expr {[$core xMin] / double($dbu) + $reach}] [expr {[$core xMax] / double($dbu) - $reach}]]
    set y [clamp $y [expr {[$core yMin] / double($dbu) + $reach}] [expr {[$core yMax] / double($dbu) - $reach}]]

    set name sram_input_$index
    set buffer [insert_buffer -buffer_cell $buffer_master -load_pins [get_pins [$iterm getName]] \
      -location [list $x $y] -buffer_name $name -net_name ${name}_net]
    lappend buffers [sta::sta_to_db_inst $buffer]
    incr index
  }
}
if {!$index} {
  utl::error FLW 7102 "SRAM input buffers: no SRAM input pin found"
}
utl::info FLW 7103 "SRAM input buffers: $index buffers of $buffer_master inserted"

global_connect

# Only the short nets are dont_touch, which keeps the buffers from removal. A dont_touch buffer
# stopped repair_design at global route with RSZ-3006, as it would not buffer the long net in front.
foreach inst $buffers {
  [[$inst findITerm X] getNet] setDoNotTouch 1
}
