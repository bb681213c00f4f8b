# SCAN REPLACEMENT
# scan_replace crashes on this kit, so each flop is rebuilt as its SDFH twin under the same name, with its
# scan enable on the scan_en port. Scan inputs stay open until the chains are stitched.
proc swap_scan_flops {} {
  set block [ord::get_db_block]
  set enable [[$block findBTerm scan_en] getNet]
  set flops {}
  foreach inst [$block getInsts] {
    if {[scan_twin [$inst getMaster]] ne ""} {
      lappend flops $inst
    }
  }
  foreach inst $flops {
    set twin [scan_twin [$inst getMaster]]
    set name [$inst getName]
    set nets {}
    foreach iterm [$inst getITerms] {
      if {[$iterm getNet] ne "NULL"} {
        lappend nets [[$iterm getMTerm] getName] [$iterm getNet]
      }
    }
    odb::dbInst_destroy $inst
    set flop [odb::dbInst_create $block $twin $name]
    foreach {pin net} $nets {
      [$flop findITerm $pin] connect $net
    }
    [$flop findITerm SE] connect $enable
  }
  puts "Scan: [llength $flops] flops replaced by their scan twins"
}

# CLOCK ROOTS
# The clock port behind a flop, traced back through clock gates and buffers.
proc clock_root {net} {
  foreach bterm [$net getBTerms] {
    return [$bterm getName]
  }
  foreach iterm [$net getITerms] {
    if {![$iterm isOutputSignal]} continue
    set inst [$iterm getInst]
    foreach pin {CLK A} {
      set input [$inst findITerm $pin]
      if {$input ne "NULL" && [$input getNet] ne "NULL"} {
        return [clock_root [$input getNet]]
      }
    }
  }
  return ""
}

# CHAIN STITCHING
# Flops are split by clock, then into strips west to east with equal counts, and each strip is walked north
# on its west half and south on its east half, so that a chain starts and ends near its pins on the south
# edge. There is one chain for each scan_in bit, and the last one carries the lite_clk flops. SDFH has only
# QN, so every chain inverts.
proc order_strip {flops} {
  set xs [lsort -integer [lmap flop $flops {lindex [$flop getLocation] 0}]]
  set middle [lindex $xs [expr {[llength $xs] / 2}]]
  set north {}
  set south {}
  foreach flop $flops {
    lassign [$flop getLocation] x y
    if {$x < $middle} {
      lappend north [list $y $x $flop]
    } else {
      lappend south [list $y $x $flop]
    }
  }
  set order {}
  foreach entry [lsort -integer -index 0 $north] {
    lappend order [lindex $entry 2]
  }
  foreach entry [lsort -integer -decreasing -index 0 $south] {
    lappend order [lindex $entry 2]
  }
  return $order
}

proc port_net {block name} {
  set bterm [$block findBTerm $name]
  set net [$bterm getNet]
  if {$net eq "NULL"} {
    set net [odb::dbNet_create $block $name]
    $bterm connect $net
  }
  return $net
}

proc connect_chain {block chain flops} {
  set previous [port_net $block "scan_in\[$chain\]"]
  foreach flop $flops {
    [$flop findITerm SI] connect $previous
    set output [$flop findITerm QN]
    if {[$output getNet] eq "NULL"} {
      $output connect [odb::dbNet_create $block "[$flop getName]_scan"]
    }
    set previous [$output getNet]
  }

  # The port was tied low until now, through a port buffer. The old net keeps the port's name, and a netlist
  # written from the database would join it to the port again, so the net goes with the cells that drive it.
  set bterm [$block findBTerm "scan_out\[$chain\]"]
  set old [$bterm getNet]
  $bterm disconnect
  $bterm connect $previous
  while {$old ne "NULL" && ![llength [$old getBTerms]]} {
    set driver NULL
    set loads 0
    foreach iterm [$old getITerms] {
      if {[$iterm isOutputSignal]} {
        set driver [$iterm getInst]
      } else {
        incr loads
      }
    }
    if {$loads} break
    odb::dbNet_destroy $old
    set old NULL
    if {$driver eq "NULL"} break
    set input [$driver findITerm A]
    if {$input ne "NULL"} {
      set old [$input getNet]
    }
    odb::dbInst_destroy $driver
  }
}

proc stitch_chains {file} {
  global chain_limit
  set block [ord::get_db_block]
  set scan_chains 0
  foreach bterm [$block getBTerms] {
    if {[string match {scan_in\[*} [$bterm getName]]} {
      incr scan_chains
    }
  }
  set groups [dict create clk {} lite_clk {}]
  foreach inst [$block getInsts] {
    if {![string match SDFH* [[$inst getMaster] getName]]} continue
    set root [clock_root [[$inst findITerm CLK] getNet]]
    if {$root ni {clk lite_clk}} {
      error "SCAN: [$inst getName] is clocked from '$root'"
    }
    dict lappend groups $root $inst
  }
  set lite [dict get $groups lite_clk]
  set core [dict get $groups clk]
  if {[llength $lite] > $chain_limit} {
    error "SCAN: [llength $lite] lite_clk flops need a second chain, and the constraints name one"
  }
  set core_chains [expr {$scan_chains - 1}]
  set length [expr {int(ceil([llength $core] / double($core_chains)))}]
  # An over-long chain is left for the floorplan check to fail, so that placement still reports timing.
  if {$length > $chain_limit} {
    puts "WARNING SCAN: $core_chains chains of $length clk flops exceed the limit of $chain_limit"
  }

  # Each chain keeps to the north or the south half of the core, the halves taking chains in proportion to
  # their flops, so that no shift hop crosses between the two macro rows' clock branches. Strips of both
  # halves are numbered west to east, in the order of the scan ports along the south edge.
  set core_area [$block getCoreArea]
  set middle [expr {([$core_area yMin] + [$core_area yMax]) / 2}]
  set halves [dict create north {} south {}]
  foreach flop $core {
    dict lappend halves [expr {[lindex [$flop getLocation] 1] >= $middle ? "north" : "south"}] $flop
  }
  set north_chains [expr {round($core_chains * double([llength [dict get $halves north]]) / [llength $core])}]
  set strips {}
  foreach half {north south} count [list $north_chains [expr {$core_chains - $north_chains}]] {
    set flops [dict get $halves $half]
    set sorted [lmap entry [lsort -integer -index 0 [lmap flop $flops {list [lindex [$flop getLocation] 0] $flop}]] {lindex $entry 1}]
    for {set strip 0} {$strip < $count} {incr strip} {
      set first [expr {$strip * [llength $sorted] / $count}]
      set last [expr {($strip + 1) * [llength $sorted] / $count - 1}]
      set members [lrange $sorted $first $last]
      set centre [lindex [[lindex $members [expr {[llength $members] / 2}]] getLocation] 0]
      lappend strips [list $centre $members]
      if {[llength $members] > $chain_limit} {
        puts "WARNING SCAN: a $half chain of [llength $members] clk flops exceeds the limit of $chain_limit"
      }
    }
  }
  set channel [open $file w]
  set chain 0
  foreach strip [lsort -integer -index 0 $strips] {
    set flops [order_strip [lindex $strip 1]]
    connect_chain $block $chain $flops
    puts $channel "chain $chain clk [llength $flops] [lmap flop $flops {$flop getName}]"
    incr chain
  }
  set flops [order_strip $lite]
  connect_chain $block $core_chains $flops
  puts $channel "chain $core_chains lite_clk [llength $flops] [lmap flop $flops {$flop getName}]"
  close $channel
  puts "Scan: [llength $core] clk flops in $core_chains chains of at most $length, [llength $lite] lite_clk flops in chain $core_chains"
}
