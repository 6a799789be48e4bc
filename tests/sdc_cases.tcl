set failures 0

proc result {name ok detail} {
    puts "check_sdc: [expr {$ok ? "pass" : "FAIL"}] $name: $detail"
    if {!$ok} {
        incr ::failures
    }
}

proc finish {} {
    if {$::failures} {
        puts "check_sdc: $::failures failed"
        exit 1
    }
    exit 0
}

# the uncertainty that a reported path carries, from the report's own line
proc path_uncertainty {path_end} {
    utl::redirectStringBegin
    sta::report_path_end $path_end
    set text [utl::redirectStringEnd]
    if {![regexp -line {^\s*(-?[0-9.]+)\s+-?[0-9.]+\s+clock uncertainty$} $text -> value]} {
        return {}
    }
    return [expr {abs($value)}]
}

# The top's constraints (CHECK_SDC, or the committed file) in one mode, on a top database whose chains are stitched (the tree stage
# or later), with the partition's timing views.
set mode $::env(CHECK_MODE)
set ::SIGNOFF_MODE $mode
set design $::env(CHECK_DB)
set ::env(VIEW_CORNER) [dict get {func slow shift slow} $mode]
source flow/load.tcl
estimate_parasitics -placement
set ::clock_tree_built 1
set sdc [expr {[info exists ::env(CHECK_SDC)] ? $::env(CHECK_SDC) : "flow/sdc/ebu_top.sdc"}]
read_constraints $sdc
set_propagated_clock [all_clocks]

if {$mode eq "func"} {
    # Checks clocked at a partition's clock pin keep the core clock's uncertainty, 35 ps setup and
    # 10 ps hold, and the model margins that the constraints add to them.
    set margins {}
    foreach check {setup hold} {
        set variable ::model_${check}_margin
        result "$check model margin" [info exists $variable] "the constraints [expr {[info exists $variable] ? "set [set $variable] ps" : "set no $variable"}]"
        dict set margins $check [expr {[info exists $variable] ? [set $variable] : 0}]
    }
    foreach {side check least} [list max setup [expr {35 + [dict get $margins setup]}] min hold [expr {10 + [dict get $margins hold]}]] {
        foreach partition [get_cells u_part*] {
            set name [get_full_name $partition]
            set pins [get_pins $name/* -filter "direction == input"]
            set ends [find_timing_paths -to $pins -path_delay $side -group_path_count 1 -endpoint_path_count 1]
            if {![llength $ends]} {
                result "$name $check" 0 "no $check check at the partition's inputs"
                continue
            }
            set path_end [lindex $ends 0]
            set uncertainty [path_uncertainty $path_end]
            set pin [get_full_name [$path_end pin]]
            if {$uncertainty eq ""} {
                result "$name $check" 0 "the path to $pin reports no clock uncertainty"
                continue
            }
            result "$name $check" [expr {$uncertainty >= $least - 0.001}] \
                "$pin carries $uncertainty ps of $check uncertainty, at least $least ps wanted"
        }
    }
    finish
}

# In shift, the path from each lockup latch into the hclk flops is checked against both clocks'
# edges, for setup and for hold, and not only bounded as a crossing.
# OpenSTA passes no edge through a clock gate whose enable is held at 1, as scan_en holds it in
# shift, so the latch would have no clock here. The case analysis is taken off for this question,
# which is about the exceptions alone.
unset_case_analysis [get_ports scan_en]
set latches [get_cells -quiet scan_lockup_*]
result "lockup latches" [expr {[llength $latches] > 0}] "[llength $latches] in $design"
foreach latch $latches {
    set name [get_full_name $latch]
    foreach {side check} {max setup min hold} {
        set ends [find_timing_paths -from $latch -path_delay $side -group_path_count 1 -endpoint_path_count 1]
        if {![llength $ends]} {
            result "$name $check" 0 "no timed $check path from the latch"
            continue
        }
        set path_end [lindex $ends 0]
        set target [get_property [$path_end target_clk] name]
        set checked [expr {[$path_end is_check] && ![$path_end is_path_delay] && $target eq "hclk"}]
        result "$name $check" $checked \
            "to [get_full_name [$path_end pin]], captured by $target, [expr {[$path_end is_path_delay] ? "a path delay bound" : "a register check"}], slack [format %.1f [sta::time_sta_ui [$path_end slack]]] ps"
    }
}
finish
