initialize_floorplan -site asap7sc7p5t -die_area $die_area -core_area $core_area
source $platform/openRoad/make_tracks.tcl

set block [ord::get_db_block]
lassign $core_area core_left core_bottom core_right core_top
set core_width [expr {$core_right - $core_left}]

# pin and row grids: fakeram pins sit on the M4 tracks only at multiples of 2.16 um in y
set track 0.048
set macro_grid_y 2.16
set site_width 0.054

# data SRAMs in a row on the north edge, each lane's pair facing across one pin channel
set sram_width 8.93
set sram_height 42.0
set pair_pitch [expr {$core_width / 4}]
set pair_width [expr {2 * $sram_width + $sram_pin_channel}]
set sram_bottom [snap [expr {$core_top - $sram_height}] $macro_grid_y]
set srams [masters_of $data_sram]
foreach {west east} $srams lane {0 1 2 3} {
    set left [snap [expr {$core_left + $lane * $pair_pitch + ($pair_pitch - $pair_width) / 2}] $site_width]
    set right [expr {$left + $sram_width + $sram_pin_channel}]
    place_macro -macro_name $west -location [list $left $sram_bottom] -orientation MY
    place_macro -macro_name $east -location [list $right $sram_bottom] -orientation R0
    keep_out [expr {$left + $sram_width}] $sram_bottom $right $core_top
}

# accumulator register files on the channel side, pins toward the middle, each between the lanes that share it
set rf_width 8.36
set rf_height 33.6
set rf_bottom [snap [expr {$core_bottom + $macro_grid_y}] $macro_grid_y]
set files [masters_of $accumulator_rf]
foreach rf $files share {1 3} orientation {MY R0} {
    set left [snap [expr {$core_left + $share * $pair_pitch - $rf_width / 2}] $site_width]
    place_macro -macro_name $rf -location [list $left $rf_bottom] -orientation $orientation
    if {$orientation eq "MY"} {
        keep_out [expr {$left + $rf_width}] $rf_bottom [expr {$left + $rf_width + 2 * $macro_halo}] [expr {$rf_bottom + $rf_height}]
    } else {
        keep_out [expr {$left - 2 * $macro_halo}] $rf_bottom $left [expr {$rf_bottom + $rf_height}]
    }
}

foreach inst [$block getInsts] {
    if {[[$inst getMaster] isBlock]} {
        $inst setPlacementStatus FIRM
    }
}

# channel edge: clock in the middle, command bus and status on both sides
set pitch [expr {$channel_pin_tracks * $track}]
set names [ports_matching $channel_pins]
set half [expr {[llength $names] / 2}]
set middle [expr {0.012 + round(([lindex $die_area 2] / 2 - 0.012) / $track) * $track}]
set start [expr {$middle - ($half + 3) * $pitch}]
place_edge_pins [lrange $names 0 [expr {$half - 1}]] south M5 $start $pitch
place_pin -pin_name clk -layer M5 -location [list $middle 0] -force_to_die_boundary
place_edge_pins [lrange $names $half end] south M5 [expr {$middle + 4 * $pitch}] $pitch

# drain chain across the middle, west to east at the same heights
set pitch [expr {$chain_pin_tracks * $track}]
set start [expr {0.012 + round(($chain_pin_bottom - 0.012) / $track) * $track}]
place_edge_pins [ports_matching $west_pins] west M4 $start $pitch
place_edge_pins [ports_matching $east_pins] east M4 $start $pitch
