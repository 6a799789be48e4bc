set design $::env(BUILD_DIR)/1_synth.v
source flow/load.tcl
source flow/scan.tcl

# scan twins, before the timer sees the design
puts "scan: [scan_swap $scan_exclude] flops swapped"

read_constraints flow/sdc/$level.sdc

# a keep-out is a region without rows, so that no cell, tap or endcap lands in it
proc keep_out {left bottom right top} {
    set block [ord::get_db_block]
    set dbu [[ord::get_db_tech] getDbUnitsPerMicron]
    lassign [lmap value [list $left $bottom $right $top] { expr {round($value * $dbu)} }] left bottom right top
    foreach row [$block getRows] {
        set box [$row getBBox]
        if {[$box yMax] <= $bottom || [$box yMin] >= $top || [$box xMax] <= $left || [$box xMin] >= $right} continue
        set site [$row getSite]
        set width [$site getWidth]
        set name [$row getName]
        set orient [$row getOrient]
        set x [$box xMin]
        set y [$box yMin]
        set end [$box xMax]
        odb::dbRow_destroy $row
        set before [expr {($left - $x) / $width}]
        if {$before > 0} {
            odb::dbRow_create $block ${name}_w $site $x $y $orient HORIZONTAL $before $width
        }
        set start [expr {$x + (($right - $x + $width - 1) / $width) * $width}]
        set after [expr {($end - $start) / $width}]
        if {$after > 0} {
            odb::dbRow_create $block ${name}_e $site $start $y $orient HORIZONTAL $after $width
        }
    }
}

proc snap {value grid} {
    return [expr {floor($value / $grid + 1e-6) * $grid}]
}

proc masters_of {name} {
    set found {}
    foreach inst [[ord::get_db_block] getInsts] {
        if {[[$inst getMaster] getName] eq $name} {
            lappend found [$inst getName]
        }
    }
    if {![llength $found]} {
        error "floorplan: no instance of $name"
    }
    return [lsort -dictionary $found]
}

# pins go on every pitch-th track of the layer, in the order given
proc place_edge_pins {names edge layer start pitch} {
    set die [[ord::get_db_block] getDieArea]
    set dbu [[ord::get_db_tech] getDbUnitsPerMicron]
    set right [expr {double([$die xMax]) / $dbu}]
    set top [expr {double([$die yMax]) / $dbu}]
    set position $start
    foreach name $names {
        switch $edge {
            south { set location [list $position 0] }
            north { set location [list $position $top] }
            west { set location [list 0 $position] }
            east { set location [list $right $position] }
        }
        place_pin -pin_name $name -layer $layer -location $location -force_to_die_boundary
        set position [expr {$position + $pitch}]
    }
}

proc ports_matching {patterns} {
    set names {}
    foreach pattern $patterns {
        set matched [lsort -dictionary [lmap bterm [[ord::get_db_block] getBTerms] {
            set name [$bterm getName]
            if {![string match $pattern $name]} continue
            set name
        }]]
        if {![llength $matched]} {
            error "floorplan: no port matches $pattern"
        }
        lappend names {*}$matched
    }
    return $names
}

# die, macros, keep-outs and pins
source flow/floorplan_$level.tcl

# taps, also on the short rows beside macros
cut_rows -halo_width_x $macro_halo -halo_width_y $macro_halo
tapcell -distance $tap_distance -tapcell_master TAPCELL_ASAP7_75t_L -endcap_master TAPCELL_ASAP7_75t_L \
    -halo_width_x $macro_halo -halo_width_y $macro_halo

write_db $build/2_1_floorplan.odb
