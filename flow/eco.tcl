source $::env(FLOW_DIR)/corners.tcl
source $::env(FLOW_DIR)/clock_nets.tcl

set started [clock seconds]
proc lap {label} {
  global started
  puts [format "ECO time: %-28s %5d s" $label [expr {[clock seconds] - $started}]]
}

# PASSES
# The ECO runs in passes, each in a session of its own (see the make rule). The first starts from the routed
# database. A further pass starts from the previous one's result when that pass's own extraction after its
# route still shows a miss (see eco_route.tcl): rerouting changes the wires of the repaired nets and of their
# neighbours, and in r17 two nets that the first repair left 1% inside its slew target ended 5% over the limit.
set pass [expr {[info exists ::env(ECO_PASS)] ? $::env(ECO_PASS) : 1}]
set tag [expr {$pass == 1 ? "" : "_p$pass"}]
set reports $out/reports
file mkdir $reports
# Input ports' hold is repaired against an earlier minimum delay than sign-off's (backend_settings.tcl).
set ::input_hold_extra $eco_input_hold_extra
if {$pass == 1} {
  resume 5_route
} else {
  file copy -force $out/5_2_eco.odb $out/5_2_eco_p[expr {$pass - 1}].odb
  file copy -force $out/5_2_eco.spef $out/5_2_eco_p[expr {$pass - 1}].spef
  resume 5_2_eco_p[expr {$pass - 1}]
}
puts "ECO: pass $pass"
set block [ord::get_db_block]

# NET NAMES
# A SPEF reader takes the nodes of a net that shares its name with a cell for that cell's pins, so such nets
# are renamed here, as the finish stage would rename them.
set renamed 0
foreach net [$block getNets] {
  if {[$block findInst [$net getName]] ne "NULL"} {
    $net rename "[$net getName]_net"
    incr renamed
  }
}
puts "ECO: $renamed nets renamed off their cells' names"

# PARASITICS
# Extraction alters the wires of the database that it reads, and the detailed router then finds shorts and
# broken nets all over the block. Each extraction therefore runs in a session of its own, on a written
# database.
proc extract {stage} {
  global out corners
  write_stage $stage
  set ::env(EXTRACT_STAGE) $stage
  exec openroad -no_init -exit $::env(FLOW_DIR)/eco_extract.tcl >@ stdout 2>@ stderr
  foreach corner [dict keys $corners] {
    read_spef -corner $corner $out/$stage.spef
  }
}

proc report_slew {stage} {
  global reports
  report_check_types -max_slew -max_capacitance -violators > $reports/$stage.electrical.rpt
  puts "$stage slew: [sta::max_slew_violation_count] pins over the limit"
}

# PORT DRIVERS
# repair_design leaves alone a net that drives an output port, so a driver whose slew is over the target
# steps up through the stronger cells of its own family.
proc stronger_cells {master} {
  if {![regexp {^([A-Z0-9]+)x(\w+)(_ASAP7_75t_\w+)$} $master -> family size flavour]} {
    return {}
  }
  set drive [string map {p .} $size]
  set cells {}
  foreach cell [get_lib_cells -quiet */${family}x*$flavour] {
    regexp {x(\w+)_ASAP7} [get_name $cell] -> other
    set other [string map {p .} $other]
    if {[string is double -strict $other] && $other > $drive} {
      lappend cells [list $other [get_name $cell]]
    }
  }
  return [lmap entry [lsort -real -index 0 -unique $cells] {lindex $entry 1}]
}

proc size_port_drivers {margin} {
  sta::redirect_string_begin
  report_check_types -max_slew
  set text [sta::redirect_string_end]
  regexp {\n\S+\s+([\d.]+)\s+[\d.]+\s+-?[\d.]+} $text -> limit
  set target [expr {$limit * (1 - $margin / 100.0)}]
  set sized 0
  foreach bterm [[ord::get_db_block] getBTerms] {
    set net [$bterm getNet]
    if {[$bterm getIoType] ne "OUTPUT" || $net eq "NULL"} continue
    set driver [net_driver $net]
    if {$driver eq "NULL"} continue
    set inst [$driver getInst]
    set pin [sta::find_pin "[$inst getName]/[[$driver getMTerm] getName]"]
    if {[get_property $pin slew_max] <= $target} continue
    foreach cell [stronger_cells [[$inst getMaster] getName]] {
      replace_cell [sta::find_instance [$inst getName]] [lindex [get_lib_cells */$cell] 0]
      if {[get_property $pin slew_max] <= $target} break
    }
    incr sized
  }
  puts "ECO: $sized output port drivers sized up for slew"
}

# EXTRACTION
# Nets that the repairs change are estimated from placement, which needs the estimate made once before the
# extracted parasitics replace it. Without it they are timed with no wire at all (EST-0027). The global-route
# estimate does not serve here, since some 500 nets of the routed database have guides that miss a pin, and
# repair_design then stops (RSZ-0074).
estimate_parasitics -placement
if {$pass == 1} {
  extract 5_2_eco_input
} else {
  # The previous pass extracted its routed database in a session of its own, after its last write.
  foreach corner [dict keys $corners] {
    read_spef -corner $corner $out/5_2_eco_p[expr {$pass - 1}].spef
  }
}
lap extraction
report_stage 5_2_eco_before$tag
report_slew 5_2_eco_before$tag

# REPAIR
# A cell keeps its place and its wires when repair swaps it only for another threshold flavour, since the
# flavours differ only in their implant layer.
proc footprint {inst} {
  return [list [regsub {_ASAP7_75t_(L|R|SL)$} [[$inst getMaster] getName] {}] [$inst getLocation]]
}

set before [dict create]
foreach inst [$block getInsts] {
  dict set before [$inst getName] [footprint $inst]
}
set_routing_layers -signal [join $signal_layers -] -clock [join $trunk_layers -]
global_route -start_incremental
# Slews are repaired to 10% inside the limit, since routing the changed nets again moves the coupling of
# their neighbours. Repaired to the limit itself, two port drivers just under it ended 4 and 6 ps over.
set slew_margin 10
repair_design -slew_margin $slew_margin
size_port_drivers $slew_margin
lap "slew repair"
# Setup and hold keep a few picoseconds in hand for the changed nets' new routes.
repair_timing -setup -setup_margin $eco_setup_margin -max_passes 50
lap "setup repair"
repair_timing -hold -hold_margin $eco_hold_margin -max_buffer_percent 5
lap "hold repair"

# LEGALISATION
# Only new and resized cells may move. Every other cell is locked while the repairs are legalised.
set changed {}
set locked {}
foreach inst [$block getInsts] {
  set name [$inst getName]
  if {[dict exists $before $name] && [dict get $before $name] eq [footprint $inst]} {
    if {[$inst getPlacementStatus] eq "PLACED"} {
      $inst setPlacementStatus LOCKED
      lappend locked $inst
    }
  } else {
    lappend changed $inst
  }
}
pad_cells
detailed_placement
foreach inst $locked {
  $inst setPlacementStatus PLACED
}
check_placement -verbose
puts "ECO: [llength $changed] cells added or resized"

# CHANGED NETS
# Nets on a pin of a changed cell lose their wires and are routed again. A cell that legalisation moved
# counts as changed.
set touched [dict create]
foreach inst [$block getInsts] {
  set name [$inst getName]
  if {[dict exists $before $name] && [dict get $before $name] eq [footprint $inst]} continue
  foreach iterm [$inst getITerms] {
    set net [$iterm getNet]
    if {$net ne "NULL" && ![$net isSpecial]} {
      dict set touched [$net getId] $net
    }
  }
}
foreach net [dict values $touched] {
  if {[$net getWire] ne "NULL"} {
    odb::dbWire_destroy [$net getWire]
  }
}
puts "ECO: [dict size $touched] nets routed again"
global_route -end_incremental
lap "global route"

set unguided {}
foreach net [dict values $touched] {
  if {![llength [$net getGuides]]} {
    lappend unguided [$net getName]
  }
}
if {[llength $unguided]} {
  error "ECO: [llength $unguided] rerouted nets have no guides: [join [lrange $unguided 0 9]]"
}
write_stage 5_2_eco_repair

if {![llength $changed] && ![dict size $touched]} {
  # Nothing to route: the input database and its parasitics stand as 5_2_eco.
  puts "ECO: pass $pass changed nothing"
  if {$pass == 1} {
    write_stage 5_2_eco
    file copy -force $out/5_2_eco_input.spef $out/5_2_eco.spef
  }
  lap "pass $pass"
  exit 0
}

# DETAILED ROUTE
# The router can stop on a pin that has lost its access points to the wires around it (DRT-1231), on a net
# that the ECO did not touch. Each round routes in a session of its own, and after such a stop the nets on
# the named pins' cells lose their wires and take another round.
proc route_round {round} {
  global out
  global pass
  set log $out/logs/eco_route_${pass}_$round.log
  set failed [catch {exec openroad -no_init -exit $::env(FLOW_DIR)/eco_route.tcl > $log 2>@1} message]
  set channel [open $log]
  set text [read $channel]
  close $channel
  puts $text
  if {!$failed} {
    return {}
  }
  set pins {}
  foreach {line pin} [regexp -all -inline {Pin (\S+) does not have access point} $text] {
    lappend pins $pin
  }
  if {![llength $pins]} {
    error "ECO: detailed route stopped: $message"
  }
  return $pins
}

set rounds 4
for {set round 1} {$round <= $rounds} {incr round} {
  set pins [route_round $round]
  lap "detailed route round $round"
  if {![llength $pins]} break
  global_route -start_incremental
  set cleared [dict create]
  foreach pin $pins {
    set inst [$block findInst [string range $pin 0 [expr {[string last / $pin] - 1}]]]
    if {$inst eq "NULL"} {
      error "ECO: no cell for pin $pin"
    }
    foreach iterm [$inst getITerms] {
      set net [$iterm getNet]
      if {$net ne "NULL" && ![$net isSpecial] && [$net getWire] ne "NULL"} {
        odb::dbWire_destroy [$net getWire]
        dict set cleared [$net getId] 1
      }
    }
  }
  global_route -end_incremental
  puts "ECO: [llength $pins] pins without access, [dict size $cleared] nets routed again"
  write_stage 5_2_eco_repair
}
if {$round > $rounds} {
  error "ECO: detailed route still stops on pins without access after $rounds rounds"
}
