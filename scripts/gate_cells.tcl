# Clock power of a clock gate and a scan flop at the typical corner

set work $::env(WORK_DIR)
file mkdir $work
set file [open $work/gate_cells.v w]
puts $file {module gate_cells (clk, ena, se, d, si, gclk, qn);
  input clk, ena, se, d, si;
  output gclk, qn;
  ICGx1_ASAP7_75t_R u_gate (.CLK(clk), .ENA(ena), .SE(se), .GCLK(gclk));
  SDFHx1_ASAP7_75t_R u_flop (.CLK(clk), .D(d), .SE(se), .SI(si), .QN(qn));
endmodule}
close $file

read_liberty $::env(LIB_DIR)/asap7sc7p5t_SEQ_RVT_TT_nldm_220123.lib
read_verilog $work/gate_cells.v
link_design gate_cells
set_cmd_units -time ns -capacitance fF
create_clock -name clk -period 0.889 [get_ports clk]
set_clock_transition $::env(CLOCK_SLEW_NS) [get_clocks clk]
set_load 0 [all_outputs]
set_power_activity -input_ports {se si d} -activity 0 -duty 0

# Internal power with the enable held high and low; the flop's data is held
set out [open $work/gate_cells.tsv w]
puts $out "figure\tvalue"
foreach duty {1 0} {
  set_power_activity -input_ports {ena} -activity 0 -duty $duty
  puts $out "gate_internal_uw_enable_$duty\t[expr {1e6 * [lindex [sta::instance_power [get_cells u_gate] [sta::cmd_scene]] 0]}]"
  puts $out "flop_internal_uw_enable_$duty\t[expr {1e6 * [lindex [sta::instance_power [get_cells u_flop] [sta::cmd_scene]] 0]}]"
}
puts $out "gate_leakage_uw\t[expr {1e6 * [lindex [sta::instance_power [get_cells u_gate] [sta::cmd_scene]] 2]}]"
puts $out "gate_clock_pin_ff\t[get_property [get_lib_pins */ICGx1_ASAP7_75t_R/CLK] capacitance]"
puts $out "flop_clock_pin_ff\t[get_property [get_lib_pins */SDFHx1_ASAP7_75t_R/CLK] capacitance]"
puts $out "gate_area_um2\t[get_property [get_lib_cells */ICGx1_ASAP7_75t_R] area]"
close $out
puts "gate cells: [exec cat $work/gate_cells.tsv]"
