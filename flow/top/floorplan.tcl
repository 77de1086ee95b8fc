source flow/top/setup.tcl
open_top_stage 1_synth.odb

set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]

proc snap_up {value grid} { expr {ceil($value / $grid - 1e-9) * $grid} }
proc snap_down {value grid} { expr {floor($value / $grid + 1e-9) * $grid} }
proc microns {value} { expr {double($value) / $::dbu} }
proc pipe_of {inst} {
    if {![regexp {^u_part(\d+)$} [$inst getName] -> pipe]} { error "[$inst getName] is not named u_part<pipe>" }
    return $pipe
}
proc by_pipe {a b} { expr {[pipe_of $a] - [pipe_of $b]} }

# PARTITIONS
set partitions {}
foreach inst [$block getInsts] {
    if {[[$inst getMaster] getName] eq "bfe_part"} { lappend partitions $inst }
}
set partitions [lsort -command by_pipe $partitions]
if {[llength $partitions] != 8} { error "expected 8 partitions, found [llength $partitions]" }
set master [[lindex $partitions 0] getMaster]
set part_width [microns [$master getWidth]]
set part_height [microns [$master getHeight]]

# OUTLINE
# Partitions stand on a pitch of whole track grids, so the channel is the widest that stays within the limit.
# The height follows from the width at 3:1, and what the partitions leave below them is the strip.
# The partitions' y must be rechecked whenever core_margin changes, since place_macro keeps them in the core.
set part_pitch [snap_down [expr {$part_width + $channel_limit}] $track_grid]
set channel [expr {$part_pitch - $part_width}]
set die_width [snap_up [expr {7 * $part_pitch + $part_width}] 0.054]
set die_height [snap_up [expr {$die_width / $aspect_ratio}] 0.27]
set part_y [expr {$die_height - $core_margin - $part_height}]
set strip [expr {$part_y - $core_margin}]
if {$strip < $strip_minimum} {
    error [format "strip of %.1f um is below %.1f um: the partitions are too tall for a 3:1 top" $strip $strip_minimum]
}

set outline [list [format %.3f $die_width] [format %.3f $die_height]]
if {$outline ne $frozen_outline} { error "the derived outline $outline is not the frozen one, $frozen_outline" }

set report [open $build_dir/reports/floorplan.txt w]
puts $report [format "partition       %.3f x %.3f um" $part_width $part_height]
puts $report [format "pitch           %.3f um, channel %.3f um" $part_pitch $channel]
puts $report [format "outline         %.3f x %.3f um, ratio %.3f" $die_width $die_height [expr {$die_width / $die_height}]]
puts $report [format "strip           %.3f um" $strip]
close $report

# DIE AND ROWS
initialize_floorplan -die_area [list 0 0 $die_width $die_height] \
    -core_area [list 0 $core_margin $die_width [expr {$die_height - $core_margin}]] -site asap7sc7p5t
source $platform_dir/openRoad/make_tracks.tcl

# PARTITION PLACEMENT
# One row along the north edge, pipe 0 at the west end.
foreach inst $partitions {
    set x [expr {[pipe_of $inst] * $part_pitch}]
    place_macro -macro_name [$inst getName] -location [list $x $part_y] -orientation R0 -exact
    $inst setPlacementStatus FIRM
}

# KEEP-OUTS AND TAPS
cut_rows -halo_width_x $partition_halo -halo_width_y $partition_halo
tapcell -distance 25 -tapcell_master $tap_master -endcap_master $tap_master

write_db $build_dir/2_1_floorplan.odb
