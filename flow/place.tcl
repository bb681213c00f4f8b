source $::env(FLOW_DIR)/setup.tcl
source $::env(FLOW_DIR)/checks.tcl

restart 3_1_gplace
set block [ord::get_db_block]
set reports $out/reports
file mkdir $reports
estimate_parasitics -placement
pad_cells

# PORT BUFFERS
# Every data port meets a buffer of its own at the pin. Outputs that a buffer already drives keep it, and
# scan_en is left to the fanout repair below, which builds its tree from the port.
set kept {}
foreach bterm [$block getBTerms] {
  set net [$bterm getNet]
  set driver ""
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal]} {
      set driver [[$iterm getInst] getMaster]
    }
  }
  if {[$bterm getName] eq "scan_en" || ($driver ne "" && [string match BUF* [$driver getName]])} {
    $net setDoNotTouch 1
    lappend kept $net
  }
}
buffer_ports -inputs -outputs -buffer_cell $port_buffer
foreach net $kept {
  $net setDoNotTouch 0
}

# ECO HEADROOM
# The AXI4-Lite inputs that a metal-only fix of those registers reads leave their port buffers on the north
# edge and run 130 to 170 um to the registers and the spare cells beside them. On BUFx2, revision 2 of r28
# added loads to five such nets and routed them again, and their slew at SS rose from within the timing ECO's
# 288 ps to 328-353 ps, over the 320 ps limit. The same nets and parasitics read 251-272 ps with BUFx4 (OpenSTA
# on r28's revision-2 views). These buffers are held against resizing, so that no repair takes the headroom
# back.
set resized 0
foreach bterm [$block getBTerms] {
  set name [$bterm getName]
  set planned 0
  foreach pattern $eco_read_ports {
    if {[string match $pattern $name]} {
      set planned 1
    }
  }
  if {!$planned} {
    continue
  }
  if {[$bterm getIoType] ne "INPUT"} {
    error "PORT BUFFERS: $name is not an input"
  }
  set buffer ""
  foreach iterm [[$bterm getNet] getITerms] {
    if {[$iterm isInputSignal] && [string match BUF* [[[$iterm getInst] getMaster] getName]]} {
      set buffer [$iterm getInst]
    }
  }
  if {$buffer eq ""} {
    error "PORT BUFFERS: $name has no port buffer"
  }
  if {![$buffer swapMaster [[ord::get_db] findMaster $eco_port_buffer]]} {
    error "PORT BUFFERS: [$buffer getName] of $name cannot take $eco_port_buffer"
  }
  $buffer setDoNotTouch 1
  incr resized
}
if {$resized != $eco_read_port_count} {
  error "PORT BUFFERS: $resized AXI4-Lite inputs matched, where $eco_read_port_count are planned"
}
puts "Port buffers: $resized AXI4-Lite inputs on $eco_port_buffer"

# REPAIR
# A fanout limit on scan_en makes the resizer build a tree for its 17,000 loads. Slew repair alone strings
# about 40 buffers in series, 2.3 ns deep.
set_max_fanout 32 [get_ports scan_en]
repair_design
detailed_placement
estimate_parasitics -placement
repair_timing -setup -skip_last_gasp

# DETAILED PLACEMENT
# No optimize_mirroring: it breaks ties differently from run to run, so that r23, r24 and r25 placed three
# flops with other orientations from byte-identical global placements, and every later figure differed with
# them. Without it, two runs of this stage from r23's global placement wrote byte-identical databases.
detailed_placement
check_placement -verbose

# REVISION TIES
# Legalization leaves each tie within a few sites of its buffer. From here on they stay where they are.
foreach bit [revision_bits] {
  lassign $bit index high low load
  lassign [$load getLocation] x y
  foreach tie [list $high $low] {
    lassign [$tie getLocation] tie_x tie_y
    set distance [expr {hypot($tie_x - $x, $tie_y - $y) / [$block getDbUnitsPerMicron]}]
    if {$distance > $revision_tie_reach} {
      error "REVISION: [$tie getName] stands [format %.2f $distance] um from its buffer"
    }
  }
  foreach inst [list $high $low $load] {
    $inst setPlacementStatus FIRM
  }
}
connect_supplies
estimate_parasitics -placement

# CHECKS
set macros {}
foreach inst [$block getInsts] {
  if {[[$inst getMaster] isBlock]} {
    lappend macros $inst
  }
}
check_macros $macros
check_unconstrained
check_supplies

# REPORTS
report_place $reports
write_stage 3_place
