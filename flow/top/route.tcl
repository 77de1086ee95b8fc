source flow/top/setup.tcl
set ::clock_tree_built 1
open_top_stage 5_1_grt.odb

# DETAILED ROUTE
set_routing_layers -signal $signal_layers -clock $clock_layers
set_thread_count $route_threads
detailed_route -output_drc $build_dir/reports/route_drc.rpt -droute_end_iter 40 -verbose 1
set_thread_count 4

write_db $build_dir/5_route.odb
