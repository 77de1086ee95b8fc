source flow/top/setup.tcl
source flow/common/summary.tcl
read_db $build_dir/4_1_cts.odb
set_top_layers
set_routing_layers -signal $signal_layers -clock $clock_layers
estimate_parasitics -placement

# CONSTRAINTS
# With the tree built, the port budgets count from the registers' mean clock arrival.
set ::clock_tree_built 1
read_top_constraints

# REPAIR
# The margins are the 80th percentile of the estimate here less the extracted slack, over the 200 worst top
# endpoints of run release-1.0, taken with the fitted wire values: 45 ps of setup and 17 ps of hold (plan,
# "Parasitic estimates"). The long nets carry most of the setup margin, since placement estimates them
# without detours. Hold repair may add buffers up to 40% of the cells, because most of the misses are scan
# links between registers of different clock gates, and the default of 20% ran out at 7,700 buffers.
repair_design
repair_timing -setup -setup_margin 45
repair_timing -hold -hold_margin 17 -max_buffer_percent 40

detailed_placement
check_placement -verbose
global_connect
estimate_parasitics -placement
write_summary cts

write_db $build_dir/4_cts.odb
