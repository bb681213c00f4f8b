source $::env(FLOW_DIR)/corners.tcl
source $::env(FLOW_DIR)/clock_nets.tcl

set mode $::env(SKEW_MODE)
set limit $::env(SKEW_LIMIT)
set window $::env(LITE_WINDOW)
set handoff $::env(HANDOFF_DIR)

read_db $::env(SKEW_ODB)
set ::clock_tree_built 1
read_constraints constraints/$mode.sdc
# OpenSTA passes no edge through a clock gate whose test enable is held at 1, which would leave the gated
# registers out in shift mode. The enable is freed, as in the flow, since it does not move any arrival.
unset_case_analysis [get_ports scan_en]
foreach corner [dict keys $corners] {
  read_spef -corner $corner $handoff/${design_top}_$corner.spef
}

# SKEW AND INSERTION
set failed 0
foreach corner [dict keys $corners] {
  set means {}
  foreach clock {clk lite_clk} {
    lassign [clock_arrivals $clock $corner] mean least greatest count
    set skew [expr {$greatest - $least}]
    dict set means $clock $mean
    set verdict [expr {$skew <= $limit ? "pass" : "FAIL"}]
    if {$skew > $limit} {
      incr failed
    }
    puts [format "skew %-5s %-4s %-8s %5d sinks, insertion %6.1f ps (%6.1f to %6.1f), skew %5.1f ps, limit %s: %s" \
      $mode $corner $clock $count $mean $least $greatest $skew $limit $verdict]
  }
  set gap [expr {[dict get $means lite_clk] - [dict get $means clk]}]
  set verdict [expr {abs($gap) <= $window ? "pass" : "FAIL"}]
  if {abs($gap) > $window} {
    incr failed
  }
  puts [format "skew %-5s %-4s lite_clk insertion %+6.1f ps from clk, limit %s: %s" $mode $corner $gap $window $verdict]
}
exit [expr {$failed ? 1 : 0}]
