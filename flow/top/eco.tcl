source flow/top/setup.tcl
source flow/common/summary.tcl
source flow/top/partitions.tcl
source flow/common/eco.tcl
set ::clock_tree_built 1

# Two rounds: the first opens the routed database, the second the first round's, each with the parasitics
# extracted from it. The second catches what the first round's own buffers and rerouting moved (run top-14:
# setup -7.4 ps and hold -12.1 ps after round one).
if {[info exists ::env(ECO_ROUND)] && $::env(ECO_ROUND) == 2} {
    lassign {5_3_eco 5_4_eco eco1} stage_in stage_out summary_name
} else {
    lassign {5_route 5_3_eco route} stage_in stage_out summary_name
}
open_top_stage $stage_in.odb

set_routing_layers -signal $signal_layers -clock $clock_layers
eco_start $stage_in.spef $summary_name

# PORT REGISTERS
# Sign-off holds the registers on port paths within 47 ps of the mean clock arrival of all registers at every
# corner. On the extracted wires the tree left them 31 ps early on average at SS (run top-13), against 15 ps
# late on the placement estimate, so they are moved here. The port registers on each leaf net that arrive early
# get BUFx4 stages in front of their clock pins, one for each 30 ps of their mean's lead, as long as their
# latest register stays 35 ps inside the mean. The stage that drives the registers is a BUFx16f: a BUFx4 left
# 62 to 70 ps of slew at their pins at SS, and the leaf upsizing below cannot see a net made in the same round,
# which has no parasitics yet (run top-15).
set register_clocks {}
foreach pin [all_registers -clock_pins] { dict set register_clocks [regsub {/[^/]+$} [get_full_name $pin] {}] $pin }
set port_clocks {}
foreach pin [get_fanout -flat -from [get_ports {p*_desc_valid p*_desc_data[*]}] -endpoints_only] {
    set register [regsub {/[^/]+$} [get_full_name $pin] {}]
    if {[dict exists $register_clocks $register]} { dict set port_clocks $register [dict get $register_clocks $register] }
}
foreach pin [get_fanin -flat -to [get_ports {p*_res_valid p*_res_data[*]}] -startpoints_only] {
    set register [regsub {/[^/]+$} [get_full_name $pin] {}]
    if {[dict exists $register_clocks $register]} { dict set port_clocks $register [dict get $register_clocks $register] }
}
lassign [::clock_arrival::measure clk] clock_name latencies means
set mean [expr {[dict get $means slow] * 1e12}]
set leaves {}
dict for {register pin} $port_clocks {
    dict lappend leaves [get_full_name [get_nets -of_objects $pin]] [list $pin [expr {[dict get $latencies $pin slow] * 1e12}]]
}
set stage_delay 30.0
set inserted 0
set dbu [[ord::get_db_block] getDbUnitsPerMicron]
dict for {leaf entries} $leaves {
    set arrivals [lmap entry $entries { lindex $entry 1 }]
    set lead [expr {$mean - [tcl::mathop::+ {*}$arrivals] / [llength $arrivals]}]
    set room [expr {$mean + 35.0 - [tcl::mathfunc::max {*}$arrivals]}]
    set count [expr {min(int($lead / $stage_delay + 0.5), int($room / $stage_delay))}]
    if {$count <= 0} continue
    set loads [lmap entry $entries { lindex $entry 0 }]
    set x 0.0
    set y 0.0
    foreach pin $loads {
        lassign [[sta::sta_to_db_pin $pin] getAvgXY] found px py
        set x [expr {$x + double($px) / $dbu / [llength $loads]}]
        set y [expr {$y + double($py) / $dbu / [llength $loads]}]
    }
    for {set index 0} {$index < $count} {incr index} {
        set master [expr {$index == 0 ? "BUFx16f_ASAP7_75t_L" : "BUFx4_ASAP7_75t_L"}]
        insert_buffer -buffer_cell $master -load_pins $loads -location [list $x $y] \
            -buffer_name portdelay_$inserted -net_name portdelay_net_$inserted
        set driver [get_pins -of_objects [get_nets -of_objects [lindex $loads 0]] -filter "direction == output"]
        set loads [get_pins -of_objects [get_cells -of_objects $driver] -filter "direction == input"]
        incr inserted
    }
}
puts [format "ECO: %d port registers, mean of all registers %.1f ps at SS, %d delay buffers" \
    [dict size $port_clocks] $mean $inserted]

# CLOCK SLEW
upsize_clock_leaves 55.0 BUFx24_ASAP7_75t_L

# REPAIR
# Long nets get a repeater every 150 um, as at global route: two nets of 170 and 180 um behind BUFx16f
# repeaters reached 350 and 371 ps of slew at SS on the layers that the last reroute gave them, against 320 ps
# (run top-15). 150 um of M2 stays inside the limit.
repair_design -max_wire_length 150
repair_timing -setup -setup_margin 5
repair_timing -hold -hold_margin 5 -max_buffer_percent 40
move_off_partitions
eco_finish all

write_db $build_dir/$stage_out.odb
