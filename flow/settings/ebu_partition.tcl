# synthesis
set synth_period 1250
set synth_vts {LVT}
set synth_keep {}
set synth_dont_use {*x1p*_ASAP7* *xp*_ASAP7* SDF* ICG* DFFHQx4_ASAP7_75t_* DFFLQ* DH* DL*}
set synth_driver BUFx2_ASAP7_75t_L
set synth_load 3.898
set synth_tie_high {TIEHIx1_ASAP7_75t_L H}
set synth_tie_low {TIELOx1_ASAP7_75t_L L}

# floorplan
set die_area {0 0 149.04 89.64}
set core_area {1.08 1.08 147.96 88.56}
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
set scan_exclude {}
set scan_enable_fanout 40

# placement
set flow_dont_use {*x1p*_ASAP7* *xp*_ASAP7* *_ASAP7_75t_R DFFHQx4_* DFFLQ* SDFL* ICG* DH* DL*}
set place_timing_driven 1
set place_density 0.62

# power grid
set supply_pin_layer M6
set strap_pitch 5.4
set macro_grid_halo 1.0
set asynchronous_inputs {}
set place_padding 1
set macro_orientations {R0 MY}
set max_wire_length 60
set repair_margin 10

# routing
set routing_layers {M2 M6}
