source /opt/signoff/sdc.tcl

# DRIVERS AND LOADS
set_driving_cell -lib_cell BUFx2_ASAP7_75t_R -pin Y [all_inputs]

set_load 4 [get_ports {prs0_ready prs1_ready}]
set_load 10 [get_ports {me_fill_ready me_trig_ready exp_valid exp_data*}]
set_load 10 [get_ports {apb_prdata* apb_pready apb_pslverr}]
set_load 10 [get_ports {scan_out*}]

set core_clock [at_mean_arrival clk]
set apb_clock [at_mean_arrival pclk]

# PARSER, WEST
set parser_inputs [get_ports {prs0_valid prs0_data* prs1_valid prs1_data*}]
set parser_outputs [get_ports {prs0_ready prs1_ready}]
set_input_delay {*}$core_clock -max 450 $parser_inputs
set_input_delay {*}$core_clock -min 0 $parser_inputs
set_output_delay {*}$core_clock -max 450 $parser_outputs
set_output_delay {*}$core_clock -min 0 $parser_outputs

# MATCHING ENGINE AND EXPIRIES, EAST
set east_inputs [get_ports {me_fill_valid me_fill_data* me_trig_valid me_trig_data* me_mkt_state* exp_credit}]
set east_outputs [get_ports {me_fill_ready me_trig_ready exp_valid exp_data*}]
set_input_delay {*}$core_clock -max 650 $east_inputs
set_input_delay {*}$core_clock -min 0 $east_inputs
set_output_delay {*}$core_clock -max 600 $east_outputs
set_output_delay {*}$core_clock -min 0 $east_outputs

# TIME COUNT, SOUTH
set_input_delay {*}$core_clock -max 550 [get_ports {tc_time*}]
set_input_delay {*}$core_clock -min 0 [get_ports {tc_time*}]

# APB, NORTH
set apb_inputs [get_ports {apb_psel apb_penable apb_pwrite apb_paddr* apb_pwdata*}]
set apb_outputs [get_ports {apb_prdata* apb_pready apb_pslverr}]
set_input_delay {*}$apb_clock -max 4000 $apb_inputs
set_input_delay {*}$apb_clock -min 0 $apb_inputs
set_output_delay {*}$apb_clock -max 4000 $apb_outputs
set_output_delay {*}$apb_clock -min 0 $apb_outputs

# RESETS
set_input_delay -clock clk 0 [get_ports rst_n]
set_input_delay -clock pclk 0 [get_ports presetn]

# rst_n is asserted asynchronously and released through the reset synchronizer, so its paths are bounded to one clk period and get no hold check.
set_max_delay $clk_period -ignore_clock_latency -from [get_ports rst_n]
# rst_n has no hold relation to clk, see the bound above.
set_false_path -hold -from [get_ports rst_n]
# presetn is asserted asynchronously and released through the reset synchronizer, so its paths are bounded to one pclk period and get no hold check.
set_max_delay $pclk_period -ignore_clock_latency -from [get_ports presetn]
# presetn has no hold relation to pclk, see the bound above.
set_false_path -hold -from [get_ports presetn]
