source $::env(FLOW_DIR)/corners.tcl
source $::env(FLOW_DIR)/clock_nets.tcl
source $::env(FLOW_DIR)/held_wires.tcl

resume 5_1_grt
set block [ord::get_db_block]
set reports $out/reports
file mkdir $reports

# DETAILED ROUTE
# With trunk_first_route the trunks arrive routed from the global-routing stage. They are held while the
# signal nets are routed (held_wires.tcl), so that the router cannot lay a signal net's jog into them. Pin
# access is worked out first, while every net is still an ordinary one: on a copy with special nets, its
# write-back crashed on their pins.
set_routing_layers -signal [join $signal_layers -] -clock [join $trunk_layers -]
pin_access -verbose 1
set held [hold_trunks [trunk_nets]]
detailed_route -droute_end_iter $drt_iterations -output_drc $reports/5_route_drc.rpt -verbose 1 -no_pin_access
release_trunks $held

# REPORTS
puts "Detailed route: [count_markers $reports/5_route_drc.rpt] violations"
write_stage 5_route
