# SCAN CONTROLS
set test_inputs [get_ports {scan_en test_mode}]
set_input_delay {*}[at_mean_arrival clk] -max [expr {0.2 * $clk_period}] $test_inputs
set_input_delay {*}[at_mean_arrival clk] -min 0 $test_inputs
set_input_delay {*}[at_mean_arrival pclk] -max [expr {0.2 * $pclk_period}] -add_delay $test_inputs
set_input_delay {*}[at_mean_arrival pclk] -min 0 -add_delay $test_inputs

# CHAINS
set core_scan_in [get_ports {scan_in[0] scan_in[1] scan_in[2] scan_in[3] scan_in[4] scan_in[5] scan_in[6]}]
set core_scan_out [get_ports {scan_out[0] scan_out[1] scan_out[2] scan_out[3] scan_out[4] scan_out[5] scan_out[6]}]
set_input_delay {*}[at_mean_arrival clk] -max [expr {0.2 * $clk_period}] $core_scan_in
set_input_delay {*}[at_mean_arrival clk] -min 0 $core_scan_in
set_output_delay {*}[at_mean_arrival clk] -max [expr {0.2 * $clk_period}] $core_scan_out
set_output_delay {*}[at_mean_arrival clk] -min 0 $core_scan_out

set_input_delay {*}[at_mean_arrival pclk] -max [expr {0.2 * $pclk_period}] [get_ports {scan_in[7]}]
set_input_delay {*}[at_mean_arrival pclk] -min 0 [get_ports {scan_in[7]}]
set_output_delay {*}[at_mean_arrival pclk] -max [expr {0.2 * $pclk_period}] [get_ports {scan_out[7]}]
set_output_delay {*}[at_mean_arrival pclk] -min 0 [get_ports {scan_out[7]}]
