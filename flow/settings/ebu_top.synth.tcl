# synthesis
set synth_period 1250
set synth_vts {LVT}
set synth_keep {}
set synth_dont_use {*x1p*_ASAP7* *xp*_ASAP7* SDF* ICG* DFFHQx4_ASAP7_75t_* DFFLQ* DH* DL*}
set synth_driver BUFx2_ASAP7_75t_L
set synth_load 3.898
set synth_tie_high {TIEHIx1_ASAP7_75t_L H}
set synth_tie_low {TIELOx1_ASAP7_75t_L L}

# The top's registers load mostly under one enable a group, so clock gates replace about 5,000 hold
# multiplexers. ABC maps without its buffering step, and placement buffers for the real wires.
set synth_clock_gate_min 8
set synth_abc_script flow/abc_map.script

# memories as word flops, so that each keeps its RTL name (see the partition's settings)
set synth_memory_words 1
