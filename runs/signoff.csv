name,figure,value
bfe_part,bench_desc_per_ns,4.2508
bfe_part,bench_latency_cycles,14
bfe_part,cell_area_um2,3177.74
bfe_part,core_area_um2,17548.4
bfe_part,die_area_um2,18148.6
bfe_part,excepted_endpoints,0
bfe_part,exceptions,2
bfe_part,hold_slack_ns,0.003689
bfe_part,period_ns,0.941
bfe_part,power_mw,19.412
bfe_part,setup_slack_ns,0.019557
bfe_part,synth_cells,14346
bfe_part,timed_endpoints,15434
bfe_part,wire_length_um,259029
bfe_part_revb,bench_desc_per_ns,4.2508
bfe_part_revb,bench_latency_cycles,14
bfe_part_revb,cell_area_um2,3186.33
bfe_part_revb,core_area_um2,17548.4
bfe_part_revb,die_area_um2,18148.6
bfe_part_revb,eco_cells_changed,109
bfe_part_revb,excepted_endpoints,0
bfe_part_revb,exceptions,2
bfe_part_revb,hold_slack_ns,0.003795
bfe_part_revb,period_ns,0.941
bfe_part_revb,power_mw,19.4576
bfe_part_revb,setup_slack_ns,0.010993
bfe_part_revb,synth_cells,14519
bfe_part_revb,timed_endpoints,15440
bfe_part_revb,wire_length_um,261842
bfe_top,bench_desc_per_ns,4.2508
bfe_top,bench_latency_cycles,14
bfe_top,cell_area_um2,5256.75
bfe_top,core_area_um2,265925
bfe_top,die_area_um2,267860
bfe_top,excepted_endpoints,36
bfe_top,exceptions,10
bfe_top,hold_slack_ns,0.004149
bfe_top,max_delays_ns,0.941
bfe_top,period_ns,0.941
bfe_top,power_mw,419.621
bfe_top,setup_slack_ns,0.00444
bfe_top,synth_cells,11796
bfe_top,timed_endpoints,23060
bfe_top,wire_length_um,1.01029e+06
bfe_top_revb,bench_desc_per_ns,4.2508
bfe_top_revb,bench_latency_cycles,14
bfe_top_revb,cell_area_um2,5256.75
bfe_top_revb,core_area_um2,265925
bfe_top_revb,die_area_um2,267860
bfe_top_revb,excepted_endpoints,36
bfe_top_revb,exceptions,10
bfe_top_revb,hold_slack_ns,0.004149
bfe_top_revb,max_delays_ns,0.941
bfe_top_revb,period_ns,0.941
bfe_top_revb,power_mw,419.986
bfe_top_revb,setup_slack_ns,0.00444
bfe_top_revb,synth_cells,11796
bfe_top_revb,timed_endpoints,23060
bfe_top_revb,wire_length_um,1.01029e+06
