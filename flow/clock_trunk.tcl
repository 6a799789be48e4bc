# The top's clock leaves its port through one buffer, which drives the column's root and a trunk of
# buffers along the central channel. Each trunk buffer has a tap for the channel stretch behind it, the
# last one for the east strip, and every column, tap and gated net gets a tree of its own. The roots are
# then delayed until the regions and the partitions' registers are clocked together.

proc new_buffer {master name x y input} {
    set block [ord::get_db_block]
    set buffer [odb::dbInst_create $block [[ord::get_db] findMaster $master] $name]
    $buffer setLocation [expr {int($x)}] [expr {int($y)}]
    $buffer setPlacementStatus PLACED
    [$buffer findITerm A] connect $input
    set output [odb::dbNet_create $block ${name}_clk]
    $output setSigType CLOCK
    [$buffer findITerm Y] connect $output
    return $output
}

proc iterm_center {iterm} {
    set box [$iterm getBBox]
    return [list [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]]
}

# partitions set the column's east edge, the central channel and the east strip
proc trunk_build {pitch buffer} {
    set block [ord::get_db_block]
    set dbu [[ord::get_db_tech] getDbUnitsPerMicron]
    set lows {}
    set highs {}
    set wests {}
    set easts {}
    foreach inst [$block getInsts] {
        set master [$inst getMaster]
        if {![$master isBlock] || [file exists $::platform/lef/[$master getName].lef]} continue
        set box [$inst getBBox]
        lappend wests [$box xMin]
        lappend easts [$box xMax]
        lappend lows [$box yMin]
        lappend highs [$box yMax]
    }
    set west [tcl::mathfunc::min {*}$wests]
    set channel_y [expr {([tcl::mathfunc::min {*}$highs] + [tcl::mathfunc::max {*}$lows]) / 2}]
    set core_right [[$block getCoreArea] xMax]
    set step [expr {int($pitch * $dbu)}]
    set taps [expr {int(ceil(double($core_right - $west) / $step))}]

    # sinks of the port's net by region
    set port [[$block findBTerm clk] getNet]
    set core_left [[$block getCoreArea] xMin]
    set column {}
    set regions {}
    set partitions {}
    foreach iterm [$port getITerms] {
        if {![$iterm isInputSignal]} continue
        set inst [$iterm getInst]
        lassign [iterm_center $iterm] x y
        if {[[$inst getMaster] isBlock]} {
            lappend partitions [list $iterm $x $y]
        } elseif {$x < $west} {
            lappend column $iterm
        } else {
            dict lappend regions [expr {min($taps - 1, ($x - $west) / $step)}] $iterm
        }
        $iterm disconnect
    }

    # the port's buffer, the column root and the trunk
    set trunk_in [new_buffer $buffer clock_port $core_left $channel_y $port]
    set roots {}
    set column_net [new_buffer $buffer clock_column [expr {$core_left + 2 * $dbu}] $channel_y $trunk_in]
    foreach iterm $column {
        $iterm connect $column_net
    }
    dict set roots clock_column $column_net
    set trunk {}
    set net $trunk_in
    for {set tap 0} {$tap < $taps} {incr tap} {
        set x [expr {$west + $tap * $step}]
        set net [new_buffer $buffer clock_trunk_$tap $x $channel_y $net]
        lappend trunk $net
        if {![dict exists $regions $tap]} continue
        set sum_x 0
        set sum_y 0
        foreach iterm [dict get $regions $tap] {
            lassign [iterm_center $iterm] sink_x sink_y
            incr sum_x $sink_x
            incr sum_y $sink_y
        }
        set count [llength [dict get $regions $tap]]
        set tap_net [new_buffer $buffer clock_tap_$tap [expr {$sum_x / $count}] [expr {$sum_y / $count}] $net]
        foreach iterm [dict get $regions $tap] {
            $iterm connect $tap_net
        }
        dict set roots clock_tap_$tap $tap_net
    }

    # each partition's clock pin on the trunk net nearest ahead of it
    foreach item $partitions {
        lassign $item iterm x y
        set tap [expr {max(0, min($taps - 1, ($x - $west) / $step))}]
        $iterm connect [lindex $trunk $tap]
    }
    puts "cts: trunk of $taps buffers, [llength $column] column sinks, [dict size $regions] taps, [llength $partitions] partitions"
    return $roots
}

# nets that the tree builder may buffer, the roots and every clock gate, by the names in the database
proc trunk_tree_nets {roots} {
    set nets [lmap {name net} $roots { $net getName }]
    lappend nets [[[[ord::get_db_block] findBTerm hclk] getNet] getName]
    foreach inst [[ord::get_db_block] getInsts] {
        if {![string match ICG* [[$inst getMaster] getName]]} continue
        set gated [[$inst findITerm GCLK] getNet]
        if {$gated ne "NULL"} {
            lappend nets [$gated getName]
        }
    }
    return $nets
}

# registers below a root, through buffers and clock gates
proc trunk_sinks {net} {
    set sinks {}
    set waiting [list $net]
    while {[llength $waiting]} {
        set waiting [lassign $waiting net]
        foreach iterm [$net getITerms] {
            if {![$iterm isInputSignal]} continue
            set inst [$iterm getInst]
            set master [[$inst getMaster] getName]
            if {[regexp {^(BUF|ICG)} $master]} {
                set output [$inst findITerm [expr {[string match ICG* $master] ? "GCLK" : "Y"}]]
                if {[$output getNet] ne "NULL"} {
                    lappend waiting [$output getNet]
                }
            } elseif {[[$iterm getMTerm] getName] eq "CLK"} {
                lappend sinks "[$inst getName]/CLK"
            }
        }
    }
    return $sinks
}

proc mean_arrival {pins} {
    set sum 0.0
    foreach pin $pins {
        set sum [expr {$sum + [get_property [get_pins $pin] arrival_max_rise]}]
    }
    return [expr {$sum / [llength $pins]}]
}

# Every root and every partition pin gets delay buffers until its registers arrive with the latest
# region. A partition's registers follow its pin by the mean of its view's clock tree paths.
proc trunk_balance {roots insertion buffer rounds} {
    set block [ord::get_db_block]
    set added 0
    for {set round 0} {$round <= $rounds} {incr round} {
        estimate_parasitics -placement
        set arrivals {}
        dict for {name net} $roots {
            dict set arrivals $name [mean_arrival [trunk_sinks $net]]
        }
        set pins {}
        foreach inst [$block getInsts] {
            set master [$inst getMaster]
            if {![$master isBlock] || [file exists $::platform/lef/[$master getName].lef]} continue
            set pin "[$inst getName]/clk"
            dict set pins $pin [expr {[mean_arrival [list $pin]] + $insertion}]
        }
        set target [tcl::mathfunc::max {*}[dict values $arrivals] {*}[dict values $pins]]
        puts [format "cts: balance round %d, target %.1f ps" $round $target]
        dict for {name arrival} [dict merge $arrivals $pins] {
            puts [format "cts:   %-30s %.1f" $name $arrival]
        }

        if {$round == $rounds} break

        # one buffer's delay, from a buffer already in a chain or from the trunk
        set step [expr {$round == 0 ? 30.0 : $::trunk_step}]
        foreach {name arrival} [concat $arrivals $pins] {
            set count [expr {int(($target - $arrival) / $step)}]
            if {$count < 1} continue
            if {[dict exists $roots $name]} {
                set iterm [[$block findInst $name] findITerm A]
            } else {
                set iterm [[$block findInst [lindex [split $name /] 0]] findITerm clk]
            }
            set net [$iterm getNet]
            lassign [iterm_center $iterm] x y
            $iterm disconnect
            for {set index 0} {$index < $count} {incr index} {
                set net [new_buffer $buffer clock_delay_$added $x $y $net]
                incr added
            }
            $iterm connect $net
        }
        if {$round == 0} {
            estimate_parasitics -placement
            set ::trunk_step [expr {[get_property [get_pins clock_trunk_1/Y] arrival_max_rise] - [get_property [get_pins clock_trunk_0/Y] arrival_max_rise]}]
            for {set index 1} {$index < $added} {incr index} {
                set previous [$block findInst clock_delay_[expr {$index - 1}]]
                set next [$block findInst clock_delay_$index]
                if {[[$previous findITerm Y] getNet] eq [[$next findITerm A] getNet]} {
                    set ::trunk_step [expr {[get_property [get_pins clock_delay_$index/Y] arrival_max_rise] - [get_property [get_pins clock_delay_[expr {$index - 1}]/Y] arrival_max_rise]}]
                    break
                }
            }
            puts [format "cts: one delay buffer takes %.1f ps" $::trunk_step]
        }
    }
    puts "cts: $added delay buffers"
    return $target
}

# The tree builder leaves ungated leaves 100 to 150 ps ahead of the gated ones below the same root,
# and a scan chain or a path between them then needs hold buffers for the whole difference. Each
# leaf buffer whose registers arrive early gets delay buffers ahead of it, up to the latest tenth.
# A buffer that drives registers and further buffers gets its delay between it and its registers
# only: delayed ahead of it, it also delayed the leaves below it, and their registers then came
# 65 ps after the latest tenth (run 26), with hold buffers on every path into them.
proc trunk_trim {roots buffer rounds step} {
    set block [ord::get_db_block]
    set added 0
    for {set round 0} {$round < $rounds} {incr round} {
        estimate_parasitics -placement
        set count 0
        set total 0
        dict for {name root} $roots {
            set leaves {}
            set arrivals {}
            set waiting [list $root]
            while {[llength $waiting]} {
                set waiting [lassign $waiting net]
                set sinks {}
                set registers {}
                set branches 0
                foreach iterm [$net getITerms] {
                    if {![$iterm isInputSignal]} continue
                    set inst [$iterm getInst]
                    set master [[$inst getMaster] getName]
                    if {[regexp {^(BUF|ICG)} $master]} {
                        set output [$inst findITerm [expr {[string match ICG* $master] ? "GCLK" : "Y"}]]
                        if {[$output getNet] ne "NULL"} {
                            lappend waiting [$output getNet]
                        }
                        incr branches
                    } elseif {[[$iterm getMTerm] getName] eq "CLK"} {
                        set arrival [get_property [get_pins "[$inst getName]/CLK"] arrival_max_rise]
                        lappend sinks $arrival
                        lappend arrivals $arrival
                        lappend registers $iterm
                    }
                }
                set driver [$net getFirstOutput]
                if {[llength $sinks] && $driver ne "NULL" && [string match BUF* [[[$driver getInst] getMaster] getName]]} {
                    lappend leaves [list [$driver getInst] [expr {[tcl::mathop::+ {*}$sinks] / [llength $sinks]}] \
                        [if {$branches} {set registers} else {list}]]
                }
            }
            set arrivals [lsort -real $arrivals]
            set target [lindex $arrivals [expr {9 * [llength $arrivals] / 10}]]
            puts [format "cts: trim round %d, %s registers from %.1f to %.1f ps, target %.1f ps" \
                $round $name [lindex $arrivals 0] [lindex $arrivals end] $target]
            foreach leaf $leaves {
                lassign $leaf inst arrival registers
                set delays [expr {int(($target - $arrival) / $step)}]
                if {$delays < 1} continue
                if {[llength $registers]} {
                    # registers beside further buffers: a chain of their own from the buffer's output
                    set net [[$inst findITerm Y] getNet]
                    set xs [lmap iterm $registers { lindex [iterm_center $iterm] 0 }]
                    set ys [lmap iterm $registers { lindex [iterm_center $iterm] 1 }]
                    set x [expr {[tcl::mathop::+ {*}$xs] / [llength $xs]}]
                    set y [expr {[tcl::mathop::+ {*}$ys] / [llength $ys]}]
                    for {set index 0} {$index < $delays} {incr index} {
                        set net [new_buffer $buffer clock_trim_$added $x $y $net]
                        incr added
                    }
                    foreach iterm $registers {
                        $iterm disconnect
                        $iterm connect $net
                    }
                } else {
                    set iterm [$inst findITerm A]
                    set net [$iterm getNet]
                    lassign [iterm_center $iterm] x y
                    $iterm disconnect
                    for {set index 0} {$index < $delays} {incr index} {
                        set net [new_buffer $buffer clock_trim_$added $x $y $net]
                        incr added
                    }
                    $iterm connect $net
                }
                incr count
            }
            incr total [llength $leaves]
        }
        puts "cts: trim round $round, $count of $total leaves delayed"
    }
    puts "cts: $added trim buffers"
}

# the partition's clock insertion, the mean of its slow view's shortest and longest clock tree paths
proc partition_insertion {view} {
    set handle [open $view]
    set text [read $handle]
    close $handle
    set values {}
    foreach kind {min max} {
        set pattern [string map [list KIND $kind] {timing_type : KIND_clock_tree_path;\s*cell_rise\(scalar\) \{\s*values\("([0-9.]+)"\)}]
        if {![regexp $pattern $text -> value]} {
            error "cts: no ${kind}_clock_tree_path in $view"
        }
        lappend values $value
    }
    return [expr {([lindex $values 0] + [lindex $values 1]) / 2.0}]
}

# A clock gate is clocked ahead of its registers by its own delay and its branch's, and its enable
# comes from registers clocked with the rest (-120 ps at 47 gates after the tree in run 26). Each
# gate whose enable misses gets delay buffers ahead of its clock pin, as many as cover the miss and
# as the paths that its registers launch can give: the gate and its registers move later together.
proc trunk_skew_gates {buffer step margin limit} {
    set block [ord::get_db_block]
    estimate_parasitics -placement
    set added 0
    set gates 0
    set missing 0
    foreach inst [$block getInsts] {
        if {![string match ICG* [[$inst getMaster] getName]]} continue
        set name [$inst getName]
        set slack [get_property [get_pins $name/ENA] slack_max]
        if {$slack eq "" || $slack >= 0} continue
        incr missing
        set gated [[$inst findITerm GCLK] getNet]
        if {$gated eq "NULL"} continue
        set spare inf
        foreach sink [trunk_sinks $gated] {
            set cell [lindex [split $sink /] 0]
            foreach pin [get_pins -of_objects [get_cells $cell] -filter "direction == output"] {
                set value [get_property $pin slack_max]
                if {$value ne "" && $value < $spare} {
                    set spare $value
                }
            }
        }
        set count [expr {min(int(ceil(-$slack / $step)), $limit)}]
        if {$spare ne "inf"} {
            set count [expr {min($count, int(floor(($spare - $margin) / $step)))}]
        }
        puts [format "cts: gate %s enable %.1f ps, its registers launch with %s ps, %d delay buffers" \
            $name $slack [expr {$spare eq "inf" ? "no path" : [format %.1f $spare]}] [expr {max($count, 0)}]]
        if {$count < 1} continue
        set iterm [$inst findITerm CLK]
        set net [$iterm getNet]
        lassign [iterm_center $iterm] x y
        $iterm disconnect
        for {set index 0} {$index < $count} {incr index} {
            set net [new_buffer $buffer clock_gate_delay_$added $x $y $net]
            incr added
        }
        $iterm connect $net
        incr gates
    }
    puts "cts: $missing clock gates miss their enable, $gates delayed by $added buffers"
}

# Input ports' minimum delays count from the mean clock arrival, so a port register clocked later
# than the mean needs that much more delay on its input for hold. The fetch buffer's 256 registers
# behind their clock gate arrived 49 ps after the mean at the slow corner (run 31's tree), and their
# hold buffers, up to eight on each mem_rdata bit, crowded the north edge beside the mem_ ports.
# A clock gate whose registers are mostly port registers (of inputs named PREFIX_*) is therefore
# tapped one level higher in the tree, level by level, while that brings their mean arrival nearer
# the registers' mean and its enable keeps the setup margin.
proc early_port_gates {prefixes margin} {
    set block [ord::get_db_block]
    estimate_parasitics -placement
    # the register that sign-off's constraints take for the mean arrival, at the slow corner as mean_arrival reads
    set ref_arrival [get_property [lindex [at_mean_arrival clk] 3] arrival_max_rise]
    set ins [lsearch -all -inline -regexp [lmap p [get_ports -filter "direction == input"] {get_full_name $p}] "^([join $prefixes |])_"]
    set port_regs [dict create]
    foreach path [find_timing_paths -from [get_ports $ins] -path_delay min -group_path_count 5000 -endpoint_path_count 1] {
        dict set port_regs [get_full_name [get_cells -of_objects [get_property $path endpoint]]] 1
    }
    set moved 0
    foreach inst [$block getInsts] {
        if {![string match ICG* [[$inst getMaster] getName]]} continue
        set gated [[$inst findITerm GCLK] getNet]
        if {$gated eq "NULL"} continue
        set sinks [trunk_sinks $gated]
        set count 0
        foreach sink $sinks {
            if {[dict exists $port_regs [string map {\\ ""} [file dirname $sink]]]} {
                incr count
            }
        }
        if {$count < 8 || 2 * $count < [llength $sinks]} continue
        set clock_pin [$inst findITerm CLK]
        while 1 {
            set late [expr {[mean_arrival $sinks] - $ref_arrival}]
            set net [$clock_pin getNet]
            set driver [$net getFirstOutput]
            if {$driver eq "NULL" || ![string match BUF* [[[$driver getInst] getMaster] getName]]} break
            set upper [[[$driver getInst] findITerm A] getNet]
            if {$upper eq "NULL" || [$upper getFirstOutput] eq "NULL"} break
            $clock_pin disconnect
            $clock_pin connect $upper
            estimate_parasitics -placement
            set after [expr {[mean_arrival $sinks] - $ref_arrival}]
            set enable [get_property [get_pins [$inst getName]/ENA] slack_max]
            if {abs($after) > abs($late) - 5 || $enable < $margin} {
                $clock_pin disconnect
                $clock_pin connect $net
                estimate_parasitics -placement
                puts [format "cts: gate %s of %d port registers left at %+.1f ps from the mean (one level up: %+.1f ps, enable %.1f ps)" \
                    [$inst getName] $count $late $after $enable]
                break
            }
            puts [format "cts: gate %s of %d port registers tapped above %s: %+.1f to %+.1f ps from the mean, enable %.1f ps" \
                [$inst getName] $count [[$driver getInst] getName] $late $after $enable]
            incr moved
        }
    }
    puts "cts: $moved clock gate taps moved up for port registers"
}
