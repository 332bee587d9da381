set clk_period 1250
set pclk_period 10000
source [file join [file dirname [info script]] clocks.sdc]

# scan_en and test_mode are left free here, so that shift paths behind the clock gates are timed and repaired at the func periods.
source [file join [file dirname [info script]] ports.sdc]
source [file join [file dirname [info script]] crossings.sdc]
source [file join [file dirname [info script]] test.sdc]
