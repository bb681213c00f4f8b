# CHAIN TRACE
# A chain runs from its scan_in port, through the port buffer, SI and QN of each flop, to the buffer of its
# scan_out port. The trace gives the net into the first SI, the flops, the load that the last QN drives
# towards scan_out, and whether every hop between flops is a bare net.
proc si_load {net} {
  foreach iterm [net_loads $net] {
    if {[[$iterm getMTerm] getName] eq "SI"} {
      return $iterm
    }
  }
  return NULL
}

proc si_below {net {depth 0}} {
  if {$depth > 4} {
    return NULL
  }
  foreach iterm [net_loads $net] {
    if {[is_repeater [[$iterm getInst] getMaster]]} {
      set below [output_net [$iterm getInst]]
      if {$below eq "NULL"} continue
      set load [si_load $below]
      if {$load eq "NULL"} {
        set load [si_below $below [expr {$depth + 1}]]
      }
      if {$load ne "NULL"} {
        return $load
      }
    }
  }
  return NULL
}

proc serves_port_only {net name {depth 0}} {
  if {$net eq "NULL" || $depth > 4} {
    return 0
  }
  set found 0
  foreach bterm [$net getBTerms] {
    if {[$bterm getName] ne $name} {
      return 0
    }
    set found 1
  }
  foreach iterm [net_loads $net] {
    if {![is_repeater [[$iterm getInst] getMaster]] || ![serves_port_only [output_net [$iterm getInst]] $name [expr {$depth + 1}]]} {
      return 0
    }
    set found 1
  }
  return $found
}

proc trace_chain {block chain} {
  set net [[$block findBTerm "scan_in\[$chain\]"] getNet]
  while {[si_load $net] eq "NULL"} {
    set next NULL
    foreach iterm [net_loads $net] {
      if {[is_repeater [[$iterm getInst] getMaster]]} {
        set next [output_net [$iterm getInst]]
      }
    }
    if {$next eq "NULL"} {
      return {}
    }
    set net $next
  }
  set head $net
  set flops {}
  set plain 1
  while 1 {
    set load [si_load $net]
    if {$load eq "NULL"} {
      set load [si_below $net]
      if {$load eq "NULL"} break
      set plain 0
    }
    lappend flops [$load getInst]
    set net [[[$load getInst] findITerm QN] getNet]
  }

  # The last flop's QN either is the port net or feeds a repeater towards the port.
  set port "scan_out\[$chain\]"
  set tail NULL
  foreach bterm [$net getBTerms] {
    if {[$bterm getName] eq $port} {
      set tail $bterm
    }
  }
  # A repeater towards the port can also drive functional loads of the last flop, after slew repair. Such
  # a chain keeps its order, since moving the repeater to another flop would change the logic.
  foreach iterm [net_loads $net] {
    if {$tail eq "NULL" && [is_repeater [[$iterm getInst] getMaster]] && [serves_port_only [output_net [$iterm getInst]] $port]} {
      set tail $iterm
    }
  }
  if {$tail eq "NULL"} {
    set plain 0
  }
  return [list $head $flops $tail $plain]
}

# HOLD-AWARE ORDER
# The chains were stitched by location before the tree existed, so neighbours often sit on different
# branches and a late capture flop behind an early launch flop misses hold on its SI pin. Each chain keeps its
# flops and its direction, and the next flop is picked from the next scan_window flops of the placement order:
# the nearest one whose clock is not later than the current flop's by more than the shift hop can absorb.
proc order_chain {flops arrivals start} {
  global scan_window scan_hold_budget scan_late_penalty
  set remaining {}
  set index 0
  foreach flop $flops {
    lassign [$flop getLocation] x y
    set name [$flop getName]
    set fast [expr {[dict exists $arrivals $name fast] ? [dict get $arrivals $name fast] : 0.0}]
    set slow [expr {[dict exists $arrivals $name slow] ? [dict get $arrivals $name slow] : 0.0}]
    lappend remaining [list $index $flop [expr {$x / 1000.0}] [expr {$y / 1000.0}] $fast $slow]
    incr index
  }
  lassign $start x y
  set fast inf
  set slow inf
  set last 0
  set order {}
  while {[llength $remaining]} {
    set pick 0
    if {[lindex $remaining 0 0] >= $last - $scan_window} {
      set best inf
      set limit [expr {min($scan_window, [llength $remaining])}]
      for {set candidate 0} {$candidate < $limit} {incr candidate} {
        lassign [lindex $remaining $candidate] index flop cx cy cfast cslow
        set cost [expr {abs($cx - $x) + abs($cy - $y)}]
        if {$cfast - $fast > [lindex $scan_hold_budget 0] || $cslow - $slow > [lindex $scan_hold_budget 1]} {
          set cost [expr {$cost + $scan_late_penalty}]
        }
        if {$cost < $best} {
          set best $cost
          set pick $candidate
        }
      }
    }
    lassign [lindex $remaining $pick] index flop x y fast slow
    set last [expr {max($last, $index)}]
    lappend order $flop
    set remaining [lreplace $remaining $pick $pick]
  }
  return $order
}

proc count_late_hops {flops arrivals} {
  global scan_hold_budget
  set late 0
  foreach from [lrange $flops 0 end-1] to [lrange $flops 1 end] {
    if {![dict exists $arrivals [$from getName]] || ![dict exists $arrivals [$to getName]]} continue
    set a [dict get $arrivals [$from getName]]
    set b [dict get $arrivals [$to getName]]
    if {[dict get $b fast] - [dict get $a fast] > [lindex $scan_hold_budget 0] ||
        [dict get $b slow] - [dict get $a slow] > [lindex $scan_hold_budget 1]} {
      incr late
    }
  }
  return $late
}

proc restitch_chain {head flops tail} {
  set previous $head
  foreach flop $flops {
    set input [$flop findITerm SI]
    $input disconnect
    $input connect $previous
    set previous [[$flop findITerm QN] getNet]
  }
  $tail disconnect
  $tail connect $previous
}

# Every chain is ordered again with the arrivals of the built tree, and the chain list is written anew. The
# placement order stays beside it as scan_chains_place.txt.
proc reorder_chains {file} {
  set block [ord::get_db_block]
  estimate_parasitics -placement
  set arrivals [register_arrivals]
  set chains 0
  foreach bterm [$block getBTerms] {
    if {[string match {scan_in\[*} [$bterm getName]]} {
      incr chains
    }
  }
  if {[file exists $file] && ![file exists [file rootname $file]_place.txt]} {
    file copy $file [file rootname $file]_place.txt
  }
  set channel [open $file.tmp w]
  set before 0
  set after 0
  for {set chain 0} {$chain < $chains} {incr chain} {
    lassign [trace_chain $block $chain] head flops tail plain
    if {![llength $flops]} {
      error "SCAN: chain $chain has no flops from its scan_in port"
    }
    set clock [expr {[dict exists $arrivals [[lindex $flops 0] getName]] ? "clk" : "lite_clk"}]
    if {$clock eq "clk" && $plain} {
      incr before [count_late_hops $flops $arrivals]
      set start [pin_centre [lindex [[$block findBTerm "scan_in\[$chain\]"] getBPins] 0]]
      set flops [order_chain $flops $arrivals [lmap value $start {expr {$value / 1000.0}}]]
      incr after [count_late_hops $flops $arrivals]
      restitch_chain $head $flops $tail
    } elseif {!$plain} {
      puts "Scan: chain $chain keeps its order, since it has repeaters between its flops or before its port"
    }
    puts $channel "chain $chain $clock [llength $flops] [lmap flop $flops {$flop getName}]"
  }
  close $channel
  file rename -force $file.tmp $file
  puts "Scan: $chains chains ordered again, clk hops later than the hold budget $before before and $after after"
}
