# Scan shift mode

set clk_period 5000
source [file join [file dirname [info script]] clocks.sdc]

# Scan enable
# scan_en is held high while the chains shift, so every flop loads from its scan input and the clock gates stay open
set_case_analysis 1 [get_ports scan_en]

source [file join [file dirname [info script]] ports.sdc]

# Chains on clk
set clk_chain_inputs [get_ports {scan_en scan_in[0] scan_in[1] scan_in[2] scan_in[3] scan_in[4] scan_in[5] scan_in[6] scan_in[7]
                                 scan_in[8] scan_in[9] scan_in[10] scan_in[11] scan_in[12] scan_in[13] scan_in[14] scan_in[15]}]
set clk_chain_outputs [get_ports {scan_out[0] scan_out[1] scan_out[2] scan_out[3] scan_out[4] scan_out[5] scan_out[6] scan_out[7]
                                  scan_out[8] scan_out[9] scan_out[10] scan_out[11] scan_out[12] scan_out[13] scan_out[14] scan_out[15]}]
set_input_delay {*}$outside -max 2000 $clk_chain_inputs
set_input_delay {*}$outside -min 0 $clk_chain_inputs
set_output_delay {*}$outside -max 2000 $clk_chain_outputs
set_output_delay {*}$outside -min 0 $clk_chain_outputs

# Chain on reg_clk
set_input_delay {*}$register_side -max 2000 [get_ports {scan_in[16]}]
set_input_delay {*}$register_side -min 0 [get_ports {scan_in[16]}]
set_output_delay {*}$register_side -max 2000 [get_ports {scan_out[16]}]
set_output_delay {*}$register_side -min 0 [get_ports {scan_out[16]}]
