source flow/top/setup.tcl
set ::clock_tree_built 1
# ECO_ROUND 2 extracts the database of the first ECO round.
set stage [expr {[info exists ::env(ECO_ROUND)] && $::env(ECO_ROUND) == 2 ? "5_3_eco" : "5_route"}]
open_top_stage $stage.odb

# PARASITICS
# A session of its own, because extraction drops the router's patches from the database that it reads.
define_process_corner -ext_model_index 0 X
extract_parasitics -ext_model_file $platform_dir/rcx_patterns.rules
write_spef $build_dir/$stage.spef
