read_db $::env(CHECK_DB)
set block [ord::get_db_block]
set failures 0

proc result {name ok detail} {
    puts "check_scan: [expr {$ok ? "pass" : "FAIL"}] $name: $detail"
    if {!$ok} {
        incr ::failures
    }
}

# chains of a hardened block, as traced in its own database: index, length, inverters
set block_chains {}
if {[info exists ::env(BLOCK_CHAINS)] && $::env(BLOCK_CHAINS) ne ""} {
    set handle [open $::env(BLOCK_CHAINS)]
    foreach line [split [read $handle] \n] {
        if {[llength $line] == 4} {
            lassign $line -> index length inverters
            dict set block_chains $index [list $length $inverters]
        }
    }
    close $handle
    result "chains of the hardened block" [expr {[dict size $block_chains] > 0}] "[dict size $block_chains] read from $::env(BLOCK_CHAINS)"
}

# SRAM enables, which the wrappers hold low in shift, and those inside a hardened block
set block_enables {}
if {[info exists ::env(BLOCK_ENABLES)] && $::env(BLOCK_ENABLES) ne ""} {
    set handle [open $::env(BLOCK_ENABLES)]
    set block_enables [split [string trim [read $handle]] \n]
    close $handle
}
proc verilog_name {name} {
    set name [string map {\\ ""} $name]
    return [expr {[regexp {^[A-Za-z_][A-Za-z0-9_]*$} $name] ? $name : "\\$name "}]
}
set enables {}
foreach inst [$block getInsts] {
    set master [[$inst getMaster] getName]
    set path [verilog_name [$inst getName]]
    if {[string match fakeram* $master]} {
        lappend enables "$path.ce_in"
    } elseif {[string match fakeregfile* $master]} {
        lappend enables "$path.ren_in" "$path.wen_in"
    } elseif {[[$inst getMaster] isBlock]} {
        foreach enable $block_enables {
            lappend enables "$path.$enable"
        }
    }
}
set handle [open $::env(SCAN_ENABLES) w]
puts -nonewline $handle [join $enables \n]
close $handle

# Follow a net through buffers, inverters and lockup latches to the next scan input, a hardened block's scan_in or a
# scan_out port. Anything but exactly one such end is a broken chain.
proc successors {net} {
    set found {}
    set waiting [list [list $net 0]]
    set visited {}
    while {[llength $waiting]} {
        set waiting [lassign $waiting item]
        lassign $item net inverters
        if {[dict exists $visited [$net getName]]} continue
        dict set visited [$net getName] 1
        foreach iterm [$net getITerms] {
            if {![$iterm isInputSignal]} continue
            set inst [$iterm getInst]
            set master [$inst getMaster]
            set pin [[$iterm getMTerm] getName]
            if {[string match SDFH* [$master getName]] && $pin eq "SI"} {
                lappend found [list flop $inst $inverters]
            } elseif {[$master isBlock] && [regexp {^scan_in\[([0-9]+)\]$} $pin -> index]} {
                lappend found [list block $inst $inverters $index]
            } elseif {[regexp {^(BUF|HB|INV|DLL)} [$master getName] -> kind]} {
                foreach output [$inst getITerms] {
                    if {[$output isOutputSignal] && [$output getNet] ne "NULL"} {
                        lappend waiting [list [$output getNet] [expr {$inverters + ($kind eq "INV")}]]
                    }
                }
            }
        }
        foreach bterm [$net getBTerms] {
            if {[$bterm getIoType] eq "OUTPUT" && [regexp {^scan_out\[([0-9]+)\]$} [$bterm getName] -> index]} {
                lappend found [list port $bterm $inverters $index]
            }
        }
    }
    return $found
}

set ports [lsort -dictionary [lmap bterm [$block getBTerms] {
    if {![string match {scan_in\[*\]} [$bterm getName]]} continue
    $bterm getName
}]]
result "scan inputs" [expr {[llength $ports] > 0}] "[llength $ports] scan_in ports"

set chains {}
set first_flops {}
foreach name $ports {
    regexp {\[([0-9]+)\]} $name -> chain
    set net [[$block findBTerm $name] getNet]
    set length 0
    set inverters 0
    set end "nothing"
    set first NULL
    set limit [llength [$block getInsts]]
    while {$net ne "NULL" && $length <= $limit} {
        set next [successors $net]
        if {[llength $next] != 1} {
            set end "[llength $next] successors of net [$net getName]"
            break
        }
        lassign [lindex $next 0] kind object added index
        incr inverters $added
        if {$kind eq "flop"} {
            incr length
            if {$first eq "NULL"} {
                set first $object
            }
            set net [[$object findITerm QN] getNet]
        } elseif {$kind eq "block"} {
            if {![dict exists $block_chains $index]} {
                set end "[$object getName] scan_in\[$index\] without a traced chain"
                break
            }
            lassign [dict get $block_chains $index] inner inner_inverters
            incr length $inner
            incr inverters $inner_inverters
            set net [[$object findITerm "scan_out\[$index\]"] getNet]
        } else {
            set end [$object getName]
            break
        }
    }
    set ok [expr {$length > 0 && $end eq "scan_out\[$chain\]"}]
    result "chain $chain traced" $ok "$length flops and $inverters inverters from $name to $end"
    lappend chains [list $chain $length $inverters]
    lappend first_flops $first
}

set handle [open $::env(SCAN_CHAINS) w]
foreach chain $chains {
    puts $handle "chain [join $chain { }]"
}
close $handle

# Cutting a chain makes a bad netlist on purpose: the chosen chain's first flop takes its scan input
# from a tie cell, while the traced lengths stay those of the good netlist.
if {[info exists ::env(SCAN_CUT)] && $::env(SCAN_CUT) ne ""} {
    set flop [lindex $first_flops $::env(SCAN_CUT)]
    set tie NULL
    foreach inst [$block getInsts] {
        if {![string match TIE* [[$inst getMaster] getName]]} continue
        foreach iterm [$inst getITerms] {
            if {[$iterm isOutputSignal] && [$iterm getNet] ne "NULL"} {
                set tie [$iterm getNet]
            }
        }
        if {$tie ne "NULL"} break
    }
    if {$flop eq "NULL" || $tie eq "NULL"} {
        error "check_scan: no flop or tie net to cut chain $::env(SCAN_CUT) with"
    }
    set si [$flop findITerm SI]
    $si disconnect
    $si connect $tie
    puts "check_scan: chain $::env(SCAN_CUT) cut at [$flop getName], SI now on [$tie getName]"
}

# netlist for simulation, without cells that have no logic
set removed 0
foreach inst [$block getInsts] {
    set master [$inst getMaster]
    set signals [llength [lmap mterm [$master getMTerms] {
        if {[$mterm getSigType] in {POWER GROUND}} continue
        set mterm
    }]]
    if {[$master isFiller] || [$master isEndCap] || [$master getType] in {CORE_WELLTAP CORE_SPACER CORE_ANTENNACELL} || $signals == 0} {
        odb::dbInst_destroy $inst
        incr removed
    }
}
write_verilog $::env(SCAN_NETLIST)
puts "check_scan: netlist $::env(SCAN_NETLIST) written, $removed physical-only cells left out"

# harness in shift mode: both clocks from one source, resets and scan_en driven, other inputs low
set widths {}
foreach bterm [$block getBTerms] {
    if {[$bterm getSigType] in {POWER GROUND}} continue
    set name [$bterm getName]
    set bit 0
    regexp {^(.*)\[([0-9]+)\]$} $name -> name bit
    if {![dict exists $widths $name] || [lindex [dict get $widths $name] 0] < $bit + 1} {
        dict set widths $name [list [expr {$bit + 1}] [$bterm getIoType]]
    }
}
set top [$block getName]
set harness [open $::env(SCAN_HARNESS) w]
puts $harness "module scan_harness (input clock, input reset_n, input \[[llength $ports]-1:0\] scan_in, output \[[llength $ports]-1:0\] scan_out,"
puts $harness "  output int enable_pins, output int enable_cycles);"
set connections {}
dict for {name info} $widths {
    lassign $info width direction
    switch -glob -- $name {
        clk - hclk { set value clock }
        rst_n - hrst_n { set value reset_n }
        scan_en { set value "1'b1" }
        scan_in - scan_out { set value $name }
        default { set value [expr {$direction eq "INPUT" ? "$width'd0" : ""}] }
    }
    lappend connections "    .$name\($value\)"
}
puts $harness "  $top dut (\n[join $connections ",\n"]\n  );"
puts $harness "  assign enable_pins = [llength $enables];"
puts $harness "  initial enable_cycles = 0;"
if {[llength $enables]} {
    puts $harness "  wire \[[llength $enables]-1:0\] enables = {\n    dut.[join $enables ",\n    dut."]\n  };"
    puts $harness "  always @(negedge clock) if (reset_n && enables !== '0) enable_cycles <= enable_cycles + 1;"
}
puts $harness "endmodule"
close $harness

if {$failures} {
    error "check_scan: $failures failed"
}
