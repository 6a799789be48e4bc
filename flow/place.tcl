set design $::env(BUILD_DIR)/3_1_gpl.odb
source flow/load.tcl
source flow/checks.tcl
source flow/report.tcl
read_constraints flow/sdc/$level.sdc
free_scan_enable

# electrical repair
estimate_parasitics -placement
repair_design -max_wire_length $max_wire_length -slew_margin $repair_margin -cap_margin $repair_margin
global_connect

# legal placement, then the slew that legalization moved
detailed_placement
estimate_parasitics -placement
repair_design -max_wire_length $max_wire_length -slew_margin $repair_margin -cap_margin $repair_margin
global_connect
detailed_placement
optimize_mirroring
check_placement -verbose
check_supplies

# reports at the slow corner for setup, the fast one for hold
estimate_parasitics -placement
file mkdir $build/reports
timing_reports $build/reports/3_place_timing.txt
write_metrics $build/3_place.metrics place
report_design_area

write_db $build/3_place.odb
