source flow/common/setup.tcl
source flow/part/config.tcl
open_stage 1_synth.odb

set block [ord::get_db_block]
set db [ord::get_db]
set dbu [$block getDbUnitsPerMicron]

proc snap_up {value grid} { expr {ceil($value / $grid - 1e-9) * $grid} }
proc microns {value} { expr {double($value) / $::dbu} }
proc way_of {inst} {
    if {![regexp {(?:bmac|isid)\D*(\d+)} [$inst getName] -> index]} { error "no way number in [$inst getName]" }
    return $index
}
proc by_way {a b} { expr {[way_of $a] - [way_of $b]} }
proc signal_pins {master} {
    set count 0
    foreach mterm [$master getMTerms] {
        if {[$mterm getSigType] eq "SIGNAL"} { incr count }
    }
    return $count
}

# MACROS
set isid {}
set bmac {}
set ect {}
foreach inst [$block getInsts] {
    set name [$inst getName]
    switch [[$inst getMaster] getName] {
        fakeram_256x64 { lappend isid $inst }
        fakeram_256x128 {
            if {[string match *bmac* $name]} {
                lappend bmac $inst
            } elseif {[string match *ect* $name]} {
                lappend ect $inst
            } else {
                error "fakeram_256x128 instance $name is neither a B-MAC way nor the ECT"
            }
        }
    }
}
set isid [lsort -command by_way $isid]
set bmac [lsort -command by_way $bmac]
if {[llength $isid] != 4 || [llength $ect] != 1} {
    error "expected 4 I-SID ways and one ECT, found [llength $isid] and [llength $ect]"
}
# Six ways need 504 um of B-MAC stack beside 252 um of I-SID and ECT, which four 168 um columns cannot hold.
# That floorplan needs a fifth column and a new outline.
if {[llength $bmac] < 3 || [llength $bmac] > 5} {
    error "[llength $bmac] B-MAC ways: this floorplan holds 3 to 5"
}

# COLUMNS
# West to east, each listed from the south. The first pair faces the west channel and the second the east one,
# and the fifth way stands above the I-SID pair.
set columns [list \
    [list MY [lrange $bmac 0 1]] \
    [list R0 [lrange $bmac 2 3]] \
    [list MY [concat [lrange $isid 0 1] [lrange $bmac 4 end]]] \
    [list R0 [concat [lrange $isid 2 3] $ect]]]

set stack 0.0
set column_widths {}
set column_heights {}
set column_pins {}
foreach column $columns {
    set width 0.0
    set height 0.0
    set pins 0
    foreach inst [lindex $column 1] {
        set master [$inst getMaster]
        set width [expr {max($width, [microns [$master getWidth]])}]
        set height [expr {$height + [microns [$master getHeight]]}]
        incr pins [signal_pins $master]
    }
    if {$height > $stack_limit} { error "column of [format %.1f $height] um of macros is over $stack_limit um" }
    set height [expr {$height + ([llength [lindex $column 1]] - 1) * $macro_stack_gap}]
    set stack [expr {max($stack, $height)}]
    lappend column_widths $width
    lappend column_heights $height
    lappend column_pins $pins
}

# CELL AREA
# Flops are counted at the size of their scan twins, which replace them after the floorplan.
set cell_area 0.0
set flops 0
foreach inst [$block getInsts] {
    set master [$inst getMaster]
    if {[$master isBlock]} continue
    set name [$master getName]
    if {[regexp {^DFFHQNx(\d)_ASAP7_75t_(\w+)$} $name -> size vt]} {
        set master [$db findMaster SDFHx${size}_ASAP7_75t_$vt]
        incr flops
    }
    set cell_area [expr {$cell_area + [microns [$master getWidth]] * [microns [$master getHeight]]}]
}
set port_pins 0
foreach bterm [$block getBTerms] {
    if {[$bterm getSigType] eq "SIGNAL"} { incr port_pins }
}

# OUTLINE
# The free area is the cell area at the target utilisation. Each macro pin and each port claims an equal share
# of it. A channel gets what its facing columns' pins claim, less the free area above a short column on its
# side, and never less than the row minimum. The south band takes the rest.
set free_needed [expr {$frozen_cell_area / $target_utilisation}]
set west_pins [expr {[lindex $column_pins 0] + [lindex $column_pins 1]}]
set east_pins [expr {[lindex $column_pins 2] + [lindex $column_pins 3]}]
set share [expr {$free_needed / ($west_pins + $east_pins + $port_pins)}]

set spare {0.0 0.0}
foreach index {0 1 2 3} side {0 0 1 1} {
    set gap [expr {$stack - [lindex $column_heights $index] - $macro_halo}]
    if {$gap > 0} {
        lset spare $side [expr {[lindex $spare $side] + $gap * [lindex $column_widths $index]}]
    }
}
set west_row [expr {max($channel_row_minimum, ($west_pins * $share - [lindex $spare 0]) / $stack)}]
set east_row [expr {max($channel_row_minimum, ($east_pins * $share - [lindex $spare 1]) / $stack)}]
set west_gap [snap_up [expr {$west_row + 2 * $macro_halo}] $site_grid]
set east_gap [snap_up [expr {$east_row + 2 * $macro_halo}] $site_grid]

set offsets [list 0.0]
lappend offsets [snap_up [expr {[lindex $column_widths 0] + $west_gap}] $site_grid]
lappend offsets [snap_up [expr {[lindex $offsets 1] + [lindex $column_widths 1]}] $site_grid]
lappend offsets [snap_up [expr {[lindex $offsets 2] + [lindex $column_widths 2] + $east_gap}] $site_grid]
set column_x [lmap offset $offsets {expr {$core_margin + $offset}}]
set core_width [snap_up [expr {[lindex $offsets 3] + [lindex $column_widths 3]}] 0.054]
set die_width [expr {$core_width + 2 * $core_margin}]

proc blocked_area {width height band} {
    global column_x column_widths column_heights macro_halo dbu core_margin
    set die [odb::newSetFromRect [expr {round($core_margin * $dbu)}] [expr {round($core_margin * $dbu)}] \
        [expr {round(($width - $core_margin) * $dbu)}] [expr {round(($height - $core_margin) * $dbu)}]]
    set blocked [odb::newSetFromRect 0 0 0 0]
    foreach x $column_x w $column_widths h $column_heights {
        set rect [odb::newSetFromRect \
            [expr {round(($x - $macro_halo) * $dbu)}] [expr {round(($band - $macro_halo) * $dbu)}] \
            [expr {round(($x + $w + $macro_halo) * $dbu)}] [expr {round(($band + $h + $macro_halo) * $dbu)}]]
        set blocked [odb::orSet $blocked $rect]
    }
    set area 0.0
    foreach rect [odb::getRectangles [odb::andSet $blocked $die]] {
        set area [expr {$area + [microns [$rect dx]] * [microns [$rect dy]]}]
    }
    return $area
}

proc free_area {band} {
    global die_width stack core_margin die_height
    set die_height [expr {[snap_up [expr {$band + $stack}] 0.54] + $core_margin}]
    set core [expr {($die_width - 2 * $core_margin) * ($die_height - 2 * $core_margin)}]
    return [expr {$core - [blocked_area $die_width $die_height $band]}]
}

set band [snap_up [expr {$core_margin + $band_minimum}] $macro_grid]
set free [free_area $band]
if {$free < $free_needed} {
    set band [snap_up [expr {$band + ($free_needed - $free) / $core_width}] $macro_grid]
    set free [free_area $band]
}

set outline [list [format %.3f $die_width] [format %.3f $die_height]]
if {$outline ne $frozen_outline} { error "the derived outline $outline is not the frozen one, $frozen_outline" }

set report [open $build_dir/reports/floorplan.txt w]
puts $report [format "cells           %.1f um2 (%d flops at scan size), %.1f um2 at RTL freeze" $cell_area $flops \
    $frozen_cell_area]
puts $report [format "free needed     %.1f um2 at %.0f%%" $free_needed [expr {100 * $target_utilisation}]]
puts $report [format "pins            west %d  east %d  ports %d" $west_pins $east_pins $port_pins]
puts $report [format "channels        west %.3f um  east %.3f um" $west_gap $east_gap]
puts $report [format "band            %.2f um" $band]
puts $report [format "outline         %.3f x %.3f um" $die_width $die_height]
puts $report [format "free            %.1f um2, utilisation %.1f%%" $free [expr {100 * $cell_area / $free}]]
close $report

# DIE AND ROWS
initialize_floorplan -die_area [list 0 0 $die_width $die_height] \
    -core_area [list $core_margin $core_margin [expr {$die_width - $core_margin}] [expr {$die_height - $core_margin}]] \
    -site asap7sc7p5t
source $platform_dir/openRoad/make_tracks.tcl

# MACRO PLACEMENT
# Stacked macros stand two M4 tracks apart. Abutted, the upper macro's lowest pin (rd_out[0], 0.048 um above
# its edge) is closer than the 0.072 um that the wide-metal rule wants to the lower macro's M4 obstruction, and
# the router left a spacing marker at each such pin.
foreach column $columns x $column_x {
    lassign $column orientation insts
    set y $band
    foreach inst $insts {
        place_macro -macro_name [$inst getName] -location [list $x $y] -orientation $orientation -exact
        $inst setPlacementStatus FIRM
        set y [expr {$y + [microns [[$inst getMaster] getHeight]] + $macro_stack_gap}]
    }
}

# KEEP-OUTS AND TAPS
cut_rows -halo_width_x $macro_halo -halo_width_y $macro_halo
tapcell -distance 25 -tapcell_master $tap_master -endcap_master $tap_master

# Later stages and the floorplan check read these.
odb::dbDoubleProperty_create $block bfe_cell_area $cell_area
odb::dbDoubleProperty_create $block bfe_free_area $free

write_db $build_dir/2_1_floorplan.odb
