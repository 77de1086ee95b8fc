source flow/common/setup.tcl
source flow/part/config.tcl
set ::clock_tree_built 1
open_stage 4_cts.odb

source flow/common/summary.tcl
set_routing_layers -signal $signal_layers -clock $clock_layers
set_wire_rc -clock -layer M5
estimate_parasitics -placement
write_summary cts

# GLOBAL ROUTE
set_global_routing_layer_adjustment $signal_layers 0.25
global_route -congestion_report_file $build_dir/reports/route_congestion.rpt -verbose
estimate_parasitics -global_routing

# The wires as routed stretch some paths that placement estimated shorter. Repairs land incrementally.
# Margins cover what the extracted wires of run part-05 lost against the global route's estimate (21 ps of
# setup, 8 ps of hold, slew 4% over at two pins), and hold keeps 5 ps more for the partition timed flat in the top.
global_route -start_incremental
repair_design -slew_margin 10 -cap_margin 10
repair_timing -setup -setup_margin 30
repair_timing -hold -hold_margin 20
detailed_placement
global_route -end_incremental -congestion_report_file $build_dir/reports/route_congestion_repair.rpt
global_connect
estimate_parasitics -global_routing
write_summary grt

# ANTENNAS
# The kit's technology LEF states no antenna rules, so the check finds nothing to repair.
repair_antennas
check_antennas -report_file $build_dir/reports/route_antennas.txt

write_db $build_dir/5_1_grt.odb
