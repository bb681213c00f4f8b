# A copy of a database with faults that the spare check must catch: the tie-high of revision bit 0 removed,
# one spare NAND2 wired to a register's output, and one spare flop's clock pin left open.
source $::env(FLOW_DIR)/settings.tcl
read_db [expr {[info exists ::env(SPARE_DB)] ? $::env(SPARE_DB) : "$::env(OUT_DIR)/6_final.odb"}]
set block [ord::get_db_block]

set tie [$block findInst "$revision_field.g_bit\\\[0\\\].u_high"]
$tie setDoNotTouch 0
[[$tie findITerm H] getNet] setDoNotTouch 0
odb::dbInst_destroy $tie

set gate ""
set flop ""
foreach inst [$block getInsts] {
  if {$gate eq "" && [string match spare_c*_nand2x1_0 [$inst getName]]} {
    set gate $inst
  }
  if {$flop eq "" && [string match spare_c*_flop0 [$inst getName]]} {
    set flop $inst
  }
}
$gate setDoNotTouch 0
set input [$gate findITerm A]
[$input getNet] setDoNotTouch 0
$input disconnect
$input connect [[$block findBTerm rst_n] getNet]
[$flop findITerm CLK] disconnect

write_db $::env(CHECKS_DIR)/spare_fault/damaged.odb
