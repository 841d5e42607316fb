# Flat timing across the hierarchy

# Run settings from the environment
set corner $::env(FLAT_CORNER)
set mode $::env(FLAT_MODE)
set kit_lib $::env(FLOW_HOME)/platforms/asap7/lib/NLDM
set kit_corner [dict get {slow SS fast FF} $corner]
set workers {u_worker0 u_worker1 u_worker2 u_worker3}
puts "flat timing: $mode at $corner"

# Read the cells of both flavours and the macros at this corner only
foreach name {LVT RVT} {
  foreach group {AO OA SIMPLE} {
    read_liberty $kit_lib/asap7sc7p5t_${group}_${name}_${kit_corner}_nldm_211120.lib.gz
  }
  read_liberty $kit_lib/asap7sc7p5t_INVBUF_${name}_${kit_corner}_nldm_220122.lib.gz
  read_liberty $kit_lib/asap7sc7p5t_SEQ_${name}_${kit_corner}_nldm_220123.lib
}
foreach macro {fakeram_256x128 fakeram7_256x32 fakeregfile_128x64} {
  read_liberty $kit_lib/$macro.lib
}

# Link the top with the worker's own netlist in place of its timing view
read_verilog $::env(FLAT_WORKER_NETLIST)
read_verilog $::env(FLAT_TOP_NETLIST)
link_design frg_pool

# Read the parasitics of the top, then of each worker by instance
read_spef $::env(FLAT_TOP_SPEF)
foreach worker $workers {
  read_spef -path $worker $::env(FLAT_WORKER_SPEF)
}

# Constrain with the top's mode, after the clock trees are built
set ::clock_tree_built 1
set sdc constraints/frg_pool/$mode.sdc
if {[info exists ::env(FLAT_SDC)]} {
  set sdc $::env(FLAT_SDC)
}
puts "flat timing: constraints $sdc"
read_sdc $sdc
set_propagated_clock [all_clocks]

# The staging register files inside the workers have a typical view only, so they get
# twice the cell derate, as in the worker's own constraints.
set_timing_derate -early 0.90 -cell_delay [get_lib_cells */fakeregfile_128x64]
set_timing_derate -late 1.10 -cell_delay [get_lib_cells */fakeregfile_128x64]

# Report setup at the slow corner and hold at the fast one
report_parasitic_annotation
if {$corner eq "slow"} {
  set check max
} else {
  set check min
}
report_checks -path_delay $check -group_path_count 10 -format end
report_checks -path_delay $check -fields {fanout capacitance slew} -digits 1
foreach worker $workers {
  puts "flat timing: worst $check path through $worker"
  report_checks -path_delay $check -through [get_pins $worker/*] -digits 1 -format end
}
set slack [sta::worst_slack_cmd $check]
set total [sta::total_negative_slack_cmd $check]
set failing 0
foreach path [find_timing_paths -path_delay $check -group_path_count 100000 -slack_max 0] {
  incr failing
}
# List the top's own cells on each path below the ECO's setup margin, for the timing ECO of the layout
if {[info exists ::env(FLAT_PATHS)]} {
  set path_margin [expr {[info exists ::env(FLAT_PATH_MARGIN)] ? $::env(FLAT_PATH_MARGIN) : 0}]
  set handle [open $::env(FLAT_PATHS) w]
  foreach path_end [find_timing_paths -path_delay $check -group_path_count 1000 -slack_max $path_margin] {
    set path_slack [format %.1f [sta::time_sta_ui [$path_end slack]]]
    foreach pin [[$path_end path] pins] {
      set inst [$pin instance]
      if {$inst eq "NULL" || [string first / [get_full_name $inst]] >= 0} continue
      puts $handle "[get_full_name $inst] [get_property $inst ref_name] $path_slack"
    }
  }
  close $handle
  puts "flat timing: paths below $path_margin ps written to $::env(FLAT_PATHS)"
}
# List the top's own endpoints below the ECO's hold margin, for the hold ECO of the layout
if {[info exists ::env(FLAT_ENDPOINTS)]} {
  set endpoint_margin [expr {[info exists ::env(FLAT_ENDPOINT_MARGIN)] ? $::env(FLAT_ENDPOINT_MARGIN) : 3}]
  set handle [open $::env(FLAT_ENDPOINTS) w]
  foreach path_end [find_timing_paths -path_delay $check -group_path_count 100000 -slack_max $endpoint_margin] {
    set pin [[$path_end vertex] pin]
    set inst [$pin instance]
    if {$inst eq "NULL" || [string first / [get_full_name $inst]] >= 0} continue
    puts $handle "[get_full_name $pin] [format %.1f [sta::time_sta_ui [$path_end slack]]]"
  }
  close $handle
  puts "flat timing: endpoints below $endpoint_margin ps written to $::env(FLAT_ENDPOINTS)"
}
puts [format "flat timing: %s %s %s slack %.1f ps, TNS %.1f ps, %d endpoints below 0" \
  $mode $corner [expr {$check eq "max" ? "setup" : "hold"}] [sta::time_sta_ui $slack] [sta::time_sta_ui $total] $failing]
if {$slack < 0} {
  puts "flat timing: FAIL"
  exit 1
}
puts "flat timing: pass"
