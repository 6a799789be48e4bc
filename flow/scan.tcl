proc scan_swap {exclude} {
    set db [ord::get_db]
    set block [ord::get_db_block]
    set enable [[$block findBTerm scan_en] getNet]
    set count 0
    foreach inst [$block getInsts] {
        set name [$inst getName]
        if {![regexp {^DFFHQNx([1-3])_ASAP7_75t_(L|SL|R)$} [[$inst getMaster] getName] -> size vt]} continue
        if {[llength $exclude] && [regexp $exclude $name]} continue
        set pins {}
        foreach pin {CLK D QN} {
            lappend pins $pin [[$inst findITerm $pin] getNet]
        }
        set origin [$inst getOrigin]
        odb::dbInst_destroy $inst
        set twin [odb::dbInst_create $block [$db findMaster SDFHx${size}_ASAP7_75t_$vt] $name]
        foreach {pin net} $pins {
            [$twin findITerm $pin] connect $net
        }
        [$twin findITerm SE] connect $enable
        incr count
    }
    return $count
}

# Chains split the flops into strips across the block and run out along one half of their strip and
# back along the other, so that both ends stay at the edge where the scan ports sit. Strips are
# columns (out north in the west half) or rows (out east in the south half). Flops of a second clock
# go together at the end of the chain whose strip holds most of them, behind a lockup latch.
proc scan_stitch {chains strips} {
    set across [expr {$strips eq "rows" ? 2 : 1}]
    set along [expr {3 - $across}]
    set block [ord::get_db_block]
    set flops {}
    foreach inst [$block getInsts] {
        if {![string match SDFHx* [[$inst getMaster] getName]]} continue
        set box [$inst getBBox]
        set clock [lmap clock [get_property [get_pins [$inst getName]/CLK] clocks] { get_property $clock name }]
        dict lappend flops [lindex $clock 0] [list $inst [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]]
    }
    set main [lindex [lsort -integer -decreasing -stride 2 -index 1 [concat {*}[dict map {clock group} $flops { llength $group }]]] 0]
    set total 0
    dict for {clock group} $flops {
        incr total [llength $group]
    }
    set sorted [lsort -integer -index $across [concat {*}[dict values $flops]]]

    # the chain of each other clock's flops, from where their middle flop falls among all flops
    set tails {}
    dict for {clock group} $flops {
        if {$clock eq $main} continue
        set middle [lindex [lsort -integer -index $across $group] [expr {[llength $group] / 2}]]
        set rank [lsearch -exact -index 0 $sorted [lindex $middle 0]]
        dict lappend tails [expr {$rank * $chains / $total}] $clock
    }

    set main_flops [lsort -integer -index $across [dict get $flops $main]]
    set taken 0
    set lengths {}
    set lockups 0
    for {set chain 0} {$chain < $chains} {incr chain} {
        set length [expr {($chain + 1) * $total / $chains - $chain * $total / $chains}]
        set tail {}
        if {[dict exists $tails $chain]} {
            foreach clock [dict get $tails $chain] {
                lappend tail [lsort -integer -decreasing -index $along [dict get $flops $clock]]
            }
        }
        set count [expr {$length - [llength [concat {*}$tail]]}]
        set strip [lrange $main_flops $taken [expr {$taken + $count - 1}]]
        incr taken $count
        set middle [expr {[llength $strip] / 2}]
        set segments [list [concat \
            [lsort -integer -index $along [lrange $strip 0 [expr {$middle - 1}]]] \
            [lsort -integer -decreasing -index $along [lrange $strip $middle end]]]]
        lappend segments {*}$tail

        set scan_in [$block findBTerm "scan_in\[$chain\]"]
        set net [$scan_in getNet]
        if {$net eq "NULL"} {
            set net [odb::dbNet_create $block "scan_in\[$chain\]"]
            $scan_in connect $net
        }
        set previous NULL
        foreach segment $segments {
            if {$previous ne "NULL" && [llength $segment]} {
                set latch [odb::dbInst_create $block [[ord::get_db] findMaster $::scan_lockup_cell] "scan_lockup_$lockups"]
                $latch setLocation {*}[$previous getLocation]
                $latch setPlacementStatus PLACED
                [$latch findITerm CLK] connect [[$previous findITerm CLK] getNet]
                [$latch findITerm D] connect $net
                set net [odb::dbNet_create $block "scan_lockup_${lockups}_q"]
                [$latch findITerm Q] connect $net
                incr lockups
            }
            foreach flop $segment {
                set inst [lindex $flop 0]
                [$inst findITerm SI] connect $net
                set net [[$inst findITerm QN] getNet]
                if {$net eq "NULL"} {
                    set net [odb::dbNet_create $block "[$inst getName]_scan"]
                    [$inst findITerm QN] connect $net
                }
                set previous $inst
            }
        }

        set scan_out [$block findBTerm "scan_out\[$chain\]"]
        set old [$scan_out getNet]
        $scan_out disconnect
        $scan_out connect $net
        if {$old ne "NULL" && ![llength [$old getBTerms]]} {
            set drivers [lmap iterm [$old getITerms] { if {[$iterm isOutputSignal]} { $iterm getInst } else { continue } }]
            if {[llength [$old getITerms]] == [llength $drivers]} {
                foreach inst $drivers {
                    odb::dbInst_destroy $inst
                }
                odb::dbNet_destroy $old
            }
        }
        lappend lengths $length
    }
    if {$lockups} {
        global_connect
    }
    puts "scan: $lockups lockup latches"
    return $lengths
}
