source $::env(FLOW_DIR)/setup.tcl
source $::env(FLOW_DIR)/checks.tcl

# START
# The routed and finished database of revision 1, with its constraints for the reports below.
read_db $::env(ECO_START)
set block [ord::get_db_block]
set reports $out/reports
file mkdir $reports
read_constraints $::env(SDC_FILE)
after_sdc
source $::env(FLOW_HOME)/platforms/asap7/setRC.tcl

# EDITS
source $::env(ECO_DIR)/revision2.tcl
set channel [open $reports/eco_edits.txt w]
puts $channel "cells [join $eco_cells]"
puts $channel "nets [join $eco_nets]"
close $channel

# ROUTE
set ::env(METAL_ROUTE_DIR) $out/metal_route
source $::env(ECO_DIR)/metal_route.tcl
if {$metal_route_violations} {
  error "ECO: the changed nets route with $metal_route_violations violations"
}
set channel [open $reports/eco_edits.txt a]
puts $channel "neighbours [join $eco_neighbours]"
close $channel

# VIEWS
write_stage 6_final
write_def $out/6_final.def
write_verilog $out/6_final.v
write_sdc -no_timestamp $out/6_final.sdc
