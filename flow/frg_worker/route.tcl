# Worker routing

source flow/frg_worker/settings.tcl
set macro_lefs [list $macro_lef]
set macro_libs [list $macro_lib]
source flow/common/read_kit.tcl
set_thread_count 4

read_db $::env(OUT)/4_cts.odb
set ::clock_tree_built 1
read_sdc constraints/frg_worker/func.sdc
set_propagated_clock [all_clocks]
set_dont_use $dont_use
source $kit_dir/setRC.tcl
set_wire_rc -clock -layer M5
set_routing_layers -signal $min_routing_layer-$max_routing_layer -clock $min_clock_layer-$max_routing_layer

# Route globally and repair on the routes
set_global_routing_layer_adjustment $min_routing_layer-$max_routing_layer $routing_adjustment
global_route -congestion_report_file $::env(OUT)/reports/5_congestion.rpt
estimate_parasitics -global_routing
repair_timing -setup -setup_margin $setup_margin
repair_timing -hold -hold_margin $hold_margin
detailed_placement
global_route -start_incremental
global_route -end_incremental

# Route in detail on the worker's own tracks
detailed_route -output_drc $::env(OUT)/reports/5_route_drc.rpt -bottom_routing_layer $min_routing_layer -top_routing_layer $max_routing_layer -droute_end_iter 64
check_antennas

source flow/common/stage_checks.tcl
write_db $::env(OUT)/5_route.odb
write_def $::env(OUT)/5_route.def

# Time the routed layout on extracted wires
extract_parasitics -ext_model_file $kit_dir/rcx_patterns.rules
set reports $::env(OUT)/reports
report_checks -path_delay max -group_path_count 10 -digits 1 > $reports/5_route_setup.txt
report_checks -path_delay min -group_path_count 10 -digits 1 > $reports/5_route_hold.txt
report_worst_slack -max -digits 1 > $reports/5_route_summary.txt
report_worst_slack -min -digits 1 >> $reports/5_route_summary.txt
report_tns -digits 1 >> $reports/5_route_summary.txt
report_design_area >> $reports/5_route_summary.txt
set handle [open $reports/5_route_summary.txt]
puts "route: [read $handle]"
close $handle
puts "route: done"
