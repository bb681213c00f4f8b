# CLOCK POWER AT THE WORKLOAD
# Power of the clock network at the typical corner on placement parasitics, with the switching activity of
# a workload run: a Tcl file that sets ::so::activity(PIN) to {density duty} by pin name, as sign-off's power
# check writes it for the final netlist. A clone of a clock gate takes the activity of the gate that it was
# cloned from, since both have the same clock and enable; any other pin without an entry is propagated by the
# timer. Run as: TREE_DB=path/4_cts.odb ACTIVITY=path/activity.tcl openroad -no_init -exit flow/tree_power.tcl
source $::env(FLOW_DIR)/settings.tcl
source $::env(FLOW_DIR)/checks.tcl
source $::env(FLOW_DIR)/backend_settings.tcl
set platform $::env(FLOW_HOME)/platforms/asap7
suppress_message STA 1212
foreach vt {L R SL} {
  set tag ${vt}VT_TT_nldm
  foreach file [list AO_${tag}_211120.lib.gz INVBUF_${tag}_220122.lib.gz OA_${tag}_211120.lib.gz \
      SIMPLE_${tag}_211120.lib.gz SEQ_${tag}_220123.lib] {
    read_liberty $platform/lib/NLDM/asap7sc7p5t_$file
  }
}
read_liberty $platform/lib/NLDM/${macro_master}.lib
read_db $::env(TREE_DB)
set ::clock_tree_built 1
read_constraints $::env(SDC_FILE)
source $platform/setRC.tcl
set_wire_rc -clock -layer M5
set_propagated_clock [all_clocks]
estimate_parasitics -placement

namespace eval ::so {}
source $::env(ACTIVITY)
set annotated 0
set cloned 0
foreach pin [get_pins -hierarchical *] {
  set name [string map {\\ {} / .} [get_full_name $pin]]
  if {![info exists ::so::activity($name)] && [regexp {^(.*)_clone_\d+(\.[A-Z]+)$} $name -> gate port]} {
    if {[info exists ::so::activity($gate$port)]} {
      set ::so::activity($name) $::so::activity($gate$port)
      incr cloned
    }
  }
  if {[info exists ::so::activity($name)]} {
    sta::set_power_pin_activity $pin {*}$::so::activity($name)
    incr annotated
  }
}
foreach port [get_ports *] {
  set name [get_full_name $port]
  if {[info exists ::so::activity($name)]} {
    sta::set_power_input_port_activity $port {*}$::so::activity($name)
  }
}
puts "tree power: $annotated pins annotated, $cloned of them clone pins that took their gate's activity"
report_power -digits 3
