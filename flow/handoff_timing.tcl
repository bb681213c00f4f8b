source $::env(FLOW_DIR)/settings.tcl

set platform $::env(FLOW_HOME)/platforms/asap7
set views $::env(CHECK_VIEWS)
set mode $::env(CHECK_MODE)
set corner $::env(CHECK_CORNER)
set process [dict get {slow SS fast FF} $corner]

# KIT LIBRARIES
suppress_msg 1212
foreach vt {L R SL} {
  set tag ${vt}VT_${process}_nldm
  foreach file [list AO_${tag}_211120.lib.gz INVBUF_${tag}_220122.lib.gz OA_${tag}_211120.lib.gz \
      SIMPLE_${tag}_211120.lib.gz SEQ_${tag}_220123.lib] {
    read_liberty $platform/lib/NLDM/asap7sc7p5t_$file
  }
}
read_liberty $platform/lib/NLDM/${macro_master}.lib

# NETLIST, PARASITICS AND CONSTRAINTS
# The SPEF is read before the constraints, whose port budgets count from the registers' mean clock
# arrival, and again after them, since a load set later is timed wrongly until then.
read_verilog $views/$design_top.v
link_design $design_top
read_spef $views/${design_top}_$corner.spef
set clock_tree_built 1
read_sdc $views/${design_top}_$mode.sdc
read_spef $views/${design_top}_$corner.spef

# ANNOTATION
# Only a driver whose net has no load may lack parasitics, such as an unread input or an unused macro output.
sta::redirect_string_begin
report_parasitic_annotation -report_unannotated
set text [sta::redirect_string_end]
puts $text
set loaded 0
foreach line [lrange [split $text \n] 1 end] {
  set name [string trim $line]
  if {$name eq "" || [string match Found* $name]} continue
  set driver [get_pins -quiet $name]
  set net [expr {$driver eq "" ? [get_nets -quiet $name] : [get_nets -quiet -of_objects $driver]}]
  if {$net ne "" && [llength [get_pins -quiet -of_objects $net]] + [llength [get_ports -quiet -of_objects $net]] > 1} {
    puts "unannotated with loads: $name"
    incr loaded
  }
}
puts "readback $mode $corner unannotated_loaded $loaded"

# TIMING
report_checks -path_delay max -format full_clock_expanded -digits 1
report_checks -path_delay min -format full_clock_expanded -digits 1
puts "readback $mode $corner ports [llength [get_ports *]]"
puts "readback $mode $corner setup [format %.1f [sta::time_sta_ui [sta::worst_slack_cmd max]]]"
puts "readback $mode $corner hold [format %.1f [sta::time_sta_ui [sta::worst_slack_cmd min]]]"
puts "readback $mode $corner setup_tns [format %.1f [sta::time_sta_ui [sta::total_negative_slack_cmd max]]]"
