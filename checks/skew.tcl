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

# SRAM CLOCK PINS
# clock_arrivals counts registers only, as the flow balances them. Core skew counts every sink of the tree,
# the nine SRAM clock pins too, which the tree clocks ahead of the registers on purpose (macro_clock_lead).
proc macro_arrivals {clock corner} {
  set times {}
  foreach pin [all_registers -clock $clock -clock_pins] {
    if {[[[$pin instance] cell] name] ne $::macro_master} continue
    set vertex [lindex [$pin vertices] 0]
    set edge [::clock_arrival::active_edge $vertex]
    if {$edge eq ""} continue
    set found [::clock_arrival::at_vertex $vertex $edge]
    if {[dict exists $found $clock $corner]} {
      lappend times [expr {1e12 * [dict get $found $clock $corner]}]
    }
  }
  return $times
}

set macro_count 0
foreach inst [[ord::get_db_block] getInsts] {
  if {[[$inst getMaster] getName] eq $macro_master} {
    incr macro_count
  }
}

# SKEW AND INSERTION
set failed 0
foreach corner [dict keys $corners] {
  set means {}
  foreach clock {clk lite_clk} {
    lassign [clock_arrivals $clock $corner] mean least greatest count
    if {$mean eq ""} {
      error "skew: no register arrival on $clock at $corner"
    }
    dict set means $clock $mean
    set skew [expr {$greatest - $least}]
    set macros [macro_arrivals $clock $corner]
    if {$clock eq "clk" && [llength $macros] != $macro_count} {
      error "skew: [llength $macros] of the $macro_count SRAM clock pins have an arrival on clk at $corner"
    }
    if {![llength $macros]} {
      puts [format "skew %-5s %-4s %-8s %5d sinks, insertion %6.1f ps (%6.1f to %6.1f), core skew %5.1f ps, limit %s: %s" \
        $mode $corner $clock $count $mean $least $greatest $skew $limit [expr {$skew <= $limit ? "pass" : "FAIL"}]]
    } else {
      # Registers alone, then every sink with the SRAM clock pins, which the limit judges.
      set first [tcl::mathfunc::min {*}$macros]
      set last [tcl::mathfunc::max {*}$macros]
      puts [format "skew %-5s %-4s %-8s %5d registers, insertion %6.1f ps (%6.1f to %6.1f), register skew %5.1f ps" \
        $mode $corner $clock $count $mean $least $greatest $skew]
      puts [format "skew %-5s %-4s %-8s %5d SRAM clock pins at %6.1f to %6.1f ps, %5.1f to %5.1f ps ahead of the registers' mean" \
        $mode $corner $clock [llength $macros] $first $last [expr {$mean - $last}] [expr {$mean - $first}]]
      set least [expr {min($least, $first)}]
      set greatest [expr {max($greatest, $last)}]
      set skew [expr {$greatest - $least}]
      puts [format "skew %-5s %-4s %-8s %5d sinks, core skew %5.1f ps (%6.1f to %6.1f), limit %s: %s" \
        $mode $corner $clock [expr {$count + [llength $macros]}] $skew $least $greatest $limit \
        [expr {$skew <= $limit ? "pass" : "FAIL"}]]
    }
    if {$skew > $limit} {
      incr failed
    }
  }
  set gap [expr {[dict get $means lite_clk] - [dict get $means clk]}]
  set verdict [expr {abs($gap) <= $window ? "pass" : "FAIL"}]
  if {abs($gap) > $window} {
    incr failed
  }
  puts [format "skew %-5s %-4s lite_clk insertion %+6.1f ps from clk, limit %s: %s" $mode $corner $gap $window $verdict]
}
exit [expr {$failed ? 1 : 0}]
