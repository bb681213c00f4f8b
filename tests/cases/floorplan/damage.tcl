# A copy of the placed database with faults that the floorplan check must catch: the FIFO macro turned so
# that its pins face the core edge, scan_en moved to the west edge, and a clk flop and a lite_clk flop swapped
# between their chains.
source $::env(FLOW_DIR)/settings.tcl
read_db $::env(OUT_DIR)/3_place.odb
set block [ord::get_db_block]

# The FIFO stands at the west end of the south row.
set fifo [$block findInst [lindex $south_row 0 0]]
$fifo setPlacementStatus PLACED
$fifo setOrient R0
$fifo setPlacementStatus FIRM

set pin [lindex [[$block findBTerm scan_en] getBPins] 0]
set box [lindex [$pin getBoxes] 0]
odb::dbBox_destroy $box
odb::dbBox_create $pin [[ord::get_db_tech] findLayer M4] 0 100000 24 100024

source $::env(FLOW_DIR)/scan.tcl
set flops [dict create]
foreach inst [$block getInsts] {
  if {[string match SDFH* [[$inst getMaster] getName]]} {
    dict set flops [clock_root [[$inst findITerm CLK] getNet]] $inst
  }
}
set core_input [[dict get $flops clk] findITerm SI]
set lite_input [[dict get $flops lite_clk] findITerm SI]
set core_net [$core_input getNet]
$core_input connect [$lite_input getNet]
$lite_input connect $core_net

write_db $::env(OUT_DIR)/damaged.odb
