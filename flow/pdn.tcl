source $::env(FLOW_DIR)/setup.tcl
source $::env(FLOW_DIR)/checks.tcl

restart 2_1_floorplan
set block [ord::get_db_block]
set tech [ord::get_db_tech]
set dbu [$tech getDbUnitsPerMicron]

# SUPPLY NETS
add_global_connection -net VDD -inst_pattern {.*} -pin_pattern {^VDD$} -power
add_global_connection -net VSS -inst_pattern {.*} -pin_pattern {^VSS$} -ground
connect_supplies
set_voltage_domain -name CORE -power VDD -ground VSS

# M7 STRAP PHASE
# The M7 straps stand on the middle track between two reserved tracks, VDD and VSS one period apart, so
# that the M6 to M8 via stacks never land on a reserved track. The offset counts from the core edge.
set track_grid [$block findTrackGrid [$tech findLayer $reserved_layer]]
set core [$block getCoreArea]
set index 0
foreach x [$track_grid getGridX] {
  if {$x > [$core xMin] + 2 * $dbu && $index % $reserved_period == ($reserved_phase + 2) % $reserved_period} {
    set m7_offset [expr {($x - [$core xMin]) / double($dbu) - $m7_width / 2}]
    break
  }
  incr index
}
set track_period [expr {$reserved_period * [[$tech findLayer $reserved_layer] getPitch] / double($dbu)}]

# CORE GRID
define_pdn_grid -name core -voltage_domains CORE -pins M9
add_pdn_stripe -grid core -layer M1 -width $rail_width -followpins
add_pdn_stripe -grid core -layer M2 -width $rail_width -followpins
add_pdn_stripe -grid core -layer M5 -width $m5_width -spacing 0.072 -pitch $m5_pitch -offset 0.3
add_pdn_stripe -grid core -layer M6 -width $m6_width -spacing 0.096 -pitch $m6_pitch -offset 0.513
add_pdn_stripe -grid core -layer M7 -width $m7_width -spacing [expr {$track_period - $m7_width}] \
  -pitch $m7_pitch -offset $m7_offset
add_pdn_stripe -grid core -layer M8 -width $m8_width -spacing $m8_width -pitch $m8_pitch -offset 2.0
add_pdn_stripe -grid core -layer M9 -width $m9_width -spacing $m9_width -pitch $m9_pitch -offset 2.0
add_pdn_connect -grid core -layers {M1 M2}
add_pdn_connect -grid core -layers {M2 M5}
add_pdn_connect -grid core -layers {M5 M6}
# Cut pitches wider than the rule's own keep V6 and V8 apart by the deck's spacing.
add_pdn_connect -grid core -layers {M6 M7} -cut_pitch {0.078 0.078}
add_pdn_connect -grid core -layers {M7 M8}
add_pdn_connect -grid core -layers {M8 M9} -cut_pitch {0.114 0.114}

# MACRO GRID
# The SRAM supply pins are M4 bars across the macro, reached by M5 straps over it.
define_pdn_grid -name sram -voltage_domains CORE -macro -cells $macro_master -halo [list $macro_halo $macro_halo $macro_halo $macro_halo]
add_pdn_stripe -grid sram -layer M5 -width $m5_width -spacing 0.072 -pitch $macro_m5_pitch -offset 1.0
add_pdn_connect -grid sram -layers {M4 M5}
add_pdn_connect -grid sram -layers {M5 M6}

pdngen

# CHECKS
check_supplies floorplan
check_reserved_power

write_stage 2_2_pdn
