set level $::env(LEVEL)
set build $::env(BUILD_DIR)
source flow/settings/$level.tcl
source build/grade/$level.cts.tcl
set platform $::env(FLOW_HOME)/platforms/asap7
set libdir $platform/lib/NLDM
set_thread_count $::env(THREADS)
suppress_message STA 1212

# physical views
read_lef $platform/lef/asap7_tech_1x_201209.lef
foreach vt {L SL R} {
    read_lef $platform/lef/asap7sc7p5t_28_${vt}_1x_220121a.lef
}
foreach macro $::env(MACROS) {
    if {[file exists $platform/lef/$macro.lef]} {
        read_lef $platform/lef/$macro.lef
    } else {
        read_lef build/$macro/$macro.lef
    }
}

# timing views, cells first so that the units are ps and fF
set corner_codes {slow SS fast FF typical TT}
set corners {slow fast}
if {[info exists ::env(VIEW_CORNER)]} {
    set corners [list $::env(VIEW_CORNER)]
}
define_corners {*}$corners
foreach corner $corners {
    set code [dict get $corner_codes $corner]
    foreach vt {LVT SLVT} {
        foreach group {AO INVBUF OA SIMPLE SEQ} {
            read_liberty -corner $corner [glob $libdir/asap7sc7p5t_${group}_${vt}_${code}_nldm_2*.lib*]
        }
    }
    read_liberty -corner $corner [glob $libdir/asap7sc7p5t_SEQ_RVT_${code}_nldm_2*.lib]
    foreach macro $::env(MACROS) {
        if {[file exists $libdir/$macro.lib]} {
            read_liberty -corner $corner $libdir/$macro.lib
        } else {
            read_liberty -corner $corner build/$macro/${macro}_$corner.lib
        }
    }
}

# design
if {[string match *.v $design]} {
    read_verilog $design
    link_design $level
} else {
    read_db $design
}

# cells the flow may add
set_dont_use [get_lib_cells $flow_dont_use]

# routing layers, once the tracks exist, and parasitic estimates
if {![string match *.v $design]} {
    set_routing_layers -signal [join $routing_layers -] -clock [join $routing_layers -]
}
source $platform/setRC.tcl
set_wire_rc -clock -layer [lindex $clock_trunk_layers 0]

# a constraint that names nothing stops the stage
proc read_constraints {file} {
    utl::redirectStringBegin
    set failed [catch {uplevel #0 [list source $file]} message]
    set log [utl::redirectStringEnd]
    puts -nonewline $log
    if {$failed} {
        error $message
    }
    set missing [regexp -all -line -inline {^.*(?:not found|no valid objects).*$} $log]
    if {[llength $missing]} {
        error "constraints: [llength $missing] names in $file match nothing"
    }
}

# The flow times scan_en as a clocked input instead of the constant that each mode holds it at, so
# that its tree is buffered and the shift paths get hold repair along with the functional ones.
proc free_scan_enable {} {
    set port [get_ports scan_en]
    unset_case_analysis $port
    set_input_delay -clock clk [expr {0.4 * [get_property [get_clocks clk] period]}] $port
    set_max_fanout $::scan_enable_fanout $port

    # scan_en changes only in shift, whose clock is eight functional periods long, so its paths to the
    # scan enables get that many cycles. Sign-off holds it constant in both modes.
    set_multicycle_path -setup 8 -from $port
    set_multicycle_path -hold 7 -from $port

    # A scan input passes its flop's multiplexer only while scan_en is high, that is in shift, so it
    # gets the same eight periods. Sign-off times these paths in shift alone, at 10 ns.
    set scan_inputs [get_pins -hierarchical */SI]
    if {[llength $scan_inputs]} {
        set_multicycle_path -setup 8 -to $scan_inputs
        set_multicycle_path -hold 7 -to $scan_inputs
    }
}
