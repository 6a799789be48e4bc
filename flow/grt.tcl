set design $::env(BUILD_DIR)/4_cts.odb
source flow/load.tcl
source flow/checks.tcl
source flow/report.tcl
source flow/hold.tcl
source flow/clock_rules.tcl
read_constraints flow/sdc/$level.sdc
free_scan_enable
file mkdir $build/reports

# Clock nets above the leaf buffers take the trunk layers, and leaf nets the signal layers.
set_routing_layers -signal [join $routing_layers -] -clock [join $clock_trunk_layers -]
foreach {layer adjustment} $layer_adjustments {
    set_global_routing_layer_adjustment $layer $adjustment
}

# the router's own congestion table gives the overflow, so a route that prints none stops the stage
proc routed {args} {
    utl::redirectStringBegin
    set failed [catch {global_route -congestion_report_file $::build/reports/5_1_congestion.rpt {*}$args} message]
    set log [utl::redirectStringEnd]
    puts -nonewline $log
    if {$failed} {
        error $message
    }
    if {![regexp -line {^Total\s+\d+\s+\d+\s+\S+%\s+\d+\s*/\s*\d+\s*/\s*(\d+)} $log -> overflow]} {
        error "grt: no congestion report in the router's output"
    }
    set ::overflow $overflow
}

proc route_incremental {} {
    global_route -start_incremental
    detailed_placement
    routed -end_incremental -allow_congestion -verbose
}

# Leaf clock nets that reach registers in the channels between SRAM pairs can detour, and their
# clock pins then break the grade's transition limit. The slow pins of each such net are split by
# halving along their longer spread while a group has more than clock_leaf_group pins or spreads over
# more than clock_leaf_spread um (a level that sets neither keeps them in one group), and each group
# gets a buffer at its centre. One buffer for all slow pins of a net left up to 17 pins on a BUFx8
# spread over the top's column in run 39, and 101 register clock pins over 40 ps at TT after the
# detailed route; groups of at most eight still left seven pins over 139 um on one buffer in run 40.
proc clock_pin_groups {pins} {
    set xs [lsort -real [lmap pin $pins { lindex $pin 1 }]]
    set ys [lsort -real [lmap pin $pins { lindex $pin 2 }]]
    set width [expr {[lindex $xs end] - [lindex $xs 0]}]
    set height [expr {[lindex $ys end] - [lindex $ys 0]}]
    set many [expr {[info exists ::clock_leaf_group] && $::clock_leaf_group >= 1 && [llength $pins] > $::clock_leaf_group}]
    set wide [expr {[info exists ::clock_leaf_spread] && [llength $pins] > 1 && max($width, $height) > $::clock_leaf_spread}]
    if {!$many && !$wide} {
        return [list $pins]
    }
    set axis [expr {$width >= $height ? 1 : 2}]
    set sorted [lsort -real -index $axis $pins]
    set half [expr {[llength $sorted] / 2}]
    return [concat [clock_pin_groups [lrange $sorted 0 [expr {$half - 1}]]] \
        [clock_pin_groups [lrange $sorted $half end]]]
}

proc repair_clock_leaves {} {
    set slow_pins {}
    set dbu [[ord::get_db_tech] getDbUnitsPerMicron]
    foreach pin [all_registers -clock_pins] {
        if {[get_property $pin slew_max] > $::clock_slew_target} {
            set box [[sta::sta_to_db_pin $pin] getBBox]
            dict lappend slow_pins [get_full_name [get_nets -of_objects $pin]] \
                [list $pin [expr {([$box xMin] + [$box xMax]) / 2.0 / $dbu}] [expr {([$box yMin] + [$box yMax]) / 2.0 / $dbu}]]
        }
    }
    set buffers 0
    dict for {net pins} $slow_pins {
        foreach group [clock_pin_groups $pins] {
            set x 0.0
            set y 0.0
            foreach pin $group {
                set x [expr {$x + [lindex $pin 1] / [llength $group]}]
                set y [expr {$y + [lindex $pin 2] / [llength $group]}]
            }
            set name clkbuf_repair_[incr ::clock_repairs]
            insert_buffer -buffer_cell $::clock_leaf_buffer -net [get_nets $net] \
                -load_pins [lmap pin $group { lindex $pin 0 }] -location [list $x $y] \
                -buffer_name $name -net_name clknet_repair_$::clock_repairs
            incr buffers
        }
    }
    puts "grt: [dict size $slow_pins] leaf clock nets given $buffers buffers beside their registers"
}
set clock_repairs 0

# Hold repair gives up on a few shift paths (RSZ-0064). Each of those scan inputs gets a delay cell.
proc delay_scan_inputs {} {
    set count 0
    foreach path_end [find_timing_paths -path_delay min -scenes fast -group_path_count 1000 -endpoint_path_count 1 -slack_max 0] {
        set pin [get_property $path_end endpoint]
        if {[get_property $pin lib_pin_name] ne "SI"} continue
        insert_buffer -buffer_cell $::hold_delay_cell -load_pins $pin -buffer_name hold_delay_$count -net_name hold_delay_net_$count
        incr count
    }
    puts "grt: $count scan inputs given a delay cell"
}

# Placement's repair buffers long wires along their Steiner routes, and legalization can leave two
# of them facing each other across a hardened block, at one height: the router then has to find a
# detour of 140 um outside the net's box, and the top's first route had not ended after an hour on
# one such net (run 28). The driver of each such net moves to the middle of the nearest channel
# beside the block, so that the net's box takes in the channel. Kit macros are left alone.
proc unblock_crossings {} {
    set block [ord::get_db_block]
    set dbu [[ord::get_db_tech] getDbUnitsPerMicron]
    set boxes {}
    foreach inst [$block getInsts] {
        set master [$inst getMaster]
        if {[$master isBlock] && ![file exists $::platform/lef/[$master getName].lef]} {
            set box [$inst getBBox]
            lappend boxes [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
        }
    }
    if {![llength $boxes]} {
        return
    }
    set core [$block getCoreArea]
    set least [expr {5 * $dbu}]
    set moved 0
    foreach net [$block getNets] {
        if {[$net getSigType] ne "SIGNAL"} continue
        set driver [$net getFirstOutput]
        if {$driver eq "NULL" || [[[$driver getInst] getMaster] isBlock]} continue
        set inst [$driver getInst]
        lassign [iterm_point $driver] dx dy
        foreach iterm [$net getITerms] {
            if {![$iterm isInputSignal] || [[[$iterm getInst] getMaster] isBlock]} continue
            lassign [iterm_point $iterm] lx ly
            foreach box $boxes {
                lassign $box x0 y0 x1 y1
                if {min($dx, $lx) < $x0 && max($dx, $lx) > $x1 && min($dy, $ly) > $y0 && max($dy, $ly) < $y1} {
                    # across in x: the nearest channel above or below the block
                    set spot [channel_middle $boxes $y0 $y1 [$core yMin] [$core yMax] $dy $least 1 $x0 $x1]
                    if {[llength $spot]} {
                        $inst setLocation [expr {int($dx)}] [expr {int($spot)}]
                        incr moved
                    }
                    break
                } elseif {min($dy, $ly) < $y0 && max($dy, $ly) > $y1 && min($dx, $lx) > $x0 && max($dx, $lx) < $x1} {
                    set spot [channel_middle $boxes $x0 $x1 [$core xMin] [$core xMax] $dx $least 0 $y0 $y1]
                    if {[llength $spot]} {
                        $inst setLocation [expr {int($spot)}] [expr {int($dy)}]
                        incr moved
                    }
                    break
                }
            }
        }
    }
    puts "grt: $moved drivers moved off a route across a hardened block"
    if {$moved} {
        detailed_placement
    }
}

proc iterm_point {iterm} {
    set box [$iterm getBBox]
    return [list [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]]
}

# the middle of the free span beside a block (in y when across is 1, else in x), at least least wide,
# the nearer of the two to at; blocks that share the block's span across (c_low to c_high) bound it
proc channel_middle {boxes low high core_low core_high at least across c_low c_high} {
    set best {}
    foreach side {below above} {
        set edge [expr {$side eq "below" ? $core_low : $core_high}]
        foreach box $boxes {
            lassign $box x0 y0 x1 y1
            if {$across} {
                lassign [list $y0 $y1 $x0 $x1] b0 b1 c0 c1
            } else {
                lassign [list $x0 $x1 $y0 $y1] b0 b1 c0 c1
            }
            if {$c0 >= $c_high || $c1 <= $c_low} continue
            if {$side eq "below" && $b1 <= $low && $b1 > $edge} {
                set edge $b1
            } elseif {$side eq "above" && $b0 >= $high && $b0 < $edge} {
                set edge $b0
            }
        }
        lassign [expr {$side eq "below" ? [list $edge $low] : [list $high $edge]}] from to
        if {$to - $from < $least} continue
        set middle [expr {($from + $to) / 2}]
        if {![llength $best] || abs($middle - $at) < abs($best - $at)} {
            set best $middle
        }
    }
    return $best
}
unblock_crossings

# a level's own global route settings
set grt_drop_clock_ndr 0
set grt_trunk_rule 0
set grt_last_setup_repair 0
set hold_delay_repair 0
if {[file exists flow/settings/$level.grt.tcl]} {
    source flow/settings/$level.grt.tcl
}
if {$grt_drop_clock_ndr} {
    puts "grt: [drop_clock_rules] clock nets routed at default width and spacing"
}

if {$grt_trunk_rule} {
    trunk_rule
}

# global route, kept on failure so that its congestion can be read
routed -allow_congestion -verbose
if {$overflow} {
    write_db $build/5_1_grt_overflow.odb
    error "grt: overflow $overflow after global route"
}

# Port budgets count from the mean clock arrival, which is measured again on routed wires.
estimate_parasitics -global_routing
set ::clock_tree_built 1
read_constraints flow/sdc/$level.sdc
free_scan_enable

# electrical repair on routed wire lengths
repair_design -slew_margin $route_repair_margin -cap_margin $route_repair_margin
repair_clock_leaves
global_connect
route_incremental

# setup at the slow corner, then hold at the fast corner
estimate_parasitics -global_routing
repair_timing -setup -setup_margin $setup_margin -repair_tns 100 -verbose
hold_repair -hold_margin $hold_margin -setup_margin $setup_margin -max_buffer_percent 10 -verbose
global_connect
detailed_placement

# Incremental routes detour around the wires already in place, so the repaired netlist is routed
# afresh and its slew repaired once more.
if {$grt_trunk_rule} {
    trunk_rule
}
routed -allow_congestion -verbose
estimate_parasitics -global_routing
repair_design -slew_margin $route_repair_margin -cap_margin $route_repair_margin
repair_clock_leaves
if {$grt_last_setup_repair} {
    repair_timing -setup -setup_margin $setup_margin -repair_tns 100 -verbose
}
hold_repair -hold_margin $hold_margin -setup_margin $setup_margin -max_buffer_percent 2 -verbose
delay_scan_inputs
global_connect
route_incremental

# The last hold repair loads registers whose outputs are weak: in partition run 49, 24 of sign-off's
# 40 slow pins were on nets of the drain's SDFHx1 beat registers, whose QN drives a hold buffer
# 15 um away, and 71 pins were over the limit at the end of this stage. A slew repair at this point
# adds buffers and wire that the next route detours (run 48: 168 slow pins after an incremental
# route). Each driver whose net reads over the repair target on the route is instead given the next
# stronger size of its kind, which adds no net, and the sized cells are legalized and routed again.
proc data_slew_limit {} {
    set file build/grade/$::level.sdc
    set fh [open $file]
    set text [read $fh]
    close $fh
    if {![regexp -line {^set_max_transition -data_path (\S+) } $text -> limit]} {
        error "grt: no data-path transition limit in $file"
    }
    return $limit
}

proc net_slew {net} {
    set worst 0.0
    foreach iterm [$net getITerms] {
        set pin [get_pins -quiet "[[$iterm getInst] getName]/[[$iterm getMTerm] getName]"]
        if {![llength $pin]} continue
        set slew [get_property $pin slew_max]
        if {$slew ne "" && $slew > $worst} {
            set worst $slew
        }
    }
    return $worst
}

# the next stronger size of a cell's kind at its threshold that the flow may use, or NULL
proc stronger_size {master} {
    if {![regexp {^(.*x)(\d+)(f?_ASAP7_75t_(?:R|L|SL))$} [$master getName] -> stem drive tail]} {
        return NULL
    }
    for {set size [expr {$drive + 1}]} {$size <= 24} {incr size} {
        set name $stem$size$tail
        set other [[ord::get_db] findMaster $name]
        if {$other eq "NULL" || ![llength [get_lib_cells -quiet */$name]]} continue
        set barred 0
        foreach pattern $::flow_dont_use {
            if {[string match $pattern $name]} {
                set barred 1
            }
        }
        if {$barred} continue
        set same 1
        foreach mterm [$master getMTerms] {
            if {[$other findMTerm [$mterm getName]] eq "NULL"} {
                set same 0
            }
        }
        if {$same} {
            return $other
        }
    }
    return NULL
}

proc upsize_slow_drivers {} {
    set target [expr {[data_slew_limit] * (1 - $::route_repair_margin / 100.0)}]
    set sized 0
    set left 0
    foreach net [[ord::get_db_block] getNets] {
        if {[$net getSigType] in {POWER GROUND CLOCK}} continue
        set driver [$net getFirstOutput]
        if {$driver eq "NULL"} continue
        set inst [$driver getInst]
        if {[[$inst getMaster] isBlock]} continue
        set slew [net_slew $net]
        while {$slew > $target} {
            set stronger [stronger_size [$inst getMaster]]
            if {$stronger eq "NULL"} {
                incr left
                break
            }
            replace_cell [get_cells [$inst getName]] [$stronger getName]
            if {[[$inst getMaster] getName] ne [$stronger getName]} {
                error "grt: [$inst getName] could not be sized to [$stronger getName]"
            }
            incr sized
            set slew [net_slew $net]
        }
    }
    puts [format "grt: %d drivers sized up for nets over %.1f ps, %d nets left over it at the largest size" $sized $target $left]
    return $sized
}

estimate_parasitics -global_routing
global_route -start_incremental
upsize_slow_drivers
global_connect
detailed_placement
routed -end_incremental -allow_congestion -verbose

# ASAP7 states no antenna rules, so a violation here means a changed technology file
set antennas [check_antennas -report_file $build/reports/5_1_antennas.txt]
if {$antennas} {
    repair_antennas -iterations 5 -ratio_margin 20
    set antennas [check_antennas -report_file $build/reports/5_1_antennas.txt]
}

check_placement -verbose
check_supplies
puts "grt: overflow $overflow, antenna violations $antennas"

estimate_parasitics -global_routing
timing_reports $build/reports/5_1_grt_timing.txt
write_metrics $build/5_1_grt.metrics grt [list overflow $overflow antenna_violations $antennas]
report_design_area
if {$overflow || $antennas} {
    write_db $build/5_1_grt_overflow.odb
    error "grt: overflow $overflow, antenna violations $antennas"
}

write_db $build/5_1_grt.odb
