# routing after the ECO: every clk_dsp trunk net (those with a non-default rule) and every other
# signal net has wire
set ndr_nets {}
set open_nets {}
foreach net [[ord::get_db_block] getNets] {
  if {[$net getNonDefaultRule] ne "NULL"} {
    lappend ndr_nets [$net getName]
    if {[$net getWire] eq "NULL"} {
      lappend open_nets [$net getName]
    }
  }
}
if {[llength $ndr_nets] == 0} {
  utl::error FLW 7300 "eco check: no net carries the trunk's non-default rule"
}
if {[llength $open_nets] > 0} {
  utl::error FLW 7301 "eco check: trunk nets without wire: $open_nets"
}
if {![design_is_routed]} {
  utl::error FLW 7302 "eco check: signal nets without wire"
}
puts "eco check: [llength $ndr_nets] trunk nets and every other signal net have wire"
