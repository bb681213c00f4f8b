# SYNTHESIS
set design_top binner
set clock_period 1176                   ;# ps, slow corner
set flop_vt L
set dont_use_cells {*x1p*_ASAP7* *xp*_ASAP7* SDF* ICG* DFFHQx4* DFFLQ* DFFASRHQN* ASYNC_* DHL* DLL*}
set abc_driver BUFx2_ASAP7_75t_L
set abc_load 3.898                      ;# fF, four BUFx2 inputs

# FLOORPLAN
# The outline is fixed in numbers: 56% starting utilization of the frozen RTL at a 1.4:1 aspect gave this
# die, whose area the specification's die_area_um2 limit bounds. The core keeps core_margin north and south,
# three periods of 2.16 um where rows and M4 tracks meet, and a whole number of sites east and west.
set die_width 177.429                   ;# um
set die_height 248.400                  ;# um
set core_box {4.320 6.480 173.070 241.920} ;# um, 168.750 x 235.440
set core_utilization 0.56               ;# the starting utilization that sized the outline, reported only
set row_height 0.27
set site_width 0.054
set macro_master fakeram_256x128
set macro_halo 2.0                      ;# um, inner edges without pins
set pin_channel 12.0                    ;# um, least channel in front of a pin edge, per macro
set tap_distance 30

# West to east. Each entry is the macro's instance name and the side its pins face.
set north_row {
  {g_lane[0].u_lane.u_bank.u_macro east}
  {g_lane[1].u_lane.u_bank.u_macro west}
  {g_lane[2].u_lane.u_bank.u_macro east}
  {g_lane[3].u_lane.u_bank.u_macro west}
}
set south_row {
  {u_fifo.u_store.u_macro east}
  {g_lane[4].u_lane.u_bank.u_macro east}
  {g_lane[5].u_lane.u_bank.u_macro west}
  {g_lane[6].u_lane.u_bank.u_macro east}
  {g_lane[7].u_lane.u_bank.u_macro west}
}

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
# AXI4-Lite inputs that a metal-only fix of the AXI4-Lite registers reads, and the port buffer they take
# instead: one with the drive to carry an added load and a longer route after such a fix (doc/plan.rst,
# Spare cells). BUFx4's input is BUFx2's size, so the port's load is unchanged.
set eco_read_ports {s_axil_araddr* s_axil_awaddr* s_axil_arvalid s_axil_awvalid s_axil_wvalid s_axil_rready s_axil_bready lite_rst_n}
set eco_port_buffer BUFx4_ASAP7_75t_L
set chain_limit 400
set padding_sites 1
set padding_min_pins 5
set place_density 0.62

# REVISION FIELD
set revision_field u_regs.u_revision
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
set spare_control_units {u_pass u_alloc u_write u_decoder}
set spare_lite_offset 6.0               ;# um, the two AXI4-Lite clusters stand this far either side of its registers
set spare_rows {2 4 8}                  ;# row counts tried in turn, doubled for the larger clusters
set spare_half_width 1.5                ;# um, half the narrowest cluster, used to keep its centre off keep-outs
set spare_half_height 1.0
set spare_search 10.0                   ;# um, how far a cluster may move to find free rows
# Bins of 10 um in which run r20 routed 70% or more of the tracks of one of M2 to M5.
set spare_keepouts {
  {80 190 90 200}
  {90 140 100 150}
  {50 130 60 140}
  {20 30 30 40}
  {60 130 70 140}
  {90 110 100 120}
}
set slvt_limit 0.25

# ROUTING
set signal_layers {M2 M7}
set clock_layers {M4 M7}
set power_layers {M8 M9}
set m7_adjustment 0.0                   ;# the reserved-track obstructions and M7 straps already leave the capacity
