source flow/top/setup.tcl
source flow/common/summary.tcl
source flow/common/eco.tcl
set ::clock_tree_built 1
open_top_stage 5_route.odb

set_routing_layers -signal $signal_layers -clock $clock_layers
eco_start

# CLOCK SLEW
upsize_clock_leaves 55.0

# REPAIR
repair_design
repair_timing -setup -setup_margin 5
repair_timing -hold -hold_margin 5 -max_buffer_percent 40
eco_finish

write_db $build_dir/5_3_eco.odb
