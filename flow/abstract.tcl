# Abstract, netlist and constraints of the block

set ::clock_tree_built 1
set start final
source flow/setup.tcl
set views $::env(VIEW_DIR)
set top $::env(DESIGN_TOP)

# Abstract
write_abstract_lef $views/$top.lef

# Netlists, the second with supply pins and the physical cells
write_verilog -remove_cells {TAPCELL* FILLER* DECAP*} $views/$top.v
write_verilog -include_pwr_gnd $views/${top}_physical.v

# Functional constraints as the tree left them, with propagated clocks and port budgets from the mean arrival
write_sdc -digits 4 $views/$top.sdc
puts "abstract: done in [expr {[clock seconds] - $stage_start}] s"
