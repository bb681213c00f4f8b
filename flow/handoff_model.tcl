source $::env(FLOW_DIR)/settings.tcl

set views $::env(CHECK_VIEWS)
set mode $::env(CHECK_MODE)
set corner $::env(CHECK_CORNER)
set work $::env(CHECK_WORK)
set library ${design_top}_${mode}_$corner

# MODEL
# The model writer lists the supplies as plain inputs without arcs, so they are counted apart.
read_liberty $views/$library.lib
set widths {}
set directions {}
set bits 0
set supplies 0
foreach pin [get_lib_pins $library/$design_top/*] {
  if {[$pin is_bus]} continue
  set name [get_name $pin]
  if {$name in {VDD VSS}} {
    incr supplies
    continue
  }
  set base [lindex [split $name {[}] 0]
  set width 0
  if {[regexp {\[(\d+)\]$} $name -> index]} {
    set width [expr {$index + 1}]
  }
  if {![dict exists $widths $base] || [dict get $widths $base] < $width} {
    dict set widths $base $width
  }
  dict set directions $base [get_property $pin direction]
  incr bits
}
puts "model $mode $corner ports $bits"
puts "model $mode $corner supplies $supplies"

# WRAPPER
# The model is placed in a top of its own, each pin on a port of the same name, as a chip would use it.
set channel [open $work/model_${mode}_$corner.v w]
puts $channel "module model_top ([join [dict keys $widths] {, }]);"
dict for {base width} $widths {
  set range [expr {$width ? "\[[expr {$width - 1}]:0\] " : ""}]
  puts $channel "  [dict get $directions $base] $range$base;"
}
puts $channel "  $design_top block ([join [lmap base [dict keys $widths] {format ".%s(%s)" $base $base}] {, }]);"
puts $channel "endmodule"
close $channel

read_verilog $work/model_${mode}_$corner.v
link_design model_top

# CONSTRAINTS
create_clock -name clk -period $clock_period [get_ports clk]
create_clock -name lite_clk -period [expr {2 * $clock_period}] [get_ports lite_clk]
set_input_delay 0 -clock clk [get_ports * -filter "direction == input"]
set_output_delay 0 -clock clk [get_ports * -filter "direction == output"]

# TIMING
report_checks -path_delay min_max -digits 1
puts "model $mode $corner setup [format %.1f [sta::time_sta_ui [sta::worst_slack_cmd max]]]"
puts "model $mode $corner hold [format %.1f [sta::time_sta_ui [sta::worst_slack_cmd min]]]"
