# End of the detailed-route stage: the slew repair on extracted parasitics routes with the SRAM pin
# obstructions still in place, which post_detail_route.tcl then removes. The router's last markers
# are repaired in a session of its own (route_marker_stage.tcl).
source flow/route_slew_repair.tcl
source flow/post_detail_route.tcl
