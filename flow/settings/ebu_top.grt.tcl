# Global route settings of the top, read by flow/grt.tcl alone.
#
# The tree builder gives its root nets double width and spacing (a rule for each net). With those
# rules the top's first global route had not converged after an hour in run 28: the router spent
# rounds of extra iterations on them, dropping one net's rule a round. Without them, a route of the
# same database ended with no overflow after 12 extra iterations (diagnostic, run 28). The top's
# clock nets are therefore routed at default width and spacing; the trunk's own nets never had a
# rule. Sign-off's timing includes the coupling of the routed clock wires.
set grt_drop_clock_ndr 1

# The repaired netlist is routed afresh, and that route gives some long top wires another path than
# the one the setup repair had estimated: in run 28 the stage ended at -0.477 ns on a scan output
# whose wire had gone through the 2 um gap between an SRAM stack and a partition. Setup is therefore
# repaired once more on the last full route, before the hold repair and the incremental route
# (diagnostic on run 28's database: a fresh full route read -0.126 ns, the repair took it to
# +0.010 ns in 11 minutes, and the incremental route after it left -0.0003 ns).
set grt_last_setup_repair 1

# hold repair may use the delay cell, as in the clock tree stage (flow/hold.tcl)
set hold_delay_repair 1
