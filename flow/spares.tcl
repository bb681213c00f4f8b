# Spare cells for metal-only changes. Sourced by the global placement stage after its first pass, ahead
# of the scan stitch, so that the spare flops join the chains.

set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set spare_vt $flop_vt

proc spare_master {name} {
  global spare_vt
  set master [[ord::get_db] findMaster ${name}_ASAP7_75t_$spare_vt]
  if {$master eq "NULL"} {
    error "SPARES: no master ${name}_ASAP7_75t_$spare_vt"
  }
  return $master
}

# KEEP-OUTS
# No cluster stands on a macro or its halo, or in a bin that was full in the last routed run.
set keepouts {}
foreach inst [$block getInsts] {
  if {[[$inst getMaster] isBlock]} {
    set box [$inst getBBox]
    lappend keepouts [list [expr {[$box xMin] / double($dbu) - $macro_halo}] [expr {[$box yMin] / double($dbu) - $macro_halo}] \
      [expr {[$box xMax] / double($dbu) + $macro_halo}] [expr {[$box yMax] / double($dbu) + $macro_halo}]]
  }
}
lappend keepouts {*}$spare_keepouts

proc overlaps {x0 y0 x1 y1 boxes} {
  foreach box $boxes {
    lassign $box a0 b0 a1 b1
    if {$x0 < $a1 && $x1 > $a0 && $y0 < $b1 && $y1 > $b0} {
      return 1
    }
  }
  return 0
}

# REGISTERS AND SEEDS
# Every register must lie within spare_reach of a cluster. The clusters are chosen from the first placement
# pass with the tighter spare_cover, since the second pass moves registers by a few microns.
set registers {}
set lite_registers {}
foreach inst [$block getInsts] {
  if {![string match SDFH* [[$inst getMaster] getName]]} continue
  lassign [$inst getLocation] x y
  lappend registers [list [expr {$x / double($dbu)}] [expr {$y / double($dbu)}]]
  if {[clock_root [[$inst findITerm CLK] getNet]] eq "lite_clk"} {
    lappend lite_registers [lindex $registers end]
  }
}

proc centroid {points} {
  set sx 0.0
  set sy 0.0
  foreach point $points {
    set sx [expr {$sx + [lindex $point 0]}]
    set sy [expr {$sy + [lindex $point 1]}]
  }
  return [list [expr {$sx / [llength $points]}] [expr {$sy / [llength $points]}]]
}

# Control units take larger clusters. The AXI4-Lite registers are found by their clock, the others by the
# names that their registers keep.
set seeds {}
set lite_centre [centroid $lite_registers]
lappend seeds [list lite [expr {[lindex $lite_centre 0] - $spare_lite_offset}] [lindex $lite_centre 1]]
lappend seeds [list lite [expr {[lindex $lite_centre 0] + $spare_lite_offset}] [lindex $lite_centre 1]]
foreach unit $spare_control_units {
  set points {}
  foreach inst [$block getInsts] {
    if {[string match "$unit.*" [$inst getName]] && [string match SDFH* [[$inst getMaster] getName]]} {
      lassign [$inst getLocation] x y
      lappend points [list [expr {$x / double($dbu)}] [expr {$y / double($dbu)}]]
    }
  }
  if {![llength $points]} {
    error "SPARES: no register of $unit found"
  }
  lappend seeds [list control {*}[centroid $points]]
}

# CLUSTER CENTRES
# The nearest allowed point to a wanted centre, searched on a half-micron grid.
set core [$block getCoreArea]
set core_box [list [expr {[$core xMin] / double($dbu)}] [expr {[$core yMin] / double($dbu)}] \
  [expr {[$core xMax] / double($dbu)}] [expr {[$core yMax] / double($dbu)}]]
proc allowed_point {x y} {
  global keepouts core_box spare_half_width spare_half_height
  lassign $core_box cx0 cy0 cx1 cy1
  for {set radius 0} {$radius <= 60} {incr radius} {
    set best ""
    for {set i -$radius} {$i <= $radius} {incr i} {
      for {set j -$radius} {$j <= $radius} {incr j} {
        if {max(abs($i), abs($j)) != $radius} continue
        set px [expr {$x + 0.5 * $i}]
        set py [expr {$y + 0.5 * $j}]
        if {$px < $cx0 + $spare_half_width || $px > $cx1 - $spare_half_width} continue
        if {$py < $cy0 + $spare_half_height || $py > $cy1 - $spare_half_height} continue
        if {[overlaps [expr {$px - $spare_half_width}] [expr {$py - $spare_half_height}] \
          [expr {$px + $spare_half_width}] [expr {$py + $spare_half_height}] $keepouts]} continue
        set distance [expr {hypot($px - $x, $py - $y)}]
        if {$best eq "" || $distance < [lindex $best 2]} {
          set best [list $px $py $distance]
        }
      }
    }
    if {$best ne ""} {
      return [lrange $best 0 1]
    }
  }
  error "SPARES: no allowed point near ($x, $y)"
}

set centres {}
foreach seed $seeds {
  lassign $seed kind x y
  lappend centres [list $kind {*}[allowed_point $x $y]]
}

# Each register's distance to its nearest centre is kept, and the farthest register gets the next centre
# until all lie within spare_cover.
set nearest [lmap register $registers {expr {1e9}}]
proc cover {centre} {
  global registers nearest
  lassign $centre kind cx cy
  set index 0
  foreach register $registers {
    set distance [expr {hypot([lindex $register 0] - $cx, [lindex $register 1] - $cy)}]
    if {$distance < [lindex $nearest $index]} {
      lset nearest $index $distance
    }
    incr index
  }
}
foreach centre $centres {
  cover $centre
}
while 1 {
  set farthest 0
  set worst 0.0
  set index 0
  foreach distance $nearest {
    if {$distance > $worst} {
      set worst $distance
      set farthest $index
    }
    incr index
  }
  if {$worst <= $spare_cover} break
  lassign [lindex $registers $farthest] x y
  set centre [list plain {*}[allowed_point $x $y]]
  lappend centres $centre
  cover $centre
  if {[lindex $nearest $farthest] > $spare_cover} {
    error "SPARES: register at ($x, $y) lies [format %.1f [lindex $nearest $farthest]] um from the nearest allowed cluster centre"
  }
}
puts "Spares: [llength $centres] clusters, farthest register [format %.1f $worst] um from one after the first pass"

# CLUSTER LAYOUT
# A cluster fills a few rows from the centre outwards. Every cell keeps one empty site on each side, which
# gives the padded masters their padding, and each row starts and ends on an unpadded cell.
set sites_free {}
set site_width [[[lindex [$block getRows] 0] getSite] getWidth]
set row_height [[[lindex [$block getRows] 0] getSite] getHeight]
set core_x0 [$core xMin]
set core_y0 [$core yMin]
set obstacles [dict create]
foreach inst [$block getInsts] {
  if {[$inst getPlacementStatus] ni {FIXED FIRM LOCKED COVER}} continue
  set box [$inst getBBox]
  set margin [expr {[[$inst getMaster] isBlock] ? round($macro_halo * $dbu) : 0}]
  set first [expr {$core_y0 + (([$box yMin] - $margin - $core_y0) / $row_height) * $row_height}]
  for {set y $first} {$y < [$box yMax] + $margin} {incr y $row_height} {
    dict lappend obstacles $y [list [expr {[$box xMin] - $margin}] [expr {[$box xMax] + $margin}]]
  }
}
proc span_free {row_y x0 x1} {
  global obstacles
  if {![dict exists $obstacles $row_y]} {
    return 1
  }
  foreach span [dict get $obstacles $row_y] {
    lassign $span a b
    if {$x0 < $b && $x1 > $a} {
      return 0
    }
  }
  return 1
}

proc cluster_cells {kind} {
  global spare_gates spare_flops spare_control_scale
  set scale [expr {$kind eq "plain" ? 1 : $spare_control_scale}]
  set cells {}
  for {set index 0} {$index < $spare_flops} {incr index} {
    lappend cells [list flop$index SDFHx1]
  }
  foreach {master count} $spare_gates {
    for {set index 0} {$index < $count * $scale} {incr index} {
      lappend cells [list [string tolower $master]_$index $master]
    }
  }
  return $cells
}

proc padded {master} {
  global padding_min_pins
  set pins 0
  foreach mterm [$master getMTerms] {
    if {[$mterm getSigType] ni {POWER GROUND}} {
      incr pins
    }
  }
  return [expr {$pins >= $padding_min_pins || [string match SDF* [$master getName]]}]
}

# Rows are split around the macros, so each height keeps a list of its row pieces.
set row_pieces [dict create]
foreach row [$block getRows] {
  set box [$row getBBox]
  dict lappend row_pieces [$box yMin] [list [$box xMin] [$box xMax] [$row getOrient]]
}

proc row_orient {y x0 x1} {
  global row_pieces
  if {![dict exists $row_pieces $y]} {
    return ""
  }
  foreach piece [dict get $row_pieces $y] {
    lassign $piece a b orient
    if {$x0 >= $a && $x1 <= $b} {
      return $orient
    }
  }
  return ""
}

proc place_cluster {name kind cx cy rows} {
  global block dbu site_width row_height obstacles spare_search core_x0 core_y0 spare_keepouts
  set cells [cluster_cells $kind]

  # Rows of roughly equal width, unpadded cells at both ends.
  set plain {}
  set wide {}
  foreach cell $cells {
    if {[padded [spare_master [lindex $cell 1]]]} {
      lappend wide $cell
    } else {
      lappend plain $cell
    }
  }
  set lines {}
  for {set row 0} {$row < $rows} {incr row} {
    lappend lines {}
  }
  set index 0
  foreach cell [concat $wide $plain] {
    set row [expr {$index % $rows}]
    set line [lindex $lines $row]
    lappend line $cell
    lset lines $row $line
    incr index
  }

  # Padded and unpadded cells alternate, starting and ending on an unpadded one, so that one empty site
  # between cells keeps every padding clear.
  set ordered {}
  foreach line $lines {
    set wide {}
    set plain {}
    foreach cell $line {
      if {[padded [spare_master [lindex $cell 1]]]} {
        lappend wide $cell
      } else {
        lappend plain $cell
      }
    }
    if {[llength $plain] <= [llength $wide]} {
      error "SPARES: a row of $name has too few unpadded cells to separate its padded ones"
    }
    set order {}
    foreach cell $wide {
      lappend order [lindex $plain 0] $cell
      set plain [lrange $plain 1 end]
    }
    lappend ordered [concat $order $plain]
  }
  set widths {}
  foreach line $ordered {
    set width 0
    foreach cell $line {
      incr width [expr {[[spare_master [lindex $cell 1]] getWidth] + $site_width}]
    }
    lappend widths [expr {$width - $site_width}]
  }
  set span [tcl::mathfunc::max {*}$widths]

  # The nearest free block of rows to the centre, with room for the ties west of the first row.
  set tie_room [expr {[[spare_master TIELOx1] getWidth] + [[spare_master TIEHIx1] getWidth] + 3 * $site_width}]
  set want_x [expr {round($cx * $dbu)}]
  set want_y [expr {round($cy * $dbu)}]
  set reach [expr {round($spare_search * $dbu)}]
  set y_base [expr {$core_y0 + (($want_y - $core_y0) / $row_height) * $row_height}]
  set x_base [expr {$core_x0 + (($want_x - $core_x0) / $site_width) * $site_width}]
  set reach_x [expr {$reach - $reach % $site_width}]
  set reach [expr {$reach - $reach % $row_height}]
  set best ""
  for {set y0 [expr {$y_base - $reach}]} {$y0 <= $y_base + $reach} {incr y0 $row_height} {
    for {set x0 [expr {$x_base - $reach_x}]} {$x0 <= $x_base + $reach_x} {incr x0 [expr {2 * $site_width}]} {
      set cost [expr {hypot($x0 + $span / 2 - $want_x, $y0 + $rows * $row_height / 2 - $want_y)}]
      if {$best ne "" && $cost >= [lindex $best 0]} continue
      if {[overlaps [expr {($x0 - $tie_room) / double($dbu)}] [expr {$y0 / double($dbu)}] \
        [expr {($x0 + $span) / double($dbu)}] [expr {($y0 + $rows * $row_height) / double($dbu)}] $spare_keepouts]} continue
      set free 1
      for {set r 0} {$r < $rows} {incr r} {
        set y [expr {$y0 + $r * $row_height}]
        set low_x [expr {$x0 - $site_width - ($r == 0 ? $tie_room : 0)}]
        set high_x [expr {$x0 + $span + $site_width}]
        if {[row_orient $y $low_x $high_x] eq "" || ![span_free $y $low_x $high_x]} {
          set free 0
          break
        }
      }
      if {$free} {
        set best [list $cost $y0 $x0]
      }
    }
  }
  if {$best eq ""} {
    return {}
  }
  lassign $best cost y_start x_start

  # Cells, ties and connections.
  set low [odb::dbNet_create $block ${name}_tie_low]
  set clock [[$block findBTerm [expr {$kind eq "lite" ? "lite_clk" : "clk"}]] getNet]
  set enable [[$block findBTerm scan_en] getNet]
  set placed {}
  set r 0
  foreach line $ordered {
    set y [expr {$y_start + $r * $row_height}]
    set orient [row_orient $y $x_start [expr {$x_start + $span}]]
    set x $x_start
    foreach cell $line {
      lassign $cell suffix master_name
      set master [spare_master $master_name]
      set inst [odb::dbInst_create $block $master ${name}_$suffix]
      $inst setOrient $orient
      $inst setLocation $x $y
      $inst setPlacementStatus FIRM
      foreach iterm [$inst getITerms] {
        set mterm [$iterm getMTerm]
        if {[$mterm getSigType] in {POWER GROUND} || [$mterm getIoType] ne "INPUT"} continue
        switch [$mterm getName] {
          CLK {$iterm connect $clock}
          SE {$iterm connect $enable}
          SI {}
          default {$iterm connect $low}
        }
      }
      if {![string match SDF* $master_name]} {
        $inst setDoNotTouch 1
      }
      lappend placed $inst
      set x [expr {$x + [$master getWidth] + $site_width}]
    }
    dict lappend obstacles $y [list [expr {$x_start - $site_width}] [expr {$x + $site_width}]]
    incr r
  }

  # Ties go at the west end of the first row's free sites.
  set y $y_start
  set tie_x [expr {$x_start - 2 * $site_width}]
  foreach {suffix master_name pin net} [list tie_low TIELOx1 L $low tie_high TIEHIx1 H ""] {
    set master [spare_master $master_name]
    set tie_x [expr {$tie_x - [$master getWidth]}]
    if {![span_free $y [expr {$tie_x - $site_width}] [expr {$tie_x + [$master getWidth]}]]} {
      error "SPARES: no room for the ties of $name"
    }
    set inst [odb::dbInst_create $block $master ${name}_$suffix]
    $inst setOrient [row_orient $y $tie_x [expr {$tie_x + [$master getWidth]}]]
    $inst setLocation $tie_x $y
    $inst setPlacementStatus FIRM
    if {$net ne ""} {
      [$inst findITerm $pin] connect $net
    }
    $inst setDoNotTouch 1
    lappend placed $inst
    set tie_x [expr {$tie_x - $site_width}]
  }
  dict lappend obstacles $y [list [expr {$tie_x - $site_width}] [expr {$x_start}]]
  $low setDoNotTouch 1
  return $placed
}

# SPARE CLUSTERS
set spare_insts {}
set index 0
file mkdir $out/reports
set spare_report [open $out/reports/spares.txt w]
foreach centre $centres {
  lassign $centre kind cx cy
  set name [format "spare_%s%02d" [expr {$kind eq "lite" ? "lite" : "c"}] $index]
  # Narrow channels between macros take the same cells in more, shorter rows.
  set insts {}
  foreach rows $spare_rows {
    if {$kind ne "plain"} {
      set rows [expr {2 * $rows}]
    }
    set insts [place_cluster $name $kind $cx $cy $rows]
    if {[llength $insts]} break
  }
  if {![llength $insts]} {
    error "SPARES: no free rows for $name near ($cx, $cy)"
  }
  lappend spare_insts {*}$insts
  puts $spare_report [format "%s %s %.1f %.1f %d" $name $kind $cx $cy [llength $insts]]
  incr index
}
close $spare_report
puts "Spares: [llength $spare_insts] cells in [llength $centres] clusters"
