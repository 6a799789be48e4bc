set failures 0

proc result {name ok detail} {
    puts "check_model_margin: [expr {$ok ? "pass" : "FAIL"}] $name: $detail"
    if {!$ok} {
        incr ::failures
    }
}

proc finish {} {
    if {$::failures} {
        puts "check_model_margin: $::failures failed"
        exit 1
    }
    exit 0
}

# The partition's timing model is judged against the partition itself at each input pin, both timed
# alike: a clock edge at the clock pin, no uncertainty, no input delay and the same transitions. The requirement at a pin is the period less the slack of its worst
# path, for setup at the slow corner and the negated hold slack at the fast corner. The flat side
# carries the grade's derates; the difference is what the top's margins at the partitions' clock pins
# must cover.
set corner $::env(MARGIN_CORNER)
set check [dict get {slow setup fast hold} $corner]
set side [dict get {slow max fast min} $corner]
set table $::env(MARGIN_DIR)/$corner.tsv
set data_transition 30
set clock_transition 20

proc requirement {pin side period} {
    set ends [find_timing_paths -from $pin -path_delay $side -group_path_count 1 -endpoint_path_count 1]
    if {![llength $ends]} {
        return {}
    }
    set slack [[lindex $ends 0] slack]
    set slack [sta::time_sta_ui $slack]
    return [expr {$side eq "max" ? $period - $slack : -$slack}]
}

proc apply_environment {period inputs} {
    global data_transition clock_transition
    set_clock_uncertainty 0 [get_clocks clk]
    set_input_delay 0 -clock clk $inputs
    set_input_transition $data_transition $inputs
    set_input_transition $clock_transition [get_ports clk]
}

if {$::env(MARGIN_PHASE) eq "flat"} {
    # the routed partition with its extraction, in openroad
    set design $::env(BUILD_DIR)/6_final.odb
    set ::timing_view 1
    set ::env(VIEW_CORNER) $corner
    source flow/load.tcl
    read_spef $build/6_final.spef
    create_clock -name clk -period 1250 [get_ports clk]
    set_propagated_clock [get_clocks clk]
    set_case_analysis 0 [get_ports scan_en]
    set_load 10 [all_outputs]
    read_constraints build/grade/ebu_partition.sdc
    set period [get_property [get_clocks clk] period]
    set inputs [all_inputs -no_clocks]
    apply_environment $period $inputs

    file mkdir $::env(MARGIN_DIR)
    set handle [open $table w]
    set count 0
    foreach port $inputs {
        set name [get_full_name $port]
        set derated [requirement $port $side $period]
        if {$derated eq ""} continue
        puts $handle "$name\t$derated"
        incr count
    }
    close $handle
    result "flat $corner" [expr {$count > 0}] "$count input pins with a $check check, written to $table"
    finish
}

# the model, in sta, behind a wrapper that passes every pin to a port of the same name
set library $::env(MODEL_LIB)
read_liberty $library
set cell [get_lib_cells */ebu_partition]
if {![llength $cell]} {
    result "model" 0 "$library holds no cell ebu_partition"
    finish
}
set buses [dict create]
foreach pin [get_lib_pins */ebu_partition/*] {
    set name [get_name $pin]
    set direction [get_property $pin direction]
    if {$direction ni {input output}} continue
    if {[regexp {^(.+)\[([0-9]+)\]$} $name -> base index]} {
        set width [expr {[dict exists $buses $base] ? max([lindex [dict get $buses $base] 1], $index + 1) : $index + 1}]
        dict set buses $base [list $direction $width]
    } else {
        dict set buses $name [list $direction 0]
    }
}
set wrapper $::env(MARGIN_DIR)/model_wrapper.v
set handle [open $wrapper w]
puts $handle "module model_wrapper ([join [dict keys $buses] {, }]);"
dict for {name entry} $buses {
    lassign $entry direction width
    puts $handle "  $direction [expr {$width ? "\[[expr {$width - 1}]:0\] " : ""}]$name;"
}
puts $handle "  ebu_partition u_part ([join [lmap name [dict keys $buses] { string cat ".$name" "($name)" }] {, }]);"
puts $handle "endmodule"
close $handle
read_verilog $wrapper
link_design model_wrapper

create_clock -name clk -period 1250 [get_ports clk]
set_propagated_clock [get_clocks clk]
set period [get_property [get_clocks clk] period]
set inputs [all_inputs -no_clocks]
apply_environment $period $inputs

# the margins that the top's constraints give
set handle [open flow/sdc/ebu_top.sdc]
set sdc [read $handle]
close $handle
if {![regexp -line "^set model_${check}_margin (\[0-9.\]+)\$" $sdc -> margin]} {
    result "top margin" 0 "flow/sdc/ebu_top.sdc sets no model_${check}_margin"
    finish
}

if {![file readable $table]} {
    result "flat table" 0 "$table is missing"
    finish
}
set handle [open $table]
set rows [split [string trim [read $handle]] "\n"]
close $handle
set worst_error -1e9
set worst_pin ""
set compared 0
set missing {}
set errors {}
foreach row $rows {
    if {[llength [split $row "\t"]] != 2} {
        result "flat table" 0 "unparsed line '$row' in $table"
        finish
    }
    lassign [split $row "\t"] name flat
    set port [get_ports -quiet $name]
    set model [expr {[llength $port] ? [requirement $port $side $period] : ""}]
    if {$model eq ""} {
        lappend missing $name
        continue
    }
    set error [expr {$flat - $model}]
    lappend errors [list $name $flat $model $error]
    incr compared
    if {$error > $worst_error} {
        set worst_error $error
        set worst_pin $name
    }
}
set handle [open $::env(MARGIN_DIR)/${corner}_errors.tsv w]
foreach entry $errors {
    puts $handle [join $entry "\t"]
}
close $handle
foreach entry [lrange [lsort -real -decreasing -index 3 $errors] 0 9] {
    lassign $entry name flat model error
    puts [format "check_model_margin: %-28s flat %8.1f ps  model %8.1f ps  model optimistic by %6.1f ps" $name $flat $model $error]
}
result "pins" [expr {![llength $missing]}] "$compared compared, [llength $missing] with a $check check in the partition and none in the model [lrange $missing 0 4]"
result "$check margin" [expr {$compared > 0 && $worst_error <= $margin}] \
    [format "the model reads %s up to %.1f ps better than the partition (%s), the top's margin is %s ps" $check $worst_error $worst_pin $margin]
finish
