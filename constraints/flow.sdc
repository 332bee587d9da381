set clk_period 1250
set pclk_period 10000
source [file join [file dirname [info script]] clocks.sdc]

# scan_en and test_mode are left free here, so that shift paths behind the clock gates are timed and repaired at the func periods.
source [file join [file dirname [info script]] ports.sdc]
source [file join [file dirname [info script]] crossings.sdc]
source [file join [file dirname [info script]] test.sdc]

# SCAN CONTROLS BETWEEN CLOCKS
# The mode SDCs hold both controls at a constant, so these paths exist only here.
# The tester drives the scan controls in step with the clock of the chain that
# they serve, so an arrival timed from one clock is no path to registers of the other.
set_false_path -from [get_clocks pclk] -through [get_ports {scan_en test_mode}] -to [get_clocks clk]
# Scan controls timed from clk reach pclk registers only in step with pclk, see above.
set_false_path -from [get_clocks clk] -through [get_ports {scan_en test_mode}] -to [get_clocks pclk]

