source $::env(FLOW_DIR)/corners.tcl

set corner $::env(MODEL_CORNER)
set mode $::env(MODEL_MODE)
set handoff $::env(HANDOFF_DIR)

# CONSTRAINTS
# write_timing_model counts an input's driving cell into every arc from that port, the clocks' too, so the
# model is written from a copy of the mode's constraints without set_driving_cell.
set channel [open constraints/$mode.sdc]
set lines [lsearch -all -inline -not -regexp [split [read $channel] \n] {^\s*set_driving_cell}]
close $channel
set model_sdc $out/model_${mode}_$corner.sdc
set channel [open $model_sdc w]
puts $channel [join $lines \n]
close $channel

# ROUTED BLOCK
# The port budgets count from the registers' mean clock arrival, which needs the parasitics in place when
# the constraints are read. The SPEF is read again afterwards, since a load set later is timed wrongly
# until then.
read_db $out/6_final.odb
read_spef $handoff/${design_top}_$corner.spef
set clock_tree_built 1
read_constraints $model_sdc
read_spef $handoff/${design_top}_$corner.spef
report_worst_slack -max -digits 1
report_worst_slack -min -digits 1

# MODEL
write_timing_model -library_name ${design_top}_${mode}_$corner -cell_name $design_top $handoff/${design_top}_${mode}_$corner.lib
