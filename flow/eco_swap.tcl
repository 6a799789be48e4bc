# In-place threshold-voltage swaps, sourced by flow/eco.tcl on its last extraction, with the level's
# eco settings (eco_clock_slew, eco_data_slew, eco_swap_hold_target, eco_swap_setup_keep, eco_swap_limit) read.
# In-place threshold-voltage swaps on the last extraction. The kit draws each cell alike at its three
# threshold voltages: the LEFs differ only in the implant layers of the obstruction, so a swap keeps
# every pin and needs no routing. Each swap is checked against the cell's LEF before it is made.
# The timer is told to time everything again after each swap: without it, after a swap that found
# paths before, its worst slack read -1264 ps against its own path report's +24.7 ps (partition, run 27).
# - A clock net whose loads see an edge slower than eco_clock_slew gets a faster driver (R, L, SL),
#   and so does a data net whose loads see one slower than eco_data_slew.
#   The split of a clock-gate root leaves the gate (ICGx1) driving both halves (run 27: 108.6 ps).
# - While setup is under eco_swap_setup_target, the slowest untried stage of the worst path whose
#   outputs keep eco_swap_hold_keep of hold gets a faster cell (R, L, SL).
# - A hold endpoint under eco_swap_hold_target whose launching register has eco_swap_setup_keep of
#   setup slack on its outputs before the swap gets a slower register (SL, L, R). The loop stops at the
#   first endpoint that it cannot help.
proc eco_pin_shapes {mterm} {
    set shapes {}
    foreach mpin [$mterm getMPins] {
        foreach box [$mpin getGeometry] {
            set layer [$box getTechLayer]
            lappend shapes [list [expr {$layer eq "NULL" ? "" : [$layer getName]}] [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
        }
    }
    return [lsort $shapes]
}

proc eco_vt_variant {master step} {
    set order {R L SL}
    if {![regexp {^(.*_ASAP7_75t_)(R|L|SL)$} [$master getName] -> stem vt]} {
        return NULL
    }
    set index [expr {[lsearch $order $vt] + $step}]
    if {$index < 0 || $index >= [llength $order]} {
        return NULL
    }
    set other [[ord::get_db] findMaster $stem[lindex $order $index]]
    if {$other eq "NULL" || [$other getWidth] != [$master getWidth] || [$other getHeight] != [$master getHeight]} {
        return NULL
    }
    # the flow reads the R cells' Liberty for registers only (flow/load.tcl), so a cell without timing
    # at the other threshold stays as it is
    if {![llength [get_lib_cells -quiet */[$other getName]]]} {
        return NULL
    }
    foreach mterm [$master getMTerms] {
        set twin [$other findMTerm [$mterm getName]]
        if {$twin eq "NULL"} {
            return NULL
        }
        if {[eco_pin_shapes $mterm] ne [eco_pin_shapes $twin]} {
            return NULL
        }
    }
    return $other
}

proc eco_pin_name {iterm} {
    return "[[$iterm getInst] getName]/[[$iterm getMTerm] getName]"
}

proc eco_load_slew {net} {
    set worst 0.0
    foreach iterm [$net getITerms] {
        if {![$iterm isInputSignal]} continue
        set pin [get_pins -quiet [eco_pin_name $iterm]]
        if {![llength $pin]} continue
        set slew [get_property $pin slew_max]
        if {$slew ne "" && $slew > $worst} {
            set worst $slew
        }
    }
    return $worst
}

set swaps {}
foreach net [[ord::get_db_block] getNets] {
    if {[$net getSigType] ne "CLOCK"} continue
    set driver [$net getFirstOutput]
    if {$driver eq "NULL"} continue
    set inst [$driver getInst]
    while {[set slew [eco_load_slew $net]] > $eco_clock_slew} {
        set faster [eco_vt_variant [$inst getMaster] 1]
        if {$faster eq "NULL"} break
        set from [[$inst getMaster] getName]
        replace_cell [get_cells [$inst getName]] [$faster getName]
        if {[[$inst getMaster] getName] ne [$faster getName]} {
            puts "eco: [$inst getName] could not be swapped to [$faster getName]"
            break
        }
        sta::delays_invalid
        puts [format "eco: %s from %s to %s, its clock loads at %.1f ps, now %.1f ps" [$inst getName] $from \
            [$faster getName] $slew [eco_load_slew $net]]
        lappend swaps [$inst getName] [$faster getName]
    }
}
# data nets: a driver goes faster while a load's edge is slower than eco_data_slew (partition run 41:
# an input port's BUFx3 drove one load 90 um away at 91.1 ps); the timer is updated once, after all
set data_swaps 0
foreach net [[ord::get_db_block] getNets] {
    if {[$net getSigType] in {POWER GROUND CLOCK}} continue
    set driver [$net getFirstOutput]
    if {$driver eq "NULL"} continue
    set inst [$driver getInst]
    while {[set slew [eco_load_slew $net]] > $eco_data_slew} {
        set faster [eco_vt_variant [$inst getMaster] 1]
        if {$faster eq "NULL"} break
        set from [[$inst getMaster] getName]
        replace_cell [get_cells [$inst getName]] [$faster getName]
        if {[[$inst getMaster] getName] ne [$faster getName]} {
            puts "eco: [$inst getName] could not be swapped to [$faster getName]"
            break
        }
        puts [format "eco: %s from %s to %s, its loads at %.1f ps, now %.1f ps" [$inst getName] $from \
            [$faster getName] $slew [eco_load_slew $net]]
        lappend swaps [$inst getName] [$faster getName]
        incr data_swaps
    }
}
sta::delays_invalid

# setup: while the worst setup slack is under eco_swap_setup_target, the stage of the worst path that
# takes the longest and has not been tried goes to a faster threshold, provided that its outputs keep
# at least eco_swap_hold_keep of hold. Partition run 50 (branch-split gated subtrees) ended its
# detailed route at -0.6 ps on its own extraction and -1.3 ps at sign-off, on 8 port paths from
# chain_in_valid through a chain of fanout buffers into chain_out_data[*].
set setup_swaps 0
set tried [dict create]
if {[info exists eco_swap_setup_target]} {
    while {$setup_swaps < $eco_swap_limit} {
        set path [lindex [find_timing_paths -path_delay max -group_path_count 1 -slack_max $eco_swap_setup_target] 0]
        if {$path eq ""} break
        set before [get_property $path slack]
        set stages {}
        set previous ""
        foreach point [get_property $path points] {
            set pin [get_property $point pin]
            set arrival [get_property $point arrival]
            if {$previous ne "" && [get_property $pin direction] eq "output" \
                    && ![catch {get_cells -of_objects $pin} cell] && [llength $cell]} {
                lappend stages [list [expr {$arrival - $previous}] [sta::sta_to_db_inst $cell]]
            }
            set previous $arrival
        }
        unset path
        set swapped 0
        foreach stage [lsort -real -decreasing -index 0 $stages] {
            set inst [lindex $stage 1]
            if {[dict exists $tried [$inst getName]]} continue
            dict set tried [$inst getName] 1
            set faster [eco_vt_variant [$inst getMaster] 1]
            if {$faster eq "NULL"} continue
            set cell [get_cells [$inst getName]]
            set hold [tcl::mathfunc::min {*}[lmap pin [get_pins -of_objects $cell -filter "direction==output"] {
                get_property $pin slack_min
            }]]
            if {$hold < $eco_swap_hold_keep} continue
            set from [[$inst getMaster] getName]
            replace_cell $cell [$faster getName]
            sta::delays_invalid
            if {[[$inst getMaster] getName] ne [$faster getName]} {
                error "eco: [$inst getName] could not be swapped to [$faster getName]"
            }
            puts [format "eco: %s from %s to %s, its stage %.1f ps on a path at %.2f ps" [$inst getName] $from \
                [$faster getName] [lindex $stage 0] $before]
            lappend swaps [$inst getName] [$faster getName]
            incr setup_swaps
            set swapped 1
            break
        }
        if {!$swapped} {
            puts [format "eco: no stage left to swap on a setup path at %.2f ps" $before]
            break
        }
    }
}

for {set i 0} {$i < $eco_swap_limit} {incr i} {
    # the path's figures are read at once: a path object does not outlive the next timing update
    set path [lindex [find_timing_paths -path_delay min -group_path_count 1 -slack_max $eco_swap_hold_target] 0]
    if {$path eq ""} break
    set start [get_property $path startpoint]
    set before [get_property $path slack]
    unset path
    if {[catch {get_cells -of_objects $start} launch] || ![llength $launch]} break
    set inst [sta::sta_to_db_inst $launch]
    set slower [eco_vt_variant [$inst getMaster] -1]
    if {$slower eq "NULL"} break
    set from [[$inst getMaster] getName]
    set cell [get_cells [$inst getName]]
    # the setup slack is judged before the swap, which is not undone
    set setup [tcl::mathfunc::min {*}[lmap pin [get_pins -of_objects $cell -filter "direction==output"] {
        get_property $pin slack_max
    }]]
    if {$setup < $eco_swap_setup_keep} {
        puts [format "eco: %s left at %s with %.1f ps of setup; the hold endpoint stays at %.2f ps" \
            [$inst getName] $from $setup $before]
        break
    }
    replace_cell $cell [$slower getName]
    sta::delays_invalid
    if {[[$inst getMaster] getName] ne [$slower getName]} {
        puts "eco: [$inst getName] could not be swapped to [$slower getName]; the hold swaps stop"
        break
    }
    puts [format "eco: %s from %s to %s, its hold endpoint at %.2f ps" [$inst getName] $from [$slower getName] $before]
    lappend swaps [$inst getName] [$slower getName]
}
if {[llength $swaps]} {
    # the written database still has the router's patches; the swaps go into it in a session of its own
    set handle [open $build/5_3_eco_swaps.tcl w]
    puts $handle "read_db $build/5_3_eco.odb"
    puts $handle "set block \[ord::get_db_block\]"
    foreach {name master} $swaps {
        puts $handle "\[\$block findInst [list $name]\] swapMaster \[\[ord::get_db\] findMaster $master\]"
    }
    puts $handle "write_db $build/5_3_eco.odb"
    close $handle
    exec openroad -no_init -exit $build/5_3_eco_swaps.tcl >@ stdout 2>@ stderr
    puts [format "eco: %d swaps, setup %.1f ps, hold %.1f ps, %d clock drivers over %.0f ps" [expr {[llength $swaps] / 2}] \
        [expr {[sta::worst_slack_cmd max] * 1e12}] [expr {[sta::worst_slack_cmd min] * 1e12}] \
        [dict size [eco_slow_clock_drivers]] $eco_clock_slew]
}
