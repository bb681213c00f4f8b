source $::env(FLOW_DIR)/blocks/$::env(BLOCK).tcl

# SYNTHESIS
set clock_period 1176                   ;# ps, slow corner
set flop_vt L
set dont_use_cells {*x1p*_ASAP7* *xp*_ASAP7* SDF* ICG* DFFHQx4* DFFLQ* DFFASRHQN* ASYNC_* DHL* DLL*}
set abc_driver BUFx2_ASAP7_75t_L
set abc_load 3.898                      ;# fF, four BUFx2 inputs

# FLOORPLAN
set core_utilization 0.56               ;# the starting utilization that sized the outline, reported only
set row_height 0.27
set site_width 0.054
set macro_master fakeram_256x128
set macro_halo 2.0                      ;# um, inner edges without pins
set pin_channel 12.0                    ;# um, least channel in front of a pin edge, per macro
set tap_distance 30

# PINS
set west_pins {s_axis_*}
set east_pins {m_axi_*}
set north_pins {s_axil_* irq clk rst_n lite_clk lite_rst_n}
set south_pins {scan_*}
set side_layers {M4 M6}
set top_layers {M5}
set clock_pin_layer M7

# RESERVED TRACKS
set reserved_layer M7
set reserved_period 4                   ;# every fourth track belongs to chip routing
set reserved_phase 0

# POWER GRID
set rail_width 0.018
set m5_width 0.12
set m5_pitch 5.4
set m6_width 0.288
set m6_pitch 5.4
set m7_width 0.032
set m7_pitch 10.24                      ;# 40 M7 tracks, so the straps keep their track phase
set m8_width 1.6
set m8_pitch 21.6
set m9_width 1.6
set m9_pitch 21.6
set macro_m5_pitch 2.7

# PLACEMENT
set ready_resets {
  {s_axis_tready rst_n}
  {m_axi_bready rst_n}
  {s_axil_awready lite_rst_n}
  {s_axil_wready lite_rst_n}
  {s_axil_arready lite_rst_n}
}
set ready_buffer BUFx6f_ASAP7_75t_L
set port_buffer BUFx2_ASAP7_75t_L
set eco_port_buffer BUFx4_ASAP7_75t_L         ;# BUFx2's input size, so the port's load is unchanged
set chain_limit 400
set padding_sites 1
set padding_min_pins 5
set place_density 0.62

# REVISION FIELD
set revision_width 8
set revision_tie_reach 3.0              ;# um, farthest tie from its bit's buffer after legalization

# SPARE CELLS
# Clusters of spare cells for metal-only changes. The reach is derived in the plan from an x1 gate's drive
# and the signal wire load at SS. Control units and the AXI4-Lite registers take clusters of twice the gates.
set spare_reach 25.0                    ;# um, farthest register from a cluster on the routed database
set spare_cover 20.0                    ;# um, the same after the first placement pass, which chooses them
set spare_flops 2
set spare_gates {NAND2x1 2 NOR2x1 2 NAND3x1 1 NOR3x1 1 AOI21x1 1 OAI21x1 1 AOI22x1 1 OAI22x1 1 XOR2x1 1 INVx1 2 INVx3 1 BUFx2 1 BUFx4 1}
set spare_control_scale 2
set spare_lite_offset 6.0               ;# um, the two AXI4-Lite clusters stand this far either side of its registers
set spare_rows {2 4 8}                  ;# row counts tried in turn, doubled for the larger clusters
set spare_half_width 1.5                ;# um, half the narrowest cluster, used to keep its centre off keep-outs
set spare_half_height 1.0
set spare_search 10.0                   ;# um, how far a cluster may move to find free rows
set slvt_limit 0.25

# ROUTING
set signal_layers {M2 M7}
set clock_layers {M4 M7}
set power_layers {M8 M9}
set m7_adjustment 0.0                   ;# the reserved-track obstructions and M7 straps already leave the capacity
