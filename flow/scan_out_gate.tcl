# scan_out is held low outside shift, as the interface specifies: an and2 with scan_en goes
# straight ahead of each port's buffer. Buffers further back may also feed the chain's last
# flop to functional loads, so only the port buffer's own input is rewired. The placement repair
# can put a clkbuf of its own between the port buffer and the port, as on release 1.3's first
# trial (scan_out[6]); that one is then the port's buffer.
set block [ord::get_db_block]
set and_master [[ord::get_db] findMaster sky130_fd_sc_hd__and2_2]
set scan_enable [[$block findBTerm scan_en] getNet]

proc scan_out_driver {net} {
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal]} {
      return $iterm
    }
  }
  return ""
}

for {set index 0} {$index < 8} {incr index} {
  set port_driver [scan_out_driver [[$block findBTerm "scan_out\[$index\]"] getNet]]
  if {$port_driver eq "" || ![regexp {__(clk)?buf_[0-9]+$} [[[$port_driver getInst] getMaster] getName]]} {
    utl::error FLW 7104 "scan_out\[$index\]: no port buffer"
  }
  set load [[$port_driver getInst] findITerm A]
  set net [$load getNet]

  # the chain's last flop must lie behind it, through buffers only
  set driver [scan_out_driver $net]
  while {$driver ne "" && [regexp {__(clk)?buf_[0-9]+$} [[[$driver getInst] getMaster] getName]]} {
    set driver [scan_out_driver [[[$driver getInst] findITerm A] getNet]]
  }
  if {$driver eq "" || ![string match *df* [[[$driver getInst] getMaster] getName]]} {
    utl::error FLW 7105 "scan_out\[$index\]: no chain flop behind its buffers"
  }

  set gate [odb::dbInst_create $block $and_master "scan_out_gate_$index"]
  set gated [odb::dbNet_create $block "scan_out_gated_$index"]
  set location [[$port_driver getInst] getLocation]
  $gate setLocation [lindex $location 0] [lindex $location 1]
  $gate setPlacementStatus PLACED
  $load disconnect
  $load connect $gated
  [$gate findITerm X] connect $gated
  [$gate findITerm A] connect $net
  [$gate findITerm B] connect $scan_enable
}
global_connect
