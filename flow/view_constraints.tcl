# Constraints of one mode as the tree left them

set ::clock_tree_built 1
set start final
source flow/setup.tcl
set mode [file rootname [file tail $::env(LAYOUT_SDC)]]

# Propagated clocks and the port budgets from the mean arrival, at both corners, with no file sourced
write_sdc -digits 4 $::env(VIEW_DIR)/$::env(DESIGN_TOP)_$mode.sdc
puts "view constraints: $mode done in [expr {[clock seconds] - $stage_start}] s"
