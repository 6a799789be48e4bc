set mode func
if {[info exists ::SIGNOFF_MODE]} {
    set mode $::SIGNOFF_MODE
}
source /opt/signoff/sdc.tcl

# clk
set clk_period [dict get {func 1250 shift 10000} $mode]
create_clock -name clk -period $clk_period [get_ports clk]
set_clock_uncertainty -setup 35 [get_clocks clk]
set_clock_uncertainty -hold 10 [get_clocks clk]
# A partition's timing model carries its own delays without the grade's derates, so it reads its
# input checks better than flat timing of both netlists does (constraints chapter, model margins).
# The checks clocked at the partitions' clock pins therefore keep the clock's uncertainty plus a margin
# for the model. A pin's uncertainty replaces the clock's for setup and hold alike, so both are set.
set model_setup_margin 56
set model_hold_margin 21
set_clock_uncertainty -setup [expr {35 + $model_setup_margin}] [get_pins u_part*/clk]
set_clock_uncertainty -hold [expr {10 + $model_hold_margin}] [get_pins u_part*/clk]

# hclk
set hclk_period [dict get {func 2500 shift 10000} $mode]
create_clock -name hclk -period $hclk_period [get_ports hclk]
set_clock_uncertainty -setup 75 [get_clocks hclk]
set_clock_uncertainty -hold 10 [get_clocks hclk]

# the crossings' launching side
if {$mode eq "func"} {
    set core_crossings [get_clocks clk]
} else {
    set core_crossings [all_registers -edge_triggered -clock clk]
}

# In func, clk and hclk are asynchronous. Every crossing is a held request, acknowledge or data word
# behind a two-flop synchronizer, so each keeps a bound of one clk period for its wire and drops the
# hold check.
# In shift, the tester drives both clocks from one source with the same period and edges, and hclk is
# timed as synchronous to clk. That times the lockup latch between a chain's last clk flop and its
# first hclk flop, which holds only while hclk rises within half a shift period of clk. The functional
# crossings keep their bound there, since no chain runs through them; the lockup latch, the only
# level-sensitive register of clk, is left out of them.
set_max_delay -ignore_clock_latency 1250 -from $core_crossings -to [get_clocks hclk]
set_max_delay -ignore_clock_latency 1250 -from [get_clocks hclk] -to [get_clocks clk]
set_false_path -hold -from $core_crossings -to [get_clocks hclk]
set_false_path -hold -from [get_clocks hclk] -to [get_clocks clk]

# scan_en is static in each mode: low in func so that only functional paths are timed, high in shift so that only the chains are
set_case_analysis [dict get {func 0 shift 1} $mode] [get_ports scan_en]

# drivers and loads
set_driving_cell -lib_cell BUFx4_ASAP7_75t_L -pin Y [all_inputs]
set_load 10 [all_outputs]

# grade
source build/grade/ebu_top.sdc

set core [at_mean_arrival clk]
set fabric [at_mean_arrival hclk]

# index stream, west
set_input_delay {*}$core -max 500 [get_ports idx_* -filter "direction == input"]
set_input_delay {*}$core -min 0 [get_ports idx_* -filter "direction == input"]
set_output_delay {*}$core -max 500 [get_ports idx_* -filter "direction == output"]
set_output_delay {*}$core -min 0 [get_ports idx_* -filter "direction == output"]

# configuration, west
set_input_delay {*}$fabric -max 1250 [get_ports cfg_* -filter "direction == input"]
set_input_delay {*}$fabric -min 0 [get_ports cfg_* -filter "direction == input"]
set_output_delay {*}$fabric -max 1250 [get_ports cfg_* -filter "direction == output"]
set_output_delay {*}$fabric -min 0 [get_ports cfg_* -filter "direction == output"]

# row fetch, north
set_input_delay {*}$core -max 650 [get_ports mem_* -filter "direction == input"]
set_input_delay {*}$core -min 0 [get_ports mem_* -filter "direction == input"]
set_output_delay {*}$core -max 650 [get_ports mem_* -filter "direction == output"]
set_output_delay {*}$core -min 0 [get_ports mem_* -filter "direction == output"]

# pooled vectors, east
set_input_delay {*}$core -max 560 [get_ports pool_* -filter "direction == input"]
set_input_delay {*}$core -min 0 [get_ports pool_* -filter "direction == input"]
set_output_delay {*}$core -max 560 [get_ports pool_* -filter "direction == output"]
set_output_delay {*}$core -min 0 [get_ports pool_* -filter "direction == output"]

# Both resets are asserted asynchronously. hrst_n reaches only the clear pins of its reset synchronizer.
# rst_n reaches those of its synchronizer and of the top's registered reset copies, each of which takes
# the synchronizer's output and so holds 0 on D and Q when its clear is released. A release therefore
# changes no register but the synchronizers' first stages, which the second stages resolve. The resets
# keep a bound of one clk period and no hold check.
set_max_delay -ignore_clock_latency 1250 -from [get_ports {rst_n hrst_n}]
set_false_path -hold -from [get_ports {rst_n hrst_n}]

# The chains are strobed only in shift mode, with 40% of the shift period on each side. In func mode
# a scan port carries a chain register's functional state that no receiver samples, so it keeps a
# nominal 10% of the period outside and stays timed without an exception.
set scan_budget [expr {[dict get {func 0.1 shift 0.4} $mode] * $clk_period}]
set_input_delay {*}$core -max $scan_budget [get_ports {scan_in[*]}]
set_input_delay {*}$core -min 0 [get_ports {scan_in[*]}]
# A scan output is strobed against the clock of the register that ends its chain. One chain ends on
# the AHB read-data register, an hclk flop; against clk its output would count as a crossing under
# the 1.25 ns bound above (run 33: -2.91 ns at scan_out[1] in shift mode), while in shift mode both
# clocks are the tester's.
set hclk_registers [dict create]
foreach cell [all_registers -clock hclk] {
    dict set hclk_registers [get_full_name $cell] 1
}
foreach port [get_ports {scan_out[*]}] {
    set reference $core
    foreach cell [get_fanin -to $port -flat -only_cells -startpoints_only] {
        if {[dict exists $hclk_registers [get_full_name $cell]]} {
            set reference $fabric
        }
    }
    set_output_delay {*}$reference -max $scan_budget $port
    set_output_delay {*}$reference -min 0 $port
}
