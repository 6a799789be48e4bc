set design $::env(BUILD_DIR)/3_1_gpl.odb
source flow/load.tcl
source flow/checks.tcl
source flow/report.tcl
read_constraints flow/sdc/$level.sdc

# A buffer goes at every switching port, so that the level above sees one pin of known load and drive.
# The scan enable is still under case analysis here and gets none, so that its own fanout limit builds its tree.
buffer_ports -inputs -outputs
free_scan_enable

# electrical repair
if {!$place_flop_sizing} {
    # Resizing a flop changes a pin of the unbuffered clock net, whose delay is then reduced again over
    # all its sinks. At 11,000 flops that kept repair running for over an hour, so flops keep their size until the tree exists.
    set_dont_use [get_lib_cells {SDFHx2_* SDFHx3_* SDFHx4_*}]
}
# Slew repair alone strings the buffers of a net with thousands of loads into a chain along its
# Steiner tree, so such nets first get fanout trees.
if {$place_fanout_trees} {
    repair_design -pre_placement -max_wire_length $max_wire_length -slew_margin $repair_margin -cap_margin $repair_margin
}
estimate_parasitics -placement
repair_design -max_wire_length $max_wire_length -slew_margin $repair_margin -cap_margin $repair_margin
global_connect

# The repair puts its buffers where the long and wide nets run, so a level whose global placement was
# even can leave some areas far fuller than the rest. Where the level sets place_spread_density, the
# global placer runs again from the repaired placement, on coarse bins, with that target. It first
# pulls the cells together and then spreads them out again, so every area moves (run 57 on the top:
# 0.6 um on average, wire length 4% lower at the end); the repairs after it see the spread placement.
# Cells east of the westmost partition (the channels' repeaters and the east strip) stay where the
# repair put them: spread with the column at 0.47, they left their routes and crossed the central
# channel's cut 1.75 times per signal, and the global route of run 59 overflowed there.
if {[info exists place_spread_density] && $place_spread_density ne ""} {
    set block [ord::get_db_block]
    set blocks_west {}
    foreach inst [$block getInsts] {
        set master [$inst getMaster]
        if {[$master isBlock] && ![file exists $platform/lef/[$master getName].lef]} {
            lappend blocks_west [lindex [$inst getLocation] 0]
        }
    }
    set held {}
    if {[llength $blocks_west]} {
        set edge [tcl::mathfunc::min {*}$blocks_west]
        foreach inst [$block getInsts] {
            set master [$inst getMaster]
            if {[$master isBlock] || [$master isCore] == 0 || [$inst isFixed]} continue
            if {[lindex [$inst getLocation] 0] >= $edge} {
                $inst setPlacementStatus FIRM
                lappend held $inst
            }
        }
    }
    puts "place: [llength $held] cells held in place for the spread"
    global_placement -skip_initial_place -bin_grid_count $place_spread_bins \
        -density $place_spread_density -overflow $place_spread_overflow
    foreach inst $held {
        $inst setPlacementStatus PLACED
    }
    global_connect
}

# legal placement, then the slew that legalization moved
set legalize_args [expr {[llength $place_max_displacement] ? [list -max_displacement $place_max_displacement] : {}}]
detailed_placement {*}$legalize_args
estimate_parasitics -placement
repair_design -max_wire_length $max_wire_length -slew_margin $repair_margin -cap_margin $repair_margin
global_connect
detailed_placement {*}$legalize_args

# setup, where the level allows the time
if {$place_repair_setup} {
    estimate_parasitics -placement
    repair_timing -setup -setup_margin $setup_margin -repair_tns 100 -max_iterations $place_repair_iterations -verbose
    global_connect
    detailed_placement {*}$legalize_args
}
optimize_mirroring
check_placement -verbose
check_supplies

# reports at the slow corner for setup, the fast one for hold
estimate_parasitics -placement
file mkdir $build/reports
timing_reports $build/reports/3_place_timing.txt
write_metrics $build/3_place.metrics place
report_design_area

write_db $build/3_place.odb
