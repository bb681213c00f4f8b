source $::env(FLOW_DIR)/corners.tcl
source $::env(FLOW_DIR)/clock_nets.tcl
source $::env(FLOW_DIR)/scan_order.tcl

resume 3_place
set block [ord::get_db_block]
set reports $out/reports
file mkdir $reports
pad_cells

# GATE CLONES
# Each clock gate is cloned by placement so that it drives one cluster of registers with no buffer below it.
# Only the levels above the gates are then trunk nets, few and far apart, so that their pin windows seldom
# touch. The clones are legalised before the tree is built on them.
clone_clock_gates
detailed_placement

# SRAM CLOCK PINS
# The tree builder would give the macros a tree of their own and clock them early. Their clock pins leave
# the net for the build and are hung on the register tree afterwards.
set macro_pins {}
foreach inst [$block getInsts] {
  if {![[$inst getMaster] isBlock]} continue
  set iterm [$inst findITerm clk]
  lappend macro_pins $iterm [$iterm getNet]
  $iterm disconnect
}

# TREE
# Trunk layers steer the tree's own wire estimate and, later, global routing of every net above the leaves.
set_routing_layers -signal [join $signal_layers -] -clock [join $trunk_layers -]
# The tree is built on the port nets alone, so that no net behind a gate gets buffers. Its last level drives
# gates, ungated registers and, later, the SRAM clocks. The builder takes gates as macro sinks.
clock_tree_synthesis -root_buf $clock_root_buffer -buf_list $clock_buffers -clk_nets $clock_ports \
  -sink_clustering_enable -sink_clustering_size $clock_cluster_size \
  -sink_clustering_max_diameter $clock_cluster_diameter \
  -macro_clustering_size $gate_cluster_size -macro_clustering_max_diameter $gate_cluster_diameter \
  -apply_ndr none -dont_use_dummy_load
set_propagated_clock [all_clocks]
size_clock_gates

# GATED TRUNKS
# A clock gate that drives buffers makes its input net a trunk, which must stay on the trunk layers. The
# router keeps a net there only when it clocks no register, so each such gate that shares a leaf net with
# registers gets a buffer of its own, fed from the level above.
separate_gated_trunks

# The tree builder leaves its buffers on top of each other, so the tree is legalised before it is measured.
detailed_placement

# BRANCH SPREAD
# Gates stand at the leaves, so a branch is one gate or clone and its cluster. Buffers ahead of early
# branches would sit below the tree's last level and make every such leaf net a trunk (r18's scheme added
# 1,356 of them on the cloned tree), so a gate that the builder hung above the leaves moves onto a leaf net
# instead, and the rest of the spread is left to the skew limit.
estimate_parasitics -placement
report_branches
deepen_early_branches
estimate_parasitics -placement
report_branches

# LITE_CLK INSERTION
# lite_clk has few registers, so its tree is short. Buffers at its root bring its mean insertion to within
# lite_clk_window of the core tree's at the slow corner.
estimate_parasitics -placement
balance_lite_clock
detailed_placement

# SRAM CLOCKS
set macros [clock_macros $macro_pins]
separate_trunk_sinks
detailed_placement

# TRUNK WINDOWS
spread_clock_cells
report_macro_clocks $macros
lock_clock_cells

# SCAN ORDER
reorder_chains $out/scan_chains.txt

# PORT BUDGETS
set ::clock_tree_built 1
read_constraints $::env(SDC_FILE)
unset_case_analysis [get_ports scan_en]
estimate_parasitics -placement
report_clock_latencies "after the tree"

# REPAIR
repair_timing -setup -setup_margin $setup_margin -repair_tns 100 -max_passes 200
# Hold repair that runs out of buffers leaves the rest to the routing stage.
if {[catch {repair_timing -hold -hold_margin $hold_margin -max_buffer_percent 30} message]} {
  puts "Hold repair stopped: $message"
}
pad_cells
detailed_placement
check_placement -verbose
estimate_parasitics -placement

# REPORTS
report_cts -out_file $reports/cts.rpt
report_clock_latencies "after repair"
report_stage 4_cts
write_stage 4_cts
