source $::env(FLOW_DIR)/settings.tcl
source $::env(FLOW_DIR)/backend_settings.tcl
# A changed net whose pins span more than eco_long_net um is laid on eco_long_layers (see LONG NETS).
set eco_long_net 20.0
set eco_long_layers {M4 M7}
# Rounds of the held detailed route. From round 33 on, this router's rounds rip up every net near a marker,
# held nets included (r31: a marker that stayed from round 3 on, then 172 held nets rerouted from round 33).
# The route stops before them; a marker left then names the held net to route again (metal_route.tcl).
set held_drt_iterations 24
set_thread_count [expr {[info exists ::env(FLOW_THREADS)] ? $::env(FLOW_THREADS) : 8}]

set started [clock seconds]
read_db $::env(METAL_ROUTE_INPUT)
set block [ord::get_db_block]

set channel [open $::env(METAL_ROUTE_NETS)]
set changed [dict create]
foreach name [split [string trim [read $channel]] \n] {
  dict set changed $name 1
}
close $channel

# PIN ACCESS
# Spare outputs that never had a net have no access point, and the router stops on them (DRT-0218). Access
# is therefore worked out here, while every net is still an ordinary one. Run on the held copy, the write-back
# crashed on pins of special nets.
pin_access -verbose 1

# GLOBAL ROUTE
# The changed nets lose their old wires, and the whole copy is routed globally as the flow's own stage does
# it (the same layers, derates and rounds), so that the changed nets get guides where the grid has room
# and on the layers that it has room on. Routed globally on a copy that held every other net, the router
# saw the grid almost empty, since held wires barely count against its capacity, and laid the changed nets
# on the lowest layers that run their way: the r22 trial brought 150 um address nets back on M2 and M3,
# with slew over the limit at SS. Here the other nets' wires are still ordinary wires, which the router
# counts, and it routes only the changed nets, which alone have no wire.
foreach name [dict keys $changed] {
  set net [$block findNet $name]
  if {$net eq "NULL" || [$net isSpecial]} {
    error "METAL ROUTE: changed net $name is missing or special"
  }
  if {[$net getWire] ne "NULL"} {
    odb::dbWire_destroy [$net getWire]
  }
}

# LONG NETS
# Even so, global routing laid some 150 um address nets on M2 and M3 with up to 90 vias, where revision 1
# had them on M4 to M7; six loads of one of them then saw 351 ps at SS (r23 trial, limit 320). A changed
# net whose pins span more than eco_long_net um is therefore routed on eco_long_layers: in this copy
# alone it is marked a clock net, which global routing lays on the clock range, and it is marked a signal
# again before the detailed route. Only nets without a wire are routed here, so the trunks, which are
# clock nets too, keep theirs.
set long_nets {}
foreach name [dict keys $changed] {
  set net [$block findNet $name]
  if {[$net getSigType] eq "CLOCK"} {
    error "METAL ROUTE: changed net $name is a clock net"
  }
  set xs {}
  set ys {}
  foreach iterm [$net getITerms] {
    set box [$iterm getBBox]
    lappend xs [$box xMin] [$box xMax]
    lappend ys [$box yMin] [$box yMax]
  }
  foreach bterm [$net getBTerms] {
    set box [$bterm getBBox]
    lappend xs [$box xMin] [$box xMax]
    lappend ys [$box yMin] [$box yMax]
  }
  if {[llength $xs] < 4} continue
  set span [expr {([tcl::mathfunc::max {*}$xs] - [tcl::mathfunc::min {*}$xs]
                 + [tcl::mathfunc::max {*}$ys] - [tcl::mathfunc::min {*}$ys]) / 1000.0}]
  if {$span > $eco_long_net} {
    lappend long_nets $net
    $net setSigType CLOCK
  }
}
puts "Metal route: [llength $long_nets] changed nets span more than $eco_long_net um, routed on\
  [join $eco_long_layers -]"

set_routing_layers -signal [join $signal_layers -] -clock [join $eco_long_layers -]
set_global_routing_layer_adjustment [join $signal_layers -] $layer_adjustment
set_global_routing_layer_adjustment $reserved_layer $reserved_layer_adjustment
global_route -congestion_iterations $grt_iterations -allow_congestion -verbose
foreach net $long_nets {
  $net setSigType SIGNAL
}
puts "Metal route: global route done, [expr {[clock seconds] - $started}] s"

# HELD NETS
# The detailed router may rip up and reroute any ordinary net beside a change, whatever its wire type or
# dont_touch. Every other net therefore becomes a special net here, with special wires of exactly the shapes
# of its wire, and the router treats those as fixed.
set opcodes {}
foreach name {PATH JUNCTION SHORT VWIRE POINT POINT_EXT VIA TECH_VIA RECT ITERM BTERM RULE END_DECODE} {
  lappend opcodes [set odb::dbWireDecoder_$name] $name
}
set decoder [odb::dbWireDecoder]

proc hold_wire {wire swire} {
  global decoder opcodes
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
            error "METAL ROUTE: diagonal segment in net [[$wire getNet] getName]"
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
        error "METAL ROUTE: net [[$wire getNet] getName] has a non-default rule"
      }
    }
  }
  return $shapes
}

set held 0
set held_shapes 0
set cleared 0
foreach net [$block getNets] {
  if {[$net isSpecial]} continue
  set wire [$net getWire]
  if {[dict exists $changed [$net getName]]} {
    incr cleared
    # A net left with one pin (a tie that lost its load) has nothing to route and takes no guide. Held as
    # a special net, its pin drew a short from the new wire on the tie's other pin (r23 trial).
    set pins [expr {[llength [$net getITerms]] + [llength [$net getBTerms]]}]
    if {$pins < 2} {
      $net clearGuides
    } elseif {[llength [$net getGuides]] == 0} {
      error "METAL ROUTE: changed net [$net getName] has $pins pins and no guides"
    }
    continue
  }
  if {$wire ne "NULL"} {
    incr held_shapes [hold_wire $wire [odb::dbSWire_create $net ROUTED]]
    odb::dbWire_destroy $wire
  }
  # The detailed router refuses guides on a special net.
  $net setSpecial
  $net clearGuides
  incr held
}
if {$cleared != [dict size $changed]} {
  error "METAL ROUTE: [expr {[dict size $changed] - $cleared}] changed nets are missing or special"
}
puts "Metal route: $held nets held with $held_shapes shapes, $cleared nets to route,\
  [expr {[clock seconds] - $started}] s"

# DETAILED ROUTE
# The pins keep the access points found above (-no_pin_access). With pin access computed again here, the
# router stopped at the end, while it wrote the access points back (DRT-0300, preferred access point not
# found), and no wire reached the database.
set report $::env(METAL_ROUTE_REPORT)
file delete -force $report
detailed_route -droute_end_iter $held_drt_iterations -output_drc $report -verbose 1 -no_pin_access
set markers 0
if {[file exists $report]} {
  set channel [open $report]
  set markers [regexp -all -line {^violation type} [read $channel]]
  close $channel
}
puts "Metal route: $markers violations after detailed route, [expr {[clock seconds] - $started}] s"

write_db $::env(METAL_ROUTE_OUTPUT)
