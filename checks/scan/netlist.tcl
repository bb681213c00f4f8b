set database $::env(SCAN_DB)
set chain_list $::env(SCAN_CHAIN_LIST)
set work $::env(SCAN_WORK)
foreach file [list $database $chain_list] {
  if {![file exists $file]} {
    error "SCAN: $file is missing"
  }
}
file mkdir $work
read_db $database
set block [ord::get_db_block]

# NETLIST
# Cells without signal pins (taps, fillers, decaps) have no model, so they are left out.
set physical {}
foreach master [lsort -unique [lmap inst [$block getInsts] {[$inst getMaster] getName}]] {
  set signals 0
  foreach mterm [[[ord::get_db] findMaster $master] getMTerms] {
    if {[$mterm getSigType] ni {POWER GROUND}} {
      incr signals
    }
  }
  if {!$signals} {
    lappend physical $master
  }
}

# Before the finish stage a spare cluster's tie net still shares its tie cell's name, which Verilog refuses,
# so such nets are renamed in this session as the finish stage renames them.
foreach net [$block getNets] {
  if {[$block findInst [$net getName]] ne "NULL"} {
    $net rename "[$net getName]_net"
  }
}
write_verilog -remove_cells $physical $work/netlist.v

# CHAIN TRACE
# Each chain is walked back from scan_out through scan flops, buffers and inverters to its scan_in.
set faults {}

proc fault {text} {
  global faults
  lappend faults $text
  puts "FAULT $text"
}

proc driver {net} {
  foreach bterm [$net getBTerms] {
    if {[$bterm getIoType] eq "INPUT"} {
      return $bterm
    }
  }
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal]} {
      return $iterm
    }
  }
  return ""
}

proc input_net {inst pin} {
  set iterm [$inst findITerm $pin]
  if {$iterm eq "NULL"} {
    return "NULL"
  }
  return [$iterm getNet]
}

# The clock port behind a flop, through buffers, inverters and clock gates.
array set clock_of {}
proc clock_port {net} {
  global clock_of
  if {$net eq "NULL"} {
    return "none"
  }
  set name [$net getName]
  if {[info exists clock_of($name)]} {
    return $clock_of($name)
  }
  set source [driver $net]
  if {$source eq ""} {
    set port "none"
  } elseif {[string match *dbBTerm* $source]} {
    set port [$source getName]
  } else {
    set inst [$source getInst]
    set master [[$inst getMaster] getName]
    if {[string match ICG* $master]} {
      set port [clock_port [input_net $inst CLK]]
    } elseif {[string match BUF* $master] || [string match INV* $master] || [string match HB* $master]} {
      set port [clock_port [input_net $inst A]]
    } else {
      set port "none"
    }
  }
  set clock_of($name) $port
  return $port
}

set scan_outs [lsort -dictionary [lmap bterm [$block getBTerms] {
  set name [$bterm getName]
  if {![string match {scan_out\[*\]} $name]} continue
  set name
}]]
set chains [llength $scan_outs]
if {!$chains} {
  error "SCAN: the database has no scan_out port"
}

set on_chain [dict create]
set rows {}
set step_limit [llength [$block getInsts]]
for {set chain 0} {$chain < $chains} {incr chain} {
  set net [[$block findBTerm "scan_out\[$chain\]"] getNet]
  set flops {}
  set inversions 0
  set status ok
  set steps 0
  while {$status eq "ok"} {
    if {[incr steps] > $step_limit} {
      fault "chain $chain: closes on itself"
      set status loop
      break
    }
    if {$net eq "NULL"} {
      fault "chain $chain: open net after [llength $flops] flops"
      set status open
      break
    }
    set source [driver $net]
    if {$source eq ""} {
      fault "chain $chain: net [$net getName] has no driver"
      set status open
      break
    }
    if {[string match *dbBTerm* $source]} {
      if {[$source getName] ne "scan_in\[$chain\]"} {
        fault "chain $chain: starts at port [$source getName]"
        set status crossed
      }
      break
    }
    set inst [$source getInst]
    set master [[$inst getMaster] getName]
    switch -glob $master {
      SDFH* {
        lappend flops $inst
        incr inversions
        set net [input_net $inst SI]
      }
      INV* {
        incr inversions
        set net [input_net $inst A]
      }
      BUF* - HB* {
        set net [input_net $inst A]
      }
      TIELO* - TIEHI* {
        fault "chain $chain: scan_out is tied by [$inst getName] ($master)"
        set status tied
      }
      default {
        fault "chain $chain: passes through [$inst getName] ($master)"
        set status broken
      }
    }
  }
  set flops [lreverse $flops]
  set length [llength $flops]
  if {$status eq "ok" && !$length} {
    fault "chain $chain: no flop between scan_in and scan_out"
    set status empty
  }

  set clocks [lsort -unique [lmap flop $flops {clock_port [input_net $flop CLK]}]]
  if {[llength $clocks] > 1} {
    fault "chain $chain: mixes clocks $clocks"
    set status mixed
  }
  set clock [expr {[llength $clocks] ? [lindex $clocks 0] : "none"}]

  foreach flop $flops {
    dict set on_chain [$flop getName] $chain
  }
  dict set traced $chain $flops
  lappend rows [list $chain $clock $length [expr {$inversions % 2}] $status]
}

# SCAN FLOPS
set scan_flops 0
set plain_flops 0
foreach inst [$block getInsts] {
  set master [[$inst getMaster] getName]
  if {[string match SDFH* $master]} {
    incr scan_flops
    if {![dict exists $on_chain [$inst getName]]} {
      fault "flop [$inst getName] is on no chain"
    }
  } elseif {[string match DFF* $master] || [string match DHL* $master] || [string match DLL* $master]} {
    incr plain_flops
    fault "[$inst getName] ($master) has no scan"
  }
}

# PORT NETS
# A net left behind with a port's name is written as that port, so its driver shorts the port in the netlist.
foreach bterm [$block getBTerms] {
  set named [$block findNet [$bterm getName]]
  if {$named ne "NULL" && $named ne [$bterm getNet]} {
    set drivers [lmap iterm [$named getITerms] {
      if {![$iterm isOutputSignal]} continue
      list [[$iterm getInst] getName]
    }]
    fault "port [$bterm getName]: a separate net of that name is driven by [join $drivers {, }]"
  }
}

# CHAIN LIST
# The flow's list must give every chain with its flops in shift order, from scan_in to scan_out.
set listed {}
set channel [open $chain_list]
while {[gets $channel line] >= 0} {
  if {[lindex $line 0] ne "chain"} continue
  set chain [lindex $line 1]
  lappend listed $chain
  set names [lrange $line 4 end]
  if {[llength $names] != [lindex $line 3]} {
    fault "chain list: chain $chain counts [lindex $line 3] flops and names [llength $names]"
  }
  if {![dict exists $traced $chain]} {
    fault "chain list: chain $chain is not in the database"
    continue
  }
  set actual [lmap flop [dict get $traced $chain] {$flop getName}]
  if {$actual ne $names} {
    set position 0
    while {[lindex $actual $position] eq [lindex $names $position]} {
      incr position
    }
    fault "chain list: chain $chain differs from the database at flop $position"
  }
}
close $channel
for {set chain 0} {$chain < $chains} {incr chain} {
  if {$chain ni $listed} {
    fault "chain list: chain $chain is missing"
  }
}

# TABLE FOR THE TESTBENCH
set channel [open $work/chains.txt w]
puts $channel "chains $chains faults [llength $faults]"
foreach row $rows {
  lassign $row chain clock length polarity status
  set code [expr {$clock eq "clk" ? 0 : $clock eq "lite_clk" ? 1 : 2}]
  puts $channel "$chain $code $length $polarity [expr {$status ne "ok"}]"
}
close $channel

set total 0
foreach row $rows {
  lassign $row chain clock length polarity status
  incr total $length
  puts [format "Chain %2d  %-8s %4d flops  %-9s %s" $chain $clock $length [expr {$polarity ? "inverting" : "true"}] $status]
}
puts "Scan: $chains chains, $total of $scan_flops scan flops on chains, $plain_flops flops without scan, [llength $faults] faults"
