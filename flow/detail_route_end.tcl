# End of the detailed-route stage: the slew repair on extracted parasitics and the repair of the
# router's last markers route with the SRAM pin obstructions still in place, which
# post_detail_route.tcl then removes.
source flow/route_slew_repair.tcl
source flow/route_marker_repair.tcl
source flow/post_detail_route.tcl
