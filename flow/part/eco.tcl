source flow/common/setup.tcl
source flow/common/summary.tcl
source flow/part/config.tcl
source flow/common/eco.tcl
set ::clock_tree_built 1
open_stage 5_route.odb

set_routing_layers -signal $signal_layers -clock $clock_layers
eco_start

# CLOCK SLEW
# Leaf nets that spread over a scattered group of registers, such as the table port's queue entries, left
# five clock pins at 66 ps against the 60 ps limit at TT (run part-06). A leaf whose register pins see more
# than 55 ps at SS gets a BUFx16f as its driver.
set block [ord::get_db_block]
set leaf_driver [[ord::get_db] findMaster BUFx16f_ASAP7_75t_L]
set upsized 0
foreach net [$block getNets] {
    if {[$net getSigType] ne "CLOCK"} continue
    set worst 0.0
    set driver ""
    foreach iterm [$net getITerms] {
        set inst [$iterm getInst]
        if {[$iterm isOutputSignal]} {
            set driver $inst
        } elseif {[string match $scan_flop_pattern [[$inst getMaster] getName]]} {
            set worst [expr {max($worst, [get_property [get_pins [$inst getName]/CLK] slew_max_rise])}]
        }
    }
    if {$worst <= 55.0 || $driver eq "" || ![string match BUFx* [[$driver getMaster] getName]]} continue
    $driver swapMaster $leaf_driver
    incr upsized
}
puts "ECO: $upsized clock leaf drivers upsized"

# REPAIR
repair_design
repair_timing -setup -setup_margin 5
repair_timing -hold -hold_margin 5
eco_finish

write_db $build_dir/5_3_eco.odb
