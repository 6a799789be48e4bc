# Static drop of a partition grid variant, read on a placed or routed database (an engineering probe,
# not a check: sign-off's ir check judges the built grid).
#
#   DB=build/ebu_partition/6_final.odb M5_PITCH=3.6 LEVEL=ebu_partition BUILD_DIR=build/ebu_partition \
#   THREADS=2 MACROS="fakeram7_256x34 fakeregfile_128x64" openroad -no_init -exit flow/grid_probe.tcl
#
# The database's own grid is taken off and drawn again as flow/pdn_ebu_partition.tcl draws it, with
# the M5 straps at M5_PITCH um (default: the level's setting). The supply pins stay as they are, so
# the solver feeds each rail over the M6 pin straps, as sign-off does. Cell power comes from
# OpenROAD's own power analysis at the flow's slow corner with its default activity, so the figures
# compare variants on one database; they are not sign-off's. The drop of each rail is printed and
# its node voltages go to PROBE_OUT (default /tmp/grid_probe_NET.csv).
set design $::env(DB)
source flow/load.tcl
set ::clock_tree_built 1
read_constraints flow/sdc/$level.sdc

if {$level ne "ebu_partition"} {
    error "grid_probe: only the partition's grid is drawn here"
}
set core_strap_pitch [expr {[info exists ::env(M5_PITCH)] ? $::env(M5_PITCH) : $core_strap_pitch}]
set block [ord::get_db_block]
foreach name {VDD VSS} {
    foreach wire [[$block findNet $name] getSWires] {
        odb::dbSWire_destroy $wire
    }
}
# the pins exist already, so the grid is drawn without -pins
define_pdn_grid -name core -voltage_domains Core
add_pdn_stripe -grid core -layer M1 -width 0.018 -pitch 0.54 -offset 0 -followpins
add_pdn_stripe -grid core -layer M2 -width 0.018 -pitch 0.54 -offset 0 -followpins
add_pdn_stripe -grid core -layer M5 -width 0.12 -spacing 0.072 -pitch $core_strap_pitch -offset [expr {$strap_pitch / 2}]
add_pdn_stripe -grid core -layer M6 -width 0.288 -spacing 0.096 -pitch $strap_pitch -offset [expr {$strap_pitch / 2}]
add_pdn_connect -grid core -layers {M1 M2}
add_pdn_connect -grid core -layers {M2 M5}
add_pdn_connect -grid core -layers {M5 M6}
define_pdn_grid -name macros -voltage_domains Core -macro -cells $::env(MACROS) -halo [lrepeat 4 $macro_grid_halo]
add_pdn_connect -grid macros -layers {M4 M5}
pdngen

set_pdnsim_net_voltage -net VDD -voltage 0.7
set_pdnsim_net_voltage -net VSS -voltage 0
foreach name {VDD VSS} {
    set out [expr {[info exists ::env(PROBE_OUT)] ? "$::env(PROBE_OUT)_$name.csv" : "/tmp/grid_probe_$name.csv"}]
    utl::redirectStringBegin
    analyze_power_grid -net $name -voltage_file $out
    set log [utl::redirectStringEnd]
    puts -nonewline $log
    if {![regexp {Percentage drop\s*:\s*(\S+)\s*%} $log -> percent]} {
        error "grid_probe: no drop reported for $name"
    }
    puts [format "grid_probe: M5 pitch %.2f um, %s drop %.2f%%" $core_strap_pitch $name $percent]
}
