set clk_period 1250
set pclk_period 10000
source [file join [file dirname [info script]] clocks.sdc]

# The test controller holds both scan controls low in functional operation.
set_case_analysis 0 [get_ports scan_en]
# Test mode is low in functional operation, which puts the reset synchronizers back in the reset paths.
set_case_analysis 0 [get_ports test_mode]

source [file join [file dirname [info script]] ports.sdc]
source [file join [file dirname [info script]] crossings.sdc]
source [file join [file dirname [info script]] test.sdc]
