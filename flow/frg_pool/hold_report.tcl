# Hold buffer classes

source flow/frg_pool/settings.tcl
set worker_libs [dict create slow $worker_views/frg_worker_slow.lib fast $worker_views/frg_worker_fast.lib]
set macro_libs [lsearch -all -inline -not -glob $macro_libs *frg_worker*]
source flow/common/read_kit.tcl
dict for {corner lib} $worker_libs {
  read_liberty -corner $corner $lib
}

set stage $::env(POOL_STAGE)
read_db $build_dir/$stage.odb
set ::clock_tree_built 1
read_sdc $sdc_dir/func.sdc
set_propagated_clock [all_clocks]
source $kit_dir/setRC.tcl
set_wire_rc -clock -layer M5
set_routing_layers -signal $min_routing_layer-$max_routing_layer -clock M4-$max_routing_layer

# Time each stage on the wires that its own repair saw
switch -glob $stage {
  5_* {
    estimate_parasitics -placement
  }
  6_1_* {
    set_global_routing_layer_adjustment $min_routing_layer-M4 0.25
    set_global_routing_layer_adjustment M5-$max_routing_layer 0.10
    global_route
    estimate_parasitics -global_routing
  }
  default {
    extract_parasitics -ext_model_file $kit_dir/rcx_patterns.rules
    write_spef $build_dir/reports/${stage}_hold.spef
    foreach corner {slow fast} {
      read_spef -corner $corner $build_dir/reports/${stage}_hold.spef
    }
  }
}
set block [ord::get_db_block]

# Find the first buffer of each chain that hold repair inserted
proc is_hold_buffer {inst} {
  regexp {^hold[0-9]+$} [$inst getName]
}
set buffers 0
set masters [dict create]
set heads {}
foreach inst [$block getInsts] {
  if {![is_hold_buffer $inst]} continue
  incr buffers
  dict incr masters [[$inst getMaster] getName]
  set driver [[[$inst findITerm A] getNet] getFirstOutput]
  if {$driver ne "NULL" && [is_hold_buffer [$driver getInst]]} continue
  lappend heads $inst
}

# Count the buffers of a chain from its head
proc chain_length {head} {
  set length 0
  set pending [list $head]
  while {[llength $pending]} {
    set pending [lassign $pending inst]
    incr length
    foreach iterm [[[$inst findITerm Y] getNet] getITerms] {
      set load [$iterm getInst]
      if {[$iterm isInputSignal] && [is_hold_buffer $load]} {
        lappend pending $load
      }
    }
  }
  return $length
}

# Name the class of a path's endpoint
proc endpoint_class {pin_name clock_name} {
  if {[regexp {u_ram\.u_ram/} $pin_name]} {
    return sram_input
  }
  if {[regexp {^u_worker[0-3]/} $pin_name]} {
    return worker_input
  }
  if {[regexp {/ENA$} $pin_name]} {
    return clock_gate_enable
  }
  if {![regexp {/} $pin_name]} {
    return output_port
  }
  if {[regexp {/SI$} $pin_name]} {
    return "scan_hop_$clock_name"
  }
  return "register_$clock_name"
}

# Name the class of a path's startpoint
proc startpoint_class {pins} {
  foreach pin $pins {
    if {[regexp {u_clamp} $pin]} {
      return clamp
    }
  }
  set first [lindex $pins 0]
  if {[regexp {^u_worker[0-3]/} $first]} {
    return worker_output
  }
  if {[regexp {u_ram\.u_ram/} $first]} {
    return sram_output
  }
  if {![regexp {/} $first]} {
    return input_port
  }
  return register
}

# Take each chain's worst hold path at both corners and split its slack
set reports $build_dir/reports
file mkdir $reports
set csv [open $reports/${stage}_hold_chains.csv w]
puts $csv "head,buffers,class,start,corner,slack_ps,other_corner_slack_ps,buffer_delay_ps,launch_latency_ps,capture_latency_ps,crpr_ps,hold_time_ps,skew_ps,startpoint,endpoint"
set totals [dict create]
foreach head $heads {
  set pin [get_pins [$head getName]/A]
  set slacks {}
  foreach corner {fast slow} {
    set path_end [lindex [find_timing_paths -through $pin -path_delay min -corner $corner -group_path_count 1] 0]
    if {$path_end eq ""} {
      dict set slacks $corner ""
      continue
    }
    dict set slacks $corner $path_end
  }
  set fast [dict get $slacks fast]
  set slow [dict get $slacks slow]
  if {$fast eq "" && $slow eq ""} {
    puts $csv "[$head getName],[chain_length $head],untimed,,,,,,,,,,,,"
    dict incr totals "untimed"
    continue
  }
  set worst fast
  if {$fast eq "" || ($slow ne "" && [$slow slack] < [$fast slack])} {
    set worst slow
  }
  set other [expr {$worst eq "fast" ? "slow" : "fast"}]
  set path_end [dict get $slacks $worst]
  set other_slack ""
  if {[dict get $slacks $other] ne ""} {
    set other_slack [format %.1f [expr {[[dict get $slacks $other] slack] * 1e12}]]
  }

  # Sum the delay of the chain's buffers along the path
  set pins {}
  set arrivals {}
  foreach point [$path_end points] {
    lappend pins [get_full_name [$point pin]]
    lappend arrivals [$point arrival]
  }
  set chain_in ""
  set chain_out ""
  for {set index 0} {$index < [llength $pins]} {incr index} {
    set name [lindex $pins $index]
    if {[regexp {^hold[0-9]+/A$} $name] && $chain_in eq ""} {
      set chain_in [lindex $arrivals $index]
    }
    if {[regexp {^hold[0-9]+/Y$} $name]} {
      set chain_out [lindex $arrivals $index]
    }
  }
  set buffer_delay 0
  if {$chain_in ne "" && $chain_out ne ""} {
    set buffer_delay [expr {$chain_out - $chain_in}]
  }
  set endpoint [get_full_name [[$path_end vertex] pin]]
  set clock_name [get_name [$path_end target_clk]]
  set class [endpoint_class $endpoint $clock_name]
  set start [startpoint_class $pins]
  set length [chain_length $head]
  set row [list [$head getName] $length $class $start $worst \
    [format %.1f [expr {[$path_end slack] * 1e12}]] $other_slack \
    [format %.1f [expr {$buffer_delay * 1e12}]] \
    [format %.1f [expr {[$path_end source_clk_latency] * 1e12}]] \
    [format %.1f [expr {[$path_end target_clk_delay] * 1e12}]] \
    [format %.1f [expr {[$path_end crpr] * 1e12}]] \
    [format %.1f [expr {[$path_end margin] * 1e12}]] \
    [format %.1f [expr {[$path_end clk_skew] * 1e12}]] \
    [lindex $pins 0] $endpoint]
  puts $csv [join $row ,]
  dict incr totals "$class $worst" $length
}
close $csv

# Print the buffers of each class
puts "hold report: $stage, $buffers hold buffers in [llength $heads] chains"
foreach key [lsort [dict keys $totals]] {
  puts "hold report: [format %-28s $key] [dict get $totals $key]"
}
dict for {master count} $masters {
  puts "hold report: [format %-28s $master] $count"
}
puts "hold report: written $reports/${stage}_hold_chains.csv"
