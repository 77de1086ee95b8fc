# Repair on global routes can put a buffer on a wire that crosses a partition on M7, where there are no rows
# and legalisation stops (DPL-0036, run top-14). Such cells are moved straight down to the top row of the
# strip under the partition before legalisation.
proc move_off_partitions {} {
    set block [ord::get_db_block]
    set dbu [$block getDbUnitsPerMicron]
    set halo [expr {round($::partition_halo * $dbu)}]
    set boxes {}
    foreach inst [$block getInsts] {
        if {[[$inst getMaster] isBlock]} { lappend boxes [$inst getBBox] }
    }
    set moved 0
    foreach inst [$block getInsts] {
        if {[[$inst getMaster] isBlock] || [$inst getPlacementStatus] ni {PLACED}} continue
        set bbox [$inst getBBox]
        set x [expr {([$bbox xMin] + [$bbox xMax]) / 2}]
        set y [expr {([$bbox yMin] + [$bbox yMax]) / 2}]
        foreach box $boxes {
            if {$x <= [$box xMin] - $halo || $x >= [$box xMax] + $halo || $y <= [$box yMin] - $halo || $y >= [$box yMax] + $halo} continue
            $inst setLocation [$bbox xMin] [expr {[$box yMin] - $halo - [$bbox getDY]}]
            incr moved
            break
        }
    }
    puts "cells moved off the partitions: $moved"
}
