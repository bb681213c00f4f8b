source $::env(FLOW_DIR)/settings.tcl

set platform $::env(FLOW_HOME)/platforms/asap7
set views $::env(CHECK_VIEWS)

# WHOLE FILES
# A view cut short can still be read without an error, so each must end with its closing statement.
foreach {file closing} [list $views/$design_top.lef {END LIBRARY} $views/$design_top.v endmodule] {
  set channel [open $file]
  seek $channel [expr {max(0, [file size $file] - 200)}]
  set tail [string trim [read $channel]]
  close $channel
  if {![string match "*$closing" $tail]} {
    error "HANDOFF LAYOUT FAIL: $file does not end with $closing"
  }
}

# KIT AND ABSTRACT
read_lef $platform/lef/asap7_tech_1x_201209.lef
foreach vt {L R SL} {
  read_lef $platform/lef/asap7sc7p5t_28_${vt}_1x_220121a.lef
}
read_lef $platform/lef/${macro_master}.lef
read_lef $views/$design_top.lef

# NETLIST
read_verilog $views/$design_top.v
link_design $design_top
set block [ord::get_db_block]
puts "netlist: [llength [$block getInsts]] instances, [llength [$block getBTerms]] ports"

# OUTLINE
set failed 0
set master [[ord::get_db] findMaster $design_top]
if {$master eq "NULL"} {
  error "abstract: no macro $design_top"
}
set dbu [[ord::get_db_tech] getDbUnitsPerMicron]
set width [expr {[$master getWidth] / double($dbu)}]
set height [expr {[$master getHeight] / double($dbu)}]
puts [format "abstract: %.3f x %.3f um" $width $height]
if {abs($width - $die_width) > 0.001 || abs($height - $die_height) > 0.001} {
  puts "abstract: outline differs from the die, $die_width x $die_height um"
  incr failed
}

# PINS
# Each port must be a pin of the abstract with the same direction, on the edge and layer that the
# floorplan plans for it.
proc planned {name} {
  global west_pins east_pins north_pins south_pins side_layers top_layers clock_pin_layer
  if {$name in {clk lite_clk}} {
    return [list north $clock_pin_layer]
  }
  foreach {side patterns layers} [list west $west_pins $side_layers east $east_pins $side_layers \
      north $north_pins $top_layers south $south_pins $top_layers] {
    foreach pattern $patterns {
      if {[string match $pattern $name]} {
        return [list $side $layers]
      }
    }
  }
  return {}
}

proc edge_of {box width height} {
  set edges {}
  if {[$box xMin] == 0} { lappend edges west }
  if {[$box xMax] == $width} { lappend edges east }
  if {[$box yMax] == $height} { lappend edges north }
  if {[$box yMin] == 0} { lappend edges south }
  return $edges
}

set matched 0
foreach bterm [$block getBTerms] {
  set name [$bterm getName]
  set mterm [$master findMTerm $name]
  if {$mterm eq "NULL"} {
    puts "abstract: no pin for port $name"
    incr failed
    continue
  }
  if {[$mterm getIoType] ne [$bterm getIoType]} {
    puts "abstract: $name is [$mterm getIoType] in the abstract and [$bterm getIoType] in the netlist"
    incr failed
  }
  lassign [planned $name] side layers
  set placed 0
  foreach mpin [$mterm getMPins] {
    foreach box [$mpin getGeometry] {
      if {$side in [edge_of $box [$master getWidth] [$master getHeight]] && [[$box getTechLayer] getName] in $layers} {
        set placed 1
      }
    }
  }
  if {!$placed} {
    puts "abstract: $name is not on the $side edge on [join $layers { or }]"
    incr failed
    continue
  }
  incr matched
}
set signal_pins [llength [lsearch -all -not -inline -regexp [lmap mterm [$master getMTerms] {$mterm getSigType}] {POWER|GROUND}]]
puts "abstract: $signal_pins signal pins, $matched ports on their planned edge and layer"
if {$signal_pins != [llength [$block getBTerms]]} {
  puts "abstract: $signal_pins signal pins against [llength [$block getBTerms]] ports"
  incr failed
}

# SUPPLY PINS
foreach {name type} {VDD POWER VSS GROUND} {
  set mterm [$master findMTerm $name]
  if {$mterm eq "NULL" || [$mterm getSigType] ne $type} {
    puts "abstract: no $type pin $name"
    incr failed
    continue
  }
  set layers {}
  set straps 0
  foreach mpin [$mterm getMPins] {
    foreach box [$mpin getGeometry] {
      lappend layers [[$box getTechLayer] getName]
      incr straps
    }
  }
  puts "abstract: $name has $straps shapes on [lsort -unique $layers]"
  if {[lsort -unique $layers] ne {M9}} {
    puts "abstract: $name is not on M9 alone"
    incr failed
  }
}

# RESERVED LAYER
# The abstract must close the reserved layer between the reserved tracks, not leave it open.
set layer [[ord::get_db_tech] findLayer $reserved_layer]
set closed 0
foreach box [$master getObstructions] {
  if {[$box getTechLayer] eq $layer} {
    set closed [expr {$closed + [$box getDX] / double($dbu) * [$box getDY] / double($dbu)}]
  }
}
set share [expr {$closed / ($width * $height)}]
puts [format "abstract: obstructions cover %.1f%% of %s" [expr {100 * $share}] $reserved_layer]
if {$share < 0.5} {
  puts "abstract: $reserved_layer is left open over the block"
  incr failed
}

if {$failed} {
  error "HANDOFF LAYOUT FAIL: $failed findings"
}
puts "HANDOFF LAYOUT PASS"
