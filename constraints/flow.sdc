# The flow times scan_en and test_mode as data, so that shift paths get hold repair as well; the
# sign-off modes hold them by case analysis. Everything else is the functional mode's, read from
# func.sdc. The flow reads a copy of this file from its results folder, so func.sdc is found
# through HONEYGUIDE_CONSTRAINTS, which flow/config.mk exports.
source [file join $::env(HONEYGUIDE_CONSTRAINTS) func.sdc]

# test controls
unset_case_analysis [get_ports scan_en]
unset_case_analysis [get_ports test_mode]
set test_controls [get_ports {scan_en test_mode}]
set_input_delay {*}$dsp_outside -max [expr {0.25 * $dsp_period}] $test_controls
set_input_delay {*}$dsp_outside -min 0.0 $test_controls

# scan_en reaches hclk and clk_xport flops as well. Against those clocks the clk_dsp budget above would be
# judged at the functional periods' closest edges, which the shift mode never has. Both sign-off modes
# hold scan_en by case analysis, so make scan-enable-check times these paths, in the shift mode at 40 ns.
set_false_path -from $test_controls -to [get_clocks {hclk clk_xport}]
