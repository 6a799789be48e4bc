#!/usr/bin/env tclsh
# usage: tclsh flow/grade.tcl LEVEL OUTDIR

lassign $argv level outdir
if {$level eq "" || $outdir eq ""} {
    puts stderr "usage: grade.tcl LEVEL OUTDIR"
    exit 2
}
set libdir $::env(FLOW_HOME)/platforms/asap7/lib/NLDM

# long-life grade
set cell_late 1.10
set cell_early 0.95
set net_late 1.05
set net_early 0.95
set typical_late 1.15
set typical_early 0.90
set clock_transition 40.0
set data_transition 90.0
set trunk_layers [dict create ebu_partition {M5 M6} ebu_top {M6 M7}]

proc read_liberty_text {path} {
    set channel [open $path rb]
    if {[string match *.gz $path]} {
        zlib push gunzip $channel
    }
    fconfigure $channel -translation auto
    set text [read $channel]
    close $channel
    return $text
}

# every number in the view, converted to ps
proc transitions_ps {text} {
    set scale 1.0
    if {[regexp {time_unit\s*:\s*"1ns"} $text]} {
        set scale 1000.0
    }
    set found {}
    foreach {match value} [regexp -all -inline {max_transition\s*:\s*([0-9.eE+-]+)} $text] {
        lappend found [expr {$value * $scale}]
    }
    return $found
}

# level macros from the design description
set json [read_liberty_text designs/$level.json]
if {![regexp {"macros"\s*:\s*\[([^\]]*)\]} $json -> names]} {
    puts stderr "grade: designs/$level.json lists no macros"
    exit 1
}
set macros [regexp -all -inline {[A-Za-z0-9_]+} $names]

# kit limits at the slow and fast corners
set kit_transition {}
foreach corner {SS FF} {
    foreach path [glob $libdir/asap7sc7p5t_*_{L,SL,R}VT_${corner}_nldm_*.lib*] {
        if {[string match *FAKE* $path]} continue
        lappend kit_transition {*}[transitions_ps [read_liberty_text $path]]
    }
}

# macro views: one at the typical voltage alone means typical-only
set typical_only {}
foreach macro $macros {
    set views [glob -nocomplain $libdir/${macro}.lib $libdir/${macro}_*.lib]
    if {![llength $views]} continue
    set voltages {}
    foreach path $views {
        set text [read_liberty_text $path]
        regexp {nom_voltage\s*:\s*([0-9.]+)} $text -> voltage
        lappend voltages $voltage
        lappend kit_transition {*}[transitions_ps $text]
    }
    if {[lsort -unique $voltages] eq {0.7}} {
        lappend typical_only $macro
    }
}

if {![llength $kit_transition]} {
    puts stderr "grade: no Liberty view found under $libdir"
    exit 1
}
set kit_min [tcl::mathfunc::min {*}$kit_transition]
set clock_transition [expr {min($clock_transition, $kit_min)}]
set data_transition [expr {min($data_transition, $kit_min)}]

file mkdir $outdir
set sdc [open $outdir/$level.sdc w]
puts $sdc "set_timing_derate -cell_delay -late $cell_late"
puts $sdc "set_timing_derate -cell_delay -early $cell_early"
puts $sdc "set_timing_derate -net_delay -late $net_late"
puts $sdc "set_timing_derate -net_delay -early $net_early"
foreach macro $typical_only {
    puts $sdc "set_timing_derate -cell_delay -late $typical_late \[get_lib_cells $macro/$macro\]"
    puts $sdc "set_timing_derate -cell_delay -early $typical_early \[get_lib_cells $macro/$macro\]"
}
puts $sdc "set_max_transition -clock_path [format %g $clock_transition] \[all_clocks\]"
puts $sdc "set_max_transition -data_path [format %g $data_transition] \[all_clocks\]"
puts $sdc "set_max_transition [format %g $data_transition] \[current_design\]"
close $sdc

set cts [open $outdir/$level.cts.tcl w]
puts $cts "set clock_trunk_layers {[dict get $trunk_layers $level]}"
close $cts

puts "grade: $level typical-only [join $typical_only {, }], transitions [format %g $clock_transition]/[format %g $data_transition] ps, kit minimum [format %g $kit_min] ps"
