# Pool functional mode

set clk_period 941
set hclk_period 4000
source [file join [file dirname [info script]] clocks.sdc]

# Test mode and shift are off in normal operation
set_case_analysis 0 [get_ports scan_mode]
# Scan enable is low outside shift
set_case_analysis 0 [get_ports scan_en]

source [file join [file dirname [info script]] interface.sdc]
source [file join [file dirname [info script]] crossings.sdc]
