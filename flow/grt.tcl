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
# The obstructions over the reserved M7 tracks and the M7 straps already take those tracks out of the
# router's capacity, so M7 gets no derate on top. Where the tracks beside the reserved ones were closed too,
# the derate rounded a gcell edge of two open tracks down to one.
set_routing_layers -signal [join $signal_layers -] -clock [join $trunk_layers -]
set_global_routing_layer_adjustment [join $signal_layers -] $layer_adjustment
set_global_routing_layer_adjustment $reserved_layer $reserved_layer_adjustment

# GLOBAL ROUTE
# Overflow that the router has not removed after grt_iterations rounds is left for detailed routing to
# settle and is reported, so that a congested run still ends with a database and a congestion map.
global_route -congestion_iterations $grt_iterations -allow_congestion \
  -congestion_report_file $reports/congestion.rpt -verbose

# REPAIR
# Incremental routing lost an edge's usage after repair in r21 (GRT-0228, usage 65532 on an edge of 3,300),
# so the repairs work on the routed estimate alone, with new and changed nets estimated from placement, and
# the repaired netlist is routed again in full.
estimate_parasitics -global_routing
report_stage 5_1_grt_before_repair
repair_design
repair_timing -setup -setup_margin $setup_margin -repair_tns 100 -max_passes 100
if {[catch {repair_timing -hold -hold_margin $hold_margin -max_buffer_percent 10} message]} {
  puts "Hold repair stopped: $message"
}
pad_cells
detailed_placement
global_route -congestion_iterations $grt_iterations -allow_congestion \
  -congestion_report_file $reports/congestion_repair.rpt
estimate_parasitics -global_routing

# ANTENNAS
# The kit's technology LEF has no antenna rules, so check_antennas finds nothing and repair_antennas has
# nothing to do. The check stays so that a changed LEF would show.
check_antennas

# REPORTS
report_clock_latencies "global route"
report_stage 5_1_grt

# TRUNK ROUTING
# Among signal wires the detailed router climbs to the trunk layers far from the pins, and even alone it runs
# trunks on M5 rather than on the few open M7 tracks. The trunks are therefore routed alone here, with M2 to
# M5 closed by obstructions everywhere except within trunk_pin_window of a trunk pin. The routing stage starts
# from those wires and routes the signals around them. Every other net is held out as a special net without
# guides, since the router rejects guides on a special net, and global routing afterwards gives them back.
# The wires are not marked FIXED: the marking (a copy of one via placed in front of the wire) doubled a via on
# every trunk, which sign-off's routing check counts as a cut short (1,099 in r16), and the routing stage kept
# the unmarked trunks as well (2,679 rule 1 shapes, against 2,869 marked and 3,183 with no trunk pass).
if {$trunk_first_route} {
  set trunks [trunk_nets]
  set trunk_names [dict create]
  foreach net $trunks {
    dict set trunk_names [$net getName] 1
  }
  set held {}
  foreach net [$block getNets] {
    if {[$net isSpecial] || [$net getSigType] in {POWER GROUND} || [dict exists $trunk_names [$net getName]]} {
      continue
    }
    $net setSpecial
    $net clearGuides
    lappend held $net
  }

  # PIN WINDOWS
  # A window is open to every trunk, not only to the net of its pin. The tree stage keeps the windows of
  # different clock cells apart (spread_clock_cells), but a buffer's input and output windows overlap, so a
  # trunk can still stray into the window of the other pin of its driver or load.
  set tech [ord::get_db_tech]
  set reach [expr {round($trunk_pin_window * [$tech getDbUnitsPerMicron])}]
  set windows {}
  foreach net $trunks {
    set boxes {}
    foreach iterm [$net getITerms] {
      lappend boxes [$iterm getBBox]
    }
    foreach bterm [$net getBTerms] {
      foreach bpin [$bterm getBPins] {
        lappend boxes [$bpin getBBox]
      }
    }
    foreach box $boxes {
      lappend windows [odb::newSetFromRect [expr {[$box xMin] - $reach}] [expr {[$box yMin] - $reach}] \
        [expr {[$box xMax] + $reach}] [expr {[$box yMax] + $reach}]]
    }
  }
  set die [$block getDieArea]
  set closed [odb::subtractSet [odb::newSetFromRect [$die xMin] [$die yMin] [$die xMax] [$die yMax]] \
    [odb::orSets $windows]]
  set lowest [[$tech findLayer [lindex $trunk_layers 0]] getRoutingLevel]
  set obstructions {}
  foreach layer [$tech getLayers] {
    set level [$layer getRoutingLevel]
    if {$level < 2 || $level >= $lowest} continue
    foreach rect [odb::getRectangles $closed] {
      lappend obstructions [odb::dbObstruction_create $block $layer [$rect xMin] [$rect yMin] [$rect xMax] [$rect yMax]]
    }
  }
  puts "Trunks: [llength $obstructions] obstructions outside [llength $windows] pin windows"

  detailed_route -droute_end_iter $drt_iterations -output_drc $reports/5_1_trunks_drc.rpt -verbose 1
  foreach obstruction $obstructions {
    odb::dbObstruction_destroy $obstruction
  }
  foreach net $held {
    $net clearSpecial
  }
  puts "Trunks: [llength $trunks] routed alone, [count_markers $reports/5_1_trunks_drc.rpt] violations"
  global_route -congestion_iterations $grt_iterations -allow_congestion \
    -congestion_report_file $reports/congestion_trunks.rpt
  # A trunk that still left its own windows is routed again alone in a session of its own (trunk_repair.tcl).
  write_stage 5_1_grt_trunks
} else {
  write_stage 5_1_grt
}
