source flow/top/setup.tcl
source flow/common/summary.tcl
set ::clock_tree_built 1
open_top_stage 5_3_eco.odb

# FILL
# Plain fillers only, since decap cells beside routed M1 and M2 can break spacing.
set fillers {}
foreach vt {L R SL} { lappend fillers FILLER_ASAP7_75t_$vt FILLERxp5_ASAP7_75t_$vt }
filler_placement $fillers
check_placement -verbose
global_connect

write_db $build_dir/6_final.odb
write_def $build_dir/6_final.def
write_verilog $build_dir/6_final.v
write_sdc $build_dir/6_final.sdc

# PARASITICS
# The database and DEF are written first, since extraction drops the router's patches.
define_process_corner -ext_model_index 0 X
extract_parasitics -ext_model_file $platform_dir/rcx_patterns.rules
write_spef $build_dir/6_final.spef

# The slack is read back from the SPEF, one read for each corner.
foreach corner {slow fast} {
    read_spef -corner $corner $build_dir/6_final.spef
}
write_summary final

# PICTURE
save_image -resolution 0.5 -display_option {Nets/Power false} -display_option {Nets/Ground false} \
    $build_dir/reports/final_full.png
exec convert $build_dir/reports/final_full.png -colors 16 $build_dir/reports/final.png
file delete $build_dir/reports/final_full.png
