# Clock tree settings of the top, read by flow/cts.tcl alone.
#
# The top's chains, stitched by location at placement, join neighbours on different clock nets, and
# the register tree and the nets behind delayed clock gates arrive up to 124 ps apart at the fast
# corner on such a link. In run 28, 7,406 of the tree stage's 11,715 hold buffers sat on scan-input
# paths. The chains are therefore stitched again after the tree, with the flops of each clock net
# together (on run 28's database: 85.3 mm of scan wire before, 49.0 mm after).
set scan_restitch 1
