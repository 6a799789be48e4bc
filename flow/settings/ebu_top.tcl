# floorplan
# The column holds 50,714 cells at synthesis, against the plan's estimate of 18,000. At 108 um wide and
# 192 um tall its middle, where the miss queue and the tag pipeline meet the central channel,
# overflowed the global route by 6,270 at placement (run 21), and by 98 at 130 um with the lower
# density and adjustments below (run 22). With the partitions at 136.08 x 100.44 um the column is
# 214 um tall, so 120 um gave it about the area of run 40's 130 um, and the die was 418.296 x 216.0 um.
# That column did not route (runs 51 and 57): after the tree stage it held 92,242 cells, 54.3% of its
# rows, against run 40's 81,688 cells in about the same area, which routed clean. At 136 um it has
# the cells per um2 of run 40's column; the die is then 434.3 x 216.0 um, 2.01 to 1, and 3.7% over
# the specification's 90,500 um2 (signoff/pending).
set column_width 136.0
set channel_width 12.0
set east_strip_width 12.0
set core_margin 1.08
set macro_halo 1.0
set sram_pin_channel 7.0
set tap_distance 25
set noc_track_period 3

# scan
set scan_chains 4
# the scan ports are on the west edge, 430 um from the east strip
set scan_strips rows
set scan_exclude {\.u_(request|acknowledge|ready|irq)\.}
set scan_enable_fanout 40
set scan_lockup_cell DLLx1_ASAP7_75t_L

# placement
set flow_dont_use {*x1p*_ASAP7* *xp*_ASAP7* *_ASAP7_75t_R DFFHQx4_* DFFLQ* SDFL* ICG* DH* DL*}
# Timing-driven placement of the top had not finished its first repair inside the placer after
# 20 minutes, so the top is placed for wire length and repaired once afterwards.
set place_timing_driven 0
# The global placement sees the column 33% full, and repair then adds a third to its cell area
# along the long wires (run 28: 9,012 um2 at global placement, 11,665 um2 placed). At a density of
# 0.5 the column's middle was 65% full after placement and 74% after the global route stage, and
# in run 33's final layout the column's 10 um bins over 60% full held 5,663 of the router's 5,933
# violations, bins at 45% to 50% the rest. At 0.40, with the channels kept clear by soft
# blockages (flow/floorplan_ebu_top.tcl), 13 of the column's bins were over 60% after placement
# against 53 (run 39), at a cost in setup: -0.047 ns after the tree against +0.010 ns at 0.5. A
# trial at 0.45 left 28 bins over 60% and -0.009 ns after placement. 0.45 on the 108 um column of
# run 21, without the blockages, put cells in the central channel.
set place_density 0.40
set asynchronous_inputs {rst_n hrst_n}
# input-port registers farther than this from their port are moved beside it (flow/gpl.tcl)
set place_port_reach 100
set place_padding 1
set macro_orientations {R0 MY MX}
set place_flop_sizing 0
set place_repair_setup 1
set place_repair_iterations 2000
set place_fanout_trees 1
# repair puts long-wire buffers on the Steiner route, which crosses partitions, so legalization may move them up to here
set place_max_displacement {150 60}
# In run 40, 90 data pins read over 90 ps at SS once extracted: fanout trees of 20 to 24 loads over
# 180 to 240 um of wire in the column and repeaters 53 to 75 um apart, all under the limit in the
# placement and global route estimates, which read 1.2 to 1.7 times lower than the extraction.
set max_wire_length 45
set repair_margin 10
# The global placement leaves the column's upper middle (x 40 to 100 um, y 100 to 180 um) as full as
# the rest, 34%, but the repair then fills it to 56% against 46% for the column (run 56): the miss
# queue's entry enables and key broadcasts run there, 13 to 37 loads over 40 um a net. The placement
# stage can spread the repaired placement again (place_spread_density, flow/place.tcl), and on the
# 120 um column that took the middle to 51.5% (run 57), which still did not route. On the 136 um
# column the spread moved the command bus's branch points into the column and run 59's global route
# overflowed in the central channel; holding the cells east of the partitions in place kept the
# channel but left vertical stripes of dense and sparse rows in the column and -0.086 ns after the
# tree stage (run 60). Without the spread the tree stage ends at +0.013 ns and the first global route
# ends without overflow, with the middle at 56.8% (trial, runs/ebu_top_outline.rst), so the top is not
# spread.

# power grid
set supply_pin_layer M9
set strap_pitch 5.4
set macro_grid_halo 1.0

# clock tree
set cts_root_buffer BUFx16f_ASAP7_75t_L
set cts_buffers {BUFx4_ASAP7_75t_L BUFx8_ASAP7_75t_L BUFx12f_ASAP7_75t_L BUFx16f_ASAP7_75t_L}
set cts_cluster_size 12
set cts_cluster_diameter 20
set cts_trunk_pitch 60
set cts_trunk_buffer BUFx16f_ASAP7_75t_L
set cts_delay_buffer BUFx4_ASAP7_75t_L
# one delay buffer after another at the slow corner
set cts_delay_step 30
set macro_clock_buffer BUFx16f_ASAP7_75t_L
# The column's leaf buffers hang on branch nets of up to 18 buffers over up to 47 um (run 47's tree),
# and 22 of their inputs read over 90 ps after the global route, up to 139 ps. Branch nets of at
# least this many buffers are split until no group spreads over this many um (flow/cts.tcl).
set clock_branch_spread 20
set clock_branch_least 8
set clock_leaf_buffer BUFx8_ASAP7_75t_L
set clock_slew_target 36
# at most this many slow register clock pins share one repair buffer after the global route (flow/grt.tcl)
set clock_leaf_group 8
# and no group of them spreads over more than this, in um
set clock_leaf_spread 25
set setup_margin 10
# The global route's estimate read hold up to 14.1 ps better than the extraction on run 40 (4.4 ps
# at the median), and the top is not repaired again after its detailed route.
set hold_margin 15
set hold_delay_cell HB4xp67_ASAP7_75t_L

# routing
set routing_layers {M2 M7}
# Slew is repaired at the global route to 72 ps on its estimate. A 40% margin (54 ps, for the
# extraction's 1.2 to 1.7 times the estimate in run 40) added 6,880 buffers in the stage's first
# repair of run 47, whose column (94,838 cells against run 40's 81,688) then did not finish its
# detailed route (43,048 violations after three iterations, 29,807 of them between x = 30 and 90 um).
set route_repair_margin 20
# The partition's adjustments left the column's middle short of tracks on every layer (run 21); these
# leave detailed routing its margin on M2 and M3, where the cells' pins are. M6 and M7, the trunk
# layers, keep all their tracks: with 0.1 on them a fresh global route of run 40 put 1,148 um of clk
# trunk guides below M6, with none 739 um, and hclk's 21.7 um none.
set layer_adjustments {M2 0.3 M3 0.15 M4 0.1 M5 0.1 M6 0 M7 0}
set m7_strap_pitch 2.88
# M8 and M9 straps: 0.96 um wide, 0.5 um between VDD and VSS, a pair every 3.0 um (flow/pdn_ebu_top.tcl)
set upper_strap_width 0.96
set upper_strap_spacing 0.5
set upper_strap_pitch 3.0

# finishing
set fill_cells {FILLER_ASAP7_75t_L FILLERxp5_ASAP7_75t_L FILLER_ASAP7_75t_SL FILLERxp5_ASAP7_75t_SL FILLER_ASAP7_75t_R FILLERxp5_ASAP7_75t_R}
