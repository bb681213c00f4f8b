# Revision 2 of the AXI4-Lite registers as connections between cells that are already placed: the revision
# ties are swapped, and SLVERR for unmapped or misaligned addresses is built from the spare cells beside the
# AXI4-Lite registers. Sourced with the routed database of revision 1 loaded; leaves the changed nets in
# eco_nets.

set block [ord::get_db_block]
set revision 2
set eco_nets {}
set eco_cells {}

proc changed {net} {
  global eco_nets
  if {[lsearch -exact $eco_nets [$net getName]] < 0} {
    lappend eco_nets [$net getName]
  }
}

proc new_net {name} {
  global block
  set net [odb::dbNet_create $block $name]
  if {$net eq "NULL"} {
    error "ECO: net $name exists already"
  }
  changed $net
  return $net
}

# Moves one pin to a net, noting both nets as changed. A dont_touch cell or net is released for the move
# and held again after it.
proc rewire {inst pin net} {
  set iterm [$inst findITerm $pin]
  set old [$iterm getNet]
  set kept [$inst isDoNotTouch]
  $inst setDoNotTouch 0
  if {$old ne "NULL"} {
    set old_kept [$old isDoNotTouch]
    $old setDoNotTouch 0
    $iterm disconnect
    $old setDoNotTouch $old_kept
    changed $old
  }
  set net_kept [$net isDoNotTouch]
  $net setDoNotTouch 0
  $iterm connect $net
  $net setDoNotTouch $net_kept
  $inst setDoNotTouch $kept
  changed $net
}

# Leaves one pin open, noting its old net as changed.
proc release {inst pin} {
  set iterm [$inst findITerm $pin]
  set old [$iterm getNet]
  set kept [$inst isDoNotTouch]
  $inst setDoNotTouch 0
  set old_kept [$old isDoNotTouch]
  $old setDoNotTouch 0
  $iterm disconnect
  $old setDoNotTouch $old_kept
  $inst setDoNotTouch $kept
  changed $old
}

# The output net of a cell, created under the given name when the pin is open.
proc output_net {inst pin name} {
  set iterm [$inst findITerm $pin]
  if {[$iterm getNet] eq "NULL"} {
    rewire $inst $pin [new_net $name]
  }
  return [$iterm getNet]
}

# REVISION TIES
foreach bit [revision_bits] {
  lassign $bit index high low load
  set wanted [expr {($revision >> $index) & 1 ? $high : $low}]
  set pin [expr {$wanted eq $high ? "H" : "L"}]
  set net [output_net $wanted $pin "[$wanted getName]_out"]
  if {[[$load findITerm A] getNet] ne $net} {
    rewire $load A $net
    puts "ECO: revision bit $index now on [$wanted getName]"
  }
}

# PORT NETS
# Inputs are read behind their port buffers, and ready as the port drives it.
proc input_net {port} {
  global block
  set net [[$block findBTerm $port] getNet]
  foreach iterm [$net getITerms] {
    if {[$iterm isInputSignal] && [string match BUF* [[[$iterm getInst] getMaster] getName]]} {
      return [[[$iterm getInst] findITerm Y] getNet]
    }
  }
  error "ECO: $port has no port buffer"
}

# An input read near a cluster: of the nets that carry the port's value behind its port buffer, through any
# chain or tree of buffers that revision 1 put in, the one with a pin nearest the cluster's first flop. Read
# from the port buffer's own net, six read-address bits brought a new branch of 65 to 160 um from the north
# edge while revision 1 had a buffer within 20 um of the cluster; in r27 those branches ran beside each other
# and beside net163, the port net of bit 5, and two of its loads then saw 381 ps of slew at SS (limit 320)
# against 268 ps at revision 1.
proc input_net_near {port cluster} {
  global block
  lassign [[$block findInst ${cluster}_flop0] getLocation] x y
  set nets [list [input_net $port]]
  set best ""
  set best_distance 0
  for {set i 0} {$i < [llength $nets]} {incr i} {
    set net [lindex $nets $i]
    foreach iterm [$net getITerms] {
      set inst [$iterm getInst]
      if {[$iterm isInputSignal] && [string match BUF* [[$inst getMaster] getName]] \
          && ![string match spare_* [$inst getName]]} {
        set out [[$inst findITerm Y] getNet]
        if {$out ne "NULL" && [lsearch -exact $nets $out] < 0} {
          lappend nets $out
        }
      }
      set box [$iterm getBBox]
      set distance [expr {abs(([$box xMin] + [$box xMax]) / 2 - $x) + abs(([$box yMin] + [$box yMax]) / 2 - $y)}]
      if {$best eq "" || $distance < $best_distance} {
        set best $net
        set best_distance $distance
      }
    }
  }
  if {$best ne [lindex $nets 0]} {
    puts "ECO: $port read from [$best getName], one of [llength $nets] nets behind its port buffer,\
      [format %.1f [expr {$best_distance / 1000.0}]] um from $cluster"
  }
  return $best
}

proc output_buffer {port} {
  global block
  set net [[$block findBTerm $port] getNet]
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal]} {
      return [$iterm getInst]
    }
  }
  error "ECO: $port has no driver"
}

# SPARE CELLS
# Cells are taken in name order from one cluster, so that each response bit stays in one place.
set taken {}
proc spare {cluster master} {
  global block taken eco_cells
  set candidates {}
  foreach inst [$block getInsts] {
    if {[string match "${cluster}_*" [$inst getName]] && [[$inst getMaster] getName] eq "${master}_ASAP7_75t_L"} {
      lappend candidates [$inst getName]
    }
  }
  foreach name [lsort -dictionary $candidates] {
    if {[lsearch -exact $taken $name] < 0} {
      lappend taken $name
      lappend eco_cells $name
      return [$block findInst $name]
    }
  }
  error "ECO: no spare $master left in $cluster"
}

proc gate {cluster master name inputs} {
  set inst [spare $cluster $master]
  foreach {pin net} $inputs {
    rewire $inst $pin $net
  }
  return [output_net $inst Y $name]
}

# The scan flop's D is the inverse of the next state, so its QN holds the response bit itself.
proc response_bit {cluster prefix address ntake rst port} {
  set a {}
  for {set index 0} {$index < 12} {incr index} {
    lappend a [input_net_near "$address\[$index\]" $cluster]
  }

  # Mapped: aligned, 0x000 to 0x034 or 0x040 to 0x04C.
  set upper [gate $cluster NOR3x1 ${prefix}_upper_clear [list A [lindex $a 11] B [lindex $a 10] C [lindex $a 9]]]
  set middle [gate $cluster NOR3x1 ${prefix}_middle_clear [list A [lindex $a 8] B [lindex $a 7] C [lindex $a 1]]]
  set counters [gate $cluster OAI21x1 ${prefix}_counter_clear [list A1 [lindex $a 5] A2 [lindex $a 4] B [lindex $a 6]]]
  set top_words [gate $cluster NAND3x1 ${prefix}_top_words_n [list A [lindex $a 5] B [lindex $a 4] C [lindex $a 3]]]
  set gap [gate $cluster NOR2x1 ${prefix}_gap [list A [lindex $a 6] B $top_words]]
  set low_clear [gate $cluster NOR2x1 ${prefix}_low_clear [list A [lindex $a 0] B $gap]]
  set high_n [gate $cluster NAND2x1 ${prefix}_high_n [list A $upper B $middle]]
  set low_n [gate $cluster NAND2x1 ${prefix}_low_n [list A $counters B $low_clear]]
  set mapped [gate $cluster NOR2x1 ${prefix}_mapped [list A $high_n B $low_n]]

  # Next state: 0 in reset, the decode at the handshake, else the held bit.
  set flop [spare $cluster SDFHx1]
  set held [[$flop findITerm QN] getNet]
  changed $held
  set loaded [gate $cluster NOR2x1 ${prefix}_loaded [list A $ntake B $mapped]]
  set kept_n [gate $cluster AOI21x1 ${prefix}_next_n [list A1 $ntake A2 $held B $loaded]]
  set kept [gate $cluster INVx1 ${prefix}_next [list A $kept_n]]
  # The reset comes through two buffers of the cluster: straight from its port buffer it reached the flop
  # 30 ps inside the hold limit at FF, since the port's earliest arrival is the mean lite_clk latency and
  # this flop is clocked later than that.
  set rst_late [gate $cluster BUFx2 ${prefix}_reset_delayed [list A [gate $cluster BUFx2 ${prefix}_reset_buffered [list A $rst]]]]
  set next_n [gate $cluster NAND2x1 ${prefix}_next_d [list A $rst_late B $kept]]
  rewire $flop D $next_n

  # The port's buffer stands where placement left it, since at revision 1 a tie drives it: 100 um and more
  # from the cluster, with the port's wire 260 um long. It therefore gives the port up, keeps its tie and
  # is left without a load, and a BUFx4 of the cluster drives the port from the flop.
  set old_buffer [output_buffer $port]
  set port_net [[$old_buffer findITerm Y] getNet]
  release $old_buffer Y
  set driver [spare $cluster BUFx4]
  rewire $driver A $held
  rewire $driver Y $port_net
}

# CLUSTERS
# Release 1.3 has two AXI4-Lite clusters, either side of those registers, where the address, valid, ready and
# reset nets already end. Each response bit is built in one of them: reads in the western, writes in the
# eastern.
set lite {}
foreach inst [$block getInsts] {
  if {[regexp {^(spare_lite\d+)_flop0$} [$inst getName]]} {
    lassign [$inst getLocation] x y
    lappend lite [list $x [string range [$inst getName] 0 end-6]]
  }
}
if {[llength $lite] != 2} {
  error "ECO: [llength $lite] AXI4-Lite spare clusters, where revision 2 is planned for two"
}
lassign [lsort -integer -index 0 $lite] west east
set read_cluster [lindex $west 1]
set write_cluster [lindex $east 1]
puts "ECO: read response in $read_cluster, write response in $write_cluster"

# RESPONSE BITS
# A handshake is taken from the ready that the port drives, which is the register ANDed with lite_rst_n, so
# it differs from the register's own take only while the reset clears the bit anyway.
set rst [input_net lite_rst_n]
set read_ntake [gate $read_cluster NAND2x1 rev2_read_take_n \
  [list A [[[output_buffer s_axil_arready] findITerm A] getNet] B [input_net s_axil_arvalid]]]
response_bit $read_cluster rev2_read s_axil_araddr $read_ntake $rst "s_axil_rresp\[1\]"

set write_ntake [gate $write_cluster NAND3x1 rev2_write_take_n \
  [list A [[[output_buffer s_axil_awready] findITerm A] getNet] B [input_net s_axil_awvalid] C [input_net s_axil_wvalid]]]
response_bit $write_cluster rev2_write s_axil_awaddr $write_ntake $rst "s_axil_bresp\[1\]"

puts "ECO: [llength $eco_cells] spare cells used, [llength $eco_nets] nets changed"
