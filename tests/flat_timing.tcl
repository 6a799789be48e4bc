set failures 0

proc result {name ok detail} {
    puts "check_flat: [expr {$ok ? "pass" : "FAIL"}] $name: $detail"
    if {!$ok} {
        incr ::failures
    }
}

proc finish {} {
    if {$::failures} {
        puts "check_flat: $::failures failed"
        exit 1
    }
    exit 0
}

# Dry run inputs (openroad): a placed level written as Verilog, with parasitics estimated from
# placement, in place of the final netlist and the extracted SPEF.
if {[info exists ::env(FLAT_EXPORT)]} {
    set design $::env(CHECK_DB)
    set ::env(VIEW_CORNER) slow
    source flow/load.tcl
    file mkdir $::env(FLAT_EXPORT)
    estimate_parasitics -placement -spef_file $::env(FLAT_EXPORT)/$level.spef
    write_verilog $::env(FLAT_EXPORT)/$level.v
    puts "check_flat: dry run inputs of $level written from $design"
    exit 0
}

set unset [lmap name {FLOW_HOME FLAT_CORNER FLAT_TOP_NETLIST FLAT_PARTITION_NETLIST FLAT_TOP_SPEF FLAT_PARTITION_SPEF} {
    if {[info exists ::env($name)]} continue
    set name
}]
result "settings" [expr {![llength $unset]}] "[llength $unset] variables unset [join $unset {, }]"
if {[llength $unset]} {
    finish
}

# one corner a session: setup at slow, hold at fast
set corner $::env(FLAT_CORNER)
set corner_codes {slow SS fast FF}
if {![dict exists $corner_codes $corner]} {
    result "corner" 0 "$corner is neither slow nor fast"
    finish
}
set code [dict get $corner_codes $corner]
set side [dict get {slow max fast min} $corner]
set check [dict get {slow setup fast hold} $corner]
set dry_run [expr {[info exists ::env(FLAT_DRY_RUN)] && $::env(FLAT_DRY_RUN)}]
set label [expr {$dry_run ? "DRY RUN on placed databases with estimated parasitics, " : ""}]

set inputs [dict create \
    top_netlist $::env(FLAT_TOP_NETLIST) \
    partition_netlist $::env(FLAT_PARTITION_NETLIST) \
    top_spef [string map [list CORNER $corner] $::env(FLAT_TOP_SPEF)] \
    partition_spef [string map [list CORNER $corner] $::env(FLAT_PARTITION_SPEF)] \
    sdc flow/sdc/ebu_top.sdc \
    grade build/grade/ebu_top.sdc]
set missing {}
dict for {name path} $inputs {
    if {![file readable $path]} {
        lappend missing "$name $path"
    }
}
result "inputs" [expr {![llength $missing]}] "[llength $missing] missing [join $missing {, }]"
if {[llength $missing]} {
    finish
}

# cells as the flow reads them, then the kit macros of the top
set libdir $::env(FLOW_HOME)/platforms/asap7/lib/NLDM
foreach vt {LVT SLVT} {
    foreach group {AO INVBUF OA SIMPLE SEQ} {
        read_liberty [glob $libdir/asap7sc7p5t_${group}_${vt}_${code}_nldm_2*.lib*]
    }
}
read_liberty [glob $libdir/asap7sc7p5t_SEQ_RVT_${code}_nldm_2*.lib]
set handle [open designs/ebu_top.json]
regexp {"macros"\s*:\s*\[([^\]]*)\]} [read $handle] -> names
close $handle
foreach macro [regexp -all -inline {[A-Za-z0-9_]+} $names] {
    if {[file exists $libdir/$macro.lib]} {
        read_liberty $libdir/$macro.lib
    }
}

# the top with each partition as its netlist
read_verilog [dict get $inputs partition_netlist]
read_verilog [dict get $inputs top_netlist]
link_design ebu_top
set partitions [lsort [lmap inst [get_cells u_part*] { get_full_name $inst }]]
set hierarchical [lmap name $partitions {
    if {[get_property [get_cells $name] is_hierarchical]} { set name } else { continue }
}]
result "partitions linked as netlists" [expr {[llength $partitions] == 4 && [llength $hierarchical] == 4}] \
    "[join $hierarchical {, }] of [join $partitions {, }]"

read_spef [dict get $inputs top_spef]
foreach name $hierarchical {
    read_spef -path $name [dict get $inputs partition_spef]
}

# the top's constraints in functional mode, with the clocks through the built tree; the port
# budgets count from the mean clock arrival only when the SDC is read with the tree marked built
# (before this, flat timing on run 33 read scan_out[13] against an ideal capture edge, -638 ps)
set ::clock_tree_built 1
source [dict get $inputs sdc]
set_propagated_clock [all_clocks]

sta::redirect_string_begin
report_parasitic_annotation -report_unannotated
set annotation [sta::redirect_string_end]
puts -nonewline $annotation
set unannotated -1
set partial -1
regexp {Found (\d+) partially unannotated drivers} $annotation -> partial

# a driver without a load (an unused input port or macro output) has no wire to annotate
set without {}
if {[regexp {Found \d+ unannotated drivers\.\n((?: \S+\n)*)} $annotation -> names]} {
    foreach name $names {
        set net [expr {[string first / $name] < 0 ? [get_nets -quiet $name] : [get_nets -quiet -of_objects [get_pins $name]]}]
        set loads [expr {[llength $net] ? [get_pins -quiet -of_objects $net -filter "direction == input"] : {}}]
        if {[llength $loads]} {
            lappend without $name
        }
    }
    set unannotated [llength $without]
}
result "parasitics annotated" [expr {$unannotated == 0 && $partial == 0}] \
    "$unannotated loaded drivers without parasitics [lrange $without 0 4], $partial partly without"

set worst [worst_slack -$side]
set total [total_negative_slack -$side]
report_checks -path_delay $side -group_path_count 5 -fields {slew cap fanout} -digits 1
if {$dry_run} {
    puts "check_flat: ${label}$check at $corner: WNS [format %.1f $worst] ps, TNS [format %.1f $total] ps, not judged"
} else {
    result "$check at $corner" [expr {$worst >= 0}] "WNS [format %.1f $worst] ps, TNS [format %.1f $total] ps"
}
finish
