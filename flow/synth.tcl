yosys -import

set level $::env(LEVEL)
set outdir $::env(OUT_DIR)
set libdir $::env(FLOW_HOME)/platforms/asap7/lib/NLDM
set synth_memory_words 0
set synth_fsm_none {}
source flow/settings/$level.synth.tcl

# cell views at the slow corner
set logic_libs {}
foreach vt $synth_vts {
    foreach group {AO INVBUF OA SIMPLE} {
        lappend logic_libs {*}[glob $libdir/asap7sc7p5t_${group}_${vt}_SS_nldm_*.lib.gz]
    }
}
set seq_lib [glob $libdir/asap7sc7p5t_SEQ_[lindex $synth_vts 0]_SS_nldm_*.lib]
foreach lib [concat $logic_libs $seq_lib] {
    read_liberty -lib $lib
}

# ICGx1 of the clock-gate wrapper is an RVT cell
set other_libs [glob $libdir/asap7sc7p5t_SEQ_RVT_SS_nldm_*.lib]
foreach macro $::env(MACROS) {
    lappend other_libs $libdir/$macro.lib
}
foreach lib $other_libs {
    read_liberty -lib $lib
}

# source
set slang_args [list -j $::env(THREADS) --top $level --ignore-assertions --keep-hierarchy]
foreach module $::env(BLACKBOXES) {
    lappend slang_args --blackboxed-module $module
}
read_slang {*}$slang_args {*}$::env(RTL_FILES)
hierarchy -check -top $level

# a hardened block is instantiated without the parameters that the front end gives its stub
foreach module $::env(BLACKBOXES) {
    set listing [tee -q -s result.string dump t:$module]
    foreach {line name} [regexp -all -inline -line {^\s+parameter\s+\\?(\S+)} $listing] {
        setparam -unset $name t:$module
    }
}

# memories as word flops, ahead of the widening in synth
if {$synth_memory_words} {
    yosys proc
    memory_collect
    memory_map
}

# registers that must keep their RTL encoding
foreach register $synth_fsm_none {
    setattr -set fsm_encoding {"none"} $register
}

# coarse synthesis, hierarchy kept only where listed
synth -top $level -run :fine -booth
foreach module $synth_keep {
    setattr -mod -set keep_hierarchy 1 $module
}
flatten
synth -top $level -run fine: -noabc -extra-map $::env(FLOW_HOME)/platforms/common/lcu_kogge_stone.v
opt -purge

# flops keep the names of their registers
splitnets
yosys rename -wire t:$*DFF*

# cell mapping without the ripple adder cells
set dont_use_args {}
foreach pattern $synth_dont_use {
    lappend dont_use_args -dont_use $pattern
}
# Register groups that load under one enable get a clock gate instead of a hold multiplexer. The
# gates' test enable goes to scan_en, so that shift clocks every flop.
if {$synth_clock_gate_min > 0} {
    clockgate -pos ICGx1_ASAP7_75t_R ENA:CLK:GCLK -tie_lo SE -min_net_size $synth_clock_gate_min
    yosys cd $level
    foreach gate [split [string trim [tee -q -s result.string select -list t:ICGx1_ASAP7_75t_R]] \n] {
        connect -port [lindex [split $gate /] end] SE scan_en
    }
    yosys cd ..
}

dfflibmap -liberty $seq_lib {*}$dont_use_args
opt
setundef -zero

set constraint $outdir/abc.constr
set handle [open $constraint w]
puts $handle "set_driving_cell $synth_driver"
puts $handle "set_load $synth_load"
close $handle
set liberty_args {}
foreach lib $logic_libs {
    lappend liberty_args -liberty $lib
}
set script_args [expr {[llength $synth_abc_script] ? [list -script $synth_abc_script] : {}}]
abc {*}$script_args {*}$liberty_args {*}$dont_use_args -D $synth_period -constr $constraint

splitnets
opt_clean -purge
hilomap -hicell {*}$synth_tie_high -locell {*}$synth_tie_low
opt_clean -purge

# reports and netlist
tee -o $outdir/synth_check.txt check -mapped
set stat_args {}
foreach lib [concat $logic_libs $seq_lib $other_libs] {
    lappend stat_args -liberty $lib
}
tee -o $outdir/synth_stat.txt stat -top $level {*}$stat_args
write_verilog -noattr -noexpr -nohex -nodec $outdir/1_synth.v
