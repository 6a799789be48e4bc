# The chain's load on a net: a flop's scan input, a lockup's D, the scan output, or a buffer that
# leads to one. Gives the kind, the pin on this net, the pin reached and the buffers between.
proc scan_next {net depth} {
    foreach bterm [$net getBTerms] {
        if {[$bterm getIoType] eq "OUTPUT" && [string match scan_out* [$bterm getName]]} {
            return [list port $bterm $bterm {}]
        }
    }
    foreach iterm [$net getITerms] {
        if {![$iterm isInputSignal]} continue
        set inst [$iterm getInst]
        set pin [[$iterm getMTerm] getName]
        if {$pin eq "SI" && [string match SDFH* [[$inst getMaster] getName]]} {
            return [list flop $iterm $iterm {}]
        }
        if {$pin eq "D" && [string match scan_lockup_* [$inst getName]]} {
            return [list lockup $iterm $iterm {}]
        }
    }
    if {$depth < 64} {
        foreach iterm [$net getITerms] {
            if {![$iterm isInputSignal]} continue
            set inst [$iterm getInst]
            if {![string match BUF* [[$inst getMaster] getName]]} continue
            set next [scan_next [[$inst findITerm Y] getNet] [expr {$depth + 1}]]
            if {[llength $next]} {
                lassign $next kind first last buffers
                return [list $kind $iterm $last [concat $inst $buffers]]
            }
        }
    }
    return {}
}

# The pin where the chain's own path to LAST begins: the input of the first of the buffers on PATH
# from which each buffer drives only the next one (or LAST), else LAST itself.
proc scan_sink {last path} {
    set sink $last
    for {set index [expr {[llength $path] - 1}]} {$index >= 0} {incr index -1} {
        set buffer [lindex $path $index]
        set out [[$buffer findITerm Y] getNet]
        set loads [llength [$out getBTerms]]
        foreach iterm [$out getITerms] {
            if {[$iterm isInputSignal]} {
                incr loads
            }
        }
        if {$loads != 1} break
        set sink [$buffer findITerm A]
    }
    return $sink
}

# After the tree, each run of flops between the chain's ends and its lockup latches is stitched
# again so that the flops of one clock net follow each other. Scan-in hold then needs repair only
# where the chain passes from one net to the next, rather than between neighbours on nets whose
# arrivals differ by the tree's skew and the clock gates' added delay.
proc scan_restitch {chains} {
    set block [ord::get_db_block]
    set moved 0
    set links 0
    set unused {}
    for {set chain 0} {$chain < $chains} {incr chain} {
        set net [[$block findBTerm "scan_in\[$chain\]"] getNet]
        set runs {}
        set run {}
        set buffers {}
        while 1 {
            set next [scan_next $net 0]
            if {![llength $next]} {
                error "scan: chain $chain ends on net [$net getName] without reaching its scan output"
            }
            lassign $next kind first last path
            if {$kind ne "flop"} {
                # The run's sink is where the chain's own path to the lockup or the scan output
                # begins, not the first buffer on the way: that buffer can drive functional loads
                # too, and moving it moved them with it (runs 31 to 33: 14 registers whose next
                # state differed from the synthesized netlist at sign-off). Buffers before the sink
                # keep their other loads, or are removed below when they have none.
                if {[llength $run]} {
                    lappend runs [list $run [scan_sink $last $path]]
                    lappend buffers {*}$path
                }
                set run {}
                if {$kind eq "port"} break
                set net [[[$last getInst] findITerm Q] getNet]
                continue
            }
            set inst [$last getInst]
            if {![llength $run]} {
                set source [[$inst findITerm SI] getNet]
            } else {
                lappend buffers {*}$path
            }
            lappend run [list $inst $source]
            set net [[$inst findITerm QN] getNet]
        }
        foreach entry $runs {
            lassign $entry run sink
            set source [lindex $run 0 1]
            set flops [lmap item $run { lindex $item 0 }]

            # flops grouped by clock net, each group entered where the old order first met it
            set groups [dict create]
            foreach inst $flops {
                dict lappend groups [[[$inst findITerm CLK] getNet] getName] $inst
            }
            set order {}
            set done [dict create]
            foreach inst $flops {
                set key [[[$inst findITerm CLK] getNet] getName]
                if {[dict exists $done $key]} continue
                dict set done $key 1
                set rest [dict get $groups $key]
                set current $inst
                set rest [lsearch -all -inline -not -exact $rest $current]
                lappend order $current
                while {[llength $rest]} {
                    lassign [$current getLocation] x y
                    set best {}
                    set distance {}
                    foreach candidate $rest {
                        lassign [$candidate getLocation] cx cy
                        set d [expr {abs($cx - $x) + abs($cy - $y)}]
                        if {$distance eq {} || $d < $distance} {
                            set distance $d
                            set best $candidate
                        }
                    }
                    lappend order $best
                    set rest [lsearch -all -inline -not -exact $rest $best]
                    set current $best
                }
            }
            foreach old $flops new $order {
                if {$old ne $new} {
                    incr moved
                }
            }

            # the run's scan inputs and its sink, joined again in the new order
            foreach inst $order {
                [$inst findITerm SI] disconnect
            }
            $sink disconnect
            set net $source
            foreach inst $order {
                [$inst findITerm SI] connect $net
                set net [[$inst findITerm QN] getNet]
                if {$net eq "NULL"} {
                    set net [odb::dbNet_create $block "[$inst getName]_scan"]
                    [$inst findITerm QN] connect $net
                }
                incr links
            }
            $sink connect $net
        }

        # buffers of the old links that no longer drive anything, removed by the resizer
        set gone [dict create]
        set again 1
        while {$again} {
            set again 0
            foreach buffer $buffers {
                if {[dict exists $gone $buffer]} continue
                set out [[$buffer findITerm Y] getNet]
                set loads 0
                if {$out ne "NULL"} {
                    incr loads [llength [$out getBTerms]]
                    foreach iterm [$out getITerms] {
                        if {[$iterm isInputSignal] && ![dict exists $gone [$iterm getInst]]} {
                            incr loads
                        }
                    }
                }
                if {!$loads} {
                    dict set gone $buffer 1
                    set again 1
                }
            }
        }
        lappend unused {*}[lmap buffer [dict keys $gone] { $buffer getName }]
    }
    if {[llength $unused]} {
        estimate_parasitics -placement
        remove_buffers {*}$unused
    }
    puts "scan: $links links stitched again by clock net, $moved flops moved in their chains, [llength $unused] buffers removed"
}
