# Clocks, clock crossings and resets

# Compute clock
create_clock -name clk -period $clk_period [get_ports clk]
set_clock_uncertainty -setup 27 [get_clocks clk]
set_clock_uncertainty -hold 8 [get_clocks clk]

# Register port clock
create_clock -name reg_clk -period 5000 [get_ports reg_clk]
set_clock_uncertainty -setup 27 [get_clocks reg_clk]
set_clock_uncertainty -hold 8 [get_clocks reg_clk]

# Clock tree slew
set_max_transition 80 -clock_path [get_clocks {clk reg_clk}]

# Built tree
if {[info exists ::clock_tree_built] && $::clock_tree_built} {
  set_propagated_clock [all_clocks]
}

# On-chip variation
set_timing_derate -early 0.95 -cell_delay
set_timing_derate -late 1.05 -cell_delay
set_timing_derate -early 0.95 -net_delay
set_timing_derate -late 1.05 -net_delay

# The memories have a typical view only, so their delays carry twice the margin of the cells
set_timing_derate -early 0.90 -cell_delay [get_lib_cells {*/fakeram* */fakeregfile*}]
set_timing_derate -late 1.10 -cell_delay [get_lib_cells {*/fakeram* */fakeregfile*}]

# Register port to compute clock
# The request passes a two-flop synchronizer and the address, write flag and data are held while it crosses.
# The bound of one clk period has every held bit settled before the synchronized request can use it.
set_max_delay $clk_period -ignore_clock_latency -from [get_clocks reg_clk] -to [get_clocks clk]
# The clocks are asynchronous, so no hold relation exists between them
set_false_path -hold -from [get_clocks reg_clk] -to [get_clocks clk]

# Compute clock to register port
# The acknowledge passes a two-flop synchronizer and the read data are held until the request falls.
# The same bound keeps the read data ahead of the synchronized acknowledge.
set_max_delay $clk_period -ignore_clock_latency -from [get_clocks clk] -to [get_clocks reg_clk]
# The clocks are asynchronous, so no hold relation exists between them
set_false_path -hold -from [get_clocks clk] -to [get_clocks reg_clk]

# Resets
# rst_n is asserted and released asynchronously and enters through a two-flop synchronizer on clk.
# The bound keeps its wire to the first stage within one clk period.
set_max_delay $clk_period -ignore_clock_latency -from [get_ports rst_n]
# An asynchronous input has no hold relation to the clock
set_false_path -hold -from [get_ports rst_n]

# reg_rst_n enters through a two-flop synchronizer on reg_clk, bounded in the same way by one reg_clk period
set_max_delay 5000 -ignore_clock_latency -from [get_ports reg_rst_n]
# An asynchronous input has no hold relation to the clock
set_false_path -hold -from [get_ports reg_rst_n]
