# Pool port budgets

# Drivers and loads of the neighbouring blocks
set_driving_cell -lib_cell BUFx4_ASAP7_75t_R -pin Y [all_inputs]
set_load 5 [all_outputs]

# Budgets count from the mean clock arrival at the registers
source /opt/signoff/sdc.tcl
set clk_outside [at_mean_arrival clk]
set hclk_outside [at_mean_arrival hclk]

# Ingress, west edge
set ingress_in [get_ports {in_valid in_data[*] in_sop in_eop in_bytes[*] in_port[*]}]
set_input_delay {*}$clk_outside -max 425 $ingress_in
set_input_delay {*}$clk_outside -min 0 $ingress_in
set_output_delay {*}$clk_outside -max 425 [get_ports in_ready]
set_output_delay {*}$clk_outside -min 0 [get_ports in_ready]

# Egress, east edge
set egress_out [get_ports {eg_valid eg_data[*] eg_sop eg_eop eg_bytes[*] eg_port[*] eg_punt eg_error}]
set_input_delay {*}$clk_outside -max 470 [get_ports {eg_credit[*]}]
set_input_delay {*}$clk_outside -min 0 [get_ports {eg_credit[*]}]
set_output_delay {*}$clk_outside -max 470 $egress_out
set_output_delay {*}$clk_outside -min 0 $egress_out

# AHB-Lite, south edge
set ahb_in [get_ports {ahb_hsel ahb_haddr[*] ahb_htrans[*] ahb_hwrite ahb_hsize[*] ahb_hburst[*] ahb_hprot[*] ahb_hwdata[*] ahb_hready}]
set ahb_out [get_ports {ahb_hreadyout ahb_hresp ahb_hrdata[*]}]
set_input_delay {*}$hclk_outside -max 1600 $ahb_in
set_input_delay {*}$hclk_outside -min 0 $ahb_in
set_output_delay {*}$hclk_outside -max 1600 $ahb_out
set_output_delay {*}$hclk_outside -min 0 $ahb_out

# Scan chains, south edge: chains 0 to 30 shift on clk and chain 31 on hclk
set clk_chains {}
for {set chain 0} {$chain < 31} {incr chain} { lappend clk_chains $chain }
set scan_clk_in [get_ports [lmap chain $clk_chains { string cat "scan_in\[$chain\]" }]]
set scan_clk_out [get_ports [lmap chain $clk_chains { string cat "scan_out\[$chain\]" }]]
set_input_delay {*}$clk_outside -max 300 $scan_clk_in
set_input_delay {*}$clk_outside -min 0 $scan_clk_in
set_output_delay {*}$clk_outside -max 300 $scan_clk_out
set_output_delay {*}$clk_outside -min 0 $scan_clk_out
set_input_delay {*}$hclk_outside -max 300 [get_ports {scan_in[31]}]
set_input_delay {*}$hclk_outside -min 0 [get_ports {scan_in[31]}]
set_output_delay {*}$hclk_outside -max 300 [get_ports {scan_out[31]}]
set_output_delay {*}$hclk_outside -min 0 [get_ports {scan_out[31]}]
