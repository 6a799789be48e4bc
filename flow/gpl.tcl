set design $::env(BUILD_DIR)/2_2_pdn.odb
source flow/load.tcl
source flow/scan.tcl
source flow/checks.tcl
read_constraints flow/sdc/$level.sdc

# global placement, timing-driven where the level allows the time
set_placement_padding -global -left $place_padding -right $place_padding
if {$place_timing_driven} {
    global_placement -timing_driven -density $place_density
} else {
    global_placement -density $place_density
}
global_connect

# An input port's budget leaves its first registers only the rest of the cycle, yet a placement for
# wire length may put such a register anywhere between the port and its loads (in run 58,
# credit_return went beside its one load in the column, 382 um from pool_tready). Registers that an
# input port reaches through logic alone and that lie farther from it than place_port_reach are
# moved beside the port, and the placement stage legalizes them.
if {[info exists place_port_reach]} {
    set block [ord::get_db_block]
    set dbu [$block getDbUnitsPerMicron]
    set core [$block getCoreArea]
    set skipped [concat $asynchronous_inputs scan_en]
    foreach clock [all_clocks] {
        foreach source [get_property $clock sources] {
            lappend skipped [get_full_name $source]
        }
    }
    foreach bterm [$block getBTerms] {
        set port [$bterm getName]
        if {[$bterm getIoType] ne "INPUT" || $port in $skipped || [string match scan_in* $port]} continue
        set box [$bterm getBBox]
        set port_x [expr {([$box xMin] + [$box xMax]) / 2}]
        set port_y [expr {([$box yMin] + [$box yMax]) / 2}]

        # registers behind logic alone
        set nets [list [$bterm getNet]]
        set seen [dict create]
        set registers {}
        while {[llength $nets]} {
            set next {}
            foreach net $nets {
                foreach iterm [$net getITerms] {
                    set inst [$iterm getInst]
                    set master [$inst getMaster]
                    if {![$iterm isInputSignal] || [$master isBlock] || [dict exists $seen [$inst getName]]} continue
                    dict set seen [$inst getName] 1
                    if {[$master findMTerm CLK] ne "NULL"} {
                        lappend registers $inst
                        continue
                    }
                    foreach output [$inst getITerms] {
                        if {[$output isOutputSignal] && [$output getNet] ne "NULL"} {
                            lappend next [$output getNet]
                        }
                    }
                }
            }
            set nets $next
        }

        foreach inst $registers {
            lassign [$inst getLocation] x y
            set distance [expr {(abs($x - $port_x) + abs($y - $port_y)) / double($dbu)}]
            if {$distance <= $place_port_reach} continue
            set margin [expr {2 * $dbu}]
            set width [[$inst getMaster] getWidth]
            set new_x [expr {max([$core xMin] + $margin, min([$core xMax] - $margin - $width, $port_x))}]
            set new_y [expr {max([$core yMin] + $margin, min([$core yMax] - $margin, $port_y))}]
            $inst setLocation $new_x $new_y
            puts [format "place: %s moved %.1f um to (%.2f, %.2f) beside %s" [$inst getName] $distance \
                [expr {$new_x / double($dbu)}] [expr {$new_y / double($dbu)}] $port]
        }
    }
}

# scan chains by location
puts "scan: chains of [join [scan_stitch $scan_chains $scan_strips] {, }] flops"

# entry checks for every landing
check_constraints $asynchronous_inputs
check_macros $macro_orientations
check_supplies -floorplanning

write_db $build/3_1_gpl.odb
