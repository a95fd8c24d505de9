# functional ECO on release 1.0's routed database, routed afterwards by flow/eco_route.tcl
source $::env(SCRIPTS_DIR)/load.tcl
source_env_var_if_exists PLATFORM_TCL
source $::env(SCRIPTS_DIR)/read_liberty.tcl
read_db {*}[hier_options] $::env(ECO_ODB)
read_sdc $::env(ECO_SDC)
if {[file exists $::env(PLATFORM_DIR)/derate.tcl]} {
  source $::env(PLATFORM_DIR)/derate.tcl
}
source $::env(PLATFORM_DIR)/setRC.tcl
set_propagated_clock [all_clocks]
set_dont_use $::env(DONT_USE_CELLS)
package require json

set block [ord::get_db_block]
set reports $::env(REPORTS_DIR)
set summaries {}

proc escaped {name} {
  string map {[ \\[ ] \\]} $name
}

proc eco_error {message} {
  utl::error FLW 7320 "eco place: $message"
}

proc instance {name} {
  set inst [[ord::get_db_block] findInst [escaped $name]]
  if {$inst eq "NULL"} {
    eco_error "no instance $name"
  }
  return $inst
}

proc is_load {iterm} {
  expr {[$iterm isInputSignal]}
}

proc load_count {net} {
  set count [llength [$net getBTerms]]
  foreach iterm [$net getITerms] {
    if {[$iterm isInputSignal]} {
      incr count
    }
  }
  return $count
}

proc inst_state {inst} {
  list [[$inst getMaster] getName] [$inst getLocation] [$inst getOrient]
}

proc net_terms {net} {
  set terms {}
  foreach iterm [$net getITerms] {
    lappend terms "[[$iterm getInst] getName]/[[$iterm getMTerm] getName]"
  }
  foreach bterm [$net getBTerms] {
    lappend terms [$bterm getName]
  }
  lsort $terms
}

# the released state, to find what the ECO changes
set inst_before [dict create]
foreach inst [$block getInsts] {
  dict set inst_before [$inst getName] [inst_state $inst]
}
set net_before [dict create]
foreach net [$block getNets] {
  if {![$net isSpecial]} {
    dict set net_before [$net getName] [net_terms $net]
  }
}

log_cmd remove_fillers
log_cmd global_route -start_incremental

# change list
set file [open $::env(ECO_CHANGES)]
set changes [json::json2dict [read $file]]
close $file

# leaves: register outputs, input ports behind the flow's port buffer, nets of kept modules
set new_nets [dict create]
proc resolve {reference} {
  global new_nets
  set block [ord::get_db_block]
  if {[dict exists $reference new]} {
    set name [dict get $reference new]
    if {![dict exists $new_nets $name]} {
      if {[$block findNet $name] ne "NULL"} {
        eco_error "net $name exists already"
      }
      dict set new_nets $name [odb::dbNet_create $block $name]
    }
    return [dict get $new_nets $name]
  }
  if {[dict exists $reference register]} {
    set iterm [[instance [dict get $reference register]] findITerm [dict get $reference pin]]
    if {$iterm eq "NULL" || [$iterm getNet] eq "NULL"} {
      eco_error "[dict get $reference register]/[dict get $reference pin] has no net"
    }
    return [$iterm getNet]
  }
  if {[dict exists $reference port]} {
    set bterm [$block findBTerm [dict get $reference port]]
    if {$bterm eq "NULL"} {
      eco_error "no port [dict get $reference port]"
    }
    set net [$bterm getNet]
    set loads {}
    foreach iterm [$net getITerms] {
      if {[$iterm isInputSignal]} {
        lappend loads $iterm
      }
    }
    if {[llength $loads] == 1 && [string match "*buf*" [[[[lindex $loads 0] getInst] getMaster] getName]]} {
      foreach iterm [[[lindex $loads 0] getInst] getITerms] {
        if {[$iterm isOutputSignal]} {
          set net [$iterm getNet]
        }
      }
    }
    return $net
  }
  set net [$block findNet [escaped [dict get $reference net]]]
  if {$net eq "NULL"} {
    eco_error "no net [dict get $reference net]"
  }
  return $net
}

# changed register pins leave their released nets
set released {}
foreach change [dict get $changes changed] {
  set iterm [[instance [dict get $change register]] findITerm [dict get $change pin]]
  if {$iterm eq "NULL"} {
    eco_error "no pin [dict get $change pin] on [dict get $change register]"
  }
  lappend released [$iterm getNet]
  $iterm disconnect
}

# new cells
set added {}
set added_names [dict create]
foreach cell [dict get $changes cells] {
  set master [[ord::get_db] findMaster [dict get $cell master]]
  if {$master eq "NULL"} {
    eco_error "no master [dict get $cell master]"
  }
  set inst [odb::dbInst_create $block $master [dict get $cell name]]
  dict set added_names [$inst getName] 1
  dict for {pin reference} [dict get $cell pins] {
    [$inst findITerm $pin] connect [resolve $reference]
  }
  lappend added $inst
}
foreach change [dict get $changes changed] {
  [[instance [dict get $change register]] findITerm [dict get $change pin]] connect [resolve [dict get $change net]]
}

# released logic that now drives nothing, and antenna diodes left alone on its nets
set removed {}
set work $released
while {[llength $work] > 0} {
  set net [lindex $work end]
  set work [lrange $work 0 end-1]
  if {[$net isSpecial] || [load_count $net] > 0} {
    continue
  }
  foreach iterm [$net getITerms] {
    if {![$iterm isOutputSignal]} {
      continue
    }
    set inst [$iterm getInst]
    set master [[$inst getMaster] getName]
    if {[regexp {__(s?e?df|dl|sdl)} $master] || [$inst isDoNotTouch]} {
      continue
    }
    set live 0
    set inputs {}
    foreach pin [$inst getITerms] {
      if {[$pin getNet] eq "NULL"} {
        continue
      }
      if {[$pin isOutputSignal] && [load_count [$pin getNet]] > 0} {
        set live 1
      }
      if {[$pin isInputSignal]} {
        lappend inputs [$pin getNet]
      }
    }
    if {$live} {
      continue
    }
    lappend removed [list [$inst getName] $master]
    odb::dbInst_destroy $inst
    lappend work {*}$inputs
  }
}
set removed_nets 0
foreach net [$block getNets] {
  if {[$net isSpecial] || [load_count $net] > 0} {
    continue
  }
  set driven 0
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal]} {
      set driven 1
    }
  }
  if {$driven} {
    continue
  }
  foreach iterm [$net getITerms] {
    set inst [$iterm getInst]
    if {[string match "sky130_fd_sc_hd__diode*" [[$inst getMaster] getName]]} {
      lappend removed [list [$inst getName] [[$inst getMaster] getName]]
      odb::dbInst_destroy $inst
    }
  }
  if {[llength [$net getITerms]] == 0 && [llength [$net getBTerms]] == 0} {
    odb::dbNet_destroy $net
    incr removed_nets
  }
}
lappend summaries "eco place: [llength [dict get $changes changed]] register pins on new cones,\
  [llength $added] cells added, [llength $removed] released cells removed,\
  [dict size $new_nets] nets created, $removed_nets nets removed"
puts [lindex $summaries end]

# new cells start at the mean of what they connect to, those next to released cells first
set located [dict create]
set waiting $added
while {[llength $waiting] > 0} {
  set still {}
  foreach inst $waiting {
    set xs {}
    set ys {}
    foreach iterm [$inst getITerms] {
      set net [$iterm getNet]
      if {$net eq "NULL" || [$net isSpecial]} {
        continue
      }
      foreach other [$net getITerms] {
        set peer [$other getInst]
        if {[dict exists $located [$peer getName]] ||
            (![dict exists $added_names [$peer getName]] && [$peer getPlacementStatus] ne "NONE")} {
          lassign [$peer getLocation] x y
          lappend xs $x
          lappend ys $y
        }
      }
    }
    if {[llength $xs] > 0} {
      $inst setLocation [expr {int([tcl::mathop::+ {*}$xs] / [llength $xs])}] \
        [expr {int([tcl::mathop::+ {*}$ys] / [llength $ys])}]
      $inst setPlacementStatus PLACED
      dict set located [$inst getName] 1
    } else {
      lappend still $inst
    }
  }
  if {[llength $still] == [llength $waiting]} {
    eco_error "[[lindex $still 0] getName] connects to no placed cell"
  }
  set waiting $still
}
global_connect

# legalisation moves new and resized cells only
proc legalise {inst_before} {
  set locked {}
  foreach inst [[ord::get_db_block] getInsts] {
    set name [$inst getName]
    if {[$inst getPlacementStatus] eq "PLACED" && [dict exists $inst_before $name] &&
        [lindex [dict get $inst_before $name] 0] eq [[$inst getMaster] getName]} {
      $inst setPlacementStatus LOCKED
      lappend locked $inst
    }
  }
  log_cmd detailed_placement
  foreach inst $locked {
    $inst setPlacementStatus PLACED
  }
  check_placement -verbose
}
source flow/conb_padding.tcl
set_placement_padding -global \
  -left $::env(CELL_PAD_IN_SITES_DETAIL_PLACEMENT) \
  -right $::env(CELL_PAD_IN_SITES_DETAIL_PLACEMENT)
legalise $inst_before

# repair on placement estimates, of the nets that the ECO touched only
proc touched_nets {net_before} {
  set touched {}
  foreach net [[ord::get_db_block] getNets] {
    set name [$net getName]
    if {![$net isSpecial] && (![dict exists $net_before $name] || [dict get $net_before $name] ne [net_terms $net])} {
      lappend touched $net
    }
  }
  return $touched
}
set touched [touched_nets $net_before]
set held {}
foreach net [$block getNets] {
  if {![$net isSpecial] && ![$net isDoNotTouch] && [lsearch -exact $touched $net] < 0} {
    $net setDoNotTouch 1
    lappend held $net
  }
}
puts "eco place: [llength $touched] nets touched, [llength $held] other nets held for repair"
log_cmd estimate_parasitics -placement
report_check_types -max_slew -max_capacitance -violators -max_count 1000 > $reports/eco_place_before_repair.rpt
log_cmd repair_design -verbose -slew_margin $::env(SLEW_MARGIN) -cap_margin $::env(CAP_MARGIN) -match_cell_footprint
log_cmd repair_timing -hold -hold_margin $::env(ECO_HOLD_MARGIN) -verbose
log_cmd repair_timing -setup -setup_margin $::env(SETUP_SLACK_MARGIN) -verbose
foreach net $held {
  $net setDoNotTouch 0
}
legalise $inst_before
log_cmd global_route -end_incremental -congestion_report_file $reports/eco_congestion.rpt
log_cmd estimate_parasitics -global_routing
report_check_types -max_slew -max_capacitance -violators -max_count 1000 > $reports/eco_place_after_repair.rpt
report_worst_slack -max
report_worst_slack -min

# what changed against the released database
set new_insts 0
set resized 0
foreach inst [$block getInsts] {
  set name [$inst getName]
  if {![dict exists $inst_before $name]} {
    incr new_insts
  } elseif {[lindex [dict get $inst_before $name] 0] ne [[$inst getMaster] getName]} {
    incr resized
  } elseif {[dict get $inst_before $name] ne [inst_state $inst]} {
    eco_error "released cell $name moved"
  }
}
set touched [touched_nets $net_before]
lappend summaries "eco place: $new_insts cells added, [llength $removed] removed, $resized resized,\
  [llength $touched] nets with changed connections"
puts [lindex $summaries end]

# The touched nets lose their wires and are routed again, and so do the clk_dsp trunk nets (those
# with a non-default rule): in the first trial the router left all three trunk nets open where it
# had only patched them beside the changed cells, and reported no violation.
set trunk_nets {}
foreach net [$block getNets] {
  if {[$net getNonDefaultRule] ne "NULL"} {
    lappend trunk_nets $net
  }
}
if {[llength $trunk_nets] == 0} {
  eco_error "no net carries the trunk's non-default rule"
}
foreach net $trunk_nets {
  if {[lsearch -exact $touched $net] < 0} {
    lappend touched $net
  }
}
set stripped 0
set names {}
foreach net $touched {
  lappend names [$net getName]
  set wire [$net getWire]
  if {$wire ne "NULL"} {
    odb::dbWire_destroy $wire
    incr stripped
  }
}
lappend summaries "eco place: wires removed from $stripped of [llength $touched] nets, the [llength $trunk_nets] trunk nets among them"
puts [lindex $summaries end]

set file [open $reports/eco_touched_nets.txt w]
puts $file [join [lsort $names] \n]
close $file
set file [open $reports/eco_added_cells.txt w]
foreach inst [$block getInsts] {
  if {![dict exists $inst_before [$inst getName]]} {
    puts $file "[$inst getName] [[$inst getMaster] getName]"
  }
}
close $file
set file [open $reports/eco_removed_cells.txt w]
foreach entry $removed {
  puts $file [join $entry " "]
}
close $file
set file [open $reports/eco_summary.txt w]
puts $file [join $summaries \n]
close $file
orfs_write_db $::env(RESULTS_DIR)/eco_2_place.odb
orfs_write_sdc $::env(RESULTS_DIR)/eco_2_place.sdc
