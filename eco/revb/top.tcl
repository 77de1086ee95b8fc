source flow/top/setup.tcl
source flow/common/summary.tcl
set ::clock_tree_built 1
set base_dir $::env(REVB_TOP_BASE)

# ABSTRACTS
# The top is read back from the base revision's final DEF onto the revision B partition's abstract, so that
# every instance of bfe_part is bound to the revision B LEF. Nothing of the top is placed or routed again.
read_lef $platform_dir/lef/asap7_tech_1x_201209.lef
foreach vt {L R SL} {
    read_lef $platform_dir/lef/asap7sc7p5t_28_${vt}_1x_220121a.lef
}
read_lef $views_dir/bfe_part.lef
set part_lib [lindex [[ord::get_db] getLibs] end]
read_def $base_dir/6_final.def

set partitions 0
foreach inst [[ord::get_db_block] getInsts] {
    set master [$inst getMaster]
    if {![$master isBlock]} continue
    if {[$master getLib] ne $part_lib} { error "[$inst getName] is bound to [[$master getLib] getName]" }
    incr partitions
}
if {$partitions != 8} { error "found $partitions partitions, not 8" }
puts "revision B: $partitions partitions bound to [$part_lib getName] ($views_dir/bfe_part.lef)"

write_db $build_dir/6_final.odb
write_def $build_dir/6_final.def
write_verilog $build_dir/6_final.v

# TIMING
# The wires are the base revision's, so its extracted parasitics stand. Setup and hold are read against the
# revision B partition's views.
set_top_layers
read_top_constraints
write_sdc $build_dir/6_final.sdc
foreach corner {slow fast} {
    read_spef -corner $corner $base_dir/6_final.spef
}
file copy -force $base_dir/6_final.spef $build_dir/6_final.spef
write_summary final
