# Self-test of release_trunks (flow/held_wires.tcl) on a database with routed trunks (HELD_DB). After the
# trunks are held, a wire is given to one of them as the router does: first one that lies within its held
# shapes, which release_trunks must drop, then one with an M2 shape outside them, which it must refuse.
source $::env(FLOW_DIR)/settings.tcl
source $::env(FLOW_DIR)/backend_settings.tcl
source $::env(FLOW_DIR)/clock_nets.tcl
source $::env(FLOW_DIR)/held_wires.tcl

proc lay_path {net layer_name x0 y0 x1 y1} {
  set encoder [odb::dbWireEncoder]
  $encoder begin [odb::dbWire_create $net]
  $encoder newPath [[ord::get_db_tech] findLayer $layer_name] ROUTED
  $encoder addPoint $x0 $y0
  $encoder addPoint $x1 $y1
  $encoder end
}

# A path along the middle of the first long M6 shape of the trunk, kept a width away from its ends.
proc inside_path {net rects} {
  set width [[[ord::get_db_tech] findLayer M6] getWidth]
  foreach rect $rects {
    lassign $rect layer x0 y0 x1 y1
    if {$layer ne "M6"} continue
    if {$x1 - $x0 > 6 * $width} {
      set y [expr {($y0 + $y1) / 2}]
      return [list M6 [expr {$x0 + 2 * $width}] $y [expr {$x1 - 2 * $width}] $y]
    }
    if {$y1 - $y0 > 6 * $width} {
      set x [expr {($x0 + $x1) / 2}]
      return [list M6 $x [expr {$y0 + 2 * $width}] $x [expr {$y1 - 2 * $width}]]
    }
  }
  error "held-wires selftest: [$net getName] has no long M6 shape"
}

read_db $::env(HELD_DB)
set trunks [trunk_nets]
set failures 0

foreach case {inside outside} {
  set state [hold_trunks $trunks]
  set entry [lindex $state 0]
  lassign $entry net wire swire guides rects
  if {$case eq "inside"} {
    lay_path $net {*}[inside_path $net $rects]
  } else {
    set die [[ord::get_db_block] getDieArea]
    set x [expr {([$die xMin] + [$die xMax]) / 2}]
    set y [expr {([$die yMin] + [$die yMax]) / 2}]
    lay_path $net M2 $x $y [expr {$x + 2000}] $y
  }
  set refused [catch {release_trunks $state} message]
  puts "held-wires selftest: $case wire on [$net getName]: [expr {$refused ? "refused ($message)" : "dropped"}]"
  if {$refused != ($case eq "outside")} {
    puts "held-wires selftest: FAIL, the $case wire was [expr {$refused ? "refused" : "dropped"}]"
    incr failures
  }
  if {$refused} break
}
if {$failures} {
  exit 1
}
puts "held-wires selftest: pass"
