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
set column_width 108.0
set channel_width 12.0
set east_strip_width 12.0
set core_margin 1.08
set macro_halo 1.0
set sram_pin_channel 7.0
set tap_distance 25
set noc_track_period 3

# scan
set scan_chains 4
set scan_exclude {\.u_(request|acknowledge|ready|irq)\.}
set scan_enable_fanout 40

# placement
set flow_dont_use {*x1p*_ASAP7* *xp*_ASAP7* *_ASAP7_75t_R DFFHQx4_* DFFLQ* SDFL* ICG* DH* DL*}
# Timing-driven placement of the top had not finished its first repair inside the placer after
# 20 minutes, so the top is placed for wire length and repaired once afterwards.
set place_timing_driven 0
set place_density 0.62
set asynchronous_inputs {rst_n hrst_n}
set place_padding 1
set macro_orientations {R0 MY MX}
set max_wire_length 60
set repair_margin 10

# power grid
set supply_pin_layer M9
set strap_pitch 5.4
set macro_grid_halo 1.0

# routing
set routing_layers {M2 M7}
set m7_strap_pitch 2.88
set upper_strap_pitch 10.8
