source $::env(FLOW_DIR)/settings.tcl
# Runs repeat exactly at a fixed thread count: the block's own, unless FLOW_THREADS says otherwise.
set_thread_count [expr {[info exists ::env(FLOW_THREADS)] ? $::env(FLOW_THREADS) : $flow_threads}]

set platform $::env(FLOW_HOME)/platforms/asap7
set out $::env(OUT_DIR)
set handoff $::env(HANDOFF_DIR)

read_db $out/6_final.odb
set block [ord::get_db_block]
set tech [ord::get_db_tech]

# PARASITICS
# The kit has one set of extraction rules, so both corners get the same SPEF.
define_process_corner -ext_model_index 0 X
extract_parasitics -ext_model_file $platform/rcx_patterns.rules
write_spef $handoff/${design_top}_slow.spef
write_spef $handoff/${design_top}_fast.spef

# TRACK GUARDS
# The floorplan's narrow obstructions over the reserved tracks, and the power stage's over their
# neighbours, only steer the block's own router. They are taken out, and the bands below stand instead.
set layer [$tech findLayer $reserved_layer]
set guards 0
foreach obstruction [$block getObstructions] {
  set box [$obstruction getBBox]
  if {[$box getTechLayer] eq $layer && [$box getDX] <= [$layer getWidth]} {
    odb::dbObstruction_destroy $obstruction
    incr guards
  }
}
puts "Abstract: $guards track guards taken out"

# COVER BELOW THE RESERVED LAYER
# Chip routing crosses the block only on the reserved tracks, so every lower routing layer is closed over
# the core. The ring between core and die edge keeps its real shapes, so that the pins stay reachable.
set core [$block getCoreArea]
foreach name {M1 M2 M3 M4 M5 M6} {
  odb::dbObstruction_create $block [$tech findLayer $name] [$core xMin] [$core yMin] [$core xMax] [$core yMax]
}

# BANDS BETWEEN THE RESERVED TRACKS
# The reserved layer is closed everywhere except a channel of one wire width and two spacings over each
# reserved track. A block pin on the layer keeps a notch of one spacing around it and stays open to the
# north edge, where the chip reaches it.
set die [$block getDieArea]
set spacing [$layer getSpacing]
set keep [expr {[$layer getWidth] / 2 + $spacing}]
set notches {}
foreach bterm [$block getBTerms] {
  foreach bpin [$bterm getBPins] {
    foreach box [$bpin getBoxes] {
      if {[$box getTechLayer] eq $layer} {
        lappend notches [list [expr {[$box xMin] - $spacing}] [expr {[$box xMax] + $spacing}] \
          [expr {[$box yMin] - $spacing}]]
      }
    }
  }
}
set notches [lsort -integer -index 0 $notches]

proc close_band {x0 x1} {
  global block layer die notches
  foreach notch $notches {
    lassign $notch left right bottom
    if {$right <= $x0 || $left >= $x1} continue
    if {$left > $x0} {
      odb::dbObstruction_create $block $layer $x0 [$die yMin] $left [$die yMax]
    }
    odb::dbObstruction_create $block $layer [expr {max($left, $x0)}] [$die yMin] [expr {min($right, $x1)}] $bottom
    set x0 [expr {min($right, $x1)}]
  }
  if {$x1 > $x0} {
    odb::dbObstruction_create $block $layer $x0 [$die yMin] $x1 [$die yMax]
  }
}

set left [$die xMin]
set index 0
set bands 0
foreach x [[$block findTrackGrid $layer] getGridX] {
  if {$index % $reserved_period == $reserved_phase} {
    if {$x - $keep > $left} {
      close_band $left [expr {$x - $keep}]
      incr bands
    }
    set left [expr {$x + $keep}]
  }
  incr index
}
close_band $left [$die xMax]
incr bands
puts "Abstract: $bands $reserved_layer bands, [llength $notches] pin notches"

# ABSTRACT
# The writer's default bloat merges shapes across narrow gaps and closed every channel into one M7
# obstruction, so the shapes are written as they are.
write_abstract_lef -bloat_factor 0 $handoff/$design_top.lef
