source flow/top/setup.tcl
source flow/common/summary.tcl
source flow/top/partitions.tcl
source flow/common/eco.tcl
set ::clock_tree_built 1

# LOCAL ROUND
# The routed database is repaired once, on its own extracted parasitics. The round fixes the nets that are
# near a slew limit and the endpoints near a miss, and routes only the nets of the cells that it adds or
# resizes. The clock tree is left as it is: the port registers and partitions were placed on it by
# flow/top/cts.tcl with the extraction's offsets.
open_top_stage 5_route.odb
set_routing_layers -signal $signal_layers -clock $clock_layers
eco_start 5_route.spef route

set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]

# The limits are 320 ps on signal pins and 60 ps at TT on clock pins. Nets are taken from 290 ps and 55 ps at
# SS on, so that the reroute of their own wires keeps them inside. Unchanged nets keep their wires, and with
# them their slew. A bar of 250 ps took 129 nets in run top-16's database, most of them port inputs behind
# an INVx1 at 250 to 290 ps, and would have put a stage on each of those paths; 290 took 20.
set signal_limit 290.0
set partition_limit 135.0   ;# ps, partition inputs carry 150 ps
set clock_limit 52.0
set split_limit 61.0
set repeater BUFx16f_ASAP7_75t_L

proc pin_slew {iterm} {
    set pin [get_pins "[[$iterm getInst] getName]/[[$iterm getMTerm] getName]"]
    return [expr {max([get_property $pin slew_max_rise], [get_property $pin slew_max_fall])}]
}

proc pin_xy {iterm} {
    lassign [$iterm getAvgXY] found x y
    return [list [expr {double($x) / $::dbu}] [expr {double($y) / $::dbu}]]
}

proc sta_pin {iterm} {
    return [get_pins "[[$iterm getInst] getName]/[[$iterm getMTerm] getName]"]
}

# A point that falls on a partition or its halo goes to the middle of the nearer channel beside it, at the
# same height, so that a repeater on a channel net stays in its channel.
set boxes {}
foreach inst [$block getInsts] {
    if {![[$inst getMaster] isBlock]} continue
    set box [$inst getBBox]
    lappend boxes [list [expr {double([$box xMin]) / $dbu}] [expr {double([$box yMin]) / $dbu}] \
        [expr {double([$box xMax]) / $dbu}] [expr {double([$box yMax]) / $dbu}]]
}
set boxes [lsort -real -index 0 $boxes]
set channel [expr {[lindex $boxes 1 0] - [lindex $boxes 0 2]}]

proc off_partitions {x y} {
    set halo $::partition_halo
    foreach box $::boxes {
        lassign $box x0 y0 x1 y1
        if {$x <= $x0 - $halo || $x >= $x1 + $halo || $y <= $y0 - $halo || $y >= $y1 + $halo} continue
        set left [expr {$x0 - $::channel / 2.0}]
        set right [expr {$x1 + $::channel / 2.0}]
        set x [expr {$x - $left < $right - $x ? $left : $right}]
        break
    }
    return [list $x $y]
}

# SIGNAL SLEW
# A net whose farthest load lies more than 60 um from its driver gets a BUFx16f half way to its loads. A
# shorter net gets a BUFx16f as its driver where that is a smaller buffer, and one driven by a gate gets a
# BUFx16f right behind the gate. Partition inputs are held to 135 ps, because their limit is 150 ps: run
# top-20 left one at 213 ps behind an INVx1.
set repeated 0
set upsized 0
set index 0
foreach net [$block getNets] {
    if {[$net getSigType] ne "SIGNAL"} continue
    set driver ""
    set loads {}
    set worst 0.0
    set over 0
    foreach iterm [$net getITerms] {
        if {[$iterm isOutputSignal]} {
            set driver $iterm
        } elseif {[$iterm isInputSignal]} {
            lappend loads $iterm
            set slew [pin_slew $iterm]
            set worst [expr {max($worst, $slew)}]
            set limit [expr {[[[$iterm getInst] getMaster] isBlock] ? $partition_limit : $signal_limit}]
            if {$slew > $limit} { set over 1 }
        }
    }
    if {!$over || $driver eq "" || ![llength $loads]} continue
    lassign [pin_xy $driver] dx dy
    set cx 0.0
    set cy 0.0
    set far 0.0
    foreach iterm $loads {
        lassign [pin_xy $iterm] lx ly
        set cx [expr {$cx + $lx / [llength $loads]}]
        set cy [expr {$cy + $ly / [llength $loads]}]
        set far [expr {max($far, abs($lx - $dx) + abs($ly - $dy))}]
    }
    set master [[[$driver getInst] getMaster] getName]
    if {$far > 60.0} {
        lassign [off_partitions [expr {($dx + $cx) / 2.0}] [expr {($dy + $cy) / 2.0}]] x y
        insert_buffer -buffer_cell $repeater -load_pins [lmap iterm $loads { sta_pin $iterm }] \
            -location [list $x $y] -buffer_name eco_rep_$index -net_name eco_rep_net_$index
        puts [format "ECO: %s %.0f ps, %.0f um from %s (%s): repeater at (%.1f, %.1f)" \
            [$net getName] $worst $far [[$driver getInst] getName] $master $x $y]
        incr repeated
        incr index
    } elseif {[string match BUFx* $master] && $master ne $repeater} {
        [$driver getInst] swapMaster [[ord::get_db] findMaster $repeater]
        puts [format "ECO: %s %.0f ps, %.0f um: %s from %s to %s" \
            [$net getName] $worst $far [[$driver getInst] getName] $master $repeater]
        incr upsized
    } else {
        lassign [off_partitions $dx $dy] x y
        insert_buffer -buffer_cell $repeater -load_pins [lmap iterm $loads { sta_pin $iterm }] \
            -location [list $x $y] -buffer_name eco_rep_$index -net_name eco_rep_net_$index
        puts [format "ECO: %s %.0f ps, %.0f um from %s (%s): buffer behind it" \
            [$net getName] $worst $far [[$driver getInst] getName] $master]
        incr repeated
        incr index
    }
}
puts "ECO: $repeated signal repeaters, $upsized signal drivers upsized"

# CLOCK SLEW
# Leaves over 52 ps at SS get a BUFx24 as their driver at once: in run top-20 two leaves of 26 and 31
# registers behind BUFx8 read 68 and 74 ps, and a BUFx16f left them at 66 and 72. Where the driver is a
# BUFx24 already, the net is limited by its wire: a BUFx24 clock repeater 70 um from four registers gave
# them 63 to 67 ps at SS (run top-16). The registers over 61 ps at SS (about 59 ps at TT: run top-16's worst
# pin read 66.6 ps at SS, 64.6 at TT) get a BUFx16f of their own at their centroid, which delays them by one
# stage; the repair below sees that stage. A lower bar of 58 ps also split a 31-register leaf whose far
# register read 59.8 ps at SS. The new buffer's input and the net's new wire then took that leaf's other
# registers from 58 to 73 ps (run top-17, first try), so a leaf inside the limit at TT is left as it is.
upsize_clock_leaves $clock_limit BUFx24_ASAP7_75t_L 1
set split 0
foreach net [$block getNets] {
    if {[$net getSigType] ne "CLOCK"} continue
    set over {}
    foreach iterm [$net getITerms] {
        if {[$iterm isInputSignal] && [string match SDFH* [[[$iterm getInst] getMaster] getName]]} {
            if {[pin_slew $iterm] > $split_limit} { lappend over $iterm }
        }
    }
    if {![llength $over]} continue
    set x 0.0
    set y 0.0
    foreach iterm $over {
        lassign [pin_xy $iterm] px py
        set x [expr {$x + $px / [llength $over]}]
        set y [expr {$y + $py / [llength $over]}]
    }
    lassign [off_partitions $x $y] x y
    set name eco_clk_$split
    insert_buffer -buffer_cell $repeater -load_pins [lmap iterm $over { sta_pin $iterm }] \
        -location [list $x $y] -buffer_name $name -net_name eco_clk_net_$split
    [[lindex $over 0] getNet] setSigType CLOCK
    puts [format "ECO: %s: %d registers over %.0f ps get %s at (%.1f, %.1f)" \
        [$net getName] [llength $over] $split_limit $name $x $y]
    incr split
}
puts "ECO: $split clock nets split"

# REPAIR
# Setup is repaired to 3 ps and hold to 9 ps. The reroute of the changed nets took 3 ps of hold in run
# top-20 (6 ps repaired, 3.4 ps at sign-off), and sign-off at FF must keep 4.1 ps. The buffer limit keeps
# the round local.
repair_timing -setup -setup_margin 3
repair_timing -hold -hold_margin 9 -max_buffer_percent 5
move_off_partitions
eco_finish 1

write_db $build_dir/5_3_eco.odb
