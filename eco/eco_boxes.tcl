# Boxes for the revision-2 picture (make eco-image): die, core, macros, the wires of every net on the ECO's
# edit list and the spare cells that it connected, one tab-separated line each in um.
read_db $::env(IMAGE_DB)
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set out [open $::env(IMAGE_BOXES) w]
proc emit {kind x0 y0 x1 y1} {
  global out dbu
  puts $out [format "%s\t%.3f\t%.3f\t%.3f\t%.3f" $kind [expr {$x0 / double($dbu)}] [expr {$y0 / double($dbu)}] \
    [expr {$x1 / double($dbu)}] [expr {$y1 / double($dbu)}]]
}
set die [$block getDieArea]
emit die [$die xMin] [$die yMin] [$die xMax] [$die yMax]
set core [$block getCoreArea]
emit core [$core xMin] [$core yMin] [$core xMax] [$core yMax]
foreach inst [$block getInsts] {
  if {[[$inst getMaster] isBlock]} {
    set box [$inst getBBox]
    emit macro [$box xMin] [$box yMin] [$box xMax] [$box yMax]
  }
}

set channel [open $::env(IMAGE_EDITS)]
set cells {}
set nets {}
foreach line [split [read $channel] \n] {
  # A list with no names (no neighbour, as in r29) ends in one space, which split turns into an empty name.
  set fields [lsearch -all -inline -not -exact [split $line " "] ""]
  switch -- [lindex $fields 0] {
    cells { set cells [lrange $fields 1 end] }
    nets - neighbours { lappend nets {*}[lrange $fields 1 end] }
  }
}
close $channel
if {[llength $cells] == 0 || [llength $nets] == 0} {
  error "ECO IMAGE: $::env(IMAGE_EDITS) names no cell or no net"
}

# Wire segments between consecutive points of each path; vias are left out.
set opcodes {}
foreach name {PATH JUNCTION SHORT VWIRE POINT POINT_EXT VIA TECH_VIA RECT ITERM BTERM RULE END_DECODE} {
  lappend opcodes [set odb::dbWireDecoder_$name] $name
}
set decoder [odb::dbWireDecoder]
set segments 0
foreach name $nets {
  set net [$block findNet $name]
  if {$net eq "NULL"} {
    error "ECO IMAGE: no net $name"
  }
  if {[$net getWire] eq "NULL"} continue
  $decoder begin [$net getWire]
  set points [dict create]
  set last {}
  while {[set op [dict get $opcodes [$decoder next]]] ne "END_DECODE"} {
    switch -- $op {
      PATH { set last {} }
      JUNCTION - SHORT - VWIRE { set last [dict get $points [$decoder getJunctionValue]] }
      POINT - POINT_EXT {
        set point [lrange [expr {$op eq "POINT" ? [$decoder getPoint] : [$decoder getPoint_ext]}] 0 1]
        if {[llength $last]} {
          lassign $last x0 y0
          lassign $point x1 y1
          emit wire [expr {min($x0, $x1)}] [expr {min($y0, $y1)}] [expr {max($x0, $x1)}] [expr {max($y0, $y1)}]
          incr segments
        }
        set last $point
        dict set points [$decoder getJunctionId] $point
      }
      VIA - TECH_VIA { dict set points [$decoder getJunctionId] $last }
    }
  }
}
foreach name $cells {
  set box [[$block findInst $name] getBBox]
  emit cell [$box xMin] [$box yMin] [$box xMax] [$box yMax]
}
close $out
puts "ECO IMAGE: [llength $nets] nets, $segments wire segments, [llength $cells] cells"
