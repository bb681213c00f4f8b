source $::env(FLOW_DIR)/settings.tcl
# Runs repeat exactly at a fixed thread count: the block's own, unless FLOW_THREADS says otherwise.
set_thread_count [expr {[info exists ::env(FLOW_THREADS)] ? $::env(FLOW_THREADS) : $flow_threads}]

set platform $::env(FLOW_HOME)/platforms/asap7
set out $::env(OUT_DIR)

# LIBRARIES
# The kit's Liberty has timing groups on output pins, which OpenSTA ignores.
suppress_message STA 1212
foreach vt {L R SL} {
  foreach file [glob $platform/lib/NLDM/asap7sc7p5t_*_${vt}VT_SS_nldm_2*.lib*] {
    read_liberty $file
  }
}
read_liberty $platform/lib/NLDM/${macro_master}.lib

# Repairs keep to the cells that synthesis may use, apart from the scan flops and clock gates.
proc set_repair_cells {} {
  global dont_use_cells
  foreach pattern $dont_use_cells {
    if {![string match {SDF*} $pattern] && ![string match {ICG*} $pattern]} {
      set_dont_use [get_lib_cells -quiet */$pattern]
    }
  }
}

proc read_physical {} {
  global platform macro_master
  read_lef $platform/lef/asap7_tech_1x_201209.lef
  foreach vt {L R SL} {
    read_lef $platform/lef/asap7sc7p5t_28_${vt}_1x_220121a.lef
  }
  read_lef $platform/lef/${macro_master}.lef
}

# Stages after synthesis restart from the previous checkpoint and its constraints.
proc restart {stage} {
  global out
  read_db $out/$stage.odb
  set_repair_cells
  read_constraints $::env(SDC_FILE)
  after_sdc
  source $::env(FLOW_HOME)/platforms/asap7/setRC.tcl

  # The platform gives M8 and M9 no resistance, which stops the grid analysis, so they take the
  # extraction rules' values.
  set_layer_rc -layer M8 -resistance 8.4e-3
  set_layer_rc -layer M9 -resistance 8.9e-3
}

# The flow leaves scan_en free, so that its tree to the SE pins and the clock gates is timed for setup and
# hold with the functional port budget, which is tighter than the shift mode's tester budget.
proc after_sdc {} {
  unset_case_analysis [get_ports scan_en]
}

proc write_stage {stage} {
  global out
  write_db $out/$stage.odb.tmp
  file rename -force $out/$stage.odb.tmp $out/$stage.odb
}

# Revision bits as {index tie-high tie-low buffer}, found by the names that the RTL gives them.
proc revision_bits {} {
  global revision_field revision_width
  set block [ord::get_db_block]
  set bits {}
  for {set index 0} {$index < $revision_width} {incr index} {
    set cells {}
    foreach cell {u_high u_low u_load} {
      set inst [$block findInst "$revision_field.g_bit\\\[$index\\\].$cell"]
      if {$inst eq "NULL"} {
        error "REVISION: $revision_field.g_bit\[$index\].$cell is missing"
      }
      lappend cells $inst
    }
    lappend bits [list $index {*}$cells]
  }
  return $bits
}

# global_connect skips dont_touch cells, so the revision ties and spare gates are released around it.
proc connect_supplies {} {
  set kept {}
  foreach inst [[ord::get_db_block] getInsts] {
    if {[$inst isDoNotTouch]} {
      $inst setDoNotTouch 0
      lappend kept $inst
    }
  }
  global_connect
  foreach inst $kept {
    $inst setDoNotTouch 1
  }
}
