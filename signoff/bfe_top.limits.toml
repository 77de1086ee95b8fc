# Rime-BFE top: eight lookup partitions, pipe ports, spine, configuration and counters: the specification's limits
kind = "block"
kit = "asap7"
cells = 28000                      # twice the planned 14,000 cells of the top level alone

[limits]
ir_drop_pct = 2.0                  # top share of the 3% static drop budget per rail; each partition holds 1.0

[timing]
max_delay_ns = 0.941               # bound on the asynchronous reset input into its synchroniser

[[timing.clock]]
name = "clk"
modes = ["func"]
period_ns = 0.941                  # 1.0625 GHz at SS, 0.63 V, 100 C
uncertainty_ns = [0.008, 0.028]

[[timing.clock]]
name = "clk"
modes = ["shift"]
period_ns = 10.0                   # 100 MHz scan shift
uncertainty_ns = [0.008, 0.028]

# Descriptor buses from the abutting ingress processor
[[timing.port]]
name = "p*_desc_*"
modes = ["func"]
input_ns = [0.0, 0.380]
driver = "BUFx2_ASAP7_75t_R"
load_ff = 5

# Result buses to the abutting ingress processor
[[timing.port]]
name = "p*_res_*"
modes = ["func"]
output_ns = [0.0, 0.420]
driver = "BUFx2_ASAP7_75t_R"
load_ff = 5

# Clock, reset and scan ports in functional mode
[[timing.port]]
name = "*"
modes = ["func"]
driver = "BUFx2_ASAP7_75t_R"
load_ff = 5

# Scan data during shift, tester budget of 30% of the shift period
[[timing.port]]
name = "scan_in*"
modes = ["shift"]
input_ns = [0.0, 3.0]
driver = "BUFx2_ASAP7_75t_R"
load_ff = 5

[[timing.port]]
name = "scan_out*"
modes = ["shift"]
output_ns = [0.0, 3.0]
driver = "BUFx2_ASAP7_75t_R"
load_ff = 5

# Pipe buses during shift, held to the same tester budget
[[timing.port]]
name = "p*"
modes = ["shift"]
input_ns = [0.0, 3.0]
output_ns = [0.0, 3.0]
driver = "BUFx2_ASAP7_75t_R"
load_ff = 5

# Clock, reset and scan enable during shift
[[timing.port]]
name = "*"
modes = ["shift"]
driver = "BUFx2_ASAP7_75t_R"
load_ff = 5

[routing]
top_layer = "M7"
top_supply_layer = "M9"

# Sustained workload, every pipe offered one descriptor every two cycles: results per ns for the block
[[goal]]
figure = "bench_desc_per_ns"
min = 4.25

# Descriptor in to result out, in clock cycles, without contention, worst over every bench run
[[goal]]
figure = "bench_max_latency_cycles"
max = 17

# Outline at RTL freeze: eight partitions on a 113.472 um pitch with 11.628 um channels, 3:1, gives 896.184 x 298.890 um
[[goal]]
figure = "die_area_um2"
max = 267861
