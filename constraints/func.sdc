# Functional mode

set clk_period 888.9
source [file join [file dirname [info script]] clocks.sdc]

# Scan enable
# scan_en is held low in functional mode, so every flop takes its functional input and the clock gates follow their enables
set_case_analysis 0 [get_ports scan_en]

source [file join [file dirname [info script]] ports.sdc]

# Scan chains
# scan_in and scan_out carry nothing in functional mode, since scan_en holds every flop on its functional input.
# The ports keep a bound of the shift budget so that their wires stay short.
set_max_delay 2000 -ignore_clock_latency -from [get_ports scan_in*]
# An idle input has no hold relation to the clock
set_false_path -hold -from [get_ports scan_in*]
# The last flop of each chain drives its scan output, which nothing samples in functional mode
set_max_delay 2000 -ignore_clock_latency -to [get_ports scan_out*]
# An idle output has no hold relation to the clock
set_false_path -hold -to [get_ports scan_out*]
