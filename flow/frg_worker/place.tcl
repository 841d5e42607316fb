# Worker placement

source flow/frg_worker/settings.tcl
set macro_lefs [list $macro_lef]
set macro_libs [list $macro_lib]
source flow/common/read_kit.tcl
set_thread_count 4

read_db $::env(OUT)/2_floorplan.odb
read_sdc constraints/frg_worker/func.sdc
set_dont_use $dont_use
source $kit_dir/setRC.tcl
set_routing_layers -signal $min_routing_layer-$max_routing_layer

# Place the cells, keeping repair off the scan enable until its own tree is built
set_dont_touch [get_nets $scan_enable_port]
global_placement -timing_driven -density $place_density

# Stitch the chains on the placed flops and buffer the scan enable, then settle the new nets
source flow/common/scan_stitch.tcl
unset_dont_touch [get_nets $scan_enable_port]
source flow/common/scan_enable_tree.tcl
global_placement -incremental -timing_driven -density $place_density

# Buffer the ports, then repair slew, load and fanout
buffer_ports -inputs -outputs
estimate_parasitics -placement
repair_design
detailed_placement
check_placement -verbose

# Check the stage
source flow/common/stage_checks.tcl

# Report timing at placement
estimate_parasitics -placement
set reports $::env(OUT)/reports
file mkdir $reports
report_checks -path_delay max -group_path_count 20 -fields {slew cap fanout} -digits 1 > $reports/3_place_setup.txt
report_checks -path_delay min -group_path_count 10 -digits 1 > $reports/3_place_hold.txt
report_worst_slack -max -digits 1 > $reports/3_place_summary.txt
report_worst_slack -min -digits 1 >> $reports/3_place_summary.txt
report_tns -digits 1 >> $reports/3_place_summary.txt
report_design_area >> $reports/3_place_summary.txt
set handle [open $reports/3_place_summary.txt]
puts "place: [read $handle]"
close $handle

write_db $::env(OUT)/3_place.odb
write_def $::env(OUT)/3_place.def
puts "place: done"
