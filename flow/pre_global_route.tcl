source flow/conb_padding.tcl

# lower layers give up more of their tracks to pin access and the grid's vias
set_global_routing_layer_adjustment met1 0.45
set_global_routing_layer_adjustment met2 0.35
set_global_routing_layer_adjustment met3 0.15
set_global_routing_layer_adjustment met4 0.15

# The router assigns each net's layers in turn, and where met3 and met4 are full on an edge it
# drops that edge below them and lowers the net's range for the rest. In release 1.2 that put
# 2,270 um of met1 and met2 guides on 23 clk_dsp tree nets above the leaves, most of them along the
# SRAM rows, already in the first route. Nets with a non-default rule are assigned first, so those
# tree nets take a rule of their own. The trunk keeps its own wider rule.
#
# A drive to a local gate copy counts as a leaf net for the router, which may then run it on met2: in
# run 23 clk_filter_gate_drive_1_clk had 514 um of 0.14 um met2 from its driver, whose pin then saw a
# 0.076 ns edge behind the wire's resistance and 1.042 of the rms current limit. The rule doubles
# met2, which halves that resistance and the density along such runs; the router still tapers each
# wire to the default width within three pitches of a pin. A 0.28 um wire fits met2's 0.46 um pitch
# with 0.25 um to a default wire on the next track. On met1 (0.34 um pitch) it leaves 0.13 um to the
# next track's wire, and on the track beside a row's 0.48 um rail 0.13 um to the rail, both under
# the 0.14 um spacing, so met1 keeps the default width.
proc tree_nets_above_leaves {} {
  set block [ord::get_db_block]
  set pending [list [$block findNet clk_dsp]]
  set seen {}
  set found {}
  while {[llength $pending]} {
    set pending [lassign $pending net]
    if {[dict exists $seen [$net getName]] || [$net getSigType] ne "CLOCK"} {
      continue
    }
    dict set seen [$net getName] 1
    set loads {}
    set above 1
    foreach iterm [$net getITerms] {
      set master [[$iterm getInst] getMaster]
      if {[$iterm isOutputSignal] || [string match *__diode_* [$master getName]]} {
        continue
      }
      if {![regexp {__(clkbuf|clkinv|sdlclkp)_[0-9]+$} [$master getName]]} {
        set above 0
      }
      lappend loads [$iterm getInst]
    }
    if {!$above || ![llength $loads]} {
      continue
    }
    lappend found $net
    foreach inst $loads {
      foreach iterm [$inst getITerms] {
        if {[$iterm isOutputSignal] && [$iterm getNet] ne "NULL"} {
          lappend pending [$iterm getNet]
        }
      }
    }
  }
  return $found
}
if {[[ord::get_db_block] findNonDefaultRule clk_tree] eq "NULL"} {
  create_ndr -name clk_tree -spacing {met1:met5 *1} -width {met1 *1 met2 *2 met3:met5 *1}
}
set tree_rules 0
foreach net [tree_nets_above_leaves] {
  if {[$net getNonDefaultRule] eq "NULL"} {
    assign_ndr -ndr clk_tree -net [$net getName]
    incr tree_rules
  }
}
puts "pre global route: clk_tree rule on $tree_rules clk_dsp tree nets above the leaves"

# The node top holds an abstract whose obstructions on li1 to met4 end at ABSTRACT_TOP, and the rows
# end below it, so no wire may pass above that line. In run 23 three SRAM input nets ran met1 detours
# up to 1,691.49 um. The obstructions go before the first global route and stay until the final
# report (flow/pre_final.tcl).
if {[info exists ::env(ABSTRACT_TOP)] && $::env(ABSTRACT_TOP) ne ""} {
  set block [ord::get_db_block]
  set die [$block getDieArea]
  set top [expr {round($::env(ABSTRACT_TOP) * [$block getDbUnitsPerMicron])}]
  set present 0
  foreach obstruction [$block getObstructions] {
    if {[[$obstruction getBBox] yMin] == $top && [[$obstruction getBBox] yMax] == [$die yMax]} {
      incr present
    }
  }
  if {!$present} {
    foreach layer {li1 met1 met2 met3 met4} {
      odb::dbObstruction_create $block [[ord::get_db_tech] findLayer $layer] [$die xMin] $top [$die xMax] [$die yMax]
    }
    puts "pre global route: routing obstructions above y $::env(ABSTRACT_TOP) um"
  }
}
