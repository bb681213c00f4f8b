# CLOCK TREE
set clock_ports {clk lite_clk}
set trunk_layers {M6 M7}
set clock_root_buffer BUFx24_ASAP7_75t_L
set clock_buffers {BUFx12_ASAP7_75t_L}
set clock_cluster_size 20
set clock_cluster_diameter 40           ;# um
set lite_clock_buffer BUFx4_ASAP7_75t_L
set lite_clock_target 10                ;# ps, aim inside the 40 ps window
set skew_limit 80                       ;# ps, every corner and mode
set trunk_pin_window 0.5                ;# um around a trunk pin where its via stack may use M2 to M5
set trunk_window_gap 0.2                ;# um kept between trunk windows of different clock cells
set trunk_first_route 1                 ;# route the trunks alone before the signals
set lite_clock_window 40                ;# ps, lite_clk mean insertion against clk
# GATE CLONES
# A clone drives as many registers as a leaf buffer of the tree, in the same diameter: ICGx8DC at 23 fF
# gives 37 ps of slew at the slow corner, within 3 ps of BUFx12, and ICGx5 is the small-input size tried
# first. Sign-off limits clock slew at registers to 60 ps at the typical corner; r18's routed tree read 53.6 ps
# there where the flow's placement estimate at the slow corner read 59.6, so clones are held to 50.
set gate_clone_size 20
set gate_clone_diameter 40              ;# um, half-perimeter of a clone's registers
set gate_clone_masters {ICGx5_ASAP7_75t_L ICGx8DC_ASAP7_75t_L}
set gate_clone_slew 50                  ;# ps at the slow corner
set gate_cluster_size 10                ;# gates on one leaf buffer of the tree
set gate_cluster_diameter 40            ;# um
set branch_early_limit 30               ;# ps at the slow corner, ahead of the median gated branch
set macro_feed_buffer BUFx24_ASAP7_75t_L
set macro_leaf_buffer BUFx12_ASAP7_75t_L
set macro_clock_lead 50                 ;# ps at the fast corner, SRAM clock ahead of its launching registers
set macro_feed_estimate 45              ;# ps, feed and leaf buffer with their wire, first guess

# SCAN ORDER
set scan_window 12                      ;# flops of the placement order open to each pick
set scan_hold_budget {15 35}            ;# ps, fast and slow, a later capture clock that a bare QN to SI hop absorbs
set scan_late_penalty 30                ;# um of extra wire worth one hold-safe hop

# REPAIR
set setup_margin 10                     ;# ps
set hold_margin 5                       ;# ps
set eco_setup_margin 5                  ;# ps, on extracted parasitics
set eco_hold_margin 5                   ;# ps, on extracted parasitics
# The sign-off timer counts port budgets from the register nearest the mean clock arrival, chosen at one
# corner on its own extraction; in r17 it chose a register 1.9 ps earlier than the flow's, so a port path that
# the ECO left 2 ps in hand failed by 0.045 ps. A pass that ends under this floor asks for another.
set eco_hold_floor 2                    ;# ps
# In r30 that choice differed by more: the ECO left scan-input paths 5 ps in hand and sign-off read them
# -5.2 ps. The ECO's hold repair therefore counts every input port's hold against a minimum input delay this
# much earlier (::input_hold_extra in the SDC), which adds buffers only ahead of the ports' first registers.
set eco_input_hold_extra 12             ;# ps
set eco_passes 3                        ;# at most

# ROUTING
set layer_adjustment 0.25
set reserved_layer_adjustment 0.0
set grt_iterations 20
set drt_iterations 64
set trunk_drt_iterations 16             ;# a trunk group's markers are against its own obstructions, which go after it

# FINISH
# Fill of each flavour, since the placer fills a gap only with the implant of the cells beside it.
set fill_masters {}
foreach flavour {L R SL} {
  foreach name {FILLERxp5 FILLER DECAPx1 DECAPx2 DECAPx4 DECAPx6 DECAPx10} {
    lappend fill_masters ${name}_ASAP7_75t_$flavour
  }
}
