# CLOCK
create_clock -name clk -period 10000 [get_ports clk]
set_clock_uncertainty -setup 28 [get_clocks clk]
set_clock_uncertainty -hold 8 [get_clocks clk]

# VARIATION
set_timing_derate -early 0.95 -cell_delay
set_timing_derate -late 1.05 -cell_delay
set_timing_derate -early 0.95 -net_delay
set_timing_derate -late 1.05 -net_delay

# The partition's timing views take their setup and hold arcs without derates, so the check arcs hold the
# partition's own clock tree (about 200 ps at FF) at its nominal delay, where the flat timing of both levels
# stretches it by 5%. The hold arcs get the partition's 5% here: without it the top had 7 to 10 ps more hold
# slack at the partition inputs than the flat timing, which missed by 2.9 ps (run top-15). In a flat session
# the partition is no Liberty cell and its own cells take the derates above.
set partition_models [get_lib_cells -quiet */bfe_part]
if {[llength $partition_models]} {
    set_timing_derate -cell_check -early 1.05 $partition_models
}

# MODE
# Every scan flop takes SI and every clock gate is open while shifting.
set_case_analysis 1 [get_ports scan_en]

# PARTITION OUTPUTS
# Result bits 46 to 44 are reserved and tied low inside the partition, so its timing view has no arc to them.
# They are held at 0 here as well, or the spine registers behind them would count as unconstrained.
set_case_analysis 0 [get_pins {u_part*/res_data[44] u_part*/res_data[45] u_part*/res_data[46]}]

# DRIVERS AND LOADS
set_driving_cell -lib_cell BUFx2_ASAP7_75t_R -pin Y [all_inputs]
set_load 5 [all_outputs]

source /opt/signoff/sdc.tcl
set outside [at_mean_arrival clk]

# SCAN CHAINS
set_input_delay {*}$outside -max 3000 [get_ports {scan_in[*]}]
set_input_delay {*}$outside -min 0 [get_ports {scan_in[*]}]
set_output_delay {*}$outside -max 3000 [get_ports {scan_out[*]}]
set_output_delay {*}$outside -min 0 [get_ports {scan_out[*]}]

# PIPE PORTS
# The port registers' data pins stay timed while shifting, so the pipe buses keep the tester budget.
set desc_inputs [get_ports {p*_desc_valid p*_desc_data[*]}]
set_input_delay {*}$outside -max 3000 $desc_inputs
set_input_delay {*}$outside -min 0 $desc_inputs

set res_outputs [get_ports {p*_res_valid p*_res_data[*]}]
set_output_delay {*}$outside -max 3000 $res_outputs
set_output_delay {*}$outside -min 0 $res_outputs

# RESET
# rst_n stays asynchronous during shift, so it keeps the functional bound into the synchroniser and no hold check.
# The delay counts from the clock source, not from the registers' mean arrival, because the bound ignores clock
# latency but a reference pin would still add the tree's 800 ps to the start of the path.
set_input_delay -clock clk 0 [get_ports rst_n]
set_max_delay 941 -ignore_clock_latency -from [get_ports rst_n]
set_false_path -hold -from [get_ports rst_n]
