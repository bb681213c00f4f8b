# CELL ROLES
proc is_repeater {master} {
  return [regexp {^(BUF|INV|CKINV|HB)} [$master getName]]
}

proc is_clock_gate {master} {
  return [string match ICG* [$master getName]]
}

proc net_driver {net} {
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal]} {
      return $iterm
    }
  }
  return NULL
}

proc net_loads {net} {
  set loads {}
  foreach iterm [$net getITerms] {
    if {[$iterm isInputSignal]} {
      lappend loads $iterm
    }
  }
  return $loads
}

proc output_net {inst} {
  foreach iterm [$inst getITerms] {
    if {[$iterm isOutputSignal] && [$iterm getNet] ne "NULL"} {
      return [$iterm getNet]
    }
  }
  return NULL
}

# TRUNK NETS
# A clock net is a trunk when a buffer or inverter lies anywhere below it, traced through clock gates.
proc has_repeater_below {net} {
  global repeater_below
  set id [$net getId]
  if {[info exists repeater_below($id)]} {
    return $repeater_below($id)
  }
  set found 0
  foreach iterm [net_loads $net] {
    set master [[$iterm getInst] getMaster]
    if {[is_repeater $master]} {
      set found 1
      break
    }
    if {[is_clock_gate $master] && [[$iterm getMTerm] getName] eq "CLK"} {
      set below [output_net [$iterm getInst]]
      if {$below ne "NULL" && [has_repeater_below $below]} {
        set found 1
        break
      }
    }
  }
  set repeater_below($id) $found
  return $found
}

# Every net of the clock network, from the clock ports down through repeaters and gates.
proc clock_network {} {
  global clock_ports
  set block [ord::get_db_block]
  set waiting {}
  foreach port $clock_ports {
    lappend waiting [[$block findBTerm $port] getNet]
  }
  set seen {}
  for {set index 0} {$index < [llength $waiting]} {incr index} {
    set net [lindex $waiting $index]
    if {[dict exists $seen [$net getId]]} continue
    dict set seen [$net getId] $net
    foreach iterm [net_loads $net] {
      set master [[$iterm getInst] getMaster]
      if {[is_repeater $master] || ([is_clock_gate $master] && [[$iterm getMTerm] getName] eq "CLK")} {
        set below [output_net [$iterm getInst]]
        if {$below ne "NULL"} {
          lappend waiting $below
        }
      }
    }
  }
  return [dict values $seen]
}

proc trunk_nets {} {
  global repeater_below
  array unset repeater_below
  set trunks {}
  foreach net [clock_network] {
    if {[has_repeater_below $net]} {
      lappend trunks $net
    }
  }
  return $trunks
}

# A load that ends the tree: a register, a macro or a gate whose branch has no repeater.
proc is_sink {iterm} {
  set master [[$iterm getInst] getMaster]
  return [expr {![is_repeater $master] && ![is_clock_gate $master]}]
}

proc pin_centre {iterm} {
  set box [$iterm getBBox]
  return [list [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]]
}

# The leaf net under a net, through repeaters only, whose driver stands nearest to x y.
proc nearest_leaf {net x y} {
  set waiting [list $net]
  set best NULL
  set best_distance inf
  for {set index 0} {$index < [llength $waiting]} {incr index} {
    set current [lindex $waiting $index]
    set leaf 0
    foreach iterm [net_loads $current] {
      if {[is_repeater [[$iterm getInst] getMaster]]} {
        set below [output_net [$iterm getInst]]
        if {$below ne "NULL"} {
          lappend waiting $below
        }
      } elseif {[is_sink $iterm]} {
        set leaf 1
      }
    }
    set driver [net_driver $current]
    if {!$leaf || $driver eq "NULL"} continue
    lassign [pin_centre $driver] dx dy
    set distance [expr {abs($dx - $x) + abs($dy - $y)}]
    if {$distance < $best_distance} {
      set best $current
      set best_distance $distance
    }
  }
  if {$best eq "NULL"} {
    error "CLOCK: no leaf net under [$net getName]"
  }
  return $best
}

# GATED TRUNKS
proc separate_gated_trunks {} {
  global repeater_below
  array unset repeater_below
  set block [ord::get_db_block]
  set moved 0
  set left {}
  foreach inst [$block getInsts] {
    if {![is_clock_gate [$inst getMaster]]} continue
    set below [output_net $inst]
    if {$below eq "NULL" || ![has_repeater_below $below]} continue
    set clock_pin [$inst findITerm CLK]
    set net [$clock_pin getNet]
    set sinks 0
    foreach iterm [net_loads $net] {
      if {[is_sink $iterm]} {
        incr sinks
      }
    }
    if {!$sinks} continue
    set driver [net_driver $net]
    if {$driver eq "NULL" || ![is_repeater [[$driver getInst] getMaster]]} {
      lappend left [$inst getName]
      continue
    }
    set source [[$driver getInst] findITerm A]
    set buffer [odb::dbInst_create $block [[$driver getInst] getMaster] "[$inst getName]_trunk"]
    set trunk [odb::dbNet_create $block "[$inst getName]_trunk"]
    $trunk setSigType CLOCK
    [$buffer findITerm A] connect [$source getNet]
    [$buffer findITerm Y] connect $trunk
    $clock_pin disconnect
    $clock_pin connect $trunk
    lassign [pin_centre $clock_pin] x y
    $buffer setLocation $x $y
    $buffer setPlacementStatus PLACED
    incr moved
  }
  puts "Clock: $moved gates that drive buffers moved onto their own trunk buffer"
  if {[llength $left]} {
    puts "Clock: [llength $left] gates share a leaf net that no buffer drives: [join [lrange $left 0 9]]"
  }
}

# GATE CLONES
# Each clock gate is cloned by placement, so that every clone drives one cluster of nearby registers
# directly and the tree builder builds only the levels above the gates. A gate's registers are cut in two
# along the longer side of their bounding box, with counts in proportion to the clusters that each half
# needs, until a part holds at most gate_clone_size registers within gate_clone_diameter (half-perimeter).
proc gate_clusters {points size diameter} {
  set dbu [[ord::get_db_tech] getDbUnitsPerMicron]
  set xs [lmap point $points {lindex $point 1}]
  set ys [lmap point $points {lindex $point 2}]
  set width [expr {[tcl::mathfunc::max {*}$xs] - [tcl::mathfunc::min {*}$xs]}]
  set height [expr {[tcl::mathfunc::max {*}$ys] - [tcl::mathfunc::min {*}$ys]}]
  set count [llength $points]
  if {$count <= $size && ($width + $height) <= $diameter * $dbu} {
    return [list $points]
  }
  set parts [expr {max(2, ($count + $size - 1) / $size)}]
  set sorted [lsort -integer -index [expr {$width >= $height ? 1 : 2}] $points]
  set cut [expr {max(1, min($count - 1, int(round(double($count) * ($parts / 2) / $parts))))}]
  return [concat [gate_clusters [lrange $sorted 0 [expr {$cut - 1}]] $size $diameter] \
    [gate_clusters [lrange $sorted $cut end] $size $diameter]]
}

# The gate keeps its first cluster and moves to that cluster's centre; each further cluster gets a clone
# named after the gate, with the gate's clock, enable and test enable, at its own centre. Every clone starts
# as the first of gate_clone_masters and is sized once the tree is built.
proc clone_clock_gates {} {
  global gate_clone_size gate_clone_diameter gate_clone_masters
  set block [ord::get_db_block]
  set master [[ord::get_db] findMaster [lindex $gate_clone_masters 0]]
  set gates {}
  foreach inst [$block getInsts] {
    if {[is_clock_gate [$inst getMaster]]} {
      lappend gates $inst
    }
  }
  set clones 0
  set largest 0
  foreach gate $gates {
    set net [output_net $gate]
    if {$net eq "NULL"} continue
    set points {}
    foreach iterm [net_loads $net] {
      if {![is_sink $iterm]} {
        error "GATES: [$gate getName] drives [[$iterm getInst] getName], which is not a register"
      }
      lassign [pin_centre $iterm] x y
      lappend points [list $iterm $x $y]
    }
    if {![llength $points]} continue
    set index 0
    foreach cluster [gate_clusters $points $gate_clone_size $gate_clone_diameter] {
      set largest [expr {max($largest, [llength $cluster])}]
      if {$index == 0} {
        set clone $gate
        $clone swapMaster $master
      } else {
        set clone [odb::dbInst_create $block $master "[$gate getName]_clone_$index"]
        set clone_net [odb::dbNet_create $block "[$net getName]_clone_$index"]
        $clone_net setSigType CLOCK
        foreach pin {CLK ENA SE} {
          [$clone findITerm $pin] connect [[$gate findITerm $pin] getNet]
        }
        [$clone findITerm GCLK] connect $clone_net
        foreach point $cluster {
          set iterm [lindex $point 0]
          $iterm disconnect
          $iterm connect $clone_net
        }
        incr clones
      }
      set x [expr {round([tcl::mathop::+ {*}[lmap point $cluster {lindex $point 1}]] / double([llength $cluster]))}]
      set y [expr {round([tcl::mathop::+ {*}[lmap point $cluster {lindex $point 2}]] / double([llength $cluster]))}]
      $clone setLocation [expr {$x - [$master getWidth] / 2}] [expr {$y - [$master getHeight] / 2}]
      $clone setPlacementStatus PLACED
      incr index
    }
  }
  puts "Gates: [llength $gates] clock gates, $clones clones, at most $largest registers a gate"
}

# Each gate and clone takes the first of gate_clone_masters whose output slew at the slow corner is within
# gate_clone_slew, measured on the built tree; a gate that no master brings within it keeps the largest.
proc size_clock_gates {} {
  global gate_clone_masters gate_clone_slew
  set block [ord::get_db_block]
  set gates {}
  foreach inst [$block getInsts] {
    if {[is_clock_gate [$inst getMaster]]} {
      lappend gates $inst
    }
  }
  set counts [dict create]
  foreach name $gate_clone_masters {
    dict set counts $name 0
  }
  set waiting $gates
  foreach name $gate_clone_masters {
    set master [[ord::get_db] findMaster $name]
    foreach gate $waiting {
      $gate swapMaster $master
    }
    estimate_parasitics -placement
    set over {}
    foreach gate $waiting {
      set slew [get_property [get_pins "[$gate getName]/GCLK"] slew_max]
      if {$slew > $gate_clone_slew && $name ne [lindex $gate_clone_masters end]} {
        lappend over $gate
      } else {
        dict incr counts $name
      }
    }
    set waiting $over
    if {![llength $waiting]} break
  }
  set worst 0
  foreach gate $gates {
    set worst [expr {max($worst, [get_property [get_pins "[$gate getName]/GCLK"] slew_max])}]
  }
  puts [format "Gates: sized as %s, worst output slew %.1f ps at the slow corner" $counts $worst]
}

# TRUNK PIN WINDOWS
# Rule 1 lets a trunk use M2 to M5 only within trunk_pin_window of one of its own pins. Each window is a
# trunk pin's box grown by that much, as {owner net x0 y0 x1 y1} in database units, where the owner is the
# pin's instance id or "port".
proc trunk_windows {trunks {grow 0}} {
  set reach [expr {round(($::trunk_pin_window + $grow) * [[ord::get_db_tech] getDbUnitsPerMicron])}]
  set windows {}
  foreach net $trunks {
    set boxes {}
    foreach iterm [$net getITerms] {
      lappend boxes [list [[$iterm getInst] getId] [$iterm getBBox]]
    }
    foreach bterm [$net getBTerms] {
      foreach bpin [$bterm getBPins] {
        lappend boxes [list port [$bpin getBBox]]
      }
    }
    foreach entry $boxes {
      lassign $entry owner box
      lappend windows [list $owner [$net getId] [expr {[$box xMin] - $reach}] [expr {[$box yMin] - $reach}] \
        [expr {[$box xMax] + $reach}] [expr {[$box yMax] + $reach}]]
    }
  }
  return $windows
}

# Pairs of windows that overlap, as pairs of indices into the list, found on a grid of 4 um buckets.
proc touching_windows {windows} {
  set cell [expr {4 * [[ord::get_db_tech] getDbUnitsPerMicron]}]
  array set grid {}
  set index 0
  foreach window $windows {
    lassign $window owner net x0 y0 x1 y1
    for {set ix [expr {$x0 / $cell}]} {$ix <= $x1 / $cell} {incr ix} {
      for {set iy [expr {$y0 / $cell}]} {$iy <= $y1 / $cell} {incr iy} {
        lappend grid($ix,$iy) $index
      }
    }
    incr index
  }
  set pairs [dict create]
  foreach key [array names grid] {
    set members $grid($key)
    set count [llength $members]
    for {set i 0} {$i < $count} {incr i} {
      set a [lindex $members $i]
      lassign [lindex $windows $a] - - ax0 ay0 ax1 ay1
      for {set j [expr {$i + 1}]} {$j < $count} {incr j} {
        set b [lindex $members $j]
        lassign [lindex $windows $b] - - bx0 by0 bx1 by1
        if {$ax0 < $bx1 && $bx0 < $ax1 && $ay0 < $by1 && $by0 < $ay1} {
          dict set pairs [list [expr {min($a, $b)}] [expr {max($a, $b)}]] 1
        }
      }
    }
  }
  return [dict keys $pairs]
}

# Clock cells placed side by side let a trunk run on M2 to M5 from one cell's window into the next: through
# another trunk's window, or across two windows of its own net. Each cell whose trunk windows, grown by half
# of trunk_window_gap, touch those of another cell is moved clear of it by the shorter way, and the placement
# is legalised again, for a few rounds. The input and output windows of one cell always overlap; the trunk
# pass keeps those nets apart by routing them in different groups.
proc spread_clock_cells {} {
  global trunk_window_gap
  set block [ord::get_db_block]
  set dbu [[ord::get_db_tech] getDbUnitsPerMicron]
  set step [expr {round(($trunk_window_gap + 1.0) * $dbu)}]
  set row [[[lindex [$block getRows] 0] getSite] getHeight]
  set strap_gap [expr {round($trunk_window_gap * $dbu)}]
  set strap_tries [dict create]
  set strap_origin [dict create]
  set m6_straps {}
  foreach net [$block getNets] {
    if {[$net getSigType] ni {POWER GROUND}} continue
    foreach swire [$net getSWires] {
      foreach box [$swire getWires] {
        if {![$box isVia] && [[$box getTechLayer] getName] eq "M6"} {
          lappend m6_straps [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
        }
      }
    }
  }
  for {set round 0} {$round < 8} {incr round} {
    set windows [trunk_windows [trunk_nets] [expr {$trunk_window_gap / 2.0}]]
    set moved [dict create]
    set pairs 0
    foreach pair [touching_windows $windows] {
      lassign $pair a b
      set first [lindex $windows $a]
      set second [lindex $windows $b]
      if {[lindex $first 0] eq [lindex $second 0]} continue
      incr pairs
      # The cell that moves is never a port, and each cell moves once a round.
      if {[lindex $second 0] eq "port" || [dict exists $moved [lindex $second 0]]} {
        lassign [list $second $first] first second
      }
      set owner [lindex $second 0]
      if {$owner eq "port" || [dict exists $moved $owner]} continue
      lassign $first - - ax0 ay0 ax1 ay1
      lassign $second - - bx0 by0 bx1 by1
      set dx [expr {($bx0 + $bx1) >= ($ax0 + $ax1) ? $ax1 - $bx0 : $ax0 - $bx1}]
      set dy [expr {($by0 + $by1) >= ($ay0 + $ay1) ? $ay1 - $by0 : $ay0 - $by1}]
      set inst [odb::dbInst_getInst $block $owner]
      if {[$inst getPlacementStatus] in {LOCKED FIRM}} continue
      lassign [$inst getLocation] x y
      # A step of a micron past the overlap leaves room for legalisation to shift the cell a site or two.
      if {abs($dx) <= abs($dy)} {
        set x [expr {$x + $dx + ($dx >= 0 ? $step : -$step)}]
      } else {
        set y [expr {$y + $dy + ($dy >= 0 ? $step : -$step)}]
      }
      $inst setLocation $x $y
      dict set moved $owner 1
    }


    # A buffer between two trunks whose pins lie under an M6 strap has no room to land either via stack on
    # M6 inside its windows, and the router jogs out of them (r21, under the VDD strap at y = 153.0 um). Such
    # a buffer moves by whole rows, trying one more row each round, until its pins clear every strap.
    set trunk_ids [dict create]
    foreach net [trunk_nets] {
      dict set trunk_ids [$net getId] 1
    }
    set under 0
    foreach net [trunk_nets] {
      set driver [net_driver $net]
      if {$driver eq "NULL"} continue
      set inst [$driver getInst]
      set input [$inst findITerm A]
      if {$input eq "NULL" || [$input getNet] eq "NULL" || ![dict exists $trunk_ids [[$input getNet] getId]]} continue
      if {[dict exists $moved [$inst getId]] || [$inst getPlacementStatus] in {LOCKED FIRM}} continue
      set blocked 0
      foreach iterm [list $driver $input] {
        if {[under_strap [$iterm getBBox] $m6_straps $strap_gap]} {
          set blocked 1
        }
      }
      if {!$blocked} continue
      incr under
      lassign [$inst getLocation] x y
      if {![dict exists $strap_tries [$inst getId]]} {
        dict set strap_origin [$inst getId] $y
      }
      dict incr strap_tries [$inst getId]
      set tries [dict get $strap_tries [$inst getId]]
      set rows [expr {($tries + 1) / 2 * ($tries % 2 ? 1 : -1)}]
      $inst setLocation $x [expr {[dict get $strap_origin [$inst getId]] + $rows * $row}]
      dict set moved [$inst getId] 1
    }
    puts "Clock: round $round, $pairs touching trunk windows of different cells, $under buffers between\
      trunks under an M6 strap, [dict size $moved] cells moved"
    if {![dict size $moved]} break
    detailed_placement
  }
}

proc under_strap {box straps gap} {
  foreach strap $straps {
    lassign $strap x0 y0 x1 y1
    if {[$box xMax] > $x0 && [$box xMin] < $x1 && [$box yMax] > $y0 - $gap && [$box yMin] < $y1 + $gap} {
      return 1
    }
  }
  return 0
}

# Shapes of a routed net on each layer, as {layer x0 y0 x1 y1}; a via gives its outline on each of its layers,
# the cut layer included.
proc wire_rects {net} {
  set wire [$net getWire]
  if {$wire eq "NULL"} {
    return {}
  }
  set rects {}
  set paths [odb::new_dbWirePathItr]
  set path [odb::new_dbWirePath]
  set item [odb::new_dbWirePathShape]
  odb::dbWirePathItr_begin $paths $wire
  while {[odb::dbWirePathItr_getNextPath $paths $path]} {
    while {[odb::dbWirePathItr_getNextShape $paths $item]} {
      set shape [odb::dbWirePathShape_shape_get $item]
      set box [list [odb::dbShape_xMin $shape] [odb::dbShape_yMin $shape] [odb::dbShape_xMax $shape] \
        [odb::dbShape_yMax $shape]]
      if {[odb::dbShape_isVia $shape]} {
        set via [odb::dbShape_getTechVia $shape]
        if {$via eq "NULL"} {
          set via [odb::dbShape_getVia $shape]
        }
        foreach name [lsort -unique [lmap via_box [$via getBoxes] {[$via_box getTechLayer] getName}]] {
          lappend rects [list $name {*}$box]
        }
      } else {
        lappend rects [list [[odb::dbWirePathShape_layer_get $item] getName] {*}$box]
      }
    }
  }
  odb::delete_dbWirePathShape $item
  return $rects
}

# Trunks with a shape below the trunk layers that no window of their own holds, as rule 1 counts them: every
# layer under the lowest trunk layer, vias up to it included, must lie within one of the net's own windows.
proc trunk_strays {trunks} {
  global trunk_layers
  set lowest [string range [lindex $trunk_layers 0] 1 end]
  set strays {}
  foreach net $trunks {
    set windows [trunk_windows [list $net]]
    set count 0
    foreach rect [wire_rects $net] {
      lassign $rect name x0 y0 x1 y1
      if {$name in $trunk_layers || ([string match V* $name] && [string range $name 1 end] >= $lowest)} continue
      set held 0
      foreach window $windows {
        lassign $window - - wx0 wy0 wx1 wy1
        if {$x0 >= $wx0 && $x1 <= $wx1 && $y0 >= $wy0 && $y1 <= $wy1} {
          set held 1
          break
        }
      }
      if {!$held} {
        incr count
      }
    }
    if {$count} {
      lappend strays $net $count
    }
  }
  return $strays
}

# ROUTING MARKERS
proc count_markers {report} {
  if {![file exists $report]} {
    return 0
  }
  set channel [open $report]
  set markers [regexp -all -line {^violation type} [read $channel]]
  close $channel
  return $markers
}

# LATENCY
# Mean, least and greatest arrival of a clock at its registers, in ps, for one corner. Macros are left out,
# as at_mean_arrival does, and each arrival is the midpoint of early and late.
proc clock_arrivals {clock corner} {
  sta::worst_slack_cmd max
  set times {}
  foreach pin [all_registers -clock $clock -clock_pins] {
    if {[[[$pin instance] cell] name] eq $::macro_master} continue
    set vertex [lindex [$pin vertices] 0]
    set edge [::clock_arrival::active_edge $vertex]
    if {$edge eq ""} continue
    set found [::clock_arrival::at_vertex $vertex $edge]
    if {[dict exists $found $clock $corner]} {
      lappend times [expr {1e12 * [dict get $found $clock $corner]}]
    }
  }
  if {![llength $times]} {
    return {}
  }
  set mean [expr {[tcl::mathop::+ {*}$times] / [llength $times]}]
  return [list $mean [tcl::mathfunc::min {*}$times] [tcl::mathfunc::max {*}$times] [llength $times]]
}

proc report_clock_latencies {label} {
  foreach corner [dict keys $::corners] {
    foreach clock {clk lite_clk} {
      lassign [clock_arrivals $clock $corner] mean least greatest count
      if {$mean eq ""} continue
      puts [format "Clock %s %-8s %-4s: %5d sinks, mean %6.1f ps, %6.1f to %6.1f, skew %5.1f ps" \
        $label $clock $corner $count $mean $least $greatest [expr {$greatest - $least}]]
    }
  }
}

# LITE_CLK BALANCE
# Buffers are chained at the lite_clk root. The first one measures the step, and the rest go in at once.
proc add_lite_delay {count} {
  global lite_clock_buffer lite_delays
  set port [[ord::get_db_block] findBTerm lite_clk]
  lassign [pin_centre [lindex [$port getBPins] 0]] x y
  set die [[ord::get_db_block] getDieArea]
  set inward [expr {2 * $y > [$die yMin] + [$die yMax] ? -1 : 1}]
  for {set index 0} {$index < $count} {incr index} {
    # Each buffer of the chain stands 3 um further from the port, so that their trunk windows stay apart.
    set name "lite_clk_delay_[incr lite_delays]"
    insert_buffer -buffer_cell $lite_clock_buffer -net [get_nets [[$port getNet] getName]] -buffer_name $name \
      -net_name $name -location [list [expr {$x / 1000.0}] [expr {$y / 1000.0 + $inward * (1 + 3 * $lite_delays)}]]
  }
  estimate_parasitics -placement
  return [lindex [clock_arrivals lite_clk slow] 0]
}

proc balance_lite_clock {} {
  global lite_clock_target lite_delays
  set lite_delays 0
  set core [lindex [clock_arrivals clk slow] 0]
  set lite [lindex [clock_arrivals lite_clk slow] 0]
  puts [format "Clock: lite_clk mean insertion %.1f ps against clk %.1f ps" $lite $core]

  # The first buffer also unloads the port, so it adds less than those after it. The first two rounds add
  # one buffer each, and later rounds add most of what the last step says is missing.
  set step 0
  for {set round 0} {$round < 8 && $core - $lite >= $lite_clock_target} {incr round} {
    set count [expr {$round >= 2 ? max(1, int(0.8 * ($core - $lite) / $step)) : 1}]
    set before $lite
    set lite [add_lite_delay $count]
    set step [expr {($lite - $before) / $count}]
    puts [format "Clock: %d more buffers of %.1f ps at the lite_clk root, mean insertion %.1f ps" $count $step $lite]
  }
  puts [format "Clock: %d buffers at the lite_clk root, mean insertion %.1f ps against clk %.1f ps" \
    $lite_delays $lite $core]
}

# BRANCHES
# Each register is counted under the clock gate above it, or none, with its arrival at one corner.
proc branch_of {net} {
  global branch_cache
  set id [$net getId]
  if {[info exists branch_cache($id)]} {
    return $branch_cache($id)
  }
  set driver [net_driver $net]
  set branch ""
  if {$driver ne "NULL"} {
    set inst [$driver getInst]
    if {[is_clock_gate [$inst getMaster]]} {
      set branch [$inst getName]
    } elseif {[is_repeater [$inst getMaster]]} {
      set source [[$inst findITerm A] getNet]
      if {$source ne "NULL"} {
        set branch [branch_of $source]
      }
    }
  }
  set branch_cache($id) $branch
  return $branch
}

proc branch_arrivals {clock corner} {
  global branch_cache
  array unset branch_cache
  sta::worst_slack_cmd max
  set block [ord::get_db_block]
  set groups [dict create]
  foreach pin [all_registers -clock $clock -clock_pins] {
    if {[[[$pin instance] cell] name] eq $::macro_master} continue
    set vertex [lindex [$pin vertices] 0]
    set edge [::clock_arrival::active_edge $vertex]
    if {$edge eq ""} continue
    set found [::clock_arrival::at_vertex $vertex $edge]
    if {![dict exists $found $clock $corner]} continue
    set iterm [sta::sta_to_db_pin $pin]
    dict lappend groups [branch_of [$iterm getNet]] [expr {1e12 * [dict get $found $clock $corner]}]
  }
  return $groups
}

proc report_branches {} {
  set groups [branch_arrivals clk slow]
  set means {}
  dict for {branch times} $groups {
    if {$branch eq ""} {
      puts [format "Clock: ungated branch, %d registers, mean arrival %.1f ps at the slow corner" \
        [llength $times] [expr {[tcl::mathop::+ {*}$times] / [llength $times]}]]
      continue
    }
    lappend means [expr {[tcl::mathop::+ {*}$times] / [llength $times]}]
  }
  set means [lsort -real $means]
  set count [llength $means]
  puts [format "Clock: %d gated branches, mean arrival %.1f to %.1f ps at the slow corner, deciles 1, 5 and 9 at %s" \
    $count [lindex $means 0] [lindex $means end] \
    [join [lmap q {0.1 0.5 0.9} {format %.1f [lindex $means [expr {int($q * $count)}]]}] {, }]]
}

# EARLY BRANCHES
# A gate that the tree builder hung on a level above the leaves clocks its registers a level early (47 ps
# in r21, beyond the skew limit). Each gate more than branch_early_limit ahead of the median branch, and
# not on a leaf net, moves to the nearest leaf net, so that no buffer is added below the last level.
proc deepen_early_branches {} {
  global branch_early_limit
  set block [ord::get_db_block]
  set means [dict create]
  dict for {branch times} [branch_arrivals clk slow] {
    if {$branch ne ""} {
      dict set means $branch [expr {[tcl::mathop::+ {*}$times] / [llength $times]}]
    }
  }
  set sorted [lsort -real [dict values $means]]
  set median [lindex $sorted [expr {[llength $sorted] / 2}]]

  # Leaf nets: driven by a tree buffer, with no buffer among their loads.
  set leaves {}
  foreach net [$block getNets] {
    if {[$net getSigType] ne "CLOCK"} continue
    set driver [net_driver $net]
    if {$driver eq "NULL" || ![is_repeater [[$driver getInst] getMaster]]} continue
    set leaf 1
    foreach iterm [net_loads $net] {
      if {[is_repeater [[$iterm getInst] getMaster]]} {
        set leaf 0
        break
      }
    }
    if {$leaf} {
      lappend leaves $net [$driver getInst]
    }
  }

  set moved 0
  dict for {name mean} $means {
    if {$mean >= $median - $branch_early_limit} continue
    set gate [$block findInst $name]
    set clock [$gate findITerm CLK]
    set old [$clock getNet]
    if {[lsearch -exact $leaves $old] >= 0} continue
    lassign [$gate getLocation] x y
    set best ""
    foreach {net driver} $leaves {
      lassign [$driver getLocation] dx dy
      set distance [expr {abs($dx - $x) + abs($dy - $y)}]
      if {$best eq "" || $distance < [lindex $best 0]} {
        set best [list $distance $net]
      }
    }
    if {$best eq ""} continue
    $clock disconnect
    $clock connect [lindex $best 1]
    incr moved
    puts [format "Clock: %s, %.1f ps ahead of the median branch, moved from %s to %s" $name \
      [expr {$median - $mean}] [$old getName] [[lindex $best 1] getName]]
  }
  puts "Clock: $moved early gates moved onto leaf nets"
}

# STAGE REPORT
proc report_stage {stage} {
  global reports
  set channel [open $reports/$stage.txt w]
  foreach {label command} {
    "setup" {report_worst_slack -max -digits 1}
    "setup total" {report_tns -digits 1}
    "hold" {report_worst_slack -min -digits 1}
    "hold total" {report_tns -min -digits 1}
    "area" {report_design_area}
  } {
    sta::redirect_string_begin
    eval $command
    set text [string trim [sta::redirect_string_end]]
    puts "$stage $label: $text"
    puts $channel "$label: $text"
  }
  close $channel
  report_checks -path_delay max -group_path_count 5 -format full_clock_expanded > $reports/$stage.setup.rpt
  report_checks -path_delay min -group_path_count 5 -format full_clock_expanded > $reports/$stage.hold.rpt
}

# ARRIVALS BY PIN
# Clock arrival in ps at one pin, midway between early and late, for each corner of clk.
proc pin_arrivals {pin} {
  set vertex [lindex [$pin vertices] 0]
  set found [::clock_arrival::at_vertex $vertex rise]
  set times [dict create]
  if {[dict exists $found clk]} {
    dict for {corner seconds} [dict get $found clk] {
      dict set times $corner [expr {1e12 * $seconds}]
    }
  }
  return $times
}

proc output_arrivals {inst} {
  return [pin_arrivals [sta::find_pin "[$inst getName]/Y"]]
}

# Arrival of clk at every register and macro clock pin, by instance name.
proc register_arrivals {} {
  sta::worst_slack_cmd max
  set arrivals [dict create]
  foreach pin [all_registers -clock clk -clock_pins] {
    set times [pin_arrivals $pin]
    if {[dict size $times]} {
      dict set arrivals [[[sta::sta_to_db_pin $pin] getInst] getName] $times
    }
  }
  return $arrivals
}

# Repeater output nets from a leaf net up to the root, the leaf first.
proc clocks_registers {net} {
  foreach iterm [net_loads $net] {
    if {[is_sink $iterm]} {
      return 1
    }
  }
  return 0
}

# The tree builder can leave a register on a net that also drives buffers. Each such register gets a leaf
# buffer of its own, so that every trunk net drives repeaters and gates only. A spare flop's buffer takes a
# name outside the spare clusters' prefix, since a metal change and the spare check take every cell under
# that prefix for a spare (in r31 binner4's spare_c07_flop1 was such a register).
proc separate_trunk_sinks {} {
  global clock_buffers
  set block [ord::get_db_block]
  set master [[ord::get_db] findMaster [lindex $clock_buffers 0]]
  set moved 0
  foreach net [trunk_nets] {
    foreach iterm [net_loads $net] {
      if {![is_sink $iterm]} continue
      set register [[$iterm getInst] getName]
      set name [expr {[string match spare_* $register] ? "clock_leaf_$register" : "${register}_leaf"}]
      set buffer [odb::dbInst_create $block $master $name]
      set leaf [odb::dbNet_create $block $name]
      $leaf setSigType CLOCK
      [$buffer findITerm A] connect $net
      [$buffer findITerm Y] connect $leaf
      $iterm disconnect
      $iterm connect $leaf
      lassign [pin_centre $iterm] x y
      $buffer setLocation $x $y
      $buffer setPlacementStatus PLACED
      incr moved
    }
  }
  puts "Clock: $moved registers on trunk nets moved onto a leaf buffer of their own"
}

proc tree_path {net} {
  set path {}
  while {$net ne "NULL"} {
    set driver [net_driver $net]
    if {$driver eq "NULL" || ![is_repeater [[$driver getInst] getMaster]]} break
    lappend path $net
    set net [[[$driver getInst] findITerm A] getNet]
  }
  return $path
}

# SRAM CLOCKS
# The registers that launch a macro's address, data and controls, as instance names.
proc macro_launchers {macro} {
  set inputs {}
  foreach iterm [$macro getITerms] {
    if {[$iterm isInputSignal] && [[$iterm getMTerm] getName] ne "clk" && [$iterm getNet] ne "NULL"} {
      lappend inputs [sta::find_pin "[$macro getName]/[[$iterm getMTerm] getName]"]
    }
  }
  set names {}
  foreach pin [get_fanin -to $inputs -startpoints_only -flat] {
    if {[$pin is_top_level_port]} continue
    lappend names [[[sta::sta_to_db_pin $pin] getInst] getName]
  }
  return [lsort -unique $names]
}

proc mean_arrival {arrivals names corner} {
  set times {}
  foreach name $names {
    if {[dict exists $arrivals $name $corner]} {
      lappend times [dict get $arrivals $name $corner]
    }
  }
  if {![llength $times]} {
    return ""
  }
  return [expr {[tcl::mathop::+ {*}$times] / [llength $times]}]
}

# Fast-corner arrival at the driver of each net of a tree path. Timing must be current, so every path is
# measured before the nets are edited.
proc path_arrivals {path} {
  set arrivals {}
  foreach net $path {
    set times [output_arrivals [[net_driver $net] getInst]]
    if {[dict exists $times fast]} {
      lappend arrivals $net [dict get $times fast]
    }
  }
  return $arrivals
}

proc feed_net {arrivals target} {
  set best ""
  set best_error inf
  foreach {net arrival} $arrivals {
    if {abs($arrival - $target) < $best_error} {
      set best $net
      set best_error [expr {abs($arrival - $target)}]
    }
  }
  return $best
}

# A feed buffer stands a quarter of the way from its tree node to the macro's leaf buffer, so that the feeds
# of several macros hung on one node do not stand side by side with their trunk windows touching.
proc hang_feed {feed net} {
  set input [$feed findITerm A]
  $input disconnect
  $input connect $net
  set driver [[net_driver $net] getInst]
  lassign [$driver getLocation] x y
  set leaf [[lindex [net_loads [output_net $feed]] 0] getInst]
  lassign [$leaf getLocation] leaf_x leaf_y
  $feed setLocation [expr {round($x + 0.25 * ($leaf_x - $x))}] [expr {round($y + 0.25 * ($leaf_y - $y))}]
  $feed setPlacementStatus PLACED
}

# Each macro is clocked through two buffers: a feed buffer beside a tree node, which drives a wire of its own
# on the trunk layers, and a leaf buffer beside the clock pin. The node is chosen so that the macro is clocked
# macro_clock_lead ahead of the registers that launch its inputs, since the macro needs 50 ps of hold at every
# corner and its read path has slack to spare. Feed delay is estimated first and measured on the second pass.
proc clock_macros {macro_pins} {
  global macro_clock_lead macro_feed_buffer macro_leaf_buffer macro_feed_estimate
  set block [ord::get_db_block]
  estimate_parasitics -placement
  set arrivals [register_arrivals]

  set plans {}
  foreach {iterm net} $macro_pins {
    set macro [$iterm getInst]
    lassign [pin_centre $iterm] x y
    # A feed hung on a net that also clocks registers would make that net a trunk with sinks.
    set candidates {}
    foreach candidate [tree_path [nearest_leaf $net $x $y]] {
      if {![clocks_registers $candidate]} {
        lappend candidates $candidate
      }
    }
    set path [path_arrivals $candidates]
    set launchers [macro_launchers $macro]
    set target [expr {[mean_arrival $arrivals $launchers fast] - $macro_clock_lead}]
    lappend plans [list $iterm $path $launchers $target]
  }

  set macros {}
  foreach plan $plans {
    lassign $plan iterm path launchers target
    set macro [$iterm getInst]
    lassign [pin_centre $iterm] x y
    set name "[$macro getName]_clock"
    set leaf [odb::dbInst_create $block [[ord::get_db] findMaster $macro_leaf_buffer] $name]
    set leaf_net [odb::dbNet_create $block "${name}_net"]
    $leaf_net setSigType CLOCK
    [$leaf findITerm Y] connect $leaf_net
    $iterm connect $leaf_net
    set feed [odb::dbInst_create $block [[ord::get_db] findMaster $macro_feed_buffer] "${name}_feed"]
    set feed_net [odb::dbNet_create $block "${name}_feed_net"]
    $feed_net setSigType CLOCK
    [$feed findITerm Y] connect $feed_net
    [$leaf findITerm A] connect $feed_net

    # The leaf buffer starts a micron out from the pin edge, in the macro's channel, so that legalisation
    # keeps it beside the pin.
    set box [$macro getBBox]
    if {$x > ([$box xMin] + [$box xMax]) / 2} {
      set x [expr {[$box xMax] + 1000}]
    } else {
      set x [expr {[$box xMin] - 1000 - [[$leaf getMaster] getWidth]}]
    }
    $leaf setLocation $x $y
    $leaf setPlacementStatus PLACED
    hang_feed $feed [feed_net $path [expr {$target - $macro_feed_estimate}]]
    lappend macros [list $macro $feed $path $launchers $target]
  }

  # Later passes use each macro's own measured feed delay, which changes with the wire to the node.
  for {set pass 0} {$pass < 3} {incr pass} {
    estimate_parasitics -placement
    set arrivals [register_arrivals]
    set moves {}
    foreach entry $macros {
      lassign $entry macro feed path launchers target
      set source [dict get $path [[$feed findITerm A] getNet]]
      set delay [expr {[dict get $arrivals [$macro getName] fast] - $source}]
      set net [feed_net $path [expr {$target - $delay}]]
      if {$net ne [[$feed findITerm A] getNet]} {
        lappend moves $feed $net
      }
    }
    foreach {feed net} $moves {
      hang_feed $feed $net
    }
    if {![llength $moves]} break
  }
  return $macros
}

proc report_macro_clocks {macros} {
  estimate_parasitics -placement
  set arrivals [register_arrivals]
  foreach entry $macros {
    lassign $entry macro feed path launchers
    set text {}
    foreach corner {slow fast} {
      set launch [mean_arrival $arrivals $launchers $corner]
      set clock [dict get $arrivals [$macro getName] $corner]
      lappend text [format "%s %5.1f ps against %5.1f (lead %5.1f)" $corner $clock $launch [expr {$launch - $clock}]]
    }
    puts "Clock: [$macro getName] from [[[$feed findITerm A] getNet] getName], [join $text {, }]"
  }
}

# CLOCK CELLS
# Buffers and gates of the tree keep their legal places once the tree is balanced, so that later
# legalisation moves only the repair cells around them.
proc lock_clock_cells {} {
  set count 0
  foreach net [clock_network] {
    foreach iterm [$net getITerms] {
      set inst [$iterm getInst]
      set master [$inst getMaster]
      if {[$iterm isOutputSignal] && ([is_repeater $master] || [is_clock_gate $master])} {
        $inst setPlacementStatus LOCKED
        incr count
      }
    }
  }
  puts "Clock: $count tree cells locked in place"
}
