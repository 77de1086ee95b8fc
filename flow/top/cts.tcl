source flow/top/setup.tcl
open_top_stage 3_place.odb

set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
proc microns {value} { expr {double($value) / $::dbu} }
set_routing_layers -signal $signal_layers -clock $clock_layers

# PARTITION CLOCK PINS
# The partitions come off the clock net and join the finished tree at a point that runs ahead of the top's
# registers by their own insertion delay. Left on the net, the tree builder puts them on one macro tree with
# the 54 clock gates and delays every gate to match them, which took the top's registers to 840 ps at SS.
set partitions {}
foreach inst [$block getInsts] {
    if {![[$inst getMaster] isBlock]} continue
    set pin [$inst findITerm clk]
    if {[$pin getNet] eq "NULL"} { error "[$inst getName] has no clock" }
    lappend partitions $inst
    $pin disconnect
}

# TREE
# Clock wires are estimated with the values fitted to the top's own clock nets (flow/top/rc.tcl). Buffers are
# LVT like the flops: BUFx12 at the root for the 450 um trunk to the ends of the strip, BUFx4 and BUFx8 below.
estimate_parasitics -placement
# Leaf clusters are held to 60 um across, because the default let one leaf reach a distant output valid
# register through four repeaters, 400 ps after its neighbours.
clock_tree_synthesis -root_buf BUFx12_ASAP7_75t_L -buf_list {BUFx4_ASAP7_75t_L BUFx8_ASAP7_75t_L} \
    -sink_clustering_enable -sink_clustering_max_diameter 60
set_propagated_clock [all_clocks]

# Clock buffers take their rows. Clock wires longer than 80 um are buffered, because leaves that the
# default (151 um) left long reached 100 to 219 ps of slew at SS (run top-11). The balance below absorbs the
# delay that this adds.
detailed_placement
estimate_parasitics -placement
repair_clock_nets -max_wire_length 80
detailed_placement
estimate_parasitics -placement

# BALANCE
# The tree builder balances the gated branches against each other only coarsely (600 to 820 ps at SS). Each
# register belongs to a unit, its clock gate or, where it is ungated, its leaf buffer. Every unit whose
# registers arrive early on average gets a chain of BUFx4 in front of its clock input, in two passes, the
# second taking up what the first left. The target is the 90th percentile over the registers of their unit's
# mean, so a few late leaves do not pull the whole tree after them.
proc driver_of {iterm} {
    set net [$iterm getNet]
    if {$net eq "NULL"} { return "" }
    foreach other [$net getITerms] {
        if {[$other isOutputSignal]} { return [$other getInst] }
    }
    return ""
}
proc leaf_only {buffer} {
    foreach iterm [[[$buffer findITerm Y] getNet] getITerms] {
        if {[$iterm isOutputSignal]} continue
        set inst [$iterm getInst]
        if {![string match SDFH* [[$inst getMaster] getName]] && ![string match clkload* [$inst getName]]} { return 0 }
    }
    return 1
}
proc register_units {} {
    set units {}
    foreach inst [[ord::get_db_block] getInsts] {
        if {![string match SDFH* [[$inst getMaster] getName]]} continue
        set leaf [driver_of [$inst findITerm CLK]]
        set driver $leaf
        while {$driver ne "" && [string match BUF* [[$driver getMaster] getName]]} {
            set driver [driver_of [$driver findITerm A]]
        }
        if {$driver ne "" && [string match ICG* [[$driver getMaster] getName]]} {
            set unit $driver
        } elseif {$leaf ne "" && [string match BUF* [[$leaf getMaster] getName]] && [leaf_only $leaf]} {
            set unit $leaf
        } else {
            set unit ungated
        }
        dict lappend units $unit [get_property [get_pins [$inst getName]/CLK] arrival_max_rise]
    }
    return $units
}
proc clock_input {inst} {
    expr {[string match ICG* [[$inst getMaster] getName]] ? "CLK" : "A"}
}
set stage_delay 30.0           ;# ps, a BUFx4 and its short wire at SS
set delay_master BUFx4_ASAP7_75t_L
set added 0
for {set pass 1} {$pass <= 2} {incr pass} {
    set units [register_units]
    set weighted {}
    set means {}
    dict for {unit arrivals} $units {
        set mean [expr {[tcl::mathop::+ {*}$arrivals] / [llength $arrivals]}]
        if {$unit eq "ungated"} {
            lappend weighted {*}$arrivals
            continue
        }
        dict set means $unit $mean
        foreach arrival $arrivals { lappend weighted $mean }
    }
    set weighted [lsort -real $weighted]
    set target [lindex $weighted [expr {int(0.90 * ([llength $weighted] - 1))}]]
    puts [format "balance pass %d: target %.1f ps at SS" $pass $target]
    dict for {unit mean} $means {
        set count [expr {int(($target - $mean) / $stage_delay + ($pass == 2 ? 0.5 : 0.0))}]
        set pin [get_pins [$unit getName]/[clock_input $unit]]
        lassign [[$unit findITerm [clock_input $unit]] getAvgXY] found x y
        for {set index 0} {$index < $count} {incr index} {
            insert_buffer -buffer_cell $delay_master -load_pins $pin \
                -location [list [expr {double($x) / $dbu}] [expr {double($y) / $dbu}]] \
                -buffer_name clkdelay_$added -net_name clkdelay_net_$added
            incr added
        }
    }
    detailed_placement
    estimate_parasitics -placement
}
puts "balance: $added delay buffers"

# LATE REGISTERS
# An ungated register that the tree builder left more than 40 ps behind the target, such as a valid register
# alone behind a chain of repeaters, is moved to the nearest ungated net within 100 um whose driver arrives
# 30 to 150 ps before the target.
proc ungated_buffers {} {
    set found {}
    set front [list [[[ord::get_db_block] findBTerm clk] getNet]]
    while {[llength $front]} {
        set next {}
        foreach net $front {
            foreach iterm [$net getITerms] {
                set inst [$iterm getInst]
                if {![$iterm isInputSignal] || ![string match BUF* [[$inst getMaster] getName]]} continue
                set output [[$inst findITerm Y] getNet]
                if {$output eq "NULL"} continue
                lappend found [list $inst [get_property [get_pins [$inst getName]/Y] arrival_max_rise]]
                lappend next $output
            }
        }
        set front $next
    }
    return $found
}
set trunk [ungated_buffers]
set moved 0
foreach inst [$block getInsts] {
    if {![string match SDFH* [[$inst getMaster] getName]]} continue
    set clock_pin [$inst findITerm CLK]
    set driver [driver_of $clock_pin]
    if {$driver eq "" || [lsearch -index 0 $trunk $driver] < 0} continue
    if {[get_property [get_pins [$inst getName]/CLK] arrival_max_rise] < $target + 40} continue
    lassign [$clock_pin getAvgXY] found x y
    set best ""
    set best_cost inf
    foreach entry $trunk {
        lassign $entry buffer arrival
        if {$arrival < $target - 150 || $arrival > $target - 30} continue
        lassign [[$buffer findITerm Y] getAvgXY] found bx by
        set distance [expr {(abs($bx - $x) + abs($by - $y)) / double($dbu)}]
        if {$distance < 100 && $distance < $best_cost} {
            set best $buffer
            set best_cost $distance
        }
    }
    if {$best eq ""} continue
    $clock_pin disconnect
    $clock_pin connect [[$best findITerm Y] getNet]
    incr moved
}
puts "late registers moved: $moved"
estimate_parasitics -placement

# PORT REGISTERS
# Sign-off holds the registers on port paths within 47.05 ps of the mean arrival of all registers. On the
# extracted wires of run top-20 they sat 23 ps further ahead of that mean than the estimate here showed (14 ps
# in run release-1.0), so their mean is brought to 23 ps behind the mean of all registers. The port registers
# of each leaf net get stages in front of their clock pins, one for each 30 ps of lead, as long as the latest
# of them stays within 35 ps of that aim. The stage that drives the registers is a BUFx16f, because a BUFx4
# left 62 to 70 ps of slew at their pins (run top-15).
set port_bias 23.0
set register_clocks {}
foreach pin [all_registers -clock_pins] { dict set register_clocks [regsub {/[^/]+$} [get_full_name $pin] {}] $pin }
set port_clocks {}
foreach pin [concat [get_fanout -flat -from [get_ports {p*_desc_valid p*_desc_data[*]}] -endpoints_only] \
    [get_fanin -flat -to [get_ports {p*_res_valid p*_res_data[*]}] -startpoints_only]] {
    set register [regsub {/[^/]+$} [get_full_name $pin] {}]
    if {[dict exists $register_clocks $register]} { dict set port_clocks $register [dict get $register_clocks $register] }
}
# Arrivals are the midpoints of early and late, as sign-off measures them. The late arrival alone is about 5%
# later (39 ps at SS), which hid every lead in run top-20.
lassign [::clock_arrival::measure clk] clock_name latencies means
set mean [expr {[dict get $means slow] * 1e12}]
set leaves {}
dict for {register pin} $port_clocks {
    dict lappend leaves [get_full_name [get_nets -of_objects $pin]] $pin
}
set port_stages 0
dict for {leaf loads} $leaves {
    set arrivals [lmap pin $loads { expr {[dict get $latencies $pin slow] * 1e12} }]
    set lead [expr {$mean + $port_bias - [tcl::mathop::+ {*}$arrivals] / [llength $arrivals]}]
    set room [expr {$mean + $port_bias + 35.0 - [tcl::mathfunc::max {*}$arrivals]}]
    set count [expr {min(int($lead / $stage_delay + 0.5), int($room / $stage_delay))}]
    if {$count <= 0} continue
    set x 0.0
    set y 0.0
    foreach pin $loads {
        lassign [[sta::sta_to_db_pin $pin] getAvgXY] found px py
        set x [expr {$x + double($px) / $dbu / [llength $loads]}]
        set y [expr {$y + double($py) / $dbu / [llength $loads]}]
    }
    for {set index 0} {$index < $count} {incr index} {
        set master [expr {$index == 0 ? "BUFx16f_ASAP7_75t_L" : $delay_master}]
        insert_buffer -buffer_cell $master -load_pins $loads -location [list $x $y] \
            -buffer_name portdelay_$port_stages -net_name portdelay_net_$port_stages
        set driver [get_pins -of_objects [get_nets -of_objects [lindex $loads 0]] -filter "direction == output"]
        set loads [get_pins -of_objects [get_cells -of_objects $driver] -filter "direction == input"]
        incr port_stages
    }
}
detailed_placement
estimate_parasitics -placement
puts [format "port registers: %d on %d leaves, %d delay stages" [dict size $port_clocks] [dict size $leaves] $port_stages]

# PARTITION CLOCK SPINE
# The partitions' registers must be clocked with the top's, so each partition's clock pin needs the top's mean
# arrival less the partition's own insertion delay (the mean of the view's min and max clock tree paths). The
# partitions get a spine of their own from the clock port: BUFx12 down the middle channel, then one BUFx12
# under each partition's clock pin, east and west, and a BUFx8 beside each pin.
set view [read [open $views_dir/bfe_part_slow.lib]]
set paths [regexp -all -inline {timing_type : (?:min|max)_clock_tree_path;\s*cell_rise\(scalar\) \{\s*values\("([\d.]+)"\)} $view]
if {[llength $paths] != 4} { error "no clock tree paths in the partition's slow view" }
set insertion [expr {([lindex $paths 1] + [lindex $paths 3]) / 2}]

set die_height [microns [[$block getDieArea] yMax]]
set part_bottom [microns [[[lindex $partitions 0] getBBox] yMin]]
set spine_y [expr {$part_bottom - 2 * $partition_halo - 1.0}]
set pin_x {}
foreach part $partitions {
    lassign [[$part findITerm clk] getAvgXY] found x y
    dict set pin_x [$part getName] [microns $x]
}
set middle [expr {([microns [[[lindex $partitions 3] getBBox] xMax]] + [microns [[[lindex $partitions 4] getBBox] xMin]]) / 2}]

set port_net [[$block findBTerm clk] getNet]
set tree_roots {}
foreach iterm [$port_net getITerms] {
    if {[$iterm isInputSignal]} { lappend tree_roots [get_pins [[$iterm getInst] getName]/[[$iterm getMTerm] getName]] }
}

proc spine_buffer {name master driver x y} {
    set block [ord::get_db_block]
    set inst [odb::dbInst_create $block [[ord::get_db] findMaster $master] $name]
    set net [odb::dbNet_create $block ${name}_net]
    $net setSigType CLOCK
    [$inst findITerm A] connect $driver
    [$inst findITerm Y] connect $net
    $inst setLocation [expr {round($x * $::dbu)}] [expr {round($y * $::dbu)}]
    $inst setPlacementStatus PLACED
    return $net
}
set trunk_net [spine_buffer clkspine_port BUFx12_ASAP7_75t_L $port_net $middle [expr {$die_height - 4.0}]]
set trunk_net [spine_buffer clkspine_channel BUFx12_ASAP7_75t_L $trunk_net $middle \
    [expr {($die_height + $part_bottom) / 2}]]
set trunk_net [spine_buffer clkspine_strip BUFx12_ASAP7_75t_L $trunk_net $middle $spine_y]
foreach side {{u_part4 u_part5 u_part6 u_part7} {u_part3 u_part2 u_part1 u_part0}} {
    set net $trunk_net
    foreach name $side {
        set x [dict get $pin_x $name]
        set net [spine_buffer clkspine_$name BUFx12_ASAP7_75t_L $net $x $spine_y]
        set local [spine_buffer clkbuf_$name BUFx8_ASAP7_75t_L $net $x [expr {$spine_y - 1.0}]]
        [[$block findInst $name] findITerm clk] connect $local
    }
}
detailed_placement
estimate_parasitics -placement

# SPINE CORRECTION
# On the extracted wires of run release-1.0 each partition's clock pin arrived later against the top's
# registers than the estimate here showed: by 12 ps plus 10 ps for each spine stage between the strip's
# middle and the pin, at SS. The spine runs in the strip under the partitions, where its wires carry more
# coupling than the estimate's average, and the error grows with each stage. Each pin is aimed that much
# ahead of its target.
set spine_intercept 12.0
set spine_step 10.0
set correction {}
foreach side {{u_part4 u_part5 u_part6 u_part7} {u_part3 u_part2 u_part1 u_part0}} {
    set stage 0
    foreach name $side {
        incr stage
        dict set correction $name [expr {$spine_intercept + $spine_step * $stage}]
    }
}

# ROOT DELAY
# The end partitions are about 600 um of spine from the port, so their pins cannot be reached much before
# 500 ps at SS. Where the latest partition then runs behind the top's registers, the top's own tree is
# delayed at its root by BUFx4 stages, one at a time, until every partition can be brought to its aim. A
# count worked out ahead at 30 ps a stage left u_part0 15 to 20 ps behind its aim, since a root stage adds
# only about 26 ps (runs top-20 and top-21).
proc partitions_behind {} {
    set behind -1e9
    set top_mean [mean_clock_arrival clk slow]
    foreach part $::partitions {
        set arrival [get_property [get_pins [$part getName]/clk] arrival_max_rise]
        set behind [expr {max($behind, $arrival + $::insertion + [dict get $::correction [$part getName]] - $top_mean)}]
    }
    return $behind
}
set latest 0.0
foreach part $partitions {
    set latest [expr {max($latest, [get_property [get_pins [$part getName]/clk] arrival_max_rise])}]
}
set root_count 0
while {[partitions_behind] > 0} {
    insert_buffer -buffer_cell $delay_master -load_pins $tree_roots \
        -location [list [expr {$middle - 4.0}] [expr {$die_height - 6.0}]] \
        -buffer_name clkroot_$root_count -net_name clkroot_net_$root_count
    set driver [get_pins -of_objects [get_nets -of_objects [lindex $tree_roots 0]] -filter direction==output]
    set tree_roots [get_pins [get_full_name [get_cells -of_objects $driver]]/A]
    estimate_parasitics -placement
    incr root_count
}
detailed_placement
estimate_parasitics -placement
set top_mean [mean_clock_arrival clk slow]
set target [expr {$top_mean - $insertion}]

# Two passes of delay buffers bring each pin to the target, the second rounding to the nearest stage.
set step [expr {2 * $partition_halo + 1.0}]
for {set pass 1} {$pass <= 2} {incr pass} {
    foreach part $partitions {
        set name [$part getName]
        set arrival [get_property [get_pins $name/clk] arrival_max_rise]
        set aim [expr {$target - [dict get $correction $name]}]
        set count [expr {int(($aim - $arrival) / $stage_delay + ($pass == 2 ? 0.5 : 0.0))}]
        set x [dict get $pin_x $name]
        for {set index 0} {$index < $count} {incr index} {
            insert_buffer -buffer_cell $delay_master -load_pins [get_pins $name/clk] \
                -location [list $x [expr {$part_bottom - $step}]] \
                -buffer_name clkdelay_$added -net_name clkdelay_net_$added
            incr added
        }
    }
    detailed_placement
    estimate_parasitics -placement
}

set report [open $build_dir/reports/cts_partitions.txt w]
puts $report [format "latest partition pin before delay %.1f ps, root delay %d buffers" $latest $root_count]
puts $report [format "top mean %.1f ps, partition insertion %.1f ps, target %.1f ps at SS" $top_mean $insertion $target]
foreach part $partitions {
    set name [$part getName]
    puts $report [format "%-8s pin %6.1f ps, aim %6.1f ps" $name [get_property [get_pins $name/clk] arrival_max_rise] \
        [expr {$target - [dict get $correction $name]}]]
}
close $report

# Partition buffers take their rows
detailed_placement

write_db $build_dir/4_1_cts.odb
