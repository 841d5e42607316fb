# Pool resets and clock crossings

# Resets are asserted asynchronously and released through two-stage reset
# synchronizers, so each is bounded by one period of its own clock, not timed.
set_max_delay -ignore_clock_latency -from [get_ports rst_n] $clk_period
# Removal is covered by the synchronizer, which releases on its own clock edge.
set_false_path -hold -from [get_ports rst_n]
# The hclk reset takes the same bound on its own clock period.
set_max_delay -ignore_clock_latency -from [get_ports hresetn] $hclk_period
# Removal is covered by the synchronizer in the AHB-Lite slave.
set_false_path -hold -from [get_ports hresetn]

# The AHB-Lite request, with its address and write data held, enters clk through
# two-stage synchronizers. One clk period bounds the skew between the held bits and the request.
set_max_delay -ignore_clock_latency -from [get_clocks hclk] -to [get_clocks clk] $clk_period
# Hold does not apply across the asynchronous handshake.
set_false_path -hold -from [get_clocks hclk] -to [get_clocks clk]
# The acknowledge and the held read data return to hclk under the same bound.
set_max_delay -ignore_clock_latency -from [get_clocks clk] -to [get_clocks hclk] $clk_period
# Hold does not apply across the asynchronous handshake.
set_false_path -hold -from [get_clocks clk] -to [get_clocks hclk]
