# FLOORPLAN
set channel_limit 12.0      ;# um, widest channel between partitions
set aspect_ratio 3.0        ;# die width over height
set track_grid 0.576        ;# um, where the M3, M5 and M7 pitches meet, so partition pins land on top tracks
set core_margin 1.08        ;# um of die above and below the rows, so that the outer rails keep their vias
set partition_halo 2.0      ;# um between a partition and the nearest row
set strip_minimum 55.0      ;# um, lowest strip that still routes the gather and the write bus
set frozen_outline {896.184 298.890} ;# um, derived at RTL freeze

# PINS
set pin_layer M5
set pipe_pin_pitch 0.480    ;# um, ten M5 tracks
set north_pin_pitch 0.288   ;# um, six M5 tracks

# POWER
set partition_supply_layer M6

# PLACEMENT
set band_rows 5             ;# rows behind the pins for the port registers and their data gates
set spine_rows 8            ;# rows under each partition's pins for its spine registers
set row_height 0.27
set site_width 0.054

# ROUTING
set signal_layers M2-M7
set clock_layers M4-M7
set route_threads 10        ;# detailed routing, pinned so that runs repeat

# CELLS
set tap_master TAPCELL_ASAP7_75t_L
