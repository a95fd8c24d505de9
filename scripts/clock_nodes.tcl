# The latest sink under each second-level node of the clk_dsp leaf trees (<net>_buf_2_<n>, and the
# local gates' drives <net>_gate_drive_<n>, whose loads are gates with a leaf buffer each), at one
# corner, on placement estimates, on a new global route or on extracted parasitics, for comparing
# them. make clock-nodes-gap runs it on the tree stage's estimates and on the max-RC extraction and joins
# the two (scripts/clock_nodes_gap.py). Run by hand:
#
#   CLOCK_NODES_ODB=build/flow/results/sky130hd/honeyguide_rch/base/6_final.odb \
#   CLOCK_NODES_LIBS="<cell Liberty> <SRAM Liberty>" CLOCK_NODES_PARASITICS=estimate|global_route|extracted \
#   CLOCK_NODES_SPEF=<SPEF, for extracted> HONEYGUIDE_CONSTRAINTS=$PWD/constraints \
#   CLOCK_NODES_OUT=<file> openroad -no_init -exit scripts/clock_nodes.tcl
#
# Each line of the output: node, number of leaves, node-to-leaf distance sum and longest (um), and the
# latest late rise arrival over the sinks of its leaves (ns). Loads without an output (antenna diodes)
# are left out. A node without a sink, or a sink without an arrival, stops the run.

foreach name {CLOCK_NODES_ODB CLOCK_NODES_LIBS CLOCK_NODES_PARASITICS CLOCK_NODES_OUT HONEYGUIDE_CONSTRAINTS} {
  if {![info exists ::env($name)] || $::env($name) eq ""} {
    error "clock_nodes: $name is not set"
  }
}
foreach lib $::env(CLOCK_NODES_LIBS) {
  read_liberty $lib
}
read_db $::env(CLOCK_NODES_ODB)
set ::clock_tree_built 1
read_sdc [file join $::env(HONEYGUIDE_CONSTRAINTS) func.sdc]
if {$::env(CLOCK_NODES_PARASITICS) eq "estimate"} {
  source $::env(FLOW_HOME)/platforms/sky130hd/setRC.tcl
  estimate_parasitics -placement
} elseif {$::env(CLOCK_NODES_PARASITICS) eq "global_route"} {
  # the database's placement routed again with the flow's layer settings (run from the project's root)
  source $::env(FLOW_HOME)/platforms/sky130hd/setRC.tcl
  source flow/pre_global_route.tcl
  global_route -congestion_iterations 100
  estimate_parasitics -global_routing
} elseif {$::env(CLOCK_NODES_PARASITICS) eq "extracted"} {
  read_spef $::env(CLOCK_NODES_SPEF)
} else {
  error "clock_nodes: CLOCK_NODES_PARASITICS is '$::env(CLOCK_NODES_PARASITICS)'"
}

set block [ord::get_db_block]
set micron [$block getDbUnitsPerMicron]
proc output_net {inst} {
  foreach iterm [$inst getITerms] {
    if {[$iterm isOutputSignal]} {
      return [$iterm getNet]
    }
  }
  return ""
}

set rows {}
foreach inst [$block getInsts] {
  set name [$inst getName]
  if {![regexp {^clk_.*_(buf_2|gate_drive)_[0-9]+$} $name]} {
    continue
  }
  lassign [$inst getLocation] x y
  set latest ""
  set leaves 0
  set sum 0
  set longest 0
  foreach leaf [[output_net $inst] getITerms] {
    if {![$leaf isInputSignal] || [string match *__diode_* [[[$leaf getInst] getMaster] getName]]} {
      continue
    }
    incr leaves
    lassign [[$leaf getInst] getLocation] lx ly
    set distance [expr {abs($lx - $x) + abs($ly - $y)}]
    incr sum $distance
    set longest [expr {max($longest, $distance)}]
    set sinks {}
    foreach sink [[output_net [$leaf getInst]] getITerms] {
      if {![$sink isInputSignal] || [string match *__diode_* [[[$sink getInst] getMaster] getName]]} {
        continue
      }
      # a local gate drives its flops through its leaf buffer <net>_gate_leaf_<n>
      if {[regexp {_gate_leaf_[0-9]+$} [[$sink getInst] getName]]} {
        foreach flop [[output_net [$sink getInst]] getITerms] {
          if {[$flop isInputSignal] && ![string match *__diode_* [[[$flop getInst] getMaster] getName]]} {
            lappend sinks $flop
          }
        }
      } else {
        lappend sinks $sink
      }
    }
    foreach sink $sinks {
      set arrival [get_property [sta::find_pin [$sink getName]] arrival_max_rise]
      if {![string is double -strict $arrival]} {
        error "clock_nodes: no arrival at [$sink getName]"
      }
      set latest [expr {$latest eq "" ? $arrival : max($latest, $arrival)}]
    }
  }
  if {$latest eq ""} {
    error "clock_nodes: $name has no sink"
  }
  lappend rows [format "%-28s %3d %7.0f %5.0f %.3f" $name $leaves [expr {double($sum) / $micron}] \
    [expr {double($longest) / $micron}] $latest]
}
set handle [open $::env(CLOCK_NODES_OUT) w]
puts $handle [join [lsort $rows] "\n"]
close $handle
puts "clock_nodes: [llength $rows] second-level nodes written to $::env(CLOCK_NODES_OUT)"
