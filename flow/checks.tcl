proc fail_if {count what} {
    if {$count} {
        error "check: $count $what"
    }
    puts "check: no $what"
}

# asynchronous inputs are bounded by set_max_delay and have no input delay by design
proc check_constraints {{asynchronous {}}} {
    set names {input_delay {1 0 0 0 0 0 0} output_delay {0 1 0 0 0 0 0} clock {0 0 0 1 0 0 0} endpoints {0 0 0 0 1 0 0}}
    set count 0
    foreach {kind flags} $names {
        foreach finding [sta::check_timing_cmd {*}$flags] {
            foreach pin [lrange $finding 1 end] {
                if {$kind eq "input_delay" && $pin in $asynchronous} continue
                puts "unconstrained $kind: $pin"
                incr count
            }
        }
    }
    fail_if $count "unconstrained ports, registers or endpoints"
}

proc check_macros {orientations} {
    set block [ord::get_db_block]
    set core [$block getCoreArea]
    set rows [[lindex [$block getRows] 0] getSite]
    set site_width [$rows getWidth]
    set count 0
    set placed {}
    foreach inst [$block getInsts] {
        if {![[$inst getMaster] isBlock]} continue
        set name [$inst getName]
        set box [$inst getBBox]
        if {[$inst getPlacementStatus] ni {FIRM LOCKED COVER}} {
            puts "macro $name is not fixed"
            incr count
        }
        if {[$box xMin] < [$core xMin] || [$box yMin] < [$core yMin] || [$box xMax] > [$core xMax] || [$box yMax] > [$core yMax]} {
            puts "macro $name leaves the core"
            incr count
        }
        if {[$inst getOrient] ni $orientations} {
            puts "macro $name has orientation [$inst getOrient]"
            incr count
        }
        if {([$box xMin] - [$core xMin]) % $site_width} {
            puts "macro $name is off the site grid"
            incr count
        }
        foreach other $placed {
            lassign $other other_name other_box
            if {[$box xMin] < [$other_box xMax] && [$other_box xMin] < [$box xMax] &&
                [$box yMin] < [$other_box yMax] && [$other_box yMin] < [$box yMax]} {
                puts "macro $name overlaps $other_name"
                incr count
            }
        }
        lappend placed [list $name $box]
    }
    if {![llength $placed]} {
        error "check: no macro found"
    }
    fail_if $count "illegal macros"
}

proc check_supplies {args} {
    set count 0
    foreach inst [[ord::get_db_block] getInsts] {
        foreach iterm [$inst getITerms] {
            set type [[$iterm getMTerm] getSigType]
            if {$type ni {POWER GROUND}} continue
            set net [$iterm getNet]
            set wanted [dict get {POWER VDD GROUND VSS} $type]
            if {$net eq "NULL" || [$net getName] ne $wanted} {
                puts "supply pin [$inst getName]/[[$iterm getMTerm] getName] is not on $wanted"
                incr count
            }
        }
    }
    foreach net {VDD VSS} {
        if {[catch {check_power_grid -net $net {*}$args} message]} {
            puts "grid $net: $message"
            incr count
        }
    }
    fail_if $count "unconnected supplies"
}
