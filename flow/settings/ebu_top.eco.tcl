# ECO on the routed database (flow/eco.tcl), read by that stage alone
# rounds of repair; each ends with a detailed route of the whole level. The top's first routed run
# (run 26) passes its routed database through, since a round costs a second detailed route.
set eco_rounds 0
# a round starts only while setup or hold slack on extracted wires is below these, in ps
set eco_setup_target 5
set eco_hold_target 5
# clock buffers whose loads see an edge slower than this, in ps at any corner, take a stronger buffer
set eco_clock_slew 80
set eco_clock_buffers {BUFx4_ASAP7_75t_L BUFx8_ASAP7_75t_L BUFx12f_ASAP7_75t_L BUFx16f_ASAP7_75t_L BUFx24_ASAP7_75t_L}
