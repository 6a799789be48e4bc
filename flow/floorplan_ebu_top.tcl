set db [ord::get_db]
set block [ord::get_db_block]
set dbu [[ord::get_db_tech] getDbUnitsPerMicron]

proc um {value} {
    return [expr {double($value) / $::dbu}]
}

proc size_of {master} {
    set master [$::db findMaster $master]
    return [list [um [$master getWidth]] [um [$master getHeight]]]
}

# Hardened blocks go where their M4 and M5 pins stay on the top's tracks in both orientations
# (multiples of 0.048 um), and on the site grid in x.
set block_grid_x 0.432
set block_grid_y 0.048
set macro_grid_y 2.16
set site_width 0.054
set track 0.048

# die from the partition abstract: top column, two rows of two partitions, central and vertical channels, east strip
lassign [size_of ebu_partition] part_width part_height
set core_left $core_margin
set core_bottom $core_margin
set west_column [expr {ceil(($core_left + $column_width) / $block_grid_x) * $block_grid_x}]
set vertical_channel [snap $channel_width $block_grid_x]
set east_column [expr {$west_column + $part_width + $vertical_channel}]
set core_right [expr {$east_column + $part_width + $east_strip_width}]
set south_row [expr {$core_bottom + $macro_grid_y / 2}]
set central_channel [expr {$macro_grid_y / 2 + floor(($channel_width - $macro_grid_y / 2) / $macro_grid_y) * $macro_grid_y}]
set north_row [expr {$south_row + $part_height + $central_channel}]
set core_top [expr {$north_row + $part_height}]
set die_area [list 0 0 [expr {$core_right + $core_margin}] [expr {$core_top + $core_margin}]]
set core_area [list $core_left $core_bottom $core_right $core_top]
initialize_floorplan -site asap7sc7p5t -die_area $die_area -core_area $core_area
source $platform/openRoad/make_tracks.tcl
puts "floorplan: die [lrange $die_area 2 3], channels [format %.3f $central_channel] central, [format %.3f $vertical_channel] vertical, $east_strip_width east"

# partitions by the number tied to their part_id pins: 1 and 0 north in R0, 3 and 2 south mirrored to face the channel
set places [dict create \
    1 [list $west_column $north_row R0] 0 [list $east_column $north_row R0] \
    3 [list $west_column $south_row MX] 2 [list $east_column $south_row MX]]
foreach name [masters_of ebu_partition] {
    set inst [$block findInst $name]
    set number 0
    foreach bit {1 0} {
        set driver [lindex [lmap iterm [[[$inst findITerm "part_id\[$bit\]"] getNet] getITerms] {
            if {![$iterm isOutputSignal]} continue
            [$iterm getInst] getMaster
        }] 0]
        set number [expr {2 * $number + [string match TIEHI* [$driver getName]]}]
    }
    lassign [dict get $places $number] x y orientation
    place_macro -macro_name $name -location [list $x $y] -orientation $orientation
    set partition($number) $inst
}

# fill buffer at the north edge under mem_, pins facing the fetch logic
lassign [size_of fakeram7_64x256] width height
set fill [masters_of fakeram7_64x256]
set fill_bottom [snap [expr {$core_top - $height - $macro_halo}] $macro_grid_y]
set fill_left [snap [expr {$core_left + $macro_halo}] $site_width]
place_macro -macro_name $fill -location [list $fill_left $fill_bottom] -orientation MY
keep_out [expr {$fill_left + $width}] $fill_bottom [expr {$fill_left + $width + 2 * $macro_halo}] [expr {$fill_bottom + $height}]

# ingress queue at the west edge beside idx_, the two halves facing across one pin channel
lassign [size_of fakeram7_256x34] width height
set ingress_bottom [snap [expr {$fill_bottom - $height - 4 * $macro_halo}] $macro_grid_y]
set ingress_left [snap [expr {$core_left + $macro_halo}] $site_width]
set ingress_right [expr {$ingress_left + $width + $sram_pin_channel}]
lassign [masters_of fakeram7_256x34] low high
place_macro -macro_name $low -location [list $ingress_left $ingress_bottom] -orientation MY
place_macro -macro_name $high -location [list $ingress_right $ingress_bottom] -orientation R0
keep_out [expr {$ingress_left + $width}] $ingress_bottom $ingress_right [expr {$ingress_bottom + $height}]

# tags and miss payload beside the central channel's mouth, pins facing the column: half below the
# channel and half above it, so that the mouth stays open on every layer. Stacked across the mouth,
# the two middle macros left it 4.3 um of M2 and M4 between them, and the global route overflowed
# by 390 there, on M6 and M7 above them (run 26).
lassign [size_of fakeram7_64x28] width height
set small [masters_of fakeram7_64x28]
set pitch [expr {$height + 2 * $macro_grid_y}]
set channel_middle [expr {$north_row - $central_channel / 2}]
set channel_bottom [expr {$north_row - $central_channel}]
set mouth_gap [expr {2 * $macro_grid_y}]
set below [expr {([llength $small] + 1) / 2}]
set stack_left [snap [expr {$west_column - $width - 2 * $macro_halo}] $site_width]
foreach name $small index [lsearch -all [lrepeat [llength $small] x] x] {
    if {$index < $below} {
        set bottom [expr {[snap [expr {$channel_bottom - $mouth_gap - $height}] $macro_grid_y] - ($below - 1 - $index) * $pitch}]
    } else {
        set bottom [expr {$macro_grid_y * ceil(($north_row + $mouth_gap) / $macro_grid_y - 1e-6) + ($index - $below) * $pitch}]
    }
    place_macro -macro_name $name -location [list $stack_left $bottom] -orientation R0
    keep_out [expr {$stack_left - 2 * $macro_halo}] $bottom $stack_left [expr {$bottom + $height}]
}

# The channels between the partitions carry the top's wires to them. Soft blockages keep the global
# placer out of them while legalization and repair still may put cells there, such as repeaters on
# the channels' long wires. At a global placement density of 0.40 without them, the central
# channel's 10 um bins filled to 60% to 100% (run 39).
set channels [list \
    [list $west_column [expr {$south_row + $part_height}] [expr {$east_column + $part_width}] $north_row] \
    [list [expr {$west_column + $part_width}] $core_bottom $east_column $core_top]]
foreach channel $channels {
    lassign [lmap value $channel { expr {round($value * $dbu)} }] left bottom right top
    [odb::dbBlockage_create $block $left $bottom $right $top] setSoft
}

foreach inst [$block getInsts] {
    if {[[$inst getMaster] isBlock]} {
        $inst setPlacementStatus FIRM
    }
}

# west: clocks, resets and scan_en at the central channel, idx_ by the ingress queue, cfg_ and scan below
set pitch [expr {3 * $track}]
set clock_y [expr {$block_grid_y * round($channel_middle / $block_grid_y) + 0.012}]
place_edge_pins {rst_n scan_en clk hclk hrst_n} west M4 [expr {$clock_y - 2 * 4 * $pitch}] [expr {4 * $pitch}]
place_edge_pins [ports_matching idx_*] west M4 [expr {$ingress_bottom + 2.0}] $pitch
place_edge_pins [ports_matching cfg_*] west M4 [expr {$clock_y - 8.0 - 100 * $pitch}] $pitch
place_edge_pins [ports_matching {scan_in* scan_out*}] west M4 [expr {$clock_y - 14.0 - 140 * $pitch}] $pitch

# north: the read port over the top column, east of the fill buffer's pins
set names [ports_matching mem_*]
place_edge_pins $names north M5 [expr {$fill_left + [lindex [size_of fakeram7_64x256] 0] + 4.0}] [expr {2 * $track}]

# east: each half of pool_tdata at the heights of the chain that carries it, control in the central channel
proc pin_height {inst pin} {
    set box [[[$inst getMaster] findMTerm $pin] getBBox]
    set local [expr {([$box yMin] + [$box yMax]) / 2}]
    set origin [[$inst getBBox] yMin]
    if {[$inst getOrient] eq "MX"} {
        set local [expr {[[$inst getMaster] getHeight] - $local}]
    }
    return [um [expr {$origin + $local}]]
}
foreach number {0 2} offset {0 256} {
    for {set bit 0} {$bit < 256} {incr bit} {
        set y [pin_height $partition($number) "chain_out_data\[$bit\]"]
        place_pin -pin_name "pool_tdata\[[expr {$offset + $bit}]\]" -layer M4 -location [list [lindex $die_area 2] $y] -force_to_die_boundary
    }
}
set names [ports_matching {pool_tvalid pool_tready pool_tlast pool_tid*}]
place_edge_pins $names east M4 [expr {$clock_y - [llength $names] / 2 * $pitch}] $pitch
