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
bfe_part,power_mw,49.34
bfe_part,setup_slack_ns,0.019557
bfe_part,synth_cells,14346
bfe_part,timed_endpoints,15434
bfe_part,wire_length_um,259029
