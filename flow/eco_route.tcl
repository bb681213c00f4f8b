source $::env(FLOW_DIR)/corners.tcl
source $::env(FLOW_DIR)/clock_nets.tcl
source $::env(FLOW_DIR)/held_wires.tcl

resume 5_2_eco_repair
set block [ord::get_db_block]
set reports $out/reports

# DETAILED ROUTE
# The same layers as the route stage, since the router stops at old guides outside its layer range.
# The trunks that keep their wires are held, as in the route stage: in r25 this route took a trunk down to
# M2 to M5 over 3 um.
set_routing_layers -signal [join $signal_layers -] -clock [join $trunk_layers -]
file delete -force $reports/5_2_eco_drc.rpt
pin_access -verbose 1
set held [hold_trunks [trunk_nets]]
detailed_route -droute_end_iter $drt_iterations -output_drc $reports/5_2_eco_drc.rpt -verbose 1 -no_pin_access
release_trunks $held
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
set slews [sta::max_slew_violation_count]
set caps [sta::max_capacitance_violation_count]
puts "5_2_eco slew: $slews pins over the limit"
puts "5_2_eco capacitance: $caps pins over the limit"

# ANOTHER PASS
# The pass's result is judged against the limits themselves, with the hold floor for the sign-off timer's own
# choice of the register that port budgets count from (eco_hold_floor). A miss asks the make rule for another
# pass, which starts from this database.
set pass [expr {[info exists ::env(ECO_PASS)] ? $::env(ECO_PASS) : 1}]
set setup [sta::time_sta_ui [sta::worst_slack_cmd max]]
set hold [sta::time_sta_ui [sta::worst_slack_cmd min]]
set misses {}
if {$slews || $caps} { lappend misses "$slews slew and $caps capacitance pins over the limit" }
if {$setup < 0} { lappend misses [format "setup %.1f ps" $setup] }
if {$hold < $eco_hold_floor} { lappend misses [format "hold %.1f ps, under the %s ps floor" $hold $eco_hold_floor] }
file delete -force $out/eco_pass_$pass.next
if {[llength $misses]} {
  set channel [open $out/eco_pass_$pass.next w]
  puts $channel [join $misses \n]
  close $channel
  puts "ECO: pass $pass ends with [join $misses {; }]: another pass asked"
} else {
  puts [format "ECO: pass %d ends clean, setup %.1f ps, hold %.1f ps" $pass $setup $hold]
}
