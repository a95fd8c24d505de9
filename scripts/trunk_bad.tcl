# A copy of a database with one fault (TRUNK_FAULT) in the clk_dsp network, for the trunk report to fail on
read_db $::env(TRUNK_IN)
set block [ord::get_db_block]
set db [ord::get_db]
set gate [$block findInst u_clock_regions.u_gate_packet.cell]
if {$gate eq "NULL"} {
  error "trunk_bad: no instance u_clock_regions.u_gate_packet.cell"
}

proc place_beside {inst anchor step} {
  lassign [$anchor getLocation] x y
  set micron [[ord::get_db_block] getDbUnitsPerMicron]
  $inst setLocation [expr {$x + $step * 2 * $micron}] $y
  $inst setOrient [$anchor getOrient]
  $inst setPlacementStatus PLACED
}

proc move_loads {from to} {
  foreach iterm [$from getITerms] {
    if {[$iterm isInputSignal]} {
      $iterm disconnect
      $iterm connect $to
    }
  }
}

# the flow marks the trunk nets and buffers dont_touch
foreach net [$block getNets] {
  $net setDoNotTouch 0
}
foreach inst [$block getInsts] {
  $inst setDoNotTouch 0
}

set fault $::env(TRUNK_FAULT)
if {$fault eq "delay"} {
  # four clkbuf_1 ahead of the packet gate
  set clock [$gate findITerm CLK]
  set net [$clock getNet]
  $clock disconnect
  for {set stage 0} {$stage < 4} {incr stage} {
    set buffer [odb::dbInst_create $block [$db findMaster sky130_fd_sc_hd__clkbuf_1] trunk_bad_delay_$stage]
    place_beside $buffer $gate [expr {$stage + 1}]
    [$buffer findITerm A] connect $net
    set net [odb::dbNet_create $block trunk_bad_delay_$stage]
    $net setSigType CLOCK
    [$buffer findITerm X] connect $net
  }
  $clock connect $net
} elseif {$fault eq "bypass"} {
  # packet leaf tree onto the tap
  move_loads [[$gate findITerm GCLK] getNet] [[$gate findITerm CLK] getNet]
} elseif {$fault eq "gate"} {
  # fifth gate ahead of the root tree
  set root_buffer ""
  foreach iterm [[[$gate findITerm CLK] getNet] getITerms] {
    if {[$iterm isInputSignal] && [string match *clkbuf* [[[$iterm getInst] getMaster] getName]]} {
      set root_buffer [$iterm getInst]
    }
  }
  if {$root_buffer eq ""} {
    error "trunk_bad: no root buffer on the tap net"
  }
  set root [[$root_buffer findITerm X] getNet]
  set extra [odb::dbInst_create $block [$gate getMaster] u_clock_regions.u_gate_extra.cell]
  place_beside $extra $root_buffer 1
  set net [odb::dbNet_create $block trunk_bad_gated_root]
  $net setSigType CLOCK
  move_loads $root $net
  [$extra findITerm CLK] connect $root
  [$extra findITerm GCLK] connect $net
  foreach term {GATE SCE} {
    [$extra findITerm $term] connect [[$gate findITerm $term] getNet]
  }
} elseif {$fault eq "local"} {
  # a local gate of the compressor taken out of the packet region onto the tap
  set local ""
  foreach inst [$block getInsts] {
    if {[string match u_compressor*u_gate_* [$inst getName]] && [string match *dlclkp* [[$inst getMaster] getName]]} {
      set local $inst
      break
    }
  }
  if {$local eq ""} {
    error "trunk_bad: no local clock gate in u_compressor"
  }
  set clock [$local findITerm CLK]
  $clock disconnect
  $clock connect [[$gate findITerm CLK] getNet]
  puts "trunk_bad: [$local getName] moved onto [[[$gate findITerm CLK] getNet] getName]"
} else {
  error "trunk_bad: TRUNK_FAULT is '$fault', not delay, bypass, gate or local"
}

puts "trunk_bad: fault $fault written to $::env(TRUNK_BAD)"
write_db $::env(TRUNK_BAD)
