# Pool functional mode with the workers isolated

set clk_period 941
set hclk_period 4000
source [file join [file dirname [info script]] clocks.sdc]

# Test mode and shift are off in normal operation
set_case_analysis 0 [get_ports scan_mode]
# Scan enable is low outside shift
set_case_analysis 0 [get_ports scan_en]

# The four workers share one rail, so this mode closes every clamp. Each clamp is
# an AND gate whose B pin is the worker's enable from the always-on registers.
set_case_analysis 0 [get_pins -hierarchical *g_bit*u_and/B]

source [file join [file dirname [info script]] interface.sdc]
source [file join [file dirname [info script]] crossings.sdc]
