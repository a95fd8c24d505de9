# scan chains by location: six on clk_dsp, one on hclk, one on clk_xport
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set band_height [expr {40 * $dbu}]

# the clock port behind a clock pin, through the regional gates and any buffers
proc scan_clock_root {net} {
  for {set depth 0} {$depth < 16} {incr depth} {
    foreach bterm [$net getBTerms] {
      return [$bterm getName]
    }
    set driver ""
    foreach iterm [$net getITerms] {
      if {[$iterm isOutputSignal]} {
        set driver $iterm
      }
    }
    if {$driver eq ""} {
      return ""
    }
    set inst [$driver getInst]
    set master [[$inst getMaster] getName]
    if {[string match *sdlclkp* $master]} {
      set net [[$inst findITerm CLK] getNet]
    } elseif {[regexp {__(clk)?buf|__clkdlybuf} $master]} {
      set net [[$inst findITerm A] getNet]
    } else {
      return ""
    }
  }
  return ""
}

# the net on an output pin, made if the pin is open
proc scan_output_net {inst term} {
  set iterm [$inst findITerm $term]
  set net [$iterm getNet]
  if {$net eq "NULL"} {
    set net [odb::dbNet_create [ord::get_db_block] "scan_[$inst getName]_$term"]
    $iterm connect $net
  }
  return $net
}

# serpentine order over bands: north on the west half, south on the east half
proc scan_order {cells band_height} {
  if {[llength $cells] == 0} {
    return {}
  }
  set xs [lsort -integer [lmap cell $cells { lindex $cell 1 }]]
  set middle [lindex $xs [expr {[llength $xs] / 2}]]
  set west {}
  set east {}
  foreach cell $cells {
    if {[lindex $cell 1] < $middle} {
      lappend west $cell
    } else {
      lappend east $cell
    }
  }
  set order {}
  foreach half [list $west $east] direction {up down} {
    set bands [dict create]
    foreach cell $half {
      dict lappend bands [expr {[lindex $cell 2] / $band_height}] $cell
    }
    set keys [lsort -integer [dict keys $bands]]
    if {$direction eq "down"} {
      set keys [lreverse $keys]
    }
    set flip 0
    foreach key $keys {
      set row [lsort -integer -index 1 [dict get $bands $key]]
      if {$flip} {
        set row [lreverse $row]
      }
      lappend order {*}$row
      set flip [expr {!$flip}]
    }
  }
  return $order
}

# scan flops by clock domain
set domains [dict create clk_dsp {} hclk {} clk_xport {}]
set scan_enable [[$block findBTerm scan_en] getNet]
foreach inst [$block getInsts] {
  set master [[$inst getMaster] getName]
  if {![regexp {__s(e)?df[a-z]*_[0-9]+$} $master]} {
    continue
  }
  set root [scan_clock_root [[$inst findITerm CLK] getNet]]
  if {![dict exists $domains $root]} {
    utl::error FLW 7101 "scan: [$inst getName] has no clock from a clock port ($root)"
  }
  set location [$inst getLocation]
  dict lappend domains $root [list $inst [lindex $location 0] [lindex $location 1]]
}

# clk_dsp in six slices by x, of equal flop count
set chains {}
set dsp [lsort -integer -index 1 [dict get $domains clk_dsp]]
set count [llength $dsp]
for {set slice 0} {$slice < 6} {incr slice} {
  set first [expr {$slice * $count / 6}]
  set last [expr {($slice + 1) * $count / 6 - 1}]
  lappend chains [list clk_dsp [scan_order [lrange $dsp $first $last] $band_height]]
}
lappend chains [list hclk [scan_order [dict get $domains hclk] $band_height]]
lappend chains [list clk_xport [scan_order [dict get $domains clk_xport] $band_height]]

# stitch each chain from scan_in to scan_out
set report {}
set index 0
foreach chain $chains {
  lassign $chain clock cells
  set insts [lmap cell $cells { lindex $cell 0 }]
  if {[llength $insts] < 2} {
    utl::error FLW 7102 "scan: chain $index on $clock has [llength $insts] flops"
  }

  # a synchroniser's first stage must not drive scan_out
  set end [expr {[llength $insts] - 1}]
  while {$end > 0 && [string match *stage_q* [[lindex $insts $end] getName]]} {
    incr end -1
  }
  if {$end != [llength $insts] - 1} {
    set moved [lindex $insts $end]
    set insts [lreplace $insts $end $end]
    lappend insts $moved
  }

  set source [[$block findBTerm "scan_in\[$index\]"] getNet]
  foreach inst $insts {
    [$inst findITerm SCD] connect $source
    [$inst findITerm SCE] connect $scan_enable
    set source [scan_output_net $inst Q]
  }

  # scan_out is tied low in the RTL; the tie gives way to the chain's last flop
  set port_net [[$block findBTerm "scan_out\[$index\]"] getNet]
  set load ""
  set net $port_net
  for {set depth 0} {$depth < 8} {incr depth} {
    set driver ""
    foreach iterm [$net getITerms] {
      if {[$iterm isOutputSignal]} {
        set driver $iterm
      }
    }
    if {$driver eq "" || ![regexp {__buf_[0-9]+$} [[[$driver getInst] getMaster] getName]]} {
      break
    }
    set load [[$driver getInst] findITerm A]
    set net [$load getNet]
  }
  if {$load eq ""} {
    utl::error FLW 7103 "scan: scan_out\[$index\] has no buffer to take the chain"
  }
  set tie_net [$load getNet]
  $load disconnect
  $load connect $source
  if {[llength [$tie_net getITerms]] == 1 && [llength [$tie_net getBTerms]] == 0} {
    set tie [[lindex [$tie_net getITerms] 0] getInst]
    odb::dbNet_destroy $tie_net
    set used 0
    foreach iterm [$tie getITerms] {
      if {[$iterm isOutputSignal] && [$iterm getNet] ne "NULL"} {
        set used 1
      }
    }
    if {!$used} {
      odb::dbInst_destroy $tie
    }
  }

  lappend report "$index $clock [llength $insts] [[lindex $insts 0] getName] [[lindex $insts end] getName]"
  incr index
}

set total 0
foreach line $report {
  puts "scan chain $line"
  incr total [lindex $line 2]
}
puts "scan: $total flops in [llength $report] chains"
set file [open $::env(RESULTS_DIR)/scan_chains.txt w]
puts $file "# chain clock flops first last, written by flow/scan_stitch.tcl"
puts $file [join $report \n]
close $file

# The timing-driven rounds of global placement re-estimate a net's parasitics whenever a cell on
# it is resized, and scan_en's 9,000-pin Steiner tree then took most of the stage's time. It gets
# its tree here, on the first placement, held dont_touch until global placement rebuilds it.
source flow/scan_enable_tree.tcl
foreach inst [$block getInsts] {
  if {[string match scan_en_* [$inst getName]]} {
    $inst setDoNotTouch 1
    [[$inst findITerm X] getNet] setDoNotTouch 1
  }
}
$scan_enable setDoNotTouch 1
