# Slew repair on extracted parasitics, at the end of the detailed-route stage (post_detail_route.tcl).
#
# The global-route rounds (grt_repair.tcl) repair slews on global-route estimates, which do not bound the
# extracted slews. On release 1.2's first routed database (run 12, commit d49dbd6) the sign-off read
# 0.754 ns on a pin whose net the rounds had estimated at 0.593 ns, and of the 177 pins that extracted
# over 0.6 ns, the extracted slew was up to 1.49 times the estimate (median 1.13). No margin on the
# estimates holds that without repairing most of the design again. So this stage extracts the routed
# database with the kit's worst-case rules, and every data net whose slew at a pin exceeds
# ROUTE_SLEW_RATIO of ROUTE_SLEW_LIMIT gets its driver upsized within its cell family. On that database
# this extraction read the sign-off's 0.754 ns at the same pin (the platform's own rules, which the final
# report uses, read 0.717 ns). The later stages add filler cells and the pin metal only, so the ratio
# of 0.95 leaves a small margin for them and for rounding. Only the upsized cells move (every other
# cell is locked while they are legalised), the nets of those cells and the trunk nets lose their
# wires and are routed again from their global routes, and the next round extracts again. A data net still over the ratio after ROUTE_SLEW_ROUNDS rounds,
# or one over the limit whose driver cannot be upsized, stops the flow.
#
# The tree is balanced on placement estimates, whose gap to the extraction differs from node to node
# (-0.266 to +0.031 ns in run 23), so the same session also times the clocks propagated. While the latest
# register clock pin is after ROUTE_CLOCK_TARGET, the clock buffers that it chooses on that pin's path
# are upsized in the same round, and the next round extracts again. A latest pin still over the target
# after the last round is printed and left to the trunk report.
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set reports $::env(REPORTS_DIR)
set limit $::env(ROUTE_SLEW_LIMIT)
set threshold [expr {$limit * $::env(ROUTE_SLEW_RATIO)}]
global summary_lines
set summary_lines {}

# the stronger cells of a family, smallest first, without the platform's dont-use cells
proc stronger_masters {master_name} {
  if {![regexp {^(.*)_([0-9]+)$} $master_name -> family drive]} {
    return {}
  }
  set found {}
  foreach lib [[ord::get_db] getLibs] {
    foreach master [$lib getMasters] {
      set name [$master getName]
      if {[regexp "^[string map {. \\.} $family]_(\[0-9\]+)\$" $name -> other] && $other > $drive} {
        set banned 0
        foreach pattern $::env(DONT_USE_CELLS) {
          if {[string match $pattern $name]} {
            set banned 1
          }
        }
        if {!$banned} {
          lappend found [list $other $master]
        }
      }
    }
  }
  return [lmap entry [lsort -integer -index 0 $found] { lindex $entry 1 }]
}

# input pins of data nets over the threshold at any corner, with their slews, from a copy of the
# database extracted in a session of its own (flow/route_slew_extract.tcl)
proc over_threshold {threshold round} {
  set block [ord::get_db_block]
  set name 5_2_route_slew.odb
  set ::env(ROUTE_SLEW_ODB) $name
  set ::env(ROUTE_SLEW_SPEF) $::env(RESULTS_DIR)/5_2_route_slew.spef
  set ::env(ROUTE_SLEW_LIST) $::env(REPORTS_DIR)/route_slew_$round.txt
  set ::env(ROUTE_SLEW_THRESHOLD) $threshold
  set ::env(ROUTE_CLOCK_LIST) $::env(REPORTS_DIR)/route_clock_$round.txt
  write_db $::env(RESULTS_DIR)/$name
  file delete $::env(ROUTE_SLEW_LIST) $::env(ROUTE_CLOCK_LIST)
  set log $::env(LOG_DIR)/5_2_route_slew_$round.log
  if {[catch {exec openroad -no_init -no_splash -exit -threads $::env(NUM_CORES) flow/route_slew_extract.tcl >& $log}]} {
    utl::error FLW 7407 "route slew repair: the extraction session failed, see $log"
  }
  file delete $::env(RESULTS_DIR)/$name $::env(ROUTE_SLEW_SPEF)
  set file [open $::env(ROUTE_SLEW_LIST)]
  set lines [split [string trim [read $file]] \n]
  close $file
  if {![regexp {^count ([0-9]+) of [0-9]+ worst ([0-9.eE+-]+) (\S+)$} [lindex $lines end] -> count worst worst_pin] ||
      $count != [llength $lines] - 1} {
    utl::error FLW 7408 "route slew repair: $::env(ROUTE_SLEW_LIST) does not end with its count and worst slew"
  }
  set ::worst_slew [list $worst [string map {\\ {}} $worst_pin]]
  set file [open $::env(ROUTE_CLOCK_LIST)]
  set clock_lines [split [string trim [read $file]] \n]
  close $file
  if {[llength [lindex $clock_lines end]] != 3 || [lindex $clock_lines end 0] ne "latest"} {
    utl::error FLW 7423 "route slew repair: $::env(ROUTE_CLOCK_LIST) does not end with the latest clock arrival"
  }
  set ::clock_changes [lrange $clock_lines 0 end-1]
  set ::clock_latest [lrange [lindex $clock_lines end] 1 2]
  set over {}
  foreach line [lrange $lines 0 end-1] {
    lassign $line inst_name pin_name slew
    set inst [$block findInst $inst_name]
    if {$inst eq "NULL" || [$inst findITerm $pin_name] eq "NULL"} {
      utl::error FLW 7409 "route slew repair: no pin $pin_name on $inst_name"
    }
    lappend over [list $inst_name/$pin_name $slew [$inst findITerm $pin_name]]
  }
  return $over
}

# The router can stop on a pin without an access point (DRT-1231) on a net that was not touched, as the
# release 1.1 ECO did. That net then loses its wires too and the router runs again, at most five times.
proc route_again {round} {
  set block [ord::get_db_block]
  for {set attempt 1} {1} {incr attempt} {
    # the router's messages are caught to find the pin, and printed to the log after
    utl::redirectStringBegin
    set failed [catch {log_cmd detailed_route {*}$::all_args} message]
    set output [utl::redirectStringEnd]
    puts $output
    if {!$failed} {
      return
    }
    if {$attempt == 5 || ![regexp {DRT-1231\] Pin (\S+) does not have access point} $output -> pin]} {
      utl::error FLW 7410 "route slew repair: detailed routing failed in round $round: $message"
    }
    set pin [string map {\\ {}} $pin]
    set split [string last / $pin]
    set inst ""
    foreach candidate [$block getInsts] {
      if {[string map {\\ {}} [$candidate getName]] eq [string range $pin 0 [expr {$split - 1}]]} {
        set inst $candidate
        break
      }
    }
    if {$inst eq ""} {
      utl::error FLW 7411 "route slew repair: no instance for $pin"
    }
    set net [[$inst findITerm [string range $pin [expr {$split + 1}] end]] getNet]
    if {[$net getWire] ne "NULL"} {
      odb::dbWire_destroy [$net getWire]
    }
    lappend ::summary_lines "route slew repair: round $round, [$net getName] routed again, since $pin had no access point"
    puts [lindex $::summary_lines end]
  }
}

# the net's driver of an entry of over_threshold
proc slew_driver {entry} {
  foreach iterm [[[lindex $entry 2] getNet] getITerms] {
    if {[$iterm isOutputSignal]} {
      return [$iterm getInst]
    }
  }
  return ""
}

# A driver that is already the strongest of its family stays as it is while every pin of its nets
# over the threshold is inside the limit itself, and its pins leave the repair; the summary lists it.
# In run 22 the second round found 14 pins between the 0.712 ns threshold and 0.735 ns, after the
# first round's route had added 20 antenna diodes, and one of their drivers was the buf_16 that the
# first round had made of a buf_12; the flow stopped there.
set accepted {}
set rounds 0
set resized_total 0
while 1 {
  set over [over_threshold $threshold $rounds]
  set over [lmap entry $over {
    set driver [slew_driver $entry]
    if {$driver ne "" && [dict exists $accepted [$driver getName]] && [lindex $entry 1] <= $limit} {
      continue
    }
    set entry
  }]
  lassign $::worst_slew worst worst_pin
  lappend summary_lines "route slew repair: round $rounds, [llength $over] pins over $threshold ns\
    (worst of all data pins [format %.4f $worst] ns at $worst_pin)"
  puts [lindex $summary_lines end]
  lassign $::clock_latest clock_latest clock_pin
  lappend summary_lines "route slew repair: round $rounds, latest clock pin [format %.4f $clock_latest] ns at\
    $clock_pin after [llength $::clock_changes] trial changes, target $::env(ROUTE_CLOCK_TARGET) ns"
  puts [lindex $summary_lines end]
  foreach entry $over {
    set driver [slew_driver $entry]
    if {$driver eq "" || [llength [stronger_masters [[$driver getMaster] getName]]] || [lindex $entry 1] > $limit} {
      continue
    }
    set worst_of_net 0.0
    foreach other $over {
      if {[slew_driver $other] eq $driver} {
        set worst_of_net [expr {max($worst_of_net, [lindex $other 1])}]
      }
    }
    if {$worst_of_net <= $limit && ![dict exists $accepted [$driver getName]]} {
      dict set accepted [$driver getName] $worst_of_net
      lappend summary_lines "route slew repair: round $rounds, [$driver getName] ([[$driver getMaster] getName]) is the\
        strongest of its family and left as it is, its pins at most [format %.4f $worst_of_net] ns against the $limit ns limit"
      puts [lindex $summary_lines end]
    }
  }
  set over [lmap entry $over {
    set driver [slew_driver $entry]
    if {$driver ne "" && [dict exists $accepted [$driver getName]]} {
      continue
    }
    set entry
  }]
  if {[llength $over] == 0 && ([llength $::clock_changes] == 0 || $rounds == $::env(ROUTE_SLEW_ROUNDS))} {
    break
  }
  if {$rounds == $::env(ROUTE_SLEW_ROUNDS)} {
    utl::error FLW 7402 "route slew repair: [llength $over] pins still over $threshold ns after $rounds rounds,\
      listed in $reports/route_slew_$rounds.txt"
  }
  incr rounds

  # the drivers of the nets over the threshold
  set drivers {}
  foreach entry $over {
    set net [[lindex $entry 2] getNet]
    set driver ""
    foreach iterm [$net getITerms] {
      if {[$iterm isOutputSignal]} {
        set driver [$iterm getInst]
      }
    }
    if {$driver eq ""} {
      utl::error FLW 7403 "route slew repair: net [$net getName] of [lindex $entry 0] has no cell output to upsize"
    }
    dict set drivers [$driver getName] $driver
  }

  log_cmd global_route -start_incremental
  set resized {}
  dict for {name inst} $drivers {
    if {[$inst isDoNotTouch]} {
      utl::error FLW 7404 "route slew repair: driver $name is dont_touch"
    }
    set stronger [stronger_masters [[$inst getMaster] getName]]
    if {[llength $stronger] == 0} {
      utl::error FLW 7405 "route slew repair: driver $name ([[$inst getMaster] getName]) has no stronger cell"
    }
    set before [[$inst getMaster] getName]
    $inst swapMaster [lindex $stronger 0]
    lappend resized $inst
    lappend summary_lines "route slew repair: round $rounds, $name $before -> [[lindex $stronger 0] getName]"
    puts [lindex $summary_lines end]
  }

  # clock cells on the latest clock pin's path, to the cells that the extraction session chose
  set firm {}
  foreach change $::clock_changes {
    lassign $change name before master from to
    set inst [$block findInst $name]
    if {$inst eq "NULL" || [[$inst getMaster] getName] ne $before} {
      utl::error FLW 7425 "route slew repair: no $before named $name"
    }
    if {![$inst swapMaster [[ord::get_db] findMaster $master]]} {
      utl::error FLW 7426 "route slew repair: $name could not take $master"
    }
    if {[$inst getPlacementStatus] eq "FIRM"} {
      $inst setPlacementStatus PLACED
      lappend firm $inst
    }
    lappend resized $inst
    lappend summary_lines "route slew repair: round $rounds, clock cell $name $before -> $master, latest clock pin\
      [format %.4f $from] -> [format %.4f $to] ns in the extraction session"
    puts [lindex $summary_lines end]
  }
  incr resized_total [llength $resized]

  # legalise the resized cells alone
  set locked {}
  foreach inst [$block getInsts] {
    if {[$inst getPlacementStatus] eq "PLACED" && [lsearch -exact $resized $inst] < 0} {
      $inst setPlacementStatus LOCKED
      lappend locked $inst
    }
  }
  source flow/conb_padding.tcl
  set_placement_padding -global \
    -left $::env(ROUTE_SLEW_PADDING) \
    -right $::env(ROUTE_SLEW_PADDING)
  log_cmd detailed_placement
  foreach inst $locked {
    $inst setPlacementStatus PLACED
  }
  foreach inst $firm {
    $inst setPlacementStatus FIRM
  }
  check_placement -verbose

  # The nets of the changed cells lose their wires, and the trunk nets too, and the router routes
  # them in this session beside the other nets' wires, as the stage's antenna rounds do after they
  # add diodes. A router run on the other nets' wires was first tried on run 12's database with the
  # 29 nets of the upsized cells stripped: it stopped on DRT-1231 at an untouched reset pin, as
  # release 1.1's ECO did, and ended with 160 violations, 46 of them shorts on the clk_dsp trunk
  # nets, which it had patched beside the changed cells. route_again now strips a net whose pin has
  # no access point and routes again, and the trunk nets are routed whole, as in the route marker
  # stage (run 19). Run 24 did the same in a session of its own, on run 23's database, for a tree
  # buffer beside the tap, and ended with 99 markers, most of them shorts on met3 between that buffer's
  # output net and the trunk nets, where the other routes left them no room. Until this change every
  # signal net lost its wires instead, which in run 26 took 65 minutes for two upsized data drivers and
  # ended with 78 router markers.
  set strip {}
  foreach inst $resized {
    foreach iterm [$inst getITerms] {
      set net [$iterm getNet]
      if {$net ne "NULL" && ![$net isSpecial]} {
        dict set strip [$net getName] $net
      }
    }
  }
  set trunk_nets 0
  foreach net [$block getNets] {
    set rule [$net getNonDefaultRule]
    if {$rule ne "NULL" && [$rule getName] eq "clk_trunk"} {
      dict set strip [$net getName] $net
      incr trunk_nets
    }
  }
  if {$trunk_nets == 0} {
    utl::error FLW 7440 "route slew repair: no net with the clk_trunk rule to route again whole"
  }
  set stripped 0
  dict for {name net} $strip {
    if {[$net getWire] ne "NULL"} {
      odb::dbWire_destroy [$net getWire]
      incr stripped
    }
  }
  lappend summary_lines "route slew repair: round $rounds, [llength $resized] cells upsized, the wires of $stripped nets\
    removed (the nets of those cells and $trunk_nets trunk nets)"
  puts [lindex $summary_lines end]
  log_cmd global_route -end_incremental
  route_again $rounds
  if {[check_antennas] > 0} {
    log_cmd repair_antennas
    route_again $rounds
  }
}
if {[lindex $::clock_latest 0] > $::env(ROUTE_CLOCK_TARGET)} {
  lappend summary_lines "route slew repair: the latest clock pin stays at [format %.4f [lindex $::clock_latest 0]] ns,\
    over the $::env(ROUTE_CLOCK_TARGET) ns target"
  puts [lindex $summary_lines end]
}
lappend summary_lines "route slew repair: $resized_total cells upsized in $rounds rounds"
puts [lindex $summary_lines end]
set file [open $reports/route_slew_repair.txt w]
puts $file [join $summary_lines \n]
close $file
