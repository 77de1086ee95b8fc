source flow/common/setup.tcl
source flow/common/summary.tcl
source flow/part/config.tcl
set ::clock_tree_built 1

set patch_dir $::env(REVB_PATCH_DIR)
read_db $patch_dir/6_final.odb
set_flow_cells
source flow/common/constraints.tcl
foreach corner {slow fast} {
    read_spef -corner $corner $patch_dir/6_final.spef
}
write_summary patch

set block [ord::get_db_block]
set_routing_layers -signal $signal_layers -clock $clock_layers
remove_fillers
global_route -start_incremental

set places {}
set masters {}
foreach inst [$block getInsts] {
    dict set places [$inst getName] [$inst getLocation]
    dict set masters [$inst getName] [[$inst getMaster] getName]
}

# REPAIR
# Registers, macros and the clock tree are held. A net over the slew, capacitance or fanout limit on its
# extracted wires is buffered first, because the patch can hand a distant load to a weak register output
# (run part-08-revb-1). Gates on the paths that the patch left short are then resized, with no buffer added
# or removed, and hold misses, if any, get delay buffers.
set held {}
foreach inst [$block getInsts] {
    set master [[$inst getMaster] getName]
    set hold [expr {[[$inst getMaster] isBlock] || [string match {SDF*} $master] || [string match {ICG*} $master]}]
    foreach iterm [$inst getITerms] {
        set net [$iterm getNet]
        if {$net ne "NULL" && [$net getSigType] eq "CLOCK"} { set hold 1 }
    }
    if {$hold} { lappend held $inst }
}
foreach inst $held { $inst setDoNotTouch 1 }
repair_design
repair_timing -setup -setup_margin 5 -skip_pin_swap -skip_gate_cloning -skip_buffering -skip_buffer_removal
foreach inst $held { $inst setDoNotTouch 0 }
if {[sta::worst_slack -corner fast -min] < 0.0} {
    repair_timing -hold -hold_margin 5
}
report_worst_slack -max -digits 1
report_worst_slack -min -digits 1

# LEGALISATION
set added {}
set resized {}
set touched {}
set locked {}
foreach inst [$block getInsts] {
    set name [$inst getName]
    set master [[$inst getMaster] getName]
    if {![dict exists $masters $name]} {
        lappend added "$name $master"
    } elseif {[dict get $masters $name] ne $master} {
        lappend resized "$name [dict get $masters $name] $master"
    } else {
        if {[$inst getPlacementStatus] eq "PLACED"} {
            $inst setPlacementStatus LOCKED
            lappend locked $inst
        }
        continue
    }
    foreach iterm [$inst getITerms] {
        if {[$iterm getNet] ne "NULL"} { dict set touched [[$iterm getNet] getName] 1 }
    }
}
puts "repair: [llength $added] cells added, [llength $resized] resized"

set handle [open $build_dir/reports/repair_cells.txt w]
foreach entry $added { puts $handle "added $entry" }
foreach entry $resized { puts $handle "resized $entry" }

# With nothing changed, the patched database goes on as it is.
if {![dict size $touched]} {
    foreach inst $locked { $inst setPlacementStatus PLACED }
    close $handle
    global_route -end_incremental
} else {
    detailed_placement
    foreach inst $locked { $inst setPlacementStatus PLACED }
    check_placement -verbose

    set moved {}
    dict for {name place} $places {
        if {[[$block findInst $name] getLocation] ne $place} { lappend moved $name }
    }
    foreach name $moved { puts $handle "moved $name" }
    close $handle
    puts "repair: [llength $moved] cells moved"

    # ROUTING
    dict for {name unused} $touched {
        set wire [[$block findNet $name] getWire]
        if {$wire ne "NULL"} { odb::dbWire_destroy $wire }
    }
    puts "repair: [dict size $touched] nets routed again"
    global_route -end_incremental
    global_connect

    # As in the patch round, a pin without access (DRT-1231) sends every net back to the router.
    set_thread_count 8
    if {[catch {detailed_route -output_drc $build_dir/reports/repair_drc.rpt -verbose 1} message]} {
        if {![string match *DRT-1231* $message]} { error $message }
        puts "repair: detailed_route stopped with DRT-1231, every net is routed again"
        foreach net [$block getNets] {
            if {[$net getSigType] ni {SIGNAL CLOCK}} continue
            set wire [$net getWire]
            if {$wire ne "NULL"} { odb::dbWire_destroy $wire }
        }
        detailed_route -output_drc $build_dir/reports/repair_drc.rpt -verbose 1
    }
    set_thread_count 4
}

write_db $build_dir/5_3_eco.odb
