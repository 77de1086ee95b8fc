source flow/top/setup.tcl
set ::clock_tree_built 1
# ECO_ROUND 2 and 3 extract the databases of the first and second ECO rounds.
set round [expr {[info exists ::env(ECO_ROUND)] ? $::env(ECO_ROUND) : 1}]
set stage [dict get {1 5_route 2 5_3_eco 3 5_4_eco} $round]
open_top_stage $stage.odb

# PARASITICS
# A session of its own, because extraction drops the router's patches from the database that it reads.
define_process_corner -ext_model_index 0 X
extract_parasitics -ext_model_file $platform_dir/rcx_patterns.rules
write_spef $build_dir/$stage.spef
