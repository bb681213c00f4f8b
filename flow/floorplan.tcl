source $::env(FLOW_DIR)/setup.tcl
source $::env(FLOW_DIR)/checks.tcl

read_physical
read_verilog $out/1_synth.v
link_design $design_top
set_repair_cells
read_constraints $::env(SDC_FILE)
after_sdc

set block [ord::get_db_block]
set tech [ord::get_db_tech]
set dbu [$tech getDbUnitsPerMicron]

# AREA
# Every flop is counted as the scan flop that replaces it at placement.
set cell_area 0.0
set macro_area 0.0
set macros {}
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  set area [expr {[$master getWidth] * [$master getHeight] / double($dbu * $dbu)}]
  if {[$master isBlock]} {
    set macro_area [expr {$macro_area + $area}]
    lappend macros $inst
    continue
  }
  set twin [scan_twin $master]
  if {$twin ne ""} {
    set area [expr {[$twin getWidth] * [$twin getHeight] / double($dbu * $dbu)}]
  }
  set cell_area [expr {$cell_area + $area}]
}
puts [format "Cell area with scan flops %.1f um2, macro area %.1f um2" $cell_area $macro_area]

# OUTLINE
# The die and core come from the settings as numbers, so that an RTL change does not move the outline.
proc core_outline {} {
  global die_width die_height core_box
  return [list $die_width $die_height {*}$core_box]
}

proc make_floorplan {outline} {
  global block
  foreach row [$block getRows] {
    odb::dbRow_destroy $row
  }
  lassign $outline die_width die_height core_x0 core_y0 core_x1 core_y1
  initialize_floorplan -die_area [list 0 0 $die_width $die_height] \
    -core_area [list $core_x0 $core_y0 $core_x1 $core_y1] -site asap7sc7p5t
}

# Macros go west to east along the north and south core edges. Each gap holds a pin channel for every pin
# edge that faces it and a halo for every other edge, and the width left over is shared out by the row's
# gap_shares.
proc place_row {row edge} {
  global block dbu macro_master macro_halo pin_channel gap_shares
  set core [$block getCoreArea]
  set instances {}
  set width 0.0
  foreach entry $row {
    lassign $entry wanted side
    set found {}
    foreach inst [$block getInsts] {
      if {[[$inst getMaster] getName] eq $macro_master && [string map {\\ {}} [$inst getName]] eq $wanted} {
        lappend found $inst
      }
    }
    if {[llength $found] != 1} {
      error "FLOORPLAN: $wanted matches [llength $found] $macro_master instances"
    }
    lappend instances [list [lindex $found 0] $side]
    set width [expr {$width + [[[lindex $found 0] getMaster] getWidth] / double($dbu)}]
  }
  if {[lindex $instances 0 1] eq "west" || [lindex $instances end 1] eq "east"} {
    error "FLOORPLAN: a macro at the end of the $edge row faces the core edge"
  }
  set gaps {}
  for {set index 1} {$index < [llength $instances]} {incr index} {
    set before [expr {[lindex $instances [expr {$index - 1}] 1] eq "east" ? $pin_channel : $macro_halo}]
    set after [expr {[lindex $instances $index 1] eq "west" ? $pin_channel : $macro_halo}]
    lappend gaps [expr {$before + $after}]
  }
  set shares [dict get $gap_shares $edge]
  if {[llength $shares] != [llength $gaps]} {
    error "FLOORPLAN: the $edge row has [llength $gaps] gaps and [llength $shares] gap shares"
  }
  set core_width [expr {[$core dx] / double($dbu)}]
  set spare [expr {($core_width - $width - [tcl::mathop::+ {*}$gaps]) / [tcl::mathop::+ {*}$shares]}]
  if {$spare < 0} {
    error [format "FLOORPLAN: the $edge row is %.1f um too wide for the core" [expr {-$spare * [tcl::mathop::+ {*}$shares]}]]
  }
  set x [expr {[$core xMin] / double($dbu)}]
  foreach entry $instances gap [concat $gaps 0] share [concat $shares 0] {
    lassign $entry inst side
    set master [$inst getMaster]
    set height [expr {[$master getHeight] / double($dbu)}]
    set y [expr {$edge eq "north" ? [$core yMax] / double($dbu) - $height : [$core yMin] / double($dbu)}]
    $inst setPlacementStatus PLACED
    $inst setOrient [expr {$side eq "west" ? "R0" : "MY"}]
    $inst setLocation 0 0
    set box [$inst getBBox]
    $inst setLocation [expr {round($x * $dbu) - [$box xMin]}] [expr {round($y * $dbu) - [$box yMin]}]
    $inst setPlacementStatus FIRM
    puts [format "Macro %-40s %s at %8.3f %8.3f, pins face %s" [$inst getName] [$inst getOrient] $x $y $side]
    set x [expr {$x + [$master getWidth] / double($dbu) + $gap + $spare * $share}]
  }
}

proc place_macros {} {
  global north_row south_row
  place_row $north_row north
  place_row $south_row south
}

# FLOORPLAN
set outline [core_outline]
make_floorplan $outline
lassign $outline die_width die_height core_x0 core_y0 core_x1 core_y1
puts [format "Die %.3f x %.3f um, core %.3f x %.3f um at %.3f %.3f" $die_width $die_height \
  [expr {$core_x1 - $core_x0}] [expr {$core_y1 - $core_y0}] $core_x0 $core_y0]
source $platform/openRoad/make_tracks.tcl
place_macros

# TAPS
tapcell -distance $tap_distance -tapcell_master TAPCELL_ASAP7_75t_R -endcap_master TAPCELL_ASAP7_75t_R \
  -halo_width_x $macro_halo -halo_width_y $macro_halo

# RESERVED TRACKS
# Every fourth M7 track is chip routing. An obstruction over each one keeps block wires and the grid off it.
set layer [$tech findLayer $reserved_layer]
set track_grid [$block findTrackGrid $layer]
set width [$layer getWidth]
set reserved 0
set index 0
foreach x [$track_grid getGridX] {
  if {$index % $reserved_period == $reserved_phase} {
    odb::dbObstruction_create $block $layer [expr {$x - $width / 2}] 0 [expr {$x + $width / 2}] \
      [expr {round($die_height * $dbu)}]
    incr reserved
  }
  incr index
}
puts "Reserved $reserved of $index $reserved_layer tracks"

# PINS
# The clocks enter at the north centre on M7, each on a track that is not reserved.
proc free_track {x} {
  global track_grid reserved_period reserved_phase dbu
  set tracks [$track_grid getGridX]
  set index 0
  foreach track $tracks {
    if {$track >= $x * $dbu && $index % $reserved_period == ($reserved_phase + 2) % $reserved_period} {
      return [expr {$track / double($dbu)}]
    }
    incr index
  }
  error "PINS: no free $::reserved_layer track east of $x"
}
# place_pin takes the pin's centre, so each pin is set back by half its length to stay inside the die.
set centre [expr {$die_width / 2}]
set clock_pin {0.032 0.128}
set clock_y [expr {$die_height - [lindex $clock_pin 1] / 2}]
place_pin -pin_name clk -layer $clock_pin_layer -location [list [free_track $centre] $clock_y] -pin_size $clock_pin
place_pin -pin_name lite_clk -layer $clock_pin_layer -location [list [free_track [expr {$centre - 3}]] $clock_y] \
  -pin_size $clock_pin

# Each reset stands at the end of an edge next to the ready outputs that it gates. rst_n goes to the east
# end, beside m_axi_bready, whose budget leaves the port-to-port path 240 ps.
set north [expr {$die_height}]
set_io_pin_constraint -pin_names {rst_n} -region top:[expr {$die_width - 8}]-[expr {$die_width - 2}]
set_io_pin_constraint -pin_names {m_axi_bready} -region right:[expr {$north - 8}]-[expr {$north - 2}]
set_io_pin_constraint -pin_names {s_axis_tready} -region left:[expr {$north - 8}]-[expr {$north - 2}]
set_io_pin_constraint -pin_names {lite_rst_n s_axil_awready s_axil_wready s_axil_arready} \
  -region top:[expr {$centre - 14}]-[expr {$centre - 6}]
proc port_names {patterns {except {}}} {
  set names {}
  foreach port [get_ports $patterns] {
    set name [get_full_name $port]
    if {$name ni $except} {
      lappend names $name
    }
  }
  return $names
}
set placed {lite_rst_n rst_n s_axil_awready s_axil_wready s_axil_arready m_axi_bready s_axis_tready}
set_io_pin_constraint -pin_names [port_names {s_axil_* irq} $placed] -region top:[expr {$centre - 45}]-[expr {$centre + 45}]
set_io_pin_constraint -pin_names [port_names s_axis_* $placed] -region left:*
set_io_pin_constraint -pin_names [port_names m_axi_* $placed] -region right:*

# Scan pins stand in pairs along the south edge, one pair for each strip of flops that a chain covers.
set core_width [expr {$core_x1 - $core_x0}]
set scan_chains [llength [get_ports {scan_in[*]}]]
set m5_grid [$block findTrackGrid [$tech findLayer M5]]
proc m5_track {x} {
  global m5_grid dbu
  foreach track [$m5_grid getGridX] {
    if {$track >= $x * $dbu} {
      return [expr {$track / double($dbu)}]
    }
  }
}
set scan_pin {0.024 0.084}
set scan_y [expr {[lindex $scan_pin 1] / 2}]
for {set chain 0} {$chain < $scan_chains} {incr chain} {
  set x [expr {$core_x0 + ($chain + 0.5) * $core_width / $scan_chains}]
  place_pin -pin_name "scan_in\[$chain\]" -layer M5 -location [list [m5_track [expr {$x - 0.6}]] $scan_y] -pin_size $scan_pin
  place_pin -pin_name "scan_out\[$chain\]" -layer M5 -location [list [m5_track [expr {$x + 0.6}]] $scan_y] -pin_size $scan_pin
}
place_pin -pin_name scan_en -layer M5 -location [list [m5_track $centre] $scan_y] -pin_size $scan_pin

place_pins -hor_layers $side_layers -ver_layers $top_layers -min_distance 0.096

# REVISION FIELD
# The revision ties and their buffers are kept out of tie repair, resizing and buffering, so that each bit
# still has both ties on the routed database.
foreach bit [revision_bits] {
  foreach inst [lrange $bit 1 end] {
    $inst setDoNotTouch 1
    foreach iterm [$inst getITerms] {
      if {[$iterm getNet] ne "NULL" && [[$iterm getMTerm] getName] in {H L A}} {
        [$iterm getNet] setDoNotTouch 1
      }
    }
  }
}

# TIE CELLS
foreach tie {TIELOx1_ASAP7_75t_L/L TIEHIx1_ASAP7_75t_L/H} {
  lassign [split $tie /] cell pin
  if {[llength [get_cells -quiet -filter "ref_name == $cell" *]]} {
    repair_tie_fanout -separation 1 [get_lib_pins */$tie]
  }
}

# CHECKS
check_macros $macros
report_utilization $cell_area $macro_area

write_stage 2_1_floorplan
