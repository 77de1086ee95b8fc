# CLOCK
# The partition's timing views are written against the bare clock. The top applies its own drivers, loads,
# uncertainty and derates, and a driving cell on clk here would be counted into every arc of the model.
create_clock -name clk -period 941 [get_ports clk]
set_propagated_clock [get_clocks clk]

# INPUT EDGES
# The model's setup and hold arcs are single values, taken at the edge given here. Setup is taken at the kit's
# 320 ps limit and hold at an ideal edge, the worst case of each. The views then allow the top 150 ps at every
# input (flow/part/views.tcl), so the setup arcs keep about 25 ps in hand for the 5% derate on the partition's
# own paths, which the model leaves out.
set_input_transition -max 320 [all_inputs -no_clocks]
set_input_transition -min 0 [all_inputs -no_clocks]
