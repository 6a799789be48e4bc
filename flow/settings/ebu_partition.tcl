# floorplan: 136.08 x 100.44 um, so that the top comes to about 2:1 (the specification's floorplan
# section derives it). The height is an odd multiple of 1.08 um, so that the mirrored south row keeps
# its M4 pins on the top's tracks, and the width a multiple of the top's 0.432 um block grid.
set die_area {0 0 136.08 100.44}
set core_area {1.08 1.08 135.0 99.36}
set data_sram fakeram7_256x34
set accumulator_rf fakeregfile_128x64
set sram_pin_channel 7.0
set macro_halo 1.0
set tap_distance 25
set channel_pin_tracks 2
set chain_pin_tracks 3
set channel_pins {scan_out* sts_* rst_n part_id* scan_en scan_in* cmd_*}
set west_pins {chain_in_valid chain_in_ready chain_in_last chain_in_bag* chain_in_data*}
set east_pins {chain_out_valid chain_out_ready chain_out_last chain_out_bag* chain_out_data*}
set chain_pin_bottom 4.0

# scan
set scan_chains 4
set scan_strips columns
set scan_exclude {}
set scan_enable_fanout 40
set scan_lockup_cell DLLx1_ASAP7_75t_L

# placement
set flow_dont_use {*x1p*_ASAP7* *xp*_ASAP7* *_ASAP7_75t_R DFFHQx4_* DFFLQ* SDFL* ICG* DH* DL*}
set place_timing_driven 1
set place_density 0.62

# power grid
set supply_pin_layer M6
set strap_pitch 5.4
# M5 straps every 4.32 um, under the M6 pitch. On run 45's 5.4 um M5 pitch the static drop peaked
# (0.793% on VSS, 0.75% allowed) where a row starts beside an SRAM's halo: the row's 18 nm M1 and M2
# rails are a dead end there, and a leaf clock buffer's current ran up to 5.4 um along them to the
# first via stack. OpenROAD's solver on run 45's routed database with the grid drawn again
# (flow/grid_probe.tcl) read 0.80% at 5.4 um, 0.63% at 4.32, 0.52% at 3.6 and 0.41% at 2.7. Denser
# straps took M5 tracks from the clock trunk: at 2.7 and 3.6 um the global route sent a trunk net
# of the register tree round the drain and its loads read 96 to 111 ps (run 48). The M6 straps, the
# partition's supply pins, keep their pitch.
set core_strap_pitch 4.32
set macro_grid_halo 1.0
set asynchronous_inputs {}
set place_padding 1
set macro_orientations {R0 MY}
set place_flop_sizing 1
set place_repair_setup 0
set place_repair_iterations 0
set place_fanout_trees 0
set place_max_displacement {}
set max_wire_length 60
set repair_margin 10

# clock tree
# The grade's 40 ps clock transition holds at every pin that a clock reaches. With BUFx16f among the
# tree buffers, gated roots drove sixteen of them over 55 um and the tree read 78.3 ps at its worst
# pin (run 65); without it the tree has more levels, and the setup skew at the tree stage is 215.1 ps
# against 224.3 ps (trial 67, runs/ebu_partition_clock_slew.rst).
set cts_root_buffer BUFx12f_ASAP7_75t_L
set cts_buffers {BUFx4_ASAP7_75t_L BUFx8_ASAP7_75t_L BUFx12f_ASAP7_75t_L}
set cts_cluster_size 12
set cts_cluster_diameter 20
set cts_trunk_pitch 0
set macro_clock_buffer BUFx16f_ASAP7_75t_L
# Branch nets of at least clock_branch_least buffers are split until no group spreads over
# clock_branch_spread um (flow/cts.tcl). At 20 um the gated roots of the half_clk trees read under
# the limit on placement estimates (58.4 ps at the worst tree pin against 81.2 ps at 30 um, with the
# tree buffers above), and the trunk stays on its layers (95.1% of 4,768.8 um on M5 and M6 in trial 67).
set clock_branch_spread 20
set clock_branch_least 8
# After the tree, every clock gate of a cell in clock_gate_sizes goes to the cell it names, and each
# driver whose clock loads read over clock_tree_slew_target ps on placement estimates gets the next
# stronger size of its kind, for up to clock_slew_passes passes, and a clock port whose net reads over
# the target gets a root buffer beside it (flow/clock_slew.tcl). The target sits 8 ps under the limit for the routed wire.
set clock_gate_sizes {ICGx1_ASAP7_75t_R ICGx2_ASAP7_75t_R}
set clock_tree_slew_target 32
set clock_slew_passes 5
set clock_leaf_buffer BUFx8_ASAP7_75t_L
set clock_slew_target 36
set setup_margin 10
set hold_margin 8
set hold_delay_cell HB4xp67_ASAP7_75t_L

# routing
set routing_layers {M2 M6}
# Extracted wires read a few percent slower than the global route, so repair after it leaves more margin.
set route_repair_margin 20
set layer_adjustments {M2 0.45 M3 0.3 M4 0.2 M5 0.2 M6 0.2}

# finishing
set fill_cells {FILLER_ASAP7_75t_L FILLERxp5_ASAP7_75t_L FILLER_ASAP7_75t_SL FILLERxp5_ASAP7_75t_SL FILLER_ASAP7_75t_R FILLERxp5_ASAP7_75t_R}
