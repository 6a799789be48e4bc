# Detailed route settings of the top, read by flow/route.tcl alone.
#
# The top's first detailed route (run 29) went from 79,140 violations to 13,517 in seven
# iterations of 13 to 30 minutes each at eight threads, and the router's own schedule runs to 64.
# A first pass to sign-off ends the router with its iteration 8, the ninth, and keeps the database
# with the violations left, so that sign-off's DRC and LVS count them and the rest of sign-off can
# run on extracted wires (run 33: 5,933 violations). The route is not clean while this stands;
# signoff/pending lists its count.
set route_end_iteration 8
set route_keep_violations 1
