set mode func
if {[info exists ::SIGNOFF_MODE]} {
    set mode $::SIGNOFF_MODE
}
source /opt/signoff/sdc.tcl

# clk
set period [dict get {func 1250 shift 10000} $mode]
create_clock -name clk -period $period [get_ports clk]
set_clock_uncertainty -setup 35 [get_clocks clk]
set_clock_uncertainty -hold 10 [get_clocks clk]

# scan_en is static in each mode: low in func so that only functional paths are timed, high in shift so that only the chains are
set_case_analysis [dict get {func 0 shift 1} $mode] [get_ports scan_en]

# drivers and loads
set inputs [all_inputs -no_clocks]
set outputs [all_outputs]
if {![info exists ::timing_view]} {
    # timing views are written without a driving cell, since write_timing_model adds it to every arc
    set_driving_cell -lib_cell BUFx4_ASAP7_75t_L -pin Y [all_inputs]
}
set_load 10 $outputs

# grade
source build/grade/ebu_partition.sdc

set outside [at_mean_arrival clk]

# command bus, reset and partition number from the top
set from_top [get_ports {cmd_* rst_n part_id[*]}]
set_input_delay {*}$outside -max 650 $from_top
set_input_delay {*}$outside -min 40 $from_top

# status to the top
set to_top [get_ports sts_*]
set_output_delay {*}$outside -max 650 $to_top
set_output_delay {*}$outside -min 0 $to_top

# drain chain between neighbouring partitions
set chain_inputs [get_ports {chain_in_valid chain_in_data[*] chain_in_bag[*] chain_in_last chain_out_ready}]
set chain_outputs [get_ports {chain_in_ready chain_out_valid chain_out_data[*] chain_out_bag[*] chain_out_last}]
set_input_delay {*}$outside -max 625 $chain_inputs
set_input_delay {*}$outside -min 40 $chain_inputs
set_output_delay {*}$outside -max 625 $chain_outputs
set_output_delay {*}$outside -min 0 $chain_outputs

# scan chains, with 40% of the period on each side
set scan_budget [expr {0.4 * $period}]
set_input_delay {*}$outside -max $scan_budget [get_ports {scan_in[*]}]
set_input_delay {*}$outside -min 40 [get_ports {scan_in[*]}]
set_output_delay {*}$outside -max $scan_budget [get_ports {scan_out[*]}]
set_output_delay {*}$outside -min 0 [get_ports {scan_out[*]}]
