set design $::env(BUILD_DIR)/5_3_eco.odb
source flow/load.tcl
source flow/checks.tcl
source flow/report.tcl
read_constraints flow/sdc/$level.sdc
free_scan_enable
file mkdir $build/reports

# fill, then every supply pin on its net
filler_placement $fill_cells
global_connect
check_placement -verbose
check_supplies

# Extraction drops the router's patches from the database, so the hand-off files are written first.
write_db $build/6_final.odb
write_def $build/6_final.def
write_verilog $build/6_final.v

# timing on extracted wires, setup at the slow corner and hold at the fast one
extract_parasitics -ext_model_file $platform/rcx_patterns.rules
write_spef $build/6_final.spef
foreach corner $corners {
    read_spef -corner $corner $build/6_final.spef
}
set ::clock_tree_built 1
read_constraints flow/sdc/$level.sdc
free_scan_enable
timing_reports $build/reports/6_final_timing.txt
write_metrics $build/6_final.metrics final
report_design_area
