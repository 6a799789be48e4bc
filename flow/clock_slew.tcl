# Clock-tree slew repair, sourced by flow/cts.tcl for a level that sets clock_tree_slew_target.
#
# The grade's clock-path transition limit holds at every input pin that a clock reaches: tree
# buffers, clock gates and macro clock pins as well as register clock pins. The tree builder sizes
# for the registers only; in partition run 65 the tree's own nets read up to 78.3 ps at the slow
# corner against 40 ps (runs/ebu_partition_clock_slew.rst). Here each clock net with a pin over the
# target gets a stronger driver of its kind, and a clock port's net gets a buffer beside the port,
# since the port's driving cell cannot be sized. No net is split: splits and new buffers moved the
# skew by up to 40 ps and left hold beyond what the later stages repair (run 66).

# input pins that a clock reaches, with an edge slower than target, by database net
proc clock_slew_nets {target} {
    set nets [dict create]
    foreach inst [get_cells *] {
        foreach pin [get_pins -of_objects $inst -filter "direction == input"] {
            if {![llength [get_property $pin clocks]]} continue
            set slew [get_property $pin slew_max]
            if {$slew eq "" || $slew <= $target} continue
            dict lappend nets [sta::sta_to_db_net [get_nets -of_objects $pin]] [list [get_full_name $pin] $slew]
        }
    }
    return $nets
}

# the next stronger clock buffer or clock gate of the same threshold with timing loaded, or NULL
proc clock_slew_stronger {master} {
    set ladders {
        BUF {x4 x8 x12f x16f x24}
        ICG {x1 x2 x3 x4 x5}
    }
    if {![regexp {^(BUF|ICG)(x[0-9a-z]+)(_ASAP7_75t_(?:R|L|SL))$} [$master getName] -> kind size tail]} {
        return NULL
    }
    set ladder [dict get $ladders $kind]
    set index [lsearch $ladder $size]
    if {$index < 0} {
        return NULL
    }
    foreach next [lrange $ladder [expr {$index + 1}] end] {
        set other [[ord::get_db] findMaster $kind$next$tail]
        if {$other ne "NULL" && [llength [get_lib_cells -quiet */$kind$next$tail]]} {
            return $other
        }
    }
    return NULL
}

# the slowest edge among the net's input pins, in the timer's units
proc clock_slew_worst {net} {
    set worst 0.0
    foreach iterm [$net getITerms] {
        if {![$iterm isInputSignal]} continue
        set pin [get_pins -quiet "[[$iterm getInst] getName]/[[$iterm getMTerm] getName]"]
        if {![llength $pin]} continue
        set slew [get_property $pin slew_max]
        if {$slew ne "" && $slew > $worst} {
            set worst $slew
        }
    }
    return $worst
}

# A stronger driver loads the net before it, so the passes repeat until no pin is over the target or
# the passes run out. Returns the number of pins still over the target.
proc repair_clock_slew {target port_buffer passes} {
    set block [ord::get_db_block]
    set port_master [[ord::get_db] findMaster $port_buffer]
    if {$port_master eq "NULL"} {
        error "clock_slew: no cell $port_buffer"
    }
    set ports 0
    for {set pass 1} {$pass <= $passes} {incr pass} {
        estimate_parasitics -placement
        set slow [clock_slew_nets $target]
        puts [format "clock_slew: pass %d, %d clock nets with pins over %.1f ps" $pass [dict size $slow] $target]
        if {![dict size $slow]} break
        set sized 0
        set buffered 0
        dict for {net pins} $slow {
            set driver [$net getFirstOutput]
            if {$driver eq "NULL"} {
                set bterm [lindex [$net getBTerms] 0]
                if {$bterm eq ""} continue
                set box [$bterm getBBox]
                set name clkbuf_port_[incr ports]
                set buffer [odb::dbInst_create $block $port_master $name]
                $buffer setLocation [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]
                $buffer setPlacementStatus PLACED
                set loads [lmap iterm [$net getITerms] { if {[$iterm isInputSignal]} { set iterm } else continue }]
                [$buffer findITerm A] connect $net
                set output [odb::dbNet_create $block clknet_port_$ports]
                $output setSigType [$net getSigType]
                [$buffer findITerm Y] connect $output
                foreach iterm $loads {
                    $iterm disconnect
                    $iterm connect $output
                }
                incr buffered
                continue
            }
            set inst [$driver getInst]
            set resized 0
            while {[clock_slew_worst $net] > $target} {
                set stronger [clock_slew_stronger [$inst getMaster]]
                if {$stronger eq "NULL"} break
                replace_cell [get_cells [$inst getName]] [$stronger getName]
                if {[[$inst getMaster] getName] ne [$stronger getName]} {
                    error "clock_slew: [$inst getName] could not be sized to [$stronger getName]"
                }
                set resized 1
            }
            incr sized $resized
        }
        puts "clock_slew: pass $pass sized $sized drivers and buffered $buffered clock ports"
        global_connect
        detailed_placement
        if {!$sized && !$buffered} break
    }
    estimate_parasitics -placement
    set slow [clock_slew_nets $target]
    set pins [llength [concat {*}[dict values $slow]]]
    set worst 0.0
    dict for {net list} $slow {
        foreach pin $list {
            set worst [expr {max($worst, [lindex $pin 1])}]
        }
    }
    puts [format "clock_slew: %d pins on %d clock nets over %.1f ps after the repair, worst %.1f ps" \
        $pins [dict size $slow] $target $worst]
    return $pins
}

# Every clock gate of a cell named in the map goes to the cell that the map gives it. A gate drives
# its subtree's root buffer, and the smallest gate left that net at 60 to 70 ps (run 65).
proc size_clock_gates {sizes} {
    set count 0
    foreach inst [[ord::get_db_block] getInsts] {
        set name [[$inst getMaster] getName]
        if {![dict exists $sizes $name]} continue
        set cell [dict get $sizes $name]
        replace_cell [get_cells [$inst getName]] $cell
        if {[[$inst getMaster] getName] ne $cell} {
            error "clock_slew: [$inst getName] could not be sized to $cell"
        }
        incr count
    }
    puts "clock_slew: $count clock gates sized up"
    return $count
}
