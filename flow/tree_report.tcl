# CLOCK TREE REPORT
# Measures one clock tree at the slow and fast corners on placement parasitics: clock gates, trunk nets and
# their pin windows, depth, insertion and skew, clock slew at the registers, and the slack at the gates'
# enables. Run as: TREE_DB=path/4_cts.odb openroad -no_init -exit flow/tree_report.tcl
source $::env(FLOW_DIR)/corners.tcl
source $::env(FLOW_DIR)/clock_nets.tcl

# The port budgets count from the registers' mean clock arrival, so the parasitics are estimated before the
# constraints are read, as in the flow's stages, and again after them.
read_db $::env(TREE_DB)
source $platform/setRC.tcl
set_wire_rc -clock -layer M5
estimate_parasitics -placement
set ::clock_tree_built 1
read_constraints $::env(SDC_FILE)
unset_case_analysis [get_ports scan_en]
set_propagated_clock [all_clocks]
estimate_parasitics -placement
set block [ord::get_db_block]
set dbu [[ord::get_db_tech] getDbUnitsPerMicron]

proc line {key value} {
  puts "tree $key $value"
}

# GATES
set gates {}
foreach inst [$block getInsts] {
  if {[is_clock_gate [$inst getMaster]]} {
    lappend gates $inst
  }
}
line gates [llength $gates]

# TRUNKS AND PIN WINDOWS
# A window touches another when the two overlap and belong to different trunk nets, counted once for any
# pins and once for pins of different cells, since the input and output windows of one buffer always
# overlap. Windows of one net on different cells that overlap are counted too: a wire can cross between them.
set trunks [trunk_nets]
set windows [trunk_windows $trunks]
set touching [dict create]
set apart [dict create]
set own [dict create]
foreach pair [touching_windows $windows] {
  lassign $pair a b
  lassign [lindex $windows $a] aowner anet
  lassign [lindex $windows $b] bowner bnet
  if {$anet == $bnet} {
    if {$aowner ne $bowner} {
      dict set own $a 1
      dict set own $b 1
    }
    continue
  }
  dict set touching $a 1
  dict set touching $b 1
  if {$aowner ne $bowner} {
    dict set apart $a 1
    dict set apart $b 1
  }
}
line trunk_nets [llength $trunks]
line trunk_windows [llength $windows]
line trunk_windows_touching [dict size $touching]
line trunk_windows_touching_other_cells [dict size $apart]
line trunk_windows_touching_own_net [dict size $own]

# DEPTH
# Repeaters and gates from a clock port to the deepest register or macro clock pin.
proc depth_below {net} {
  set deepest 0
  foreach iterm [net_loads $net] {
    set master [[$iterm getInst] getMaster]
    if {[is_repeater $master] || ([is_clock_gate $master] && [[$iterm getMTerm] getName] eq "CLK")} {
      set below [output_net [$iterm getInst]]
      if {$below ne "NULL"} {
        set deepest [expr {max($deepest, 1 + [depth_below $below])}]
      }
    }
  }
  return $deepest
}
foreach port $clock_ports {
  line depth_$port [depth_below [[$block findBTerm $port] getNet]]
}

# INSERTION AND SKEW
foreach corner [dict keys $corners] {
  foreach clock $clock_ports {
    lassign [clock_arrivals $clock $corner] mean least greatest count
    line [format "insertion_%s_%s" $clock $corner] [format "%.1f %.1f %.1f skew %.1f sinks %d" \
      $mean $least $greatest [expr {$greatest - $least}] $count]
  }
}

# CLOCK SLEW AT REGISTERS
# The worst slew of both corners at every register and macro clock pin, and at every gate's clock input.
set worst_register 0
foreach pin [all_registers -clock_pins] {
  set worst_register [expr {max($worst_register, [get_property $pin slew_max])}]
}
set worst_gate 0
foreach gate $gates {
  set worst_gate [expr {max($worst_gate, [get_property [get_pins "[$gate getName]/CLK"] slew_max])}]
}
line clock_slew_registers [format %.1f $worst_register]
line clock_slew_gate_inputs [format %.1f $worst_gate]

# GATE ENABLES
set setup inf
set hold inf
foreach gate $gates {
  set pin [get_pins "[$gate getName]/ENA"]
  set setup [expr {min($setup, [get_property $pin slack_max])}]
  set hold [expr {min($hold, [get_property $pin slack_min])}]
}
line enable_setup [format %.1f $setup]
line enable_hold [format %.1f $hold]
line setup [format %.1f [sta::time_sta_ui [sta::worst_slack_cmd max]]]
line hold [format %.1f [sta::time_sta_ui [sta::worst_slack_cmd min]]]
