# Worker hold buffer classes

source flow/frg_worker/settings.tcl
set macro_lefs [list $macro_lef]
set macro_libs [list $macro_lib]
set kit_corners {fast FF}
source flow/common/read_kit.tcl

read_db $::env(OUT)/6_final.odb
read_sdc constraints/frg_worker/func.sdc
set_propagated_clock [all_clocks]
source $kit_dir/setRC.tcl
read_spef $::env(OUT)/views/frg_worker_fast.model.spef
set block [ord::get_db_block]

proc is_hold_buffer {name} {
  expr {[regexp {^hold[0-9]+$} $name] || [string match eco_hold_buffer_* $name]}
}

# Name the clock gate above a register, or the root, through the tree's buffers
proc clock_branch {inst} {
  foreach pin_name {CLK wclk} {
    set pin [$inst findITerm $pin_name]
    if {$pin ne "NULL"} break
  }
  if {$pin eq "NULL"} {
    return port
  }
  set net [$pin getNet]
  while {$net ne "NULL"} {
    set driver [$net getFirstOutput]
    if {$driver eq "NULL"} {
      return root
    }
    set cell [$driver getInst]
    if {[string match ICG* [[$cell getMaster] getName]]} {
      return [$cell getName]
    }
    set net [[$cell findITerm A] getNet]
  }
  return root
}

proc clock_arrival {inst} {
  foreach pin_name {CLK wclk} {
    set pin [get_pins -quiet "[get_full_name [get_cells [$inst getName]]]/$pin_name"]
    if {[llength $pin]} {
      return [get_property $pin arrival_min_rise]
    }
  }
  return ""
}

# Class each buffer by the worst hold path through it
set classes [dict create]
set buffers 0
foreach inst [$block getInsts] {
  if {![is_hold_buffer [$inst getName]]} continue
  incr buffers
  set output [get_pins "[get_full_name [get_cells [$inst getName]]]/Y"]
  set path [lindex [find_timing_paths -path_delay min -through $output -group_path_count 1] 0]
  if {$path eq ""} {
    error "hold report: no hold path through [$inst getName]"
  }
  set start [get_property $path startpoint]
  set end [get_property $path endpoint]
  if {[get_property $end is_port]} {
    set class port
    set end_inst ""
  } else {
    set cell [get_cells -of_objects $end]
    set end_inst [$block findInst [get_property $cell full_name]]
    set master [get_property $cell ref_name]
    set pin_name [get_property $end lib_pin_name]
    if {[string match fake* $master]} {
      set class "memory input"
    } elseif {[string match ICG* $master]} {
      set class "clock gate enable"
    } elseif {$pin_name eq "SI"} {
      set class "scan input"
    } else {
      set class "functional $pin_name"
    }
  }
  set branches port
  set skew ""
  if {![get_property $start is_port] && $end_inst ne ""} {
    set start_inst [$block findInst [get_property [get_cells -of_objects $start] full_name]]
    set branches [expr {[clock_branch $start_inst] eq [clock_branch $end_inst] ? "same branch" : "other branch"}]
    set skew [expr {[clock_arrival $end_inst] - [clock_arrival $start_inst]}]
  }
  set lateness [expr {$skew eq "" ? "port" : ($skew > 15 ? "capture over 15 ps late" : ($skew > 5 ? "capture 5 to 15 ps late" : "capture within 5 ps"))}]
  dict incr classes "$class, $branches, $lateness"
}

foreach {key count} [lsort -stride 2 -index 1 -integer -decreasing $classes] {
  puts "hold report: $count $key"
}
puts "hold report: $buffers hold buffers"
