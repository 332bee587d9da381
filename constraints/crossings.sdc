# CLK AND PCLK CROSSINGS
# Configuration crosses from pclk as held data qualified by a synchronized request, so the data paths are bounded to one clk period and have no hold check.
set_max_delay $clk_period -ignore_clock_latency -from [get_clocks pclk] -to [get_clocks clk]
# Held configuration data, see the bound above.
set_false_path -hold -from [get_clocks pclk] -to [get_clocks clk]

# Status crosses from clk as held data qualified by a synchronized acknowledge, so the data paths are bounded to one pclk period and have no hold check.
set_max_delay $pclk_period -ignore_clock_latency -from [get_clocks clk] -to [get_clocks pclk]
# Held status data, see the bound above.
set_false_path -hold -from [get_clocks clk] -to [get_clocks pclk]
