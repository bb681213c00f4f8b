source $::env(FLOW_DIR)/corners.tcl
source $::env(FLOW_DIR)/clock_nets.tcl

resume $::env(FINISH_FROM)
set block [ord::get_db_block]
set reports $out/reports
file mkdir $reports

# LEFTOVER PORT NETS
# Scan stitching moves each scan_out port off its tied net, and the tie with its port buffer stays behind on
# a net of the port's name, which the written netlist would join to the port. Such a net drives nothing, so it
# goes with the cells that drive it.
set removed 0
foreach bterm [$block getBTerms] {
  set net [$block findNet [$bterm getName]]
  while {$net ne "NULL" && $net ne [$bterm getNet] && ![llength [$net getBTerms]] && ![llength [net_loads $net]]} {
    set driver [net_driver $net]
    odb::dbNet_destroy $net
    set net NULL
    if {$driver eq "NULL"} break
    set inst [$driver getInst]
    set input [$inst findITerm A]
    set above [expr {$input ne "NULL" ? [$input getNet] : "NULL"}]
    odb::dbInst_destroy $inst
    incr removed
    if {$above ne "NULL" && ![llength [net_loads $above]] && ![llength [$above getBTerms]]} {
      set net $above
    }
  }
}
puts "Finish: $removed cells removed behind leftover port nets"

# FILL
# Every gap in every row takes a spacer cell, the padding sites beside scan flops and wide cells too.
filler_placement $fill_masters
check_placement -verbose

# global_connect skips dont_touch cells, so the revision ties and spare gates are released around it.
set kept {}
foreach inst [$block getInsts] {
  if {[$inst isDoNotTouch]} {
    $inst setDoNotTouch 0
    lappend kept $inst
  }
}
global_connect
foreach inst $kept {
  $inst setDoNotTouch 1
}
check_supplies

# NET NAMES
# Verilog readers refuse a net that shares its name with a cell, and SPEF readers take such a net's nodes
# for the cell's pins, so those nets are renamed before the views are written.
set renamed 0
foreach net [$block getNets] {
  if {[$block findInst [$net getName]] ne "NULL"} {
    $net rename "[$net getName]_net"
    incr renamed
  }
}
puts "Finish: $renamed nets renamed off their cells' names"

# VIEWS
write_stage 6_final
write_def $out/6_final.def
write_verilog $out/6_final.v
write_sdc -no_timestamp $out/6_final.sdc
