set source [open $::env(CHECK_SDC)]
set copy [open $::env(FAULT_SDC) w]
puts -nonewline $copy [read $source]
close $source

# A clock transition limit far below what the tree gives
puts $copy "set_max_transition -clock_path 20 \[get_clocks clk\]"
close $copy
puts "wrote $::env(FAULT_SDC) with a 20 ps clock transition limit"
