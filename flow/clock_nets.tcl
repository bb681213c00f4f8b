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
  for {set index 0} {$index < $count} {incr index} {
    set name "lite_clk_delay_[incr lite_delays]"
    insert_buffer -buffer_cell $lite_clock_buffer -net [get_nets [[$port getNet] getName]] -buffer_name $name \
      -net_name $name -location [list [expr {$x / 1000.0}] [expr {$y / 1000.0 - 4}]]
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

# BRANCH BALANCE
# The tree builder balances the gated branches against each other only coarsely. Each register is counted
# under the clock gate above it (or none), and a branch whose mean arrival at the slow corner is early by more
# than half a buffer gets buffers at its root, ahead of its own tree.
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

proc balance_branches {} {
  global branch_buffer branch_step
  set block [ord::get_db_block]
  set added 0

  # A buffer adds between its nominal step and a third more, depending on the branch it drives. The first
  # round stays short of the target and two more rounds add one buffer where a branch is still early.
  for {set round 0} {$round < 3} {incr round} {
    set means [dict create]
    dict for {branch times} [branch_arrivals clk slow] {
      dict set means $branch [expr {[tcl::mathop::+ {*}$times] / [llength $times]}]
    }
    if {$round == 0} {
      set target [tcl::mathfunc::max {*}[dict values $means]]
    }
    set inserted 0
    dict for {branch mean} $means {
      set deficit [expr {$target - $mean}]
      set count [expr {$round == 0 ? int($deficit / (1.3 * $branch_step)) : $deficit > 0.7 * $branch_step}]
      if {$branch eq "" || $count < 1} continue
      set gate [$block findInst $branch]
      lassign [pin_centre [$gate findITerm GCLK]] x y
      for {set index 0} {$index < $count} {incr index} {
        set name "clock_branch_delay_$added"
        insert_buffer -buffer_cell $branch_buffer -net [get_nets [[output_net $gate] getName]] -buffer_name $name \
          -net_name $name -location [list [expr {$x / 1000.0}] [expr {$y / 1000.0}]]
        incr added
        incr inserted
      }
    }
    puts [format "Clock: round %d, %d buffers ahead of early branches, target %.1f ps" $round $inserted $target]
    if {!$inserted} break
    estimate_parasitics -placement
  }
  puts "Clock: $added buffers ahead of early branches"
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
# buffer of its own, so that every trunk net drives repeaters and gates only.
proc separate_trunk_sinks {} {
  global clock_buffers
  set block [ord::get_db_block]
  set master [[ord::get_db] findMaster [lindex $clock_buffers 0]]
  set moved 0
  foreach net [trunk_nets] {
    foreach iterm [net_loads $net] {
      if {![is_sink $iterm]} continue
      set name "[[$iterm getInst] getName]_leaf"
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

proc hang_feed {feed net} {
  set input [$feed findITerm A]
  $input disconnect
  $input connect $net
  set driver [[net_driver $net] getInst]
  lassign [$driver getLocation] x y
  $feed setLocation $x $y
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
