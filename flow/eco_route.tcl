source $::env(FLOW_DIR)/corners.tcl
source $::env(FLOW_DIR)/clock_nets.tcl

resume 5_2_eco_repair
set block [ord::get_db_block]
set reports $out/reports

# DETAILED ROUTE
# The same layers as the route stage, since the router stops at old guides outside its layer range.
set_routing_layers -signal [join $signal_layers -] -clock [join $trunk_layers -]
file delete -force $reports/5_2_eco_drc.rpt
detailed_route -droute_end_iter $drt_iterations -output_drc $reports/5_2_eco_drc.rpt -verbose 1
set markers 0
if {[file exists $reports/5_2_eco_drc.rpt]} {
  set channel [open $reports/5_2_eco_drc.rpt]
  set markers [regexp -all -line {^violation type} [read $channel]]
  close $channel
}
puts "Detailed route: $markers violations"
write_stage 5_2_eco

# REPORTS
# Extraction alters the wires of the database that it reads, so it runs in a session of its own.
set ::env(EXTRACT_STAGE) 5_2_eco
exec openroad -no_init -exit $::env(FLOW_DIR)/eco_extract.tcl >@ stdout 2>@ stderr
foreach corner [dict keys $corners] {
  read_spef -corner $corner $out/5_2_eco.spef
}
report_clock_latencies "eco"
report_stage 5_2_eco
report_check_types -max_slew -max_capacitance -violators > $reports/5_2_eco.electrical.rpt
puts "5_2_eco slew: [sta::max_slew_violation_count] pins over the limit"
