# FLOORPLAN
set target_utilisation 0.52
set macro_halo 2.0          ;# um between a macro and the nearest row
set stack_limit 168.0       ;# um, macro height in the tallest column
set macro_stack_gap 0.096   ;# um between stacked macros, two M4 tracks
set band_minimum 5.4        ;# um, twenty rows for the port registers and their buffers
set channel_row_minimum 4.0 ;# um, room for the read registers of two facing ways
set core_margin 1.08        ;# um of die around the rows, so that the outer rails keep their vias and make no pins
set macro_grid 2.16         ;# um, where the 0.27 um rows meet the 0.048 um M4 tracks
set site_grid 0.432         ;# um, where the 0.054 um sites meet the 0.048 um M5 tracks
set placed_utilisation_limit 0.70

# RTL FREEZE
# The outline was derived at RTL freeze from the cell area of that synthesis, and later netlists are placed
# in the same outline. The floorplan stops if the derivation no longer gives it.
set frozen_cell_area 2436.6 ;# um2, flops at scan size
set frozen_outline {101.844 178.200}

# PINS
set pin_layer M5
set pin_edge bottom

# POWER
set supply_pin_layer M6

# ROUTING
set signal_layers M2-M6
set clock_layers M4-M6
set route_threads 8         ;# detailed routing, pinned so that runs repeat

# CELLS
set tap_master TAPCELL_ASAP7_75t_L
set scan_flop_pattern SDFH*
set slvt_share_limit 0.28
