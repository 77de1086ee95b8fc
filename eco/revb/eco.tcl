source flow/common/setup.tcl
source flow/common/summary.tcl
source flow/part/config.tcl
set ::clock_tree_built 1

read_db $::env(REVB_BASE_DB)
set_flow_cells
source flow/common/constraints.tcl

set block [ord::get_db_block]
set db [ord::get_db]
set touched {}
set patch_cells {}
set patch_targets {}

proc touch {net} {
    if {$net ne "NULL"} { dict set ::touched [$net getName] 1 }
}

# The netlist writes an escaped name such as \set_used[0] without the escapes that the database keeps.
proc find_object {kind name} {
    set object [$::block find$kind $name]
    if {$object eq "NULL"} { set object [$::block find$kind [string map {[ \\[ ] \\]} $name]] }
    return $object
}

proc patch_net {kind name} {
    set net [find_object Net $name]
    if {$net eq "NULL"} { error "patch: no $kind net $name" }
    return $net
}

proc eco_cell {name master connections} {
    set cell_master [$::db findMaster $master]
    if {$cell_master eq "NULL"} { error "patch: no master $master" }
    set inst [odb::dbInst_create $::block $cell_master $name]
    foreach {pin kind net_name} $connections {
        set net [patch_net $kind $net_name]
        [$inst findITerm $pin] connect $net
        touch $net
    }
    lappend ::patch_cells $inst
}

# A new register takes the scan twin of its synthesised flop, the clock leaf and scan enable of a register
# beside it, and the place just ahead of that register in its chain.
proc eco_flop {name master d_kind d_net qn_net sibling_name} {
    if {![regexp {^DFFHQNx(\d)_ASAP7_75t_(\w+)$} $master -> size vt]} { error "patch: $name is a $master" }
    set sibling [find_object Inst $sibling_name]
    if {$sibling eq "NULL"} { error "patch: no register $sibling_name" }
    set flop [odb::dbInst_create $::block [$::db findMaster SDFHx${size}_ASAP7_75t_$vt] $name]
    set qn [patch_net new $qn_net]
    set previous [[$sibling findITerm SI] getNet]
    [$flop findITerm D] connect [patch_net $d_kind $d_net]
    [$flop findITerm QN] connect $qn
    foreach pin {CLK SE} {
        [$flop findITerm $pin] connect [[$sibling findITerm $pin] getNet]
    }
    [$flop findITerm SI] connect $previous
    [$sibling findITerm SI] disconnect
    [$sibling findITerm SI] connect $qn
    foreach pin {CLK SE SI D QN} { touch [[$flop findITerm $pin] getNet] }
    lappend ::patch_cells $flop
    puts "patch: $name ahead of $sibling_name on [[[$flop findITerm CLK] getNet] getName]"
}

proc eco_next_state {name kind net_name} {
    set flop [find_object Inst $name]
    if {$flop eq "NULL"} { error "patch: no register $name" }
    lappend ::patch_targets $flop
    set d [$flop findITerm D]
    set old [$d getNet]
    $d disconnect
    $d connect [patch_net $kind $net_name]
    touch [$d getNet]
    sweep $old
}

# A net left without loads goes, and so does its driver once none of its outputs is loaded.
proc sweep {net} {
    if {$net eq "NULL"} return
    if {[llength [$net getBTerms]]} { touch $net; return }
    set driver ""
    foreach iterm [$net getITerms] {
        if {[$iterm isInputSignal]} { touch $net; return }
        if {[$iterm isOutputSignal]} { set driver [$iterm getInst] }
    }
    dict unset ::touched [$net getName]
    odb::dbNet_destroy $net
    if {$driver eq ""} return
    set master [$driver getMaster]
    if {[$master isBlock] || [string match {*DFF*} [$master getName]] || [string match {SDF*} [$master getName]] \
        || [string match {ICG*} [$master getName]]} {
        error "patch: sweep reached [$driver getName]"
    }
    set inputs {}
    foreach iterm [$driver getITerms] {
        if {[$iterm isOutputSignal] && [$iterm getNet] ne "NULL"} return
        if {[$iterm isInputSignal] && [$iterm getNet] ne "NULL"} { lappend inputs [$iterm getNet] }
    }
    lappend ::swept "[$driver getName] [$master getName]"
    odb::dbInst_destroy $driver
    foreach input $inputs { sweep $input }
}

# PATCH
set swept {}
set_routing_layers -signal $signal_layers -clock $clock_layers
remove_fillers
global_route -start_incremental
source $build_dir/eco_patch.tcl

set handle [open $build_dir/reports/eco_cells.txt w]
foreach entry $swept { puts $handle "removed $entry" }
close $handle
puts "patch: [llength $patch_cells] cells added, [llength $swept] removed"

# PLACEMENT
# The new cells start at the middle of the registers whose next state changed, beside the set select, and
# are legalised into the free sites around it while every other cell is locked.
set dbu [$block getDbUnitsPerMicron]
set xs {}
set ys {}
foreach flop $patch_targets {
    lassign [$flop getLocation] x y
    lappend xs $x
    lappend ys $y
}
set x [expr {int([tcl::mathop::+ {*}$xs] / [llength $xs])}]
set y [expr {int([tcl::mathop::+ {*}$ys] / [llength $ys])}]
foreach inst $patch_cells {
    $inst setLocation $x $y
    $inst setPlacementStatus PLACED
}

set places {}
set masters {}
foreach inst [$block getInsts] {
    if {[lsearch -exact $patch_cells $inst] >= 0} continue
    dict set places [$inst getName] [$inst getLocation]
    dict set masters [$inst getName] [[$inst getMaster] getName]
}

proc legalise {} {
    set locked {}
    foreach inst [$::block getInsts] {
        set name [$inst getName]
        if {[lsearch -exact $::patch_cells $inst] >= 0 || [dict get $::masters $name] ne [[$inst getMaster] getName]} continue
        if {[$inst getPlacementStatus] eq "PLACED"} {
            $inst setPlacementStatus LOCKED
            lappend locked $inst
        }
    }
    detailed_placement
    foreach inst $locked { $inst setPlacementStatus PLACED }
    check_placement -verbose
}

legalise

# TIMING
# The fallback choice lengthens the DA hop path after the way select. Gates on the paths that then miss are
# resized, with registers, macros and the clock tree held and no buffer added or removed, so that the netlist
# keeps its shape. Nets take the signed-off database's extracted wires, and new nets an estimate from the
# placement. The estimate read the new paths 137 ps better than their extracted wires (run part-08-revb-1), so
# the repair round after extraction is what closes them. Only the new gates and the gates up to three levels
# ahead of them may change, so that the margin does not reach paths elsewhere in the partition.
estimate_parasitics -placement
foreach corner {slow fast} {
    read_spef -corner $corner [file rootname $::env(REVB_BASE_DB)].spef
}

set free {}
set front $patch_cells
for {set level 0} {$level <= 3} {incr level} {
    set next {}
    foreach inst $front {
        if {[dict exists $free $inst]} continue
        dict set free $inst 1
        foreach iterm [$inst getITerms] {
            if {![$iterm isInputSignal] || [$iterm getNet] eq "NULL"} continue
            foreach driver [[$iterm getNet] getITerms] {
                if {[$driver isOutputSignal]} { lappend next [$driver getInst] }
            }
        }
    }
    set front $next
}

set held {}
foreach inst [$block getInsts] {
    set master [[$inst getMaster] getName]
    set hold [expr {![dict exists $free $inst] || [[$inst getMaster] isBlock] || [string match {SDF*} $master] \
        || [string match {ICG*} $master]}]
    foreach iterm [$inst getITerms] {
        set net [$iterm getNet]
        if {$net ne "NULL" && [$net getSigType] eq "CLOCK"} { set hold 1 }
    }
    if {$hold} { lappend held $inst }
}
foreach inst $held { $inst setDoNotTouch 1 }
repair_timing -setup -setup_margin 40 -skip_pin_swap -skip_gate_cloning -skip_buffering -skip_buffer_removal
foreach inst $held { $inst setDoNotTouch 0 }
report_worst_slack -max -digits 1

set resized {}
foreach inst [$block getInsts] {
    set name [$inst getName]
    if {[dict exists $masters $name] && [dict get $masters $name] ne [[$inst getMaster] getName]} {
        lappend resized "$name [dict get $masters $name] [[$inst getMaster] getName]"
        foreach iterm [$inst getITerms] { touch [$iterm getNet] }
    }
}
legalise

set moved 0
dict for {name place} $places {
    set inst [$block findInst $name]
    if {$inst ne "NULL" && [$inst getLocation] ne $place} { incr moved }
}
puts "patch: [llength $resized] existing cells resized, $moved moved"

set handle [open $build_dir/reports/eco_cells.txt a]
foreach inst $patch_cells {
    lassign [$inst getLocation] x y
    puts $handle [format "added %s %s %.3f %.3f" [$inst getName] [[$inst getMaster] getName] \
        [expr {double($x) / $dbu}] [expr {double($y) / $dbu}]]
}
foreach entry $resized { puts $handle "resized $entry" }
close $handle

# ROUTING
# The nets of new, removed and rewired cells lose their wires. If the router then finds a pin without access
# (DRT-1231) on a net that was not touched, every wire goes and is routed again from the guides.
dict for {name unused} $touched {
    set net [$block findNet $name]
    if {$net eq "NULL"} continue
    set wire [$net getWire]
    if {$wire ne "NULL"} { odb::dbWire_destroy $wire }
}
puts "patch: [dict size $touched] nets routed again"
global_route -end_incremental
global_connect

set_thread_count 8
if {[catch {detailed_route -output_drc $build_dir/reports/eco_drc.rpt -verbose 1} message]} {
    if {![string match *DRT-1231* $message]} { error $message }
    puts "patch: detailed_route stopped with DRT-1231, every net is routed again"
    foreach net [$block getNets] {
        if {[$net getSigType] ni {SIGNAL CLOCK}} continue
        set wire [$net getWire]
        if {$wire ne "NULL"} { odb::dbWire_destroy $wire }
    }
    detailed_route -output_drc $build_dir/reports/eco_drc.rpt -verbose 1
}
set_thread_count 4

write_db $build_dir/5_3_eco.odb
