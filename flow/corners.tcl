source $::env(FLOW_DIR)/settings.tcl
source $::env(FLOW_DIR)/checks.tcl
source $::env(FLOW_DIR)/backend_settings.tcl
# Runs repeat exactly at a fixed thread count: the block's own, unless FLOW_THREADS says otherwise.
set_thread_count [expr {[info exists ::env(FLOW_THREADS)] ? $::env(FLOW_THREADS) : $flow_threads}]

set platform $::env(FLOW_HOME)/platforms/asap7
set out $::env(OUT_DIR)

# LIBRARIES
# The stages after placement load the slow and the fast corner together, so that repair sees setup at SS and
# hold at SS and FF in one session. A timing model is written with one corner alone, since with both loaded
# the fast view takes the slow clock-to-output. The SRAM has only a typical view, which serves both.
suppress_message STA 1212
set corners [dict create slow SS fast FF]
if {[info exists ::env(MODEL_CORNER)]} {
  set corners [dict filter $corners key $::env(MODEL_CORNER)]
}
define_corners {*}[dict keys $corners]
dict for {corner process} $corners {
  foreach vt {L R SL} {
    set tag ${vt}VT_${process}_nldm
    foreach file [list AO_${tag}_211120.lib.gz INVBUF_${tag}_220122.lib.gz OA_${tag}_211120.lib.gz \
        SIMPLE_${tag}_211120.lib.gz SEQ_${tag}_220123.lib] {
      read_liberty -corner $corner $platform/lib/NLDM/asap7sc7p5t_$file
    }
  }
  read_liberty -corner $corner $platform/lib/NLDM/${macro_master}.lib
}

# A stage restarts from the previous checkpoint. Once the tree exists, the constraints are read with
# clock_tree_built set, so that every port budget counts from the registers' mean arrival.
proc resume {stage {sdc ""}} {
  global out platform
  read_db $out/$stage.odb
  if {$stage ni {3_place}} {
    set ::clock_tree_built 1
  }
  read_constraints [expr {$sdc eq "" ? $::env(SDC_FILE) : $sdc}]

  # scan_en is left free, so that the chains and its own tree are timed for setup and hold at the
  # functional port budget, which is tighter than the shift mode's.
  unset_case_analysis [get_ports scan_en]
  source $platform/setRC.tcl
  set_wire_rc -clock -layer M5
}

proc write_stage {stage} {
  global out
  write_db $out/$stage.odb.tmp
  file rename -force $out/$stage.odb.tmp $out/$stage.odb
}
