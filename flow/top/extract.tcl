source flow/top/setup.tcl
set ::clock_tree_built 1
open_top_stage 5_route.odb

# PARASITICS
# A session of its own, because extraction drops the router's patches from the database that it reads.
define_process_corner -ext_model_index 0 X
extract_parasitics -ext_model_file $platform_dir/rcx_patterns.rules
write_spef $build_dir/5_route.spef
