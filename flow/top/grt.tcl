source flow/top/setup.tcl
source flow/common/summary.tcl
source flow/top/partitions.tcl
set ::clock_tree_built 1
open_top_stage 4_cts.odb

set_routing_layers -signal $signal_layers -clock $clock_layers

# GLOBAL ROUTE
# The long gathers from the port band to the spine took M2 and M3 at a flat 0.25 (WNS -269.6 ps, under 2% of
# M5 to M7 in use). Reserving more of the lower layers moves them up and gave -172.3 ps.
foreach {layer adjustment} {M2 0.6 M3 0.5 M4 0.3 M5 0.15 M6 0.15 M7 0.15} {
    set_global_routing_layer_adjustment $layer $adjustment
}
global_route -congestion_report_file $build_dir/reports/route_congestion.rpt -verbose
global_connect
estimate_parasitics -global_routing
write_summary grt_before_repair

# REPAIR
# The long broadcast and gather nets run 120 to 160 ps slower on their routes than placement estimated them.
# Each repair runs outside incremental routing, and the changed nets are routed again after legalisation.
# Started ahead of repair_timing, incremental routing stopped inside it with GRT-0228 (run top-07).
# A long net's slew depends on the layer that the detailed router gives it: two nets of 170 and 180 um
# behind BUFx16f repeaters reached 350 and 371 ps at SS against 320 ps (run top-15), so a net gets a repeater
# every 150 um, which keeps it inside the limit on M2.
repair_design -max_wire_length 150
global_route -start_incremental
move_off_partitions
detailed_placement
global_route -end_incremental
estimate_parasitics -global_routing

# The changed nets are routed again incrementally, so that the repaired paths keep their routes. Routed from
# the start instead, the design lost what the repair had gained (-71.0 ps repaired, -131.7 ps rerouted, run
# top-11). The hold buffers left some congestion that the incremental rounds could not clear (GRT-0116, run
# top-09), so it is allowed here, reported, and left to the detailed router.
# The margins are the 80th percentile of this estimate less the extracted slack, over the 200 worst top
# endpoints of run release-1.0: 16 ps of setup and 13 ps of hold (plan, "Parasitic estimates"). The endpoints
# beyond it are left to the local round after detailed route.
repair_timing -setup -setup_margin 16
repair_timing -hold -hold_margin 13 -max_buffer_percent 40
global_route -start_incremental
move_off_partitions
detailed_placement
global_route -end_incremental -allow_congestion -congestion_iterations 100 \
    -congestion_report_file $build_dir/reports/route_congestion_repair.rpt
global_connect
estimate_parasitics -global_routing
write_summary grt

# ANTENNAS
# The kit's technology LEF has no antenna rules, so this repairs nothing unless the LEF gains them.
repair_antennas
check_antennas -report_file $build_dir/reports/route_antennas.txt

write_db $build_dir/5_1_grt.odb
