set design $::env(BUILD_DIR)/3_place.odb
source flow/load.tcl
source flow/checks.tcl
source flow/report.tcl
source flow/hold.tcl
read_constraints flow/sdc/$level.sdc
free_scan_enable
set block [ord::get_db_block]

# The tree builder puts SRAM and register-file clock pins on a macro tree of their own, clocked well
# ahead of the flops. Take them off the clock before the tree and hang them on the register tree after it.
# Hardened blocks keep theirs on the tree.
set macro_clock_pins {}
foreach inst [$block getInsts] {
    set master [$inst getMaster]
    if {![$master isBlock] || ![file exists $platform/lef/[$master getName].lef]} continue
    foreach pin [get_pins -of_objects [get_cells [$inst getName]] -filter "direction == input"] {
        if {![llength [get_property $pin clocks]]} continue
        set iterm [$inst findITerm [get_property $pin lib_pin_name]]
        lappend macro_clock_pins $iterm
        $iterm disconnect
    }
}
puts "cts: [llength $macro_clock_pins] macro clock pins taken off the tree"

# A top's single tree rooted at the middle of its sinks clocked the east strip 400 ps after the
# column, so a top gets a trunk along the central channel and a tree for each region.
set tree_args {}
set trunk_roots {}
if {$cts_trunk_pitch > 0} {
    source flow/clock_trunk.tcl
    set trunk_roots [trunk_build $cts_trunk_pitch $cts_trunk_buffer]
    set tree_args [list -clk_nets [join [trunk_tree_nets $trunk_roots] " "] \
        -macro_clustering_size $cts_cluster_size -macro_clustering_max_diameter $cts_cluster_diameter]
}

# tree
clock_tree_synthesis -root_buf $cts_root_buffer -buf_list $cts_buffers \
    -sink_clustering_enable -sink_clustering_size $cts_cluster_size -sink_clustering_max_diameter $cts_cluster_diameter \
    -repair_clock_nets {*}$tree_args

# A branch net is a clock net between buffers. Where the tree builder leaves an H-tree's upper
# levels unbuffered, one buffer drives every leaf buffer of a subtree: in partition run 49 each of
# the drain's gated roots (a BUFx12f) drove sixteen BUFx16f over 35 x 25 um, whose inputs read up to
# 125 ps at sign-off against the 90 ps data-slew limit. A level that sets clock_branch_spread has the
# loads of each such net halved along their longer spread until no group spreads over that many um,
# and each group gets a buffer of the driver's kind at its centre, so that every load gains the same
# one stage. It is done here, before any route, so that the global route's trunk rule and clock
# layers (flow/clock_rules.tcl, flow/grt.tcl) take the new nets too: split after the first global
# route in run 48, their wire was routed incrementally on M4 and the trunk fell to 92.8% on its layers.
proc branch_groups {loads spread} {
    set xs [lsort -real [lmap load $loads { lindex $load 1 }]]
    set ys [lsort -real [lmap load $loads { lindex $load 2 }]]
    set width [expr {[lindex $xs end] - [lindex $xs 0]}]
    set height [expr {[lindex $ys end] - [lindex $ys 0]}]
    if {[llength $loads] < 2 || max($width, $height) <= $spread} {
        return [list $loads]
    }
    set axis [expr {$width >= $height ? 1 : 2}]
    set sorted [lsort -real -index $axis $loads]
    set half [expr {[llength $sorted] / 2}]
    return [concat [branch_groups [lrange $sorted 0 [expr {$half - 1}]] $spread] \
        [branch_groups [lrange $sorted $half end] $spread]]
}

proc split_branch_nets {spread least} {
    set block [ord::get_db_block]
    set dbu [[ord::get_db_tech] getDbUnitsPerMicron]
    set nets 0
    set buffers 0
    foreach net [$block getNets] {
        if {[$net getSigType] ne "CLOCK"} continue
        set driver [$net getFirstOutput]
        if {$driver eq "NULL"} continue
        set master [[$driver getInst] getMaster]
        if {![string match BUF* [$master getName]]} continue
        set loads {}
        foreach iterm [$net getITerms] {
            if {![$iterm isInputSignal]} continue
            if {![string match BUF* [[[$iterm getInst] getMaster] getName]]} {
                set loads {}
                break
            }
            set box [$iterm getBBox]
            lappend loads [list [$iterm getInst] [expr {([$box xMin] + [$box xMax]) / 2.0 / $dbu}] \
                [expr {([$box yMin] + [$box yMax]) / 2.0 / $dbu}]]
        }
        if {[llength $loads] < $least} continue
        set groups [branch_groups $loads $spread]
        if {[llength $groups] < 2} continue
        incr nets
        foreach group $groups {
            set x 0.0
            set y 0.0
            foreach load $group {
                set x [expr {$x + [lindex $load 1] / [llength $group]}]
                set y [expr {$y + [lindex $load 2] / [llength $group]}]
            }
            set name clkbuf_branch_[incr ::clock_branches]
            set buffer [odb::dbInst_create $block $master $name]
            $buffer setLocation [expr {round($x * $dbu)}] [expr {round($y * $dbu)}]
            $buffer setPlacementStatus PLACED
            [$buffer findITerm A] connect $net
            set branch [odb::dbNet_create $block clknet_branch_$::clock_branches]
            $branch setSigType CLOCK
            [$buffer findITerm Y] connect $branch
            foreach load $group {
                set input [[lindex $load 0] findITerm A]
                $input disconnect
                $input connect $branch
            }
            incr buffers
        }
    }
    puts "cts: $nets branch nets over $spread um split behind $buffers buffers"
}
set clock_branches 0
if {[info exists clock_branch_spread]} {
    split_branch_nets $clock_branch_spread $clock_branch_least
}

if {[llength $trunk_roots]} {
    set ::clock_tree_built 1
    read_constraints flow/sdc/$level.sdc
    set views [lmap macro $::env(MACROS) { expr {[file exists build/$macro/${macro}_slow.lib] ? "build/$macro/${macro}_slow.lib" : [continue]} }]
    trunk_trim $trunk_roots $cts_delay_buffer 2 $cts_delay_step
    trunk_balance $trunk_roots [partition_insertion [lindex $views 0]] $cts_delay_buffer 2
}

# buffers of the ungated tree that drive the leaf buffers, found from the clock port
set branches {}
set nets [list [[$block findBTerm clk] getNet]]
while {[llength $nets]} {
    set nets [lassign $nets net]
    foreach iterm [$net getITerms] {
        set inst [$iterm getInst]
        if {![$iterm isInputSignal] || ![string match BUF* [[$inst getMaster] getName]]} continue
        set output [[$inst findITerm Y] getNet]
        if {$output eq "NULL"} continue
        set leaf 0
        foreach load [$output getITerms] {
            set next [$load getInst]
            if {![$load isInputSignal] || ![string match BUF* [[$next getMaster] getName]]} continue
            set next_net [[$next findITerm Y] getNet]
            if {$next_net eq "NULL"} continue
            foreach sink [$next_net getITerms] {
                if {[string match *DF* [[[$sink getInst] getMaster] getName]]} {
                    set leaf 1
                }
            }
        }
        if {$leaf} {
            lappend branches $inst
        } else {
            lappend nets $output
        }
    }
}
if {![llength $branches]} {
    error "cts: no branch buffer found below clk"
}

# Each macro clock pin gets two buffers of its own: one beside the nearest branch buffer and in
# parallel with it, and one on the row nearest the pin, so that the macro is clocked with the flops.
set dbu [[ord::get_db_tech] getDbUnitsPerMicron]
set rows [$block getRows]
set count 0
foreach iterm $macro_clock_pins {
    set box [$iterm getBBox]
    set x [expr {([$box xMin] + [$box xMax]) / 2}]
    set y [expr {([$box yMin] + [$box yMax]) / 2}]

    set spot {}
    foreach row $rows {
        set row_box [$row getBBox]
        set near_x [expr {min(max($x, [$row_box xMin]), [$row_box xMax] - 2 * $dbu)}]
        set near_y [$row_box yMin]
        set distance [expr {abs($near_x - $x) + abs($near_y - $y)}]
        if {![llength $spot] || $distance < [lindex $spot 0]} {
            set spot [list $distance $near_x $near_y]
        }
    }

    set best {}
    foreach branch $branches {
        lassign [$branch getLocation] branch_x branch_y
        set distance [expr {abs($branch_x - [lindex $spot 1]) + abs($branch_y - [lindex $spot 2])}]
        if {![llength $best] || $distance < [lindex $best 0]} {
            set best [list $distance $branch]
        }
    }
    set branch [lindex $best 1]

    set net [[$branch findITerm A] getNet]
    foreach stage {0 1} location [list [$branch getLocation] [lrange $spot 1 2]] {
        set name "clkbuf_macro_${count}_$stage"
        set buffer [odb::dbInst_create $block [[ord::get_db] findMaster $macro_clock_buffer] $name]
        $buffer setLocation {*}$location
        $buffer setPlacementStatus PLACED
        [$buffer findITerm A] connect $net
        set net [odb::dbNet_create $block "${name}_clk"]
        $net setSigType CLOCK
        [$buffer findITerm Y] connect $net
    }
    $iterm connect $net
    incr count
}
puts "cts: $count macro clock pins hung on the register tree"
global_connect
detailed_placement
estimate_parasitics -placement

# Port budgets count from the mean clock arrival, so the constraints are read again over the built tree.
set ::clock_tree_built 1
read_constraints flow/sdc/$level.sdc
free_scan_enable
estimate_parasitics -placement
report_clock_skew
report_clock_latency -include_internal_latency

# clock gates whose enables miss, on a top's trunk
if {[llength $trunk_roots]} {
    trunk_skew_gates $cts_delay_buffer $::trunk_step $setup_margin 4
    detailed_placement
    estimate_parasitics -placement
}

# a level's own tree settings
set scan_restitch 0
set early_port_gates {}
set hold_delay_repair 0
if {[file exists flow/settings/$level.cts.tcl]} {
    source flow/settings/$level.cts.tcl
}
if {[llength $trunk_roots] && [llength $early_port_gates]} {
    early_port_gates $early_port_gates $setup_margin
    detailed_placement
    estimate_parasitics -placement
}
if {$scan_restitch} {
    source flow/scan_restitch.tcl
    scan_restitch $scan_chains
    estimate_parasitics -placement
    repair_design -max_wire_length $max_wire_length -slew_margin $repair_margin -cap_margin $repair_margin
    detailed_placement
    estimate_parasitics -placement
}

# A level that sets clock_tree_slew_target holds every pin that a clock reaches to that edge, in ps:
# its clock gates are sized by clock_gate_sizes, then the tree's drivers are made stronger and its
# clock port gets a buffer (flow/clock_slew.tcl), before setup and hold are repaired on that tree.
if {[info exists clock_tree_slew_target]} {
    source flow/clock_slew.tcl
    size_clock_gates $clock_gate_sizes
    repair_clock_slew $clock_tree_slew_target $cts_root_buffer $clock_slew_passes
    report_clock_skew
}

# setup at the slow corner, then hold at the fast corner with margin for flat timing at the top
repair_timing -setup -setup_margin $setup_margin -repair_tns 100 -verbose
hold_repair -hold_margin $hold_margin -setup_margin $setup_margin -max_buffer_percent 20 -verbose
global_connect
detailed_placement
optimize_mirroring
check_placement -verbose
check_supplies

estimate_parasitics -placement
file mkdir $build/reports
timing_reports $build/reports/4_cts_timing.txt
write_metrics $build/4_cts.metrics cts
report_design_area

write_db $build/4_cts.odb
