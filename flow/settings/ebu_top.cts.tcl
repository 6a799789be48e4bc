# Clock tree settings of the top, read by flow/cts.tcl alone.
#
# The top's chains, stitched by location at placement, join neighbours on different clock nets, and
# the register tree and the nets behind delayed clock gates arrive up to 124 ps apart at the fast
# corner on such a link. In run 28, 7,406 of the tree stage's 11,715 hold buffers sat on scan-input
# paths. The chains are therefore stitched again after the tree, with the flops of each clock net
# together (on run 28's database: 85.3 mm of scan wire before, 49.0 mm after).
set scan_restitch 1

# The top's data input ports' registers sit behind clock gates at the column's edges; the gates whose
# registers arrive later than the mean are tapped higher in the tree (flow/clock_trunk.tcl,
# early_port_gates), and hold repair may use the delay cell (flow/hold.tcl). In run 33, from run 28's
# placement: the fetch buffer's gate moved from 49 ps to 10 ps after the mean, and the stage ended
# with 2,903 hold cells against 5,578 (740 against 1,782 beside the mem_ ports), hold +0.005 ns.
set early_port_gates {idx mem pool}
set hold_delay_repair 1
