# Global route settings of the top, read by flow/grt.tcl alone.
#
# The tree builder gives its root nets double width and spacing (a rule for each net). With those
# rules the top's first global route had not converged after an hour in run 28: the router spent
# rounds of extra iterations on them, dropping one net's rule a round. Without them, a route of the
# same database ended with no overflow after 12 extra iterations (diagnostic, run 28). The top's
# clock nets are therefore routed at default width and spacing; the trunk's own nets never had a
# rule. Sign-off's timing includes the coupling of the routed clock wires.
set grt_drop_clock_ndr 1
