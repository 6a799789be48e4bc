# Hold repair at the fast corner, read by the clock tree and global route stages.
#
# The kit's hold buffers (HBnxp67) sit in the flow's dont_use list with the other weak xp cells, so
# the resizer builds its delays from BUFx2, 11 ps each at the fast corner for 0.073 um2. A level
# whose stage settings set hold_delay_repair lets the repair use the delay cell hold_delay_cell
# (HB4xp67, 29 ps for 0.102 um2) as well, for this repair only: on the top's input ports, whose
# minimum delays count from the mean clock arrival, the chains of BUFx2 filled the rows beside the
# ports (run 31: 1,782 hold buffers in 50 by 24 um at the mem_ ports, and a global route that
# overflowed there).
proc hold_repair {args} {
    set cells [get_lib_cells */$::hold_delay_cell]
    if {$::hold_delay_repair} {
        unset_dont_use $cells
    }
    set failed [catch {repair_timing -hold {*}$args} message options]
    if {$::hold_delay_repair} {
        set_dont_use $cells
    }
    return -options $options $message
}
