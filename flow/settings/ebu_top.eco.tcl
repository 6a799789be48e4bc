# ECO on the routed database (flow/eco.tcl), read by that stage alone
# rounds of repair; each ends with a detailed route of the whole level. The top's first routed run
# (run 26) passes its routed database through, since a round costs a second detailed route.
set eco_rounds 0
# a round starts only while setup or hold slack on extracted wires is below these, in ps
set eco_setup_target 5
set eco_hold_target 5
# clock buffers whose loads see an edge slower than this, in ps at any corner, are split in two
set eco_clock_slew 80
# in-place threshold-voltage swaps on the last extraction (flow/eco_swap.tcl), as for the partition
set eco_swap_hold_target 2
# a data net's driver moves to a faster threshold while a load's edge is slower than this, in ps at any
# corner (sign-off's limit is 90 ps)
set eco_data_slew 85
set eco_swap_setup_keep 80
set eco_swap_limit 100
