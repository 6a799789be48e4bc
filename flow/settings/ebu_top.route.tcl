# Detailed route settings of the top, read by flow/route.tcl alone.
#
# The top's first detailed route (run 29) went from 79,140 violations to 13,517 in seven
# iterations of 13 to 30 minutes each at eight threads, and the router's own schedule runs to 64.
# A first pass to sign-off ends the router with its iteration 8, the ninth, and keeps the database
# with the violations left, so that sign-off's DRC and LVS count them and the rest of sign-off can
# run on extracted wires (run 33: 5,933 violations). The route is not clean while this stands;
# signoff/pending lists its count.
#
# At density 0.40 (run 39) the same nine iterations went from 46,066 violations to 227, all but one
# of them in the column's middle (x 60 to 80 um, y 80 to 120 um), and iterations 7 and 8 both ended
# at 227. The router now runs on to its iteration 24, the 25th, since its schedule changes the
# rip-up and marker costs in the later iterations; whatever is left is kept for sign-off to count.
#
# On the present outline that schedule takes longer than a working session: run 62 had 6,280
# violations after iteration 7 (about 2 h 30 min), nine in ten in the column's middle, and run 63,
# with the crowded bins relieved at the global route stage, followed it (53,872, 27,003 and 28,029
# after iterations 0 to 2). The present pass to sign-off therefore ends the router after its
# iteration 2, the third, and keeps the violations for sign-off's DRC, LVS and routing checks to
# count, so that the rest of sign-off reads the present outline's extracted wires.
set route_end_iteration 2
set route_keep_violations 1
