source $::env(FLOW_DIR)/corners.tcl
source $::env(FLOW_DIR)/clock_nets.tcl

# TRUNK REPAIR
# The trunk pass opens every pin window to every trunk, and a buffer's input and output windows overlap, so
# a trunk can leave a via stack in the window of its driver's or load's other pin (r20's trial, with 0.5 um
# open round each pin: one trunk, five shapes 3 to 49 nm outside its own window). Each such trunk is routed
# again here, alone, with M2 to M5 closed everywhere except its own windows and every other trunk's wire
# covered by obstructions. Every other net is held out as a special net without guides, since the router
# rejects guides on a special net, and all nets take their guides back from a file written first. This runs
# in a session of its own: in r20's trial a second detailed route in one session found its guides no longer
# covering their pins (DRT-0218), and in r18 a global route after a detailed route in one session crashed.
#
# One trunk is routed again in each session, the first that strays, with only its own windows open; the make
# rule runs sessions until none strays. With all strays of a round routed together, every one of their windows
# was open to each of them: in a rebuild without optimize_mirroring, clk_regs came back with a via stack down
# to M4 in the window of clknet_0_clk_regs, routed in the same round.
set round [expr {[info exists ::env(TRUNK_REPAIR_ROUND)] ? $::env(TRUNK_REPAIR_ROUND) : 1}]
file delete -force $out/trunk_repair.next
read_db $out/[expr {$round == 1 ? "5_1_grt_trunks" : "5_1_grt"}].odb
set block [ord::get_db_block]
set reports $out/reports
set tech [ord::get_db_tech]

set trunks [trunk_nets]
set strays [trunk_strays $trunks]
puts "Trunks: round $round, [expr {[llength $strays] / 2}] of [llength $trunks] trunks leave their own windows:\
  [join [lmap {net count} $strays {format "%s (%d shapes)" [$net getName] $count}] {, }]"
# The script is not sourced from a procedure, so the session ends here by exit.
if {![llength $strays]} {
  write_stage 5_1_grt
  exit
}
set repair [lrange [dict keys $strays] 0 0]
set repair_ids [dict create]
foreach net $repair {
  dict set repair_ids [$net getId] 1
}

# HOLD
write_guides $out/5_1_guides.txt
set held {}
set saved {}
set obstructions {}
foreach net [$block getNets] {
  if {[$net isSpecial] || [$net getSigType] in {POWER GROUND} || [dict exists $repair_ids [$net getId]]} {
    continue
  }
  $net setSpecial
  $net clearGuides
  lappend held $net
}
# The router drops the wires of special nets, so the other trunks' wires are detached while it runs and
# covered by obstructions on every layer that they use.
foreach net $trunks {
  if {[dict exists $repair_ids [$net getId]]} continue
  set wire [$net getWire]
  if {$wire eq "NULL"} {
    error "TRUNKS: [$net getName] has no wire"
  }
  foreach rect [wire_rects $net] {
    lassign $rect name x0 y0 x1 y1
    lappend obstructions [odb::dbObstruction_create $block [$tech findLayer $name] $x0 $y0 $x1 $y1]
  }
  $wire detach
  lappend saved $net $wire
}
# The trunks to repair lose their wires and read their own guides back from the file.
proc read_guide_blocks {file} {
  set channel [open $file]
  set blocks [dict create]
  set name ""
  foreach line [split [read $channel] \n] {
    if {$name eq ""} {
      set name [string trim $line]
      set lines [list $line]
    } else {
      lappend lines $line
      if {[string trim $line] eq ")"} {
        dict set blocks $name [join $lines \n]
        set name ""
      }
    }
  }
  close $channel
  return $blocks
}
set guides [read_guide_blocks $out/5_1_guides.txt]
set channel [open $out/5_1_guides_repair.txt w]
foreach net $repair {
  odb::dbWire_destroy [$net getWire]
  $net clearGuides
  if {![dict exists $guides [$net getName]]} {
    error "TRUNKS: [$net getName] has no guides in $out/5_1_guides.txt"
  }
  puts $channel [dict get $guides [$net getName]]
}
close $channel
read_guides $out/5_1_guides_repair.txt

# WINDOWS
set opened {}
foreach window [trunk_windows $repair] {
  lassign $window owner net x0 y0 x1 y1
  lappend opened [odb::newSetFromRect $x0 $y0 $x1 $y1]
}
set die [$block getDieArea]
set closed [odb::subtractSet [odb::newSetFromRect [$die xMin] [$die yMin] [$die xMax] [$die yMax]] \
  [odb::orSets $opened]]
set lowest [[$tech findLayer [lindex $trunk_layers 0]] getRoutingLevel]
foreach layer [$tech getLayers] {
  set level [$layer getRoutingLevel]
  if {$level < 2 || $level >= $lowest} continue
  foreach rect [odb::getRectangles $closed] {
    lappend obstructions [odb::dbObstruction_create $block $layer [$rect xMin] [$rect yMin] [$rect xMax] [$rect yMax]]
  }
}
puts "Trunks: [llength $repair] trunks routed again, [llength $obstructions] obstructions"

# ROUTE
# The router keeps the pin access points of the trunk pass (-no_pin_access): when it analysed pin access
# again on this database, it crashed (signal 11) writing the access points back, in dbITerm::setAccessPoint.
set_routing_layers -signal [join $signal_layers -] -clock [join $trunk_layers -]
set report $reports/5_1_trunk_repair_drc.rpt
file delete $report
detailed_route -droute_end_iter $trunk_drt_iterations -output_drc $report -verbose 1 -no_pin_access
puts "Trunks: routed, removing [llength $obstructions] obstructions"
foreach obstruction $obstructions {
  odb::dbObstruction_destroy $obstruction
}
puts "Trunks: attaching [expr {[llength $saved] / 2}] wires"
foreach {net wire} $saved {
  if {[$net getWire] ne "NULL"} {
    error "TRUNKS: the router gave the held trunk [$net getName] a wire"
  }
  $wire attach $net
}
foreach net $repair {
  if {[$net getWire] eq "NULL"} {
    error "TRUNKS: [$net getName] was left unrouted"
  }
}

# RELEASE
# Every net is a plain net again with its guides from the global route.
foreach net [concat $held $trunks] {
  if {[$net isSpecial]} {
    $net clearSpecial
  }
}
puts "Trunks: reading the guides back"
foreach net [$block getNets] {
  $net clearGuides
}
read_guides $out/5_1_guides.txt
set left [trunk_strays $trunks]
puts "Trunks: after the repair of [[lindex $repair 0] getName], [count_markers $report] markers against its\
  obstructions, [expr {[llength $left] / 2}] trunks leave their own windows"
write_stage 5_1_grt
if {[llength $left]} {
  set channel [open $out/trunk_repair.next w]
  puts $channel [join [lmap {net count} $left {format "%s (%d shapes)" [$net getName] $count}] \n]
  close $channel
}
