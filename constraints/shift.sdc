set clk_period 10000
set pclk_period 10000
source [file join [file dirname [info script]] clocks.sdc]

# Scan shift holds the scan enable high for the whole test.
set_case_analysis 1 [get_ports scan_en]
# Test mode bypasses the reset synchronizers for the whole test.
set_case_analysis 1 [get_ports test_mode]

source [file join [file dirname [info script]] ports.sdc]
source [file join [file dirname [info script]] crossings.sdc]
source [file join [file dirname [info script]] test.sdc]
