source $::env(FLOW_DIR)/corners.tcl
source $::env(FLOW_DIR)/clock_nets.tcl

resume 4_cts
set block [ord::get_db_block]
set reports $out/reports
file mkdir $reports
pad_cells

# TRUNK NETS
# Every net above the last buffer level stays on the trunk layers. The router puts a clock net on the -clock
# layers only when no register clock pin hangs on it, so a trunk that still clocks a register would fall back
# to the signal layers, and that stops the run here. Trunks keep the default width and spacing, since a
# double-width rule on the 1,300 trunks kept global routing in congestion rounds for over 25 minutes.
set trunks [trunk_nets]
set mixed {}
foreach net $trunks {
  $net setSigType CLOCK
  foreach iterm [net_loads $net] {
    if {[is_sink $iterm]} {
      lappend mixed [$net getName]
      break
    }
  }
}
puts "Trunks: [llength $trunks] nets on [join $trunk_layers { and }]"
if {[llength $mixed]} {
  error "TRUNKS: [llength $mixed] trunk nets also clock registers: [join [lrange $mixed 0 9]]"
}

# LAYERS
# The obstructions over the reserved M7 tracks and the tracks beside them, and the M7 straps, already leave
# only the open track of each period in the router's capacity. A derate on top would count them twice, and
# it rounds a gcell edge of two open tracks down to one.
set_routing_layers -signal [join $signal_layers -] -clock [join $trunk_layers -]
set_global_routing_layer_adjustment [join $signal_layers -] $layer_adjustment
set_global_routing_layer_adjustment $reserved_layer $reserved_layer_adjustment

# GLOBAL ROUTE
# Overflow that the router has not removed after grt_iterations rounds is left for detailed routing to
# settle and is reported, so that a congested run still ends with a database and a congestion map.
global_route -congestion_iterations $grt_iterations -allow_congestion \
  -congestion_report_file $reports/congestion.rpt -verbose

# REPAIR
estimate_parasitics -global_routing
report_stage 5_1_grt_before_repair
global_route -start_incremental
repair_design
repair_timing -setup -setup_margin $setup_margin -repair_tns 100 -max_passes 100
if {[catch {repair_timing -hold -hold_margin $hold_margin -max_buffer_percent 10} message]} {
  puts "Hold repair stopped: $message"
}
pad_cells
detailed_placement
global_route -end_incremental -congestion_report_file $reports/congestion_repair.rpt
estimate_parasitics -global_routing

# ANTENNAS
# The kit's technology LEF has no antenna rules, so check_antennas finds nothing and repair_antennas has
# nothing to do. The check stays so that a changed LEF would show.
check_antennas

# REPORTS
report_clock_latencies "global route"
report_stage 5_1_grt
write_stage 5_1_grt
