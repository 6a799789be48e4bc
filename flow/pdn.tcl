set design $::env(BUILD_DIR)/2_1_floorplan.odb
source flow/load.tcl

# supplies
add_global_connection -net VDD -pin_pattern {^VDD$} -power
add_global_connection -net VSS -pin_pattern {^VSS$} -ground
global_connect
set_voltage_domain -power VDD -ground VSS

# rails, straps and macro grids
source flow/pdn_$level.tcl

# every supply pin on its net, every net in one piece
foreach net {VDD VSS} {
    check_power_grid -net $net
}
write_db $build/2_2_pdn.odb
