source $::env(FLOW_DIR)/setup.tcl
source $::env(FLOW_DIR)/checks.tcl
source $::env(FLOW_DIR)/scan.tcl
source $::env(FLOW_DIR)/ports.tcl

restart 2_2_pdn
set block [ord::get_db_block]

# PADDING
pad_cells

# SCAN REPLACEMENT
swap_scan_flops

# READY GATING
split_ready_resets $ready_resets $ready_buffer

# GLOBAL PLACEMENT
set_global_routing_layer_adjustment [lindex $signal_layers 0]-[lindex $signal_layers 1] 0.25
set_global_routing_layer_adjustment $reserved_layer $m7_adjustment
set_routing_layers -signal [join $signal_layers -] -clock [join $clock_layers -]
global_placement -density $place_density -skip_io

# SPARE CELLS
source $::env(FLOW_DIR)/spares.tcl

# SCAN CHAINS
stitch_chains $out/scan_chains.txt

# TIMING-DRIVEN PLACEMENT
# Started from the first pass's locations, Nesterov converges before the overflow levels at which it
# reweights nets by slack, so this pass places from scratch with the chains in the netlist.
global_placement -timing_driven -routability_driven -density $place_density -skip_io
release_ready_buffers

# REVISION TIES
# The unloaded tie of each revision bit has no net to hold it, so both ties are put beside their buffer
# before legalization.
foreach bit [revision_bits] {
  lassign $bit index high low load
  lassign [$load getLocation] x y
  $high setLocation [expr {$x - [[$high getMaster] getWidth]}] $y
  $low setLocation [expr {$x + [[$load getMaster] getWidth]}] $y
}

write_stage 3_1_gplace
