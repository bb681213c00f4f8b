# HELD WIRES
# The detailed router may rip up and reroute any ordinary net beside a marker, whatever its wire type or
# dont_touch, and it drops the wires of a special net. A net is held by making it special, with special
# wires of exactly the shapes of its wire, which the router treats as fixed.

# Special wires with the shapes of an ordinary wire, added to swire; returns the number of shapes.
proc hold_wire {wire swire} {
  set opcodes {}
  foreach name {PATH JUNCTION SHORT VWIRE POINT POINT_EXT VIA TECH_VIA RECT ITERM BTERM RULE END_DECODE} {
    lappend opcodes [set ::odb::dbWireDecoder_$name] $name
  }
  set decoder [odb::dbWireDecoder]
  $decoder begin $wire
  set points [dict create]
  set shapes 0
  while {[set op [dict get $opcodes [$decoder next]]] ne "END_DECODE"} {
    switch -- $op {
      PATH {
        set layer [$decoder getLayer]
        set last {}
      }
      JUNCTION - SHORT - VWIRE {
        set layer [$decoder getLayer]
        set last [dict get $points [$decoder getJunctionValue]]
      }
      POINT - POINT_EXT {
        set half [expr {[$layer getWidth] / 2}]
        if {$op eq "POINT"} {
          set end [concat [$decoder getPoint] $half]
        } else {
          set end [$decoder getPoint_ext]
        }
        if {[llength $last] && [lrange $last 0 1] ne [lrange $end 0 1]} {
          lassign [lsort -integer -index 1 [lsort -integer -index 0 [list $last $end]]] low high
          lassign $low x0 y0 extension0
          lassign $high x1 y1 extension1
          if {$y0 == $y1} {
            odb::dbSBox_create $swire $layer [expr {$x0 - $extension0}] [expr {$y0 - $half}] \
              [expr {$x1 + $extension1}] [expr {$y1 + $half}] NONE
          } elseif {$x0 == $x1} {
            odb::dbSBox_create $swire $layer [expr {$x0 - $half}] [expr {$y0 - $extension0}] \
              [expr {$x1 + $half}] [expr {$y1 + $extension1}] NONE
          } else {
            error "HOLD: diagonal segment in net [[$wire getNet] getName]"
          }
          incr shapes
        }
        set last $end
        dict set points [$decoder getJunctionId] $end
      }
      VIA - TECH_VIA {
        set via [expr {$op eq "VIA" ? [$decoder getVia] : [$decoder getTechVia]}]
        lassign $last x y
        odb::dbSBox_create $swire $via $x $y NONE
        incr shapes
        set bottom [$via getBottomLayer]
        set layer [expr {[$layer getName] eq [$bottom getName] ? [$via getTopLayer] : $bottom}]
        set last [list $x $y [expr {[$layer getWidth] / 2}]]
        dict set points [$decoder getJunctionId] $last
      }
      RECT {
        # The decoder gives no patch offsets. The patch entry of the wire's data holds the first of them and
        # the next three entries the others.
        lassign $last x y
        set index [$decoder getJunctionId]
        lassign [lmap k {0 1 2 3} {$wire getData [expr {$index + $k}]}] dx0 dy0 dx1 dy1
        odb::dbSBox_create $swire $layer [expr {$x + $dx0}] [expr {$y + $dy0}] [expr {$x + $dx1}] \
          [expr {$y + $dy1}] NONE
        incr shapes
      }
      RULE {
        error "HOLD: net [[$wire getNet] getName] has a non-default rule"
      }
    }
  }
  return $shapes
}

# HELD TRUNKS
# The clock trunks keep their wires through a detailed route of the signal nets: each trunk is held as above
# while the router runs, with its wire detached and its guides saved, and gets both back afterwards. In r24
# the signal route laid a 0.7 um M5 jog into a trunk, and in r25 the timing ECO's route took another down to
# M2 to M5 over 3 um; both broke rule 1. Returns the state that release_trunks needs. A trunk without a wire
# (one that an ECO reroutes) stays an ordinary net and is routed with the rest.
proc hold_trunks {trunks} {
  set state {}
  set shapes 0
  foreach net $trunks {
    set wire [$net getWire]
    if {$wire eq "NULL"} {
      puts "Held trunks: [$net getName] has no wire and is routed with the signal nets"
      continue
    }
    set guides [lmap guide [$net getGuides] {
      set box [$guide getBox]
      list [$guide getLayer] [$guide getViaLayer] [$box xMin] [$box yMin] [$box xMax] [$box yMax] \
        [$guide isCongested]
    }]
    set rects [wire_rects $net]
    set swire [odb::dbSWire_create $net ROUTED]
    incr shapes [hold_wire $wire $swire]
    $wire detach
    $net setSpecial
    $net clearGuides
    lappend state [list $net $wire $swire $guides $rects]
  }
  puts "Held trunks: [llength $state] of [llength $trunks] trunks held with $shapes shapes"
  return $state
}

proc release_trunks {state} {
  set failed {}
  foreach entry $state {
    lassign $entry net wire swire guides held
    if {[$net getWire] ne "NULL"} {
      # A wire that the router gave a held trunk is dropped only if every shape of it lies within a shape of
      # the held wire on the same layer, so that it adds no metal.
      set outside 0
      set shapes [wire_rects $net]
      foreach rect $shapes {
        lassign $rect name x0 y0 x1 y1
        set inside 0
        foreach box $held {
          lassign $box layer hx0 hy0 hx1 hy1
          if {$layer eq $name && $x0 >= $hx0 && $y0 >= $hy0 && $x1 <= $hx1 && $y1 <= $hy1} {
            set inside 1
            break
          }
        }
        if {!$inside} {
          puts "Held trunks: [$net getName] has a new shape outside its held wire: $rect"
          incr outside
        }
      }
      if {$outside} {
        lappend failed "[$net getName] ($outside shapes)"
        continue
      }
      puts "Held trunks: the router gave [$net getName] a wire of [llength $shapes] shapes, all within its held\
        wire, which is dropped"
      odb::dbWire_destroy [$net getWire]
    }
    odb::dbSWire_destroy $swire
    $net clearSpecial
    $wire attach $net
    foreach guide $guides {
      lassign $guide layer via_layer x0 y0 x1 y1 congested
      odb::dbGuide_create $net $layer $via_layer [odb::new_Rect $x0 $y0 $x1 $y1] $congested
    }
  }
  if {[llength $failed]} {
    error "HOLD: the router gave held trunks wires outside their held wires: [join $failed {, }]"
  }
  puts "Held trunks: [llength $state] trunks released with their wires and guides"
}
