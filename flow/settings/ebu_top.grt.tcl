# Global route settings of the top, and one step of its own, read by flow/grt.tcl alone before its
# first route.
#
# The tree builder gives its root nets double width and spacing (a rule for each net). With those
# rules the top's first global route had not converged after an hour in run 28: the router spent
# rounds of extra iterations on them, dropping one net's rule a round. Without them, a route of the
# same database ended with no overflow after 12 extra iterations (diagnostic, run 28). The top's
# clock nets are therefore routed at default width and spacing; the trunk's own nets never had a
# rule. Sign-off's timing includes the coupling of the routed clock wires.
set grt_drop_clock_ndr 1

# The repaired netlist is routed afresh, and that route gives some long top wires another path than
# the one the setup repair had estimated: in run 28 the stage ended at -0.477 ns on a scan output
# whose wire had gone through the 2 um gap between an SRAM stack and a partition. Setup is therefore
# repaired once more on the last full route, before the hold repair and the incremental route
# (diagnostic on run 28's database: a fresh full route read -0.126 ns, the repair took it to
# +0.010 ns in 11 minutes, and the incremental route after it left -0.0003 ns).
set grt_last_setup_repair 1

# hold repair may use the delay cell, as in the clock tree stage (flow/hold.tcl)
set hold_delay_repair 1

# Relief of crowded bins, before the first route. Placement's electrical repair roots the buffer
# trees of many wide nets at one point: in run 62 the column held 794 repair buffers and 154.6 um2
# of cells in the 240 um2 at x 70 to 90, y 108 to 120 um, where the miss queue's read-port selects
# fan out over 45 um, and nine in ten of the detailed route's violations lay there (6,748 after its
# iteration 6, on M2 to M5), although the global route had no overflow. Each repair buffer in a
# 10 um bin over 55% full therefore moves toward the median of its loads, by at most 20 um, and every
# cell left in such a bin keeps one site free on each side for the rest of the stage, so that the
# stage's later legalizations keep the gaps. On run 62's tree-stage database this took the spot from
# 149.1 to 126.2 um2 of cells and the fullest 10 um bin from 90% to 75%, for 2% more placement wire
# length (diagnostic before run 63).
proc repair_buffer {inst} {
    return [regexp {^(wire|gain|load_slew|max_length)\d+$} [$inst getName]]
}

# the share of each bin (bin dbu square, keyed by its column and row) that cells cover
proc bin_usage {bin} {
    set used [dict create]
    foreach inst [[ord::get_db_block] getInsts] {
        set master [$inst getMaster]
        if {[$master isBlock] || ![$master isCore]} continue
        lassign [$inst getLocation] x y
        set key [list [expr {$x / $bin}] [expr {$y / $bin}]]
        set before [expr {[dict exists $used $key] ? [dict get $used $key] : 0.0}]
        dict set used $key [expr {$before + double([$master getWidth]) * [$master getHeight] / ($bin * $bin)}]
    }
    return $used
}

proc relieve_crowded_bins {bin_um limit reach_um pad} {
    set block [ord::get_db_block]
    set dbu [[ord::get_db_tech] getDbUnitsPerMicron]
    set bin [expr {int(round($bin_um * $dbu))}]
    set reach [expr {$reach_um * $dbu}]
    set used [bin_usage $bin]
    set moves {}
    foreach inst [$block getInsts] {
        if {![repair_buffer $inst] || [$inst isFixed]} continue
        lassign [$inst getLocation] x y
        if {[dict get $used [list [expr {$x / $bin}] [expr {$y / $bin}]]] <= $limit} continue
        set xs {}
        set ys {}
        foreach iterm [$inst getITerms] {
            if {![$iterm isOutputSignal] || [$iterm getNet] eq "NULL"} continue
            foreach load [[$iterm getNet] getITerms] {
                if {![$load isInputSignal]} continue
                lassign [[$load getInst] getLocation] lx ly
                lappend xs $lx
                lappend ys $ly
            }
        }
        if {![llength $xs]} continue
        set dx [expr {[lindex [lsort -integer $xs] [expr {[llength $xs] / 2}]] - $x}]
        set dy [expr {[lindex [lsort -integer $ys] [expr {[llength $ys] / 2}]] - $y}]
        set distance [expr {abs($dx) + abs($dy)}]
        if {$distance > $reach} {
            set dx [expr {$dx * $reach / $distance}]
            set dy [expr {$dy * $reach / $distance}]
        }
        lappend moves [list $inst [expr {int($x + $dx)}] [expr {int($y + $dy)}]]
    }
    foreach move $moves {
        lassign $move inst x y
        $inst setLocation $x $y
    }

    set used [bin_usage $bin]
    set padded {}
    foreach inst [$block getInsts] {
        set master [$inst getMaster]
        if {[$master isBlock] || ![$master isCore] || [$inst isFixed]} continue
        lassign [$inst getLocation] x y
        if {[dict get $used [list [expr {$x / $bin}] [expr {$y / $bin}]]] > $limit} {
            lappend padded [$inst getName]
        }
    }
    if {[llength $padded]} {
        set_placement_padding -instances [get_cells $padded] -left $pad -right $pad
    }
    detailed_placement
    set fullest [tcl::mathfunc::max {*}[dict values [bin_usage $bin]]]
    puts [format "grt: %d repair buffers moved toward their loads, %d cells padded, fullest %g um bin %.1f%%" \
        [llength $moves] [llength $padded] $bin_um [expr {100 * $fullest}]]
}
relieve_crowded_bins 10 0.55 20 1
