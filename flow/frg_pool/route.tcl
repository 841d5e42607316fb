# Pool routing

source flow/frg_pool/settings.tcl
set worker_libs [dict create slow $worker_views/frg_worker_slow.lib fast $worker_views/frg_worker_fast.lib]
set macro_libs [lsearch -all -inline -not -glob $macro_libs *frg_worker*]
source flow/common/read_kit.tcl
dict for {corner lib} $worker_libs {
  read_liberty -corner $corner $lib
}

# Start from the clock tree for the global route, or from the global route for the detailed one
set step global
if {[info exists ::env(POOL_ROUTE_STEP)]} {
  set step $::env(POOL_ROUTE_STEP)
}
if {$step eq "global"} {
  read_db $build_dir/5_cts.odb
} else {
  read_db $build_dir/6_1_grt.odb
}
set ::clock_tree_built 1
read_sdc $sdc_dir/func.sdc
set_propagated_clock [all_clocks]
source $kit_dir/setRC.tcl
set_wire_rc -clock -layer M5
set_dont_use {*x1p*_ASAP7* *xp*_ASAP7* DFFHQx4* DFFLQ* DHL* DLL* ICG* SDFL* DFFHQN* DFFASRHQN*}

# Margins of the route stages' repairs, above the 15 ps of setup and 5 ps of hold kept at sign-off
set route_setup_margin 20
set route_hold_margin 6

# Repair hold with the kit's delay cells and a margin of the stage's own
# With any margin of 0 or more, the repair also pads each endpoint that it judges too narrow,
# which left most endpoints 10 to 40 ps over at sign-off. A margin just under 0 turns that off,
# so the stage's margin is added to the SDC's hold uncertainty (8 ps) for the repair alone.
set hold_cells {HB1xp67_ASAP7_75t_R HB2xp67_ASAP7_75t_R HB3xp67_ASAP7_75t_R HB4xp67_ASAP7_75t_R}
proc repair_hold {margin} {
  unset_dont_use $::hold_cells
  set_clock_uncertainty -hold [expr {8 + $margin}] [all_clocks]
  repair_timing -hold -hold_margin -0.1
  set_clock_uncertainty -hold 8 [all_clocks]
  set_dont_use $::hold_cells
}

set_routing_layers -signal $min_routing_layer-$max_routing_layer -clock M4-$max_routing_layer
set reports $build_dir/reports
file mkdir $reports

# Reduce M5 to M7 less than the pin layers
# The long buses of the spine detoured round edges that were full only by the reduction.
set_global_routing_layer_adjustment $min_routing_layer-M4 0.25
set_global_routing_layer_adjustment M5-$max_routing_layer 0.10

if {$step eq "global"} {
  # Route globally; the route fails on overflow, with the crowded places in the report
  global_route -congestion_report_file $reports/6_1_congestion.rpt
  estimate_parasitics -global_routing
  puts "route: global route, before timing repair"
  report_worst_slack -max -digits 1
  report_worst_slack -min -digits 1
  report_tns -digits 1

  # Repair setup on the global routes and route the changed nets again
  # Hold waits for the extracted wires, since the buffers that hold repair inserted on global
  # routes ended about 50 ps over their requirement once routed.
  repair_timing -setup -setup_margin $route_setup_margin
  global_connect
  detailed_placement
  check_placement -verbose
  global_route -start_incremental
  global_route -end_incremental

  estimate_parasitics -global_routing
  report_checks -path_delay max -corner slow -group_path_count 20 -format end > $reports/6_1_grt_setup.txt
  report_checks -path_delay max -corner slow -fields {fanout capacitance slew} -digits 1 >> $reports/6_1_grt_setup.txt
  report_checks -path_delay min -corner fast -group_path_count 20 -format end > $reports/6_1_grt_hold.txt
  report_clock_skew -digits 1 > $reports/6_1_grt_skew.txt
  puts "route: global route, after timing repair"
  report_worst_slack -max -digits 1
  report_worst_slack -min -digits 1
  report_tns -digits 1
  report_design_area

  source flow/common/stage_checks.tcl
  write_db $build_dir/6_1_grt.odb
  puts "route: written $build_dir/6_1_grt.odb"
  exit
}

# Route globally again, so that the router has its guides in this session
global_route -congestion_report_file $reports/6_2_congestion.rpt

# Route in detail up to M7; the M8 and M9 straps stay power only
detailed_route -output_drc $reports/6_2_route_drc.rpt \
  -bottom_routing_layer $min_routing_layer -top_routing_layer $max_routing_layer -droute_end_iter 64

# Repair once more on extracted wires, which move the slack by tens of ps from the global routes
extract_parasitics -ext_model_file $kit_dir/rcx_patterns.rules
write_spef $build_dir/6_2_route.spef
foreach corner {slow fast} {
  read_spef -corner $corner $build_dir/6_2_route.spef
}
puts "route: detailed route, before timing repair"
report_worst_slack -max -digits 1
report_worst_slack -min -digits 1
report_tns -digits 1
global_route -start_incremental

# Buffer the test-control nets that routing made too slow
# They are constant under every mode's case analysis, which is lifted to find them. repair_design
# is not used here, because on routed wires it also buffers thousands of nets for crosstalk.
unset_case_analysis [get_ports {scan_mode scan_en}]
set slew_report $reports/6_2_test_slew.txt
report_check_types -max_slew -violators > $slew_report
set handle [open $slew_report]
set slow_nets {}
foreach line [split [read $handle] "\n"] {
  if {[regexp {^(\S+)\s+[-\d.]+\s+[-\d.]+\s+[-\d.]+\s+\(VIOLATED\)} $line -> pin_name]} {
    set pin [get_pins [string map {[ \\[ ] \\]} $pin_name]]
    dict set slow_nets [get_full_name [get_nets -of_objects $pin]] 1
  }
}
close $handle
set index 0
foreach net_name [dict keys $slow_nets] {
  insert_buffer -net $net_name -buffer_cell BUFx12_ASAP7_75t_R -buffer_name test_slew_buffer_$index -net_name test_slew_net_$index
  incr index
}
puts "route: $index test-control nets buffered for slew"

# Restore the mode's case analysis without reading the constraints again, which would leave
# the port loads unmatched to the parasitics just read
set_case_analysis 0 [get_ports {scan_mode scan_en}]

repair_timing -setup -setup_margin $route_setup_margin

# Keep a margin at the last repair, since flat timing read hold 4 ps below the flow's own figure
repair_hold $route_hold_margin
detailed_placement
global_route -end_incremental

# Route the changed nets in detail
detailed_route -output_drc $reports/6_2_route_drc.rpt \
  -bottom_routing_layer $min_routing_layer -top_routing_layer $max_routing_layer -droute_end_iter 64

# Route the nets of any violation left once more from scratch
# A short can stay between two nets that the search keeps on the same tracks, and a new global
# route of both moves them apart.
for {set round 1} {$round <= 2} {incr round} {
  set handle [open $reports/6_2_route_drc.rpt]
  set drc_nets {}
  foreach line [split [read $handle] "\n"] {
    foreach {match net_name} [regexp -all -inline {net:(\S+)} $line] {
      dict set drc_nets $net_name 1
    }
  }
  close $handle
  if {![dict size $drc_nets]} break
  puts "route: round $round, [dict size $drc_nets] nets of violations routed again"
  global_route -start_incremental
  foreach net_name [dict keys $drc_nets] {
    set net [[ord::get_db_block] findNet $net_name]
    if {$net ne "NULL" && [$net getWire] ne "NULL"} {
      odb::dbWire_destroy [$net getWire]
    }
  }
  global_route -end_incremental
  detailed_route -output_drc $reports/6_2_route_drc.rpt \
    -bottom_routing_layer $min_routing_layer -top_routing_layer $max_routing_layer -droute_end_iter 64
}

# Check antennas; the kit's LEF states no antenna rules, so no diodes are placed
check_antennas

# Fill the rows and join the new cells to the supplies
set fillers {}
foreach vt $vt_tags {
  foreach cell {DECAPx10 DECAPx6 DECAPx4 DECAPx2 DECAPx1 FILLER FILLERxp5} {
    lappend fillers ${cell}_ASAP7_75t_$vt
  }
}
filler_placement $fillers
global_connect
check_placement -verbose

source flow/common/stage_checks.tcl
write_db $build_dir/6_2_route.odb
write_def $build_dir/6_2_route.def
puts "route: written $build_dir/6_2_route.odb"
