set side $::env(CHECK_SIDE)
set out [open $::env(CHECK_OUT) w]

# port budgets from the mean clock arrival at the port registers: clock, direction, ports, max, min
set budgets {
  clk_dsp   input  {adc_sample0[*] adc_sample1[*] adc_valid}                            5.0  0.0
  hclk      input  {hsel haddr[*] htrans[*] hwrite hsize[*] hwdata[*] hready hresetn}   10.0 0.0
  hclk      output {hreadyout hresp hrdata[*] irq}                                      9.0  0.0
  clk_xport input  {pkt_ready}                                                          6.4  0.0
  clk_xport output {pkt_data[*] pkt_valid pkt_sop pkt_eop}                              7.2  0.0
}
set periods {clk_dsp 12.207 hclk 20.0 clk_xport 16.0}

proc slack {port side} {
  set value [get_property $port slack_$side]
  if {$value eq "" || abs($value) > 1e20} {
    return none
  }
  return [format %.4f $value]
}

if {$side eq "flat"} {
  read_liberty $::env(CHECK_CELL_LIB)
  read_liberty $::env(CHECK_SRAM_LIB)
  read_verilog $::env(CHECK_NETLIST)
  link_design honeyguide_rch
  set prefixes {""}
} else {
  read_liberty $::env(CHECK_MODEL)
  read_verilog $::env(CHECK_TOP)
  link_design node_top
  set prefixes {rch0_ rch1_}
}

# clocks
dict for {clock period} $periods {
  create_clock -name $clock -period $period [get_ports $clock]
}
# Propagated in the top as well: with an ideal clock OpenSTA takes the model's clock tree path off
# every check at the instance, as if the block's tree were ideal too.
set_propagated_clock [all_clocks]

# functional mode, no driver, the sign-off load
foreach prefix $prefixes {
  set_case_analysis 0 [get_ports ${prefix}scan_en]
  set_case_analysis 0 [get_ports ${prefix}test_mode]
}
set_input_transition 0 [all_inputs]
set_load 0.020 [all_outputs]

# The mean arrival is measured on the flat block and handed to the top, where the model holds the tree.
if {$side eq "flat"} {
  read_spef $::env(CHECK_SPEF)
  report_parasitic_annotation
  source /opt/signoff/sdc.tcl
  dict for {clock period} $periods {
    set mean($clock) [mean_clock_arrival $clock]
    puts $out "mean $clock [format %.4f $mean($clock)]"
  }
} else {
  set handle [open $::env(CHECK_MEANS)]
  foreach line [split [read $handle] "\n"] {
    if {[lindex $line 0] eq "mean"} {
      set mean([lindex $line 1]) [lindex $line 2]
    }
  }
  close $handle
}

foreach prefix $prefixes {
  foreach {clock direction names maximum minimum} $budgets {
    set ports [get_ports [lmap name $names {string cat $prefix $name}]]
    set_${direction}_delay -max [expr {$mean($clock) + $maximum}] -clock $clock $ports
    set_${direction}_delay -min [expr {$mean($clock) + $minimum}] -clock $clock $ports
  }
}

foreach prefix $prefixes {
  foreach {clock direction names maximum minimum} $budgets {
    foreach port [get_ports [lmap name $names {string cat $prefix $name}]] {
      set name [get_full_name $port]
      set instance [expr {$prefix eq "" ? "flat" : [string trimright $prefix _]}]
      set base [string range $name [string length $prefix] end]
      set period [dict get $periods $clock]
      puts $out "port $instance $base $direction $clock $period [expr {$mean($clock) + $maximum}]\
        [expr {$mean($clock) + $minimum}] [slack $port max] [slack $port min]"
    }
  }
}
close $out
