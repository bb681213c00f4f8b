source $::env(FLOW_DIR)/corners.tcl
source $::env(FLOW_DIR)/clock_nets.tcl

resume 5_1_grt
set block [ord::get_db_block]
set reports $out/reports
file mkdir $reports

# DETAILED ROUTE
# With trunk_first_route the trunks arrive routed from the global-routing stage, and the router starts from
# their wires.
set_routing_layers -signal [join $signal_layers -] -clock [join $trunk_layers -]
detailed_route -droute_end_iter $drt_iterations -output_drc $reports/5_route_drc.rpt -verbose 1

# REPORTS
puts "Detailed route: [count_markers $reports/5_route_drc.rpt] violations"
write_stage 5_route
