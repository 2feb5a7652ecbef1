# Routing

set ::clock_tree_built 1
set start cts
source flow/setup.tcl

# Layers
# Signals route on M2 to M7 (M1 only inside cells), clocks on M4 to M7; M8 and M9 are the power grid's
set_routing_layers -signal M2-M7 -clock M4-M7
set_global_routing_layer_adjustment M2-M7 $routing_adjustment

# Global routing and repair on its wires
global_route -congestion_iterations 50 -congestion_report_file $build/logs/congestion.rpt
estimate_parasitics -global_routing
repair_timing -setup -setup_margin $setup_margin
repair_timing -hold -hold_margin $hold_margin
global_route -start_incremental
detailed_placement
global_route -end_incremental
report_worst_slack -max
report_worst_slack -min

# Detailed routing
detailed_route -output_drc $build/logs/route_drc.rpt -droute_end_iter 64
set violations [detailed_route_num_drvs]
puts "route: $violations violations left by the router"

# Fill and supplies
filler_placement $fill_cells
global_connect
check_placement
check_supplies
check_slvt_share 32

# The database and DEF go out before extraction, which drops the router's patches
write_db $build/routed.odb
write_def $build/routed.def
write_verilog -remove_cells {TAPCELL* FILLER* DECAP*} $build/routed.v

# Timing on extracted wires
extract_parasitics -for_timing -ext_model_file $platform/rcx_patterns.rules
report_worst_slack -max
report_tns
report_worst_slack -min
report_clock_skew
report_check_types -max_slew -max_capacitance -max_fanout -violators

# Static drop estimate at the slow corner, by the timer's default activity, each memory at 4 mW
foreach inst [[ord::get_db_block] getInsts] {
  if {[[$inst getMaster] isBlock]} {
    set_pdnsim_inst_power -inst [$inst getName] -power 0.004 -corner slow
  }
}
set_pdnsim_net_voltage -net VDD -voltage 0.63 -corner slow
set_pdnsim_net_voltage -net VSS -voltage 0 -corner slow
analyze_power_grid -net VDD -corner slow
analyze_power_grid -net VSS -corner slow

if {$violations} {
  fail "$violations routing violations"
}
puts "route: done in [expr {[clock seconds] - $stage_start}] s"
