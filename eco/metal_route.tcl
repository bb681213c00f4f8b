set metal_route_started [clock seconds]
set block [ord::get_db_block]

# CHANGED NETS
# The caller names the nets that it created or reconnected in eco_nets, or else in the environment.
if {![info exists eco_nets]} {
  set eco_nets $::env(ECO_NETS)
}
foreach name $eco_nets {
  set net [$block findNet $name]
  if {$net eq "NULL"} {
    error "METAL ROUTE: no net $name"
  }
  if {[$net isSpecial] || [$net getSigType] in {POWER GROUND}} {
    error "METAL ROUTE: $name is a supply or special net"
  }
}
puts "Metal route: [llength $eco_nets] nets to route: [join $eco_nets]"

# HELD ROUTE
# The routing runs on a copy in a session of its own (metal_route_held.tcl), so that the real block keeps
# every other net's wires and guides untouched, and a crash there leaves this session standing.
set scratch [expr {[info exists ::env(METAL_ROUTE_DIR)] ? $::env(METAL_ROUTE_DIR) : "$::env(OUT_DIR)/metal_route"}]
file mkdir $scratch
set channel [open $scratch/nets.txt w]
puts $channel [join $eco_nets \n]
close $channel
write_db $scratch/start.odb

set ::env(METAL_ROUTE_INPUT) $scratch/start.odb
set ::env(METAL_ROUTE_NETS) $scratch/nets.txt
set ::env(METAL_ROUTE_OUTPUT) $scratch/routed.odb
set ::env(METAL_ROUTE_REPORT) $scratch/drc.rpt
set held_script [file join [file dirname [file normalize [info script]]] metal_route_held.tcl]

# NEIGHBOURS
# A changed net can need room that a held net takes. The detailed router can stop on a pin of a net that it
# is not routing (DRT-1231: none of the pin's access points lies in the box that it works on); on r23's
# database it did so in round 2, every time, on the scan enable pin of one flop. And a changed pin's access
# point can lie under a held wire, which the router cannot move: on r31 the tie-low output of revision bit 0
# had its only access point under a held M2 wire, the route kept that one short from round 3 on, and the
# router's near-marker rounds then ripped up and rerouted 172 held nets around it. Either way, the held net
# (the one named by DRT-1231, or each held signal net that shares a marker with a changed net) loses its
# wire in the copy as well and is routed again with the changed nets in the next session, up to
# metal_route_attempts sessions; eco_neighbours names such nets.
set metal_route_attempts 3
set eco_neighbours {}

proc marker_neighbours {report} {
  global block eco_nets
  set found {}
  if {![file exists $report]} {
    return $found
  }
  set channel [open $report]
  set text [read $channel]
  close $channel
  foreach {-> sources} [regexp -all -inline -line {^\s*srcs: (.*)$} $text] {
    set nets {}
    foreach source [split [string trim $sources]] {
      if {[string match net:* $source]} {
        lappend nets [string range $source 4 end]
      }
    }
    set held {}
    foreach name $nets {
      if {[lsearch -exact $eco_nets $name] < 0} {
        lappend held $name
      }
    }
    if {[llength $held] == [llength $nets]} {
      continue
    }
    # Supply nets and clock nets stay as they are; a marker against one of them ends the route.
    foreach name $held {
      set net [$block findNet $name]
      if {$net ne "NULL" && ![$net isSpecial] && [$net getSigType] in {SIGNAL RESET SCAN TIEOFF}
          && [lsearch -exact $found $name] < 0} {
        lappend found $name
      }
    }
  }
  return $found
}

for {set attempt 1} {$attempt <= $metal_route_attempts} {incr attempt} {
  set channel [open $scratch/nets.txt w]
  puts $channel [join $eco_nets \n]
  close $channel
  file delete -force $scratch/routed.odb $scratch/drc.rpt
  set log $scratch/held_$attempt.log
  if {[catch {exec openroad -no_init -exit $held_script |& tee $log >@ stdout} message]} {
    set channel [open $log]
    set text [read $channel]
    close $channel
    if {![regexp {DRT-1231\] Pin (\S+) does not have access point} $text -> pin]} {
      error "METAL ROUTE: held route session failed, see $log: $message"
    }
    set cut [string last / $pin]
    set inst [$block findInst [string range $pin 0 [expr {$cut - 1}]]]
    if {$inst eq "NULL"} {
      error "METAL ROUTE: DRT-1231 names $pin, whose cell is not in the block"
    }
    set net [[$inst findITerm [string range $pin [expr {$cut + 1}] end]] getNet]
    if {$net eq "NULL" || [$net isSpecial] || [lsearch -exact $eco_nets [$net getName]] >= 0} {
      error "METAL ROUTE: DRT-1231 on $pin, which no further routing can mend, see $log"
    }
    puts "Metal route: DRT-1231 on $pin in session $attempt; its net [$net getName] is routed again too"
    lappend eco_nets [$net getName]
    lappend eco_neighbours [$net getName]
    continue
  }
  set blocking [marker_neighbours $scratch/drc.rpt]
  if {![llength $blocking] || $attempt == $metal_route_attempts} {
    break
  }
  puts "Metal route: session $attempt ended with markers between changed and held nets; routed again too:\
    [join $blocking]"
  lappend eco_nets {*}$blocking
  lappend eco_neighbours {*}$blocking
}
if {![file exists $scratch/routed.odb]} {
  error "METAL ROUTE: no held route session of $metal_route_attempts wrote a database, see $scratch"
}
set metal_route_violations 0
if {[file exists $scratch/drc.rpt]} {
  set channel [open $scratch/drc.rpt]
  set metal_route_violations [regexp -all -line {^violation type} [read $channel]]
  close $channel
}

# HELD CHECK
# Every held net must come back from the copy with exactly its wire (eco/held_check.py), or the changed
# nets were routed against wires that this block does not have.
set held_check [file join [file dirname [file normalize [info script]]] held_check.py]
if {[catch {exec openroad -no_init -python -exit $held_check $scratch/start.odb $scratch/routed.odb \
              $scratch/nets.txt |& tee $scratch/held_check.txt >@ stdout} message]} {
  error "METAL ROUTE: the held route moved held nets, see $scratch/held_check.txt"
}

# SPLICE
# Each changed net takes the wire and guides of the routed copy, decoded and written again, so that layers,
# vias and pins are found by name in this block.
set routed [odb::dbDatabase_create]
odb::read_db $routed $scratch/routed.odb
set routed_block [[$routed getChip] getBlock]

proc local_layer {layer} {
  return [[ord::get_db_tech] findLayer [$layer getName]]
}

proc splice_wire {source target} {
  set block [$target getBlock]
  set tech [ord::get_db_tech]
  set opcodes {}
  foreach name {PATH JUNCTION SHORT VWIRE POINT POINT_EXT VIA TECH_VIA RECT ITERM BTERM RULE END_DECODE} {
    lappend opcodes [set ::odb::dbWireDecoder_$name] $name
  }
  set decoder [odb::dbWireDecoder]
  set encoder [odb::dbWireEncoder]
  $decoder begin $source
  $encoder begin [odb::dbWire_create $target]
  set junctions [dict create]
  while {[set op [dict get $opcodes [$decoder next]]] ne "END_DECODE"} {
    set index [$decoder getJunctionId]
    switch -- $op {
      PATH {
        $encoder newPath [local_layer [$decoder getLayer]] [$decoder getWireType]
      }
      JUNCTION {
        $encoder newPath [dict get $junctions [$decoder getJunctionValue]] [$decoder getWireType]
      }
      SHORT {
        $encoder newPathShort [dict get $junctions [$decoder getJunctionValue]] \
          [local_layer [$decoder getLayer]] [$decoder getWireType]
      }
      VWIRE {
        $encoder newPathVirtualWire [dict get $junctions [$decoder getJunctionValue]] \
          [local_layer [$decoder getLayer]] [$decoder getWireType]
      }
      POINT {
        dict set junctions $index [$encoder addPoint {*}[$decoder getPoint]]
      }
      POINT_EXT {
        dict set junctions $index [$encoder addPoint {*}[$decoder getPoint_ext]]
      }
      VIA {
        set via [$block findVia [[$decoder getVia] getName]]
        if {$via eq "NULL"} {
          error "METAL ROUTE: via [[$decoder getVia] getName] of net [$target getName] is not in the block"
        }
        dict set junctions $index [$encoder addVia $via]
      }
      TECH_VIA {
        dict set junctions $index [$encoder addTechVia [$tech findVia [[$decoder getTechVia] getName]]]
      }
      RECT {
        # The decoder gives no patch offsets: they are the patch entry of the wire's data and the next three.
        $encoder addRect {*}[lmap k {0 1 2 3} {$source getData [expr {$index + $k}]}]
      }
      ITERM {
        set iterm [$decoder getITerm]
        set inst [$block findInst [[$iterm getInst] getName]]
        $encoder addITerm [$inst findITerm [[$iterm getMTerm] getName]]
      }
      BTERM {
        $encoder addBTerm [$block findBTerm [[$decoder getBTerm] getName]]
      }
      RULE {
        error "METAL ROUTE: net [$target getName] was routed with a non-default rule"
      }
    }
  }
  $encoder end
}

set spliced 0
foreach name $eco_nets {
  set target [$block findNet $name]
  set source [$routed_block findNet $name]
  if {[$target getWire] ne "NULL"} {
    odb::dbWire_destroy [$target getWire]
  }
  if {[$source getWire] ne "NULL"} {
    splice_wire [$source getWire] $target
    incr spliced
  }
  $target clearGuides
  foreach guide [$source getGuides] {
    odb::dbGuide_create $target [local_layer [$guide getLayer]] [local_layer [$guide getViaLayer]] \
      [$guide getBox] [$guide isCongested]
  }
}
odb::dbDatabase_destroy $routed
puts "Metal route: $spliced wires spliced in, $metal_route_violations violations,\
  [expr {[clock seconds] - $metal_route_started}] s in all"

if {[info exists eco_output]} {
  write_db $eco_output
}
