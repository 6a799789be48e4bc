# Static IR drop of the top with each hardened partition's power drawn evenly at its supply landings.
#
# A second reading beside sign-off's ir check at the top (signoff/pending, ebu_top:ir). Sign-off draws
# all of a hardened block's current at the middle of each of its supply pin shapes; a partition's pins
# are M6 straps across its whole width, so its 54.3 mW all runs along M6 to the straps' middles.
# Here each partition's power is taken off the partition and drawn instead in equal parts at every V6
# via array that stands on one of its M6 pin shapes (placed R0 or MX) and joins it to a top M7 strap, through a small load cell made for the run
# (the database on disk is not changed). The top's own cells and SRAMs draw their power at their pins
# as they are, each SRAM with the power that the limits add for its macro on top of its Liberty power.
# The solver is OpenROAD's analyze_power_grid.
#
# Inputs (environment):
#   CHECK_DB      the routed top database
#   POWER_TSV     each instance's power in W: sign-off's power/instances.tsv of the same database
#   PARTITION_MW  one partition's power in mW (the partition's own sign-off power figure)
#   SOURCES_TOML  the top's feed points on M9 (signoff/ebu_top.power.toml)
#   LIMITS_TOML   the top's limits, whose [power] table gives macro_mw.MACRO for each SRAM macro
#   LIMIT_PCT     the drop allowed, in % of the supply (default 2.25, the specification's top share)
#   SUPPLY_V      the supply in V (default 0.7, the typical corner)
#   CHECK_OUT     folder for each net's voltage report (default build/checks/ir_spread)
# Sheet and via resistances come from the platform's setRC.tcl: a layer's ohms per square are its ohms
# per um times its minimum width; M8 and M9, which that file leaves out, take M7's. Any input missing or
# unread is a failure.

proc fail {reason} {
    puts "check_ir: FAIL $reason"
    exit 1
}

# A Tcl error anywhere is a failure of the check, not a silent stop.
proc main {} {
    foreach var {CHECK_DB POWER_TSV PARTITION_MW SOURCES_TOML LIMITS_TOML} {
        if {![info exists ::env($var)] || $::env($var) eq ""} {
            fail "input: $var is not set"
        }
    }
    foreach var {CHECK_DB POWER_TSV SOURCES_TOML LIMITS_TOML} {
        if {![file readable $::env($var)]} {
            fail "input: $var $::env($var) cannot be read"
        }
    }
    set limit [expr {[info exists ::env(LIMIT_PCT)] ? double($::env(LIMIT_PCT)) : 2.25}]
    set supply [expr {[info exists ::env(SUPPLY_V)] ? double($::env(SUPPLY_V)) : 0.7}]
    set partition_w [expr {double($::env(PARTITION_MW)) / 1000.0}]
    if {$partition_w <= 0} {
        fail "input: PARTITION_MW $::env(PARTITION_MW) is not a power"
    }

    read_db $::env(CHECK_DB)
    set block [ord::get_db_block]
    set tech [ord::get_db_tech]
    set dbu [$tech getDbUnitsPerMicron]

    # resistances from the platform
    set rc_file $::env(FLOW_HOME)/platforms/asap7/setRC.tcl
    if {![file readable $rc_file]} {
        fail "resistance: $rc_file cannot be read"
    }
    set handle [open $rc_file]
    set ohms [dict create]
    foreach line [split [read $handle] \n] {
        if {[regexp {^\s*set_layer_rc\s+-layer\s+(\S+)\s+-resistance\s+(\S+)} $line -> layer kohm_per_um]} {
            set width [expr {[[$tech findLayer $layer] getWidth] / double($dbu)}]
            dict set ohms $layer [expr {$kohm_per_um * 1000.0 * $width}]
        } elseif {[regexp {^\s*set_layer_rc\s+-via\s+(\S+)\s+-resistance\s+(\S+)} $line -> layer kohm]} {
            dict set ohms $layer [expr {$kohm * 1000.0}]
        } elseif {[regexp {set_layer_rc} $line]} {
            fail "resistance: unread line in $rc_file: $line"
        }
    }
    close $handle
    foreach layer {M1 M2 M3 M4 M5 M6 M7 V1 V2 V3 V4 V5 V6 V7 V8} {
        if {![dict exists $ohms $layer]} {
            fail "resistance: $rc_file has no value for $layer"
        }
    }
    dict set ohms M8 [dict get $ohms M7]
    dict set ohms M9 [dict get $ohms M7]
    dict for {layer value} $ohms {
        [$tech findLayer $layer] setResistance $value
    }
    puts [format "check_ir: sheet resistance M1 %.3f, M7 %.3f (M8, M9 alike) ohm/sq; V6 %.1f ohm per cut" \
        [dict get $ohms M1] [dict get $ohms M7] [dict get $ohms V6]]

    # feed points
    set handle [open $::env(SOURCES_TOML)]
    set toml [read $handle]
    close $handle
    set feeds [dict create VDD {} VSS {}]
    set current ""
    foreach line [split $toml \n] {
        if {[regexp {^sources\.(VDD|VSS) = \[$} $line -> net]} {
            set current $net
        } elseif {$current ne "" && [regexp {^\s*\["(M\d)", ([0-9.]+), ([0-9.]+)\],?$} $line -> layer x y]} {
            dict lappend feeds $current [list $layer $x $y]
        } elseif {$current ne "" && $line eq "\]"} {
            set current ""
        } elseif {$current ne ""} {
            fail "sources: unread line in $::env(SOURCES_TOML): $line"
        }
    }
    foreach net {VDD VSS} {
        if {![llength [dict get $feeds $net]]} {
            fail "sources: no point in sources.$net of $::env(SOURCES_TOML)"
        }
    }

    # power added to each SRAM macro
    set handle [open $::env(LIMITS_TOML)]
    set table ""
    set macro_w [dict create]
    foreach line [split [read $handle] \n] {
        if {[regexp {^\s*\[([^]]+)\]} $line -> table]} continue
        if {$table ne "power" || [regexp {^\s*(#.*)?$} $line]} continue
        if {[regexp {^\s*macro_mw\.(\S+)\s*=\s*([0-9.]+)\s*(#.*)?$} $line -> macro mw]} {
            dict set macro_w $macro [expr {$mw / 1000.0}]
        } else {
            fail "limits: unread line in the power table of $::env(LIMITS_TOML): $line"
        }
    }
    close $handle
    if {![dict size $macro_w]} {
        fail "limits: no macro_mw entry in the power table of $::env(LIMITS_TOML)"
    }

    # instance powers
    set handle [open $::env(POWER_TSV)]
    set header [gets $handle]
    if {$header ne "instance\tcell\tinternal_w\tswitching_w\tleakage_w\ttotal_w"} {
        fail "power: unexpected header in $::env(POWER_TSV): $header"
    }
    set power [dict create]
    set macro_count [dict create]
    while {[gets $handle line] >= 0} {
        set fields [split $line \t]
        if {[llength $fields] != 6 || ![string is double -strict [lindex $fields 5]]} {
            fail "power: unread line in $::env(POWER_TSV): $line"
        }
        set watts [lindex $fields 5]
        if {[dict exists $macro_w [lindex $fields 1]]} {
            set watts [expr {$watts + [dict get $macro_w [lindex $fields 1]]}]
            dict incr macro_count [lindex $fields 1]
        }
        dict set power [lindex $fields 0] $watts
    }
    close $handle
    dict for {macro watts} $macro_w {
        if {![dict exists $macro_count $macro]} {
            fail "power: no instance of $macro, which the limits name, in $::env(POWER_TSV)"
        }
        puts [format "check_ir: %d instances of %s, each given %.2f mW more than its Liberty power" \
            [dict get $macro_count $macro] $macro [expr {$watts * 1000}]]
    }

    set partitions [lmap inst [$block getInsts] {
        if {[[$inst getMaster] getName] ne "ebu_partition"} continue
        set inst
    }]
    if {![llength $partitions]} {
        fail "design: no ebu_partition instance in $::env(CHECK_DB)"
    }

    foreach other [$block getNets] {
        if {[$other getSigType] eq "POWER"} { set_pdnsim_net_voltage -net [$other getName] -voltage $supply }
        if {[$other getSigType] eq "GROUND"} { set_pdnsim_net_voltage -net [$other getName] -voltage 0 }
    }

    # A load cell: one supply pin of each net, a small M6 square at its origin. It is read from a LEF
    # written for the run, so that the timing network knows the cell, which the solver asks for.
    set out [expr {[info exists ::env(CHECK_OUT)] ? $::env(CHECK_OUT) : "build/checks/ir_spread"}]
    file mkdir $out
    set handle [open $out/ir_spread_load.lef w]
    puts $handle "VERSION 5.8 ;
BUSBITCHARS \"\[\]\" ;
DIVIDERCHAR \"/\" ;
MACRO ir_spread_load
  CLASS CORE ;
  ORIGIN 0 0 ;
  SIZE 0.1 BY 0.1 ;
  PIN VDD
    DIRECTION INOUT ;
    USE POWER ;
    PORT
      LAYER M6 ;
        RECT 0.03 0.03 0.07 0.07 ;
    END
  END VDD
  PIN VSS
    DIRECTION INOUT ;
    USE GROUND ;
    PORT
      LAYER M6 ;
        RECT 0.03 0.03 0.07 0.07 ;
    END
  END VSS
END ir_spread_load
END LIBRARY"
    close $handle
    read_lef -library $out/ir_spread_load.lef
    set load [[ord::get_db] findMaster ir_spread_load]
    if {$load eq "NULL"} {
        fail "load cell: $out/ir_spread_load.lef was not read"
    }
    set m6 [$tech findLayer M6]
    set half [expr {round(0.05 * $dbu)}]

    # each partition's supply pin shapes in the top's coordinates (placed R0 or MX)
    foreach inst $partitions {
        set master [$inst getMaster]
        set area [$inst getBBox]
        set orient [$inst getOrient]
        if {$orient ni {R0 MX}} {
            fail "design: [$inst getName] is placed $orient, and only R0 and MX are read"
        }
        foreach net_name {VDD VSS} {
            set shapes {}
            set mterm [$master findMTerm $net_name]
            if {$mterm eq "NULL"} {
                fail "design: ebu_partition has no $net_name pin"
            }
            foreach mpin [$mterm getMPins] {
                foreach box [$mpin getGeometry] {
                    if {[$box getTechLayer] ne $m6} continue
                    set left [expr {[$area xMin] + [$box xMin]}]
                    set right [expr {[$area xMin] + [$box xMax]}]
                    if {$orient eq "R0"} {
                        set bottom [expr {[$area yMin] + [$box yMin]}]
                        set top [expr {[$area yMin] + [$box yMax]}]
                    } else {
                        set bottom [expr {[$area yMax] - [$box yMax]}]
                        set top [expr {[$area yMax] - [$box yMin]}]
                    }
                    lappend shapes [list $left $bottom $right $top]
                }
            }
            if {![llength $shapes]} {
                fail "design: [$inst getName] has no M6 shape on $net_name"
            }
            dict set pin_shapes $net_name,[$inst getName] $shapes
        }
    }

    # every V6 via array of a supply net that stands on one of a partition's M6 pins marks a landing of it
    set loads 0
    set landing_count [dict create]
    set elsewhere [dict create VDD 0 VSS 0]
    foreach net_name {VDD VSS} {
        set net [$block findNet $net_name]
        foreach inst $partitions {
            dict set landing_count $net_name,[$inst getName] 0
        }
        foreach swire [$net getSWires] {
            foreach box [$swire getWires] {
                if {![$box isVia]} continue
                set via [expr {[$box getTechVia] ne "NULL" ? [$box getTechVia] : [$box getBlockVia]}]
                if {[$via getBottomLayer] ne $m6} continue
                set x [expr {([$box xMin] + [$box xMax]) / 2}]
                set y [expr {([$box yMin] + [$box yMax]) / 2}]
                set found 0
                foreach inst $partitions {
                    set on_pin 0
                    foreach shape [dict get $pin_shapes $net_name,[$inst getName]] {
                        lassign $shape left bottom right top
                        if {$x > $left && $x < $right && $y > $bottom && $y < $top} {
                            set on_pin 1
                            break
                        }
                    }
                    if {!$on_pin} continue
                    set found 1
                    set cell [odb::dbInst_create $block $load ir_spread_[incr loads]]
                    $cell setOrigin [expr {$x - $half}] [expr {$y - $half}]
                    $cell setPlacementStatus FIRM
                    [$cell findITerm $net_name] connect $net
                    dict lappend landings_$net_name [$inst getName] $cell
                    dict incr landing_count $net_name,[$inst getName]
                    break
                }
                if {!$found} {
                    dict incr elsewhere $net_name
                }
            }
        }
    }
    puts "check_ir: V6 arrays off the partitions' pins (the top's own) VDD [dict get $elsewhere VDD], VSS [dict get $elsewhere VSS]"
    foreach net_name {VDD VSS} {
        foreach inst $partitions {
            set count [dict get $landing_count $net_name,[$inst getName]]
            if {$count == 0} {
                fail "design: [$inst getName] has no V6 landing on $net_name"
            }
            puts "check_ir: [$inst getName] $net_name [format %.2f [expr {$partition_w * 1000}]] mW over $count landings"
        }
    }

    set scene [sta::cmd_scene]
    set results {}
    foreach net_name {VDD VSS} {
        set net [$block findNet $net_name]
        # instance powers: the top's cells and SRAMs as read above, partitions none
        set missing 0
        foreach inst [$block getInsts] {
            set master [$inst getMaster]
            if {[$master getName] eq "ir_spread_load"} continue
            set name [string map {\\ {}} [$inst getName]]
            if {[$master getName] eq "ebu_partition"} {
                psm::set_inst_power $inst $scene 0.0
            } elseif {[dict exists $power $name]} {
                psm::set_inst_power $inst $scene [dict get $power $name]
            } elseif {![$master isFiller] && ![$master isEndCap] && ![regexp {^(TAPCELL|FILLER|DECAP)} [$master getName]]} {
                incr missing
            }
        }
        if {$missing} {
            fail "power: $missing of the database's cells have no power in $::env(POWER_TSV)"
        }
        foreach inst $partitions {
            set cells [dict get [set landings_$net_name] [$inst getName]]
            set each [expr {$partition_w / [llength $cells]}]
            foreach cell $cells {
                psm::set_inst_power $cell $scene $each
            }
        }
        foreach cell [dict keys [set landings_[expr {$net_name eq "VDD" ? "VSS" : "VDD"}]]] {
            foreach load_cell [dict get [set landings_[expr {$net_name eq "VDD" ? "VSS" : "VDD"}]] $cell] {
                psm::set_inst_power $load_cell $scene 0.0
            }
        }

        # the feed points become the net's only pins; the net's own pins become plain wire
        set wire [odb::dbSWire_create $net ROUTED]
        foreach port [$net getBTerms] {
            foreach pin [$port getBPins] {
                foreach box [$pin getBoxes] {
                    odb::dbSBox_create $wire [$box getTechLayer] [$box xMin] [$box yMin] [$box xMax] [$box yMax] STRIPE
                }
                odb::dbBPin_destroy $pin
            }
        }
        set port [lindex [$net getBTerms] 0]
        if {$port eq ""} {
            set port [odb::dbBTerm_create $net ir_spread_feed]
        }
        set pin [odb::dbBPin_create $port]
        set side [expr {round(0.4 * $dbu)}]
        foreach feed [dict get $feeds $net_name] {
            lassign $feed layer x y
            set x [expr {round($x * $dbu)}]
            set y [expr {round($y * $dbu)}]
            odb::dbBox_create $pin [$tech findLayer $layer] [expr {$x - $side}] [expr {$y - $side}] [expr {$x + $side}] [expr {$y + $side}]
        }
        $pin setPlacementStatus FIRM

        if {[catch {analyze_power_grid -net $net_name -voltage_file $out/$net_name.voltage.csv} message]} {
            fail "$net_name: the solver stopped: $message"
        }
        # the worst instance voltage, read back from the solver's report
        set handle [open $out/$net_name.voltage.csv]
        gets $handle
        set worst_drop -1.0
        set worst_inst ""
        set rows 0
        while {[gets $handle line] >= 0} {
            set fields [split $line ,]
            set volts [lindex $fields end]
            if {![string is double -strict $volts]} {
                fail "$net_name: unread line in $out/$net_name.voltage.csv: $line"
            }
            incr rows
            set drop [expr {$net_name eq "VDD" ? $supply - $volts : $volts}]
            if {$drop > $worst_drop} {
                set worst_drop $drop
                set worst_inst [lindex $fields 0]
                set worst_xy "[lindex $fields 3], [lindex $fields 4]"
            }
        }
        close $handle
        if {$rows == 0} {
            fail "$net_name: the solver's report $out/$net_name.voltage.csv holds no voltage"
        }
        set pct [expr {100.0 * $worst_drop / $supply}]
        set ok [expr {$pct <= $limit}]
        lappend results $ok
        puts [format "check_ir: %s %s: worst static drop %.2f mV (%.2f%% of %.2f V) at %s (%s um), limit %.2f%%" \
            [expr {$ok ? "pass" : "FAIL"}] $net_name [expr {$worst_drop * 1000}] $pct $supply $worst_inst $worst_xy $limit]
    }
    if {0 in $results} {
        exit 1
    }
}

if {[catch main message]} {
    fail "error: $message"
}
