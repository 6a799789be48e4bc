set design $::env(BUILD_DIR)/1_synth.v
source flow/load.tcl
read_constraints flow/sdc/$level.sdc

# the constraints as the timer holds them
set corner [lindex $corners 0]
set written $build/check_grade_$corner.sdc
write_sdc -no_timestamp $written
set handle [open $written]
set lines [split [read $handle] \n]
close $handle

set derates {}
set transitions {}
foreach line $lines {
    if {[regexp {^set_timing_derate (.*?) ([0-9.]+)(?: \[get_lib_cells \{(.*)\}\])?$} $line -> options value object]} {
        set types [lmap type {cell_delay net_delay} { if {[string first -$type $options] < 0 && [regexp {_delay|cell_check} $options]} continue; set type }]
        set both_paths [expr {[string first -clock $options] < 0 && [string first -data $options] < 0}]
        set both_edges [expr {[string first -rise $options] < 0 && [string first -fall $options] < 0}]
        set side [expr {[string first -late $options] >= 0 ? "late" : "early"}]
        if {$both_paths && $both_edges} {
            foreach type $types {
                lappend derates [list $side $type [lindex [split $object /] end] $value]
            }
        }
    } elseif {[regexp {^set_max_transition (-clock_path |-data_path )?([0-9.]+) \[(current_design|get_clocks \{(.*)\})\]$} $line -> path value -> clock]} {
        lappend transitions [list [string trim $path] $clock $value]
    }
}

set failures 0
proc require {what found} {
    if {$found} {
        puts "check_grade: $::corner $what"
    } else {
        puts "check_grade: $::corner MISSING $what"
        incr ::failures
    }
}

proc derate_found {side type object bound} {
    foreach derate $::derates {
        lassign $derate found_side found_type found_object value
        if {$found_side ne $side || $found_type ne $type || $found_object ne $object} continue
        if {($side eq "late" && $value >= $bound - 1e-6) || ($side eq "early" && $value <= $bound + 1e-6)} {
            return 1
        }
    }
    return 0
}

proc transition_found {path clock bound} {
    foreach transition $::transitions {
        lassign $transition found_path found_clock value
        if {$found_path eq $path && $found_clock eq $clock && $value <= $bound + 1e-6} {
            return 1
        }
    }
    return 0
}

# cells and nets everywhere
foreach {side type bound} {late cell_delay 1.10 early cell_delay 0.95 late net_delay 1.05 early net_delay 0.95} {
    require "$side $type derate $bound" [derate_found $side $type {} $bound]
}

# SRAM views that exist only at the typical corner
set typical_only {}
foreach inst [[ord::get_db_block] getInsts] {
    set name [[$inst getMaster] getName]
    if {[regexp {^(fakeram7_|fakeregfile_)} $name]} {
        dict set typical_only $name 1
    }
}
if {![dict size $typical_only]} {
    require "an SRAM instance to check" 0
}
foreach macro [dict keys $typical_only] {
    require "late cell_delay derate 1.15 on $macro" [derate_found late cell_delay $macro 1.15]
    require "early cell_delay derate 0.90 on $macro" [derate_found early cell_delay $macro 0.90]
}

# transitions
require "max transition 90 ps on the design" [transition_found {} {} 90]
foreach clock [all_clocks] {
    set name [get_name $clock]
    require "max transition 40 ps on clock paths of $name" [transition_found -clock_path $name 40]
    require "max transition 90 ps on data paths of $name" [transition_found -data_path $name 90]
}

if {$failures} {
    error "check_grade: $failures missing at the $corner corner"
}
