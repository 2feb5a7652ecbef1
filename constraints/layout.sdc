# Layout, both modes in one view

set clk_period 888.9
source [file join [file dirname [info script]] clocks.sdc]
source [file join [file dirname [info script]] ports.sdc]

# Scan ports
# scan_en is left free, so the repairs see the functional paths and the chains' shift paths together, and the
# shift paths get hold repair. The scan ports take shift mode's 2 ns as a bound on their wires, and their hold
# is timed from 0 at the mean clock arrival, as in shift mode.
set clk_scan_inputs [get_ports {scan_en scan_in[0] scan_in[1] scan_in[2] scan_in[3] scan_in[4] scan_in[5] scan_in[6]
                                scan_in[7] scan_in[8] scan_in[9] scan_in[10] scan_in[11] scan_in[12] scan_in[13] scan_in[14]
                                scan_in[15]}]
set clk_scan_outputs [get_ports {scan_out[0] scan_out[1] scan_out[2] scan_out[3] scan_out[4] scan_out[5] scan_out[6]
                                 scan_out[7] scan_out[8] scan_out[9] scan_out[10] scan_out[11] scan_out[12] scan_out[13]
                                 scan_out[14] scan_out[15]}]
set_input_delay {*}$outside 0 $clk_scan_inputs
set_output_delay {*}$outside 0 $clk_scan_outputs
set_input_delay {*}$register_side 0 [get_ports {scan_in[16]}]
set_output_delay {*}$register_side 0 [get_ports {scan_out[16]}]
set_max_delay 2000 -ignore_clock_latency -from [get_ports {scan_en scan_in*}]
set_max_delay 2000 -ignore_clock_latency -to [get_ports scan_out*]
