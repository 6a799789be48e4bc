# ECO on the routed database (flow/eco.tcl), read by that stage alone
# Rounds of repair, each ending with a detailed route of the whole level. Run 45 routed at +8.2 ps of
# setup and +1.0 ps of hold on its extraction, and a round of repair with a fresh global route after
# it moved the clock wires and left -5.0 ps and -25.2 ps; the incremental global route of three
# earlier rounds on this outline had not ended after 35 to 60 minutes. The partition therefore ends
# with the threshold swaps alone.
set eco_rounds 0
# A round starts only while setup or hold slack on extracted wires is below these, in ps, and repairs
# hold to its target. A target of 10 ps put 467 endpoints under repair in run 43, and the incremental
# global route after it had not converged in an hour.
set eco_setup_target 5
set eco_hold_target 5
# a clock net whose loads see an edge slower than this, in ps at any corner, gets a faster driver in
# the threshold swaps (and, in a round, its buffer is split in two): 4 ps under the grade's 40 ps clock
# limit, which holds at every pin that a clock reaches
set eco_clock_slew 36
# in-place threshold-voltage swaps on the last extraction (flow/eco_swap.tcl): a launching register
# moves to a slower threshold while a hold endpoint is under this target, in ps, and keeps at least
# eco_swap_setup_keep ps of setup on its outputs before the swap; at most eco_swap_limit registers move
set eco_swap_hold_target 5
# a data net's driver moves to a faster threshold while a load's edge is slower than this, in ps at any
# corner (sign-off's limit is 90 ps)
set eco_data_slew 85
set eco_swap_setup_keep 80
# a stage of the worst setup path goes to a faster threshold while setup is under this, in ps, if its
# outputs keep this much hold (flow/eco_swap.tcl); sign-off read 0.7 ps less setup than this stage's
# extraction in partition run 50
set eco_swap_setup_target 3
set eco_swap_hold_keep 10
set eco_swap_limit 100
