# synthesis
set synth_period 1250
set synth_vts {LVT}
set synth_keep {}
set synth_dont_use {*x1p*_ASAP7* *xp*_ASAP7* SDF* ICG* DFFHQx4_ASAP7_75t_* DFFLQ* DH* DL*}
set synth_driver BUFx2_ASAP7_75t_L
set synth_load 3.898
set synth_tie_high {TIEHIx1_ASAP7_75t_L H}
set synth_tie_low {TIELOx1_ASAP7_75t_L L}
set synth_clock_gate_min 0
set synth_abc_script {}

# Memories are mapped to flops word by word before synthesis. The memory pass of synth would widen
# held, which is written whole, to two words of 96 bits, and the RTL comparison would then pair
# those flops with the wrong registers by name.
set synth_memory_words 1

# The adder's rounding position is a pipeline register, not a state machine. The fsm pass would
# recode it to one-hot, and its flops would then no longer match the RTL bits of the same names.
set synth_fsm_none {ebu_fp32_add*/second_position}
