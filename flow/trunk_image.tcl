source $::env(FLOW_DIR)/settings.tcl
source $::env(FLOW_DIR)/backend_settings.tcl
source $::env(FLOW_DIR)/clock_nets.tcl

read_db $::env(OUT_DIR)/6_final.odb
set block [ord::get_db_block]

# TRUNKS ONLY
# The picture keeps the wires of the clock trunks and drops every other wire and the supply grid.
set keep [dict create]
foreach net [trunk_nets] {
  dict set keep [$net getId] 1
}
foreach net [$block getNets] {
  if {[$net isSpecial]} {
    foreach swire [$net getSWires] {
      odb::dbSWire_destroy $swire
    }
  } elseif {![dict exists $keep [$net getId]] && [$net getWire] ne "NULL"} {
    odb::dbWire_destroy [$net getWire]
  }
}
foreach obstruction [$block getObstructions] {
  odb::dbObstruction_destroy $obstruction
}
puts "Picture: [dict size $keep] trunk nets"
write_def $::env(OUT_DIR)/trunk_image.def
