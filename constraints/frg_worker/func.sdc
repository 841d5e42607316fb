# Worker constraints, functional mode, in ps and fF

# Core clock
create_clock -name clk -period 941 [get_ports clk]
set_clock_uncertainty -setup 28 [get_clocks clk]
set_clock_uncertainty -hold 8 [get_clocks clk]
set_clock_transition 20 [get_clocks clk]

# Test pins held in functional operation
set_case_analysis 0 [get_ports scan_mode]
set_case_analysis 0 [get_ports scan_en]

# Variation
set_timing_derate -early 0.95 -cell_delay
set_timing_derate -late 1.05 -cell_delay
set_timing_derate -early 0.95 -net_delay
set_timing_derate -late 1.05 -net_delay

# The staging register files have a typical view only, so they get twice the cell derate.
set_timing_derate -early 0.90 -cell_delay [get_lib_cells */fakeregfile_128x64]
set_timing_derate -late 1.10 -cell_delay [get_lib_cells */fakeregfile_128x64]

# Electrical limits
set_max_fanout 32 [current_design]
set_driving_cell -lib_cell BUFx4_ASAP7_75t_R -pin Y [get_ports {clk rst_n rx_valid rx_data* rx_sop rx_eop rx_bytes* rx_port* rx_seq* rx_mtu* tx_ready scan_in*}]
set_load 4 [all_outputs]

# Port budgets against the mean clock arrival at the registers
source /opt/signoff/sdc.tcl
set outside [at_mean_arrival clk]

# Receive interface from the dispatcher
set_input_delay {*}$outside -max 300 [get_ports {rx_valid rx_data* rx_sop rx_eop rx_bytes* rx_port* rx_seq* rx_mtu*}]
set_input_delay {*}$outside -min 30 [get_ports {rx_valid rx_data* rx_sop rx_eop rx_bytes* rx_port* rx_seq* rx_mtu*}]
set_output_delay {*}$outside -max 400 [get_ports rx_ready]
set_output_delay {*}$outside -min 0 [get_ports rx_ready]

# Transmit interface to the reorder write logic, through the clamps
set_output_delay {*}$outside -max 400 [get_ports {tx_valid tx_data* tx_sop tx_eop tx_last tx_error tx_bytes* tx_port* tx_seq*}]
set_output_delay {*}$outside -min 0 [get_ports {tx_valid tx_data* tx_sop tx_eop tx_last tx_error tx_bytes* tx_port* tx_seq*}]
set_input_delay {*}$outside -max 300 [get_ports tx_ready]
set_input_delay {*}$outside -min 30 [get_ports tx_ready]

# Reset and status
set_input_delay {*}$outside -max 300 [get_ports rst_n]
set_input_delay {*}$outside -min 30 [get_ports rst_n]
set_output_delay {*}$outside -max 400 [get_ports idle]
set_output_delay {*}$outside -min 0 [get_ports idle]

# Scan chains, timed in capture too
set_input_delay {*}$outside -max 300 [get_ports scan_in*]
set_input_delay {*}$outside -min 30 [get_ports scan_in*]
set_output_delay {*}$outside -max 400 [get_ports scan_out*]
set_output_delay {*}$outside -min 0 [get_ports scan_out*]
