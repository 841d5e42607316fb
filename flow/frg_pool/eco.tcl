# Pool timing ECO on the routed layout

source flow/frg_pool/settings.tcl
set worker_libs [dict create slow $worker_views/frg_worker_slow.lib fast $worker_views/frg_worker_fast.lib]
set macro_libs [lsearch -all -inline -not -glob $macro_libs *frg_worker*]
source flow/common/read_kit.tcl
dict for {corner lib} $worker_libs {
  read_liberty -corner $corner $lib
}
read_db $build_dir/6_2_route.odb
set ::clock_tree_built 1
read_sdc $sdc_dir/func.sdc
set_propagated_clock [all_clocks]
source $kit_dir/setRC.tcl
set_routing_layers -signal $min_routing_layer-$max_routing_layer -clock M4-$max_routing_layer
set block [ord::get_db_block]
set db [ord::get_db]

# Cells on the paths that flat timing finds failing, with the worker's own netlist in place of
# its timing view, which the block-level repair cannot see. Each RVT cell on such a path gets its
# LVT twin; the clock network, clock gates and the clamps stay as built.
# Buffers keep their size, because a stronger buffer loads its driver more. On the commit path
# from give_up_bank, four buffers one step stronger cost 30 ps.
set resizes {}
set handle [open $::env(ECO_PATHS)]
foreach line [split [read $handle] "\n"] {
  if {[llength $line] != 3} continue
  lassign $line name master_name slack
  set inst [$block findInst $name]
  if {$inst eq "NULL"} {
    error "eco: flat timing names $name, which the layout lacks"
  }
  if {[$inst isDoNotTouch] || [string match ICG* $master_name] || [dict exists $resizes $name]} continue

  # Leave the clock network alone, since its buffers are shared with paths that did not fail
  set clock_cell 0
  foreach iterm [$inst getITerms] {
    if {[$iterm isOutputSignal] && [$iterm getNet] ne "NULL" && [[$iterm getNet] getSigType] eq "CLOCK"} {
      set clock_cell 1
    }
  }
  if {$clock_cell || [regexp {^(clkbuf_|clkload|sram_clock_)} $name]} continue
  if {![regexp {^(\w+?)_ASAP7_75t_(\w+)$} $master_name -> base vt]} continue
  if {$vt eq "R"} {
    set target ${base}_ASAP7_75t_L
  } else {
    continue
  }
  if {[$db findMaster $target] ne "NULL"} {
    dict set resizes $name $target
  }
}
close $handle
puts "eco: [dict size $resizes] cells to resize"

# Find the pins whose slew is over its limit on the routed wires
# scan_mode and scan_en are constant in every mode, so the case analysis is lifted to time their
# nets. The route stage buffers those nets, but a far pin on a long net can still miss.
foreach corner {slow fast} {
  read_spef -corner $corner $build_dir/6_3_eco_input.spef
}
unset_case_analysis [get_ports {scan_mode scan_en}]
set slew_report $build_dir/reports/6_3_eco_slew.txt
report_check_types -max_slew -violators > $slew_report
set handle [open $slew_report]
set slow_pins {}
foreach line [split [read $handle] "\n"] {
  if {[regexp {^(\S+)\s+[-\d.]+\s+[-\d.]+\s+[-\d.]+\s+\(VIOLATED\)} $line -> pin_name]} {
    lappend slow_pins $pin_name
  }
}
close $handle
set_case_analysis 0 [get_ports {scan_mode scan_en}]
puts "eco: [llength $slow_pins] pins over their slew limit"

# Endpoints that flat timing finds within 3 ps of a hold miss at the fast corner
# Flat timing counts the port budgets from the mean arrival over the workers' registers as well,
# which is earlier than at the top's registers alone, so inputs read hold up to 10 ps worse there.
set hold_pins [dict create]
set handle [open $::env(ECO_HOLD)]
foreach line [split [read $handle] "\n"] {
  if {[llength $line] != 2} continue
  lassign $line pin_name slack
  if {![dict exists $hold_pins $pin_name] || $slack < [dict get $hold_pins $pin_name]} {
    dict set hold_pins $pin_name $slack
  }
}
close $handle
puts "eco: [dict size $hold_pins] endpoints to delay for hold"

# Find each worker's scan enable pin that shares its net with other inputs
# The power-off check forces a worker's scan_en while the worker is off, and route 18's repairs had
# joined worker 2's pin to the net of its writer's registers, whose scan enables the force reached.
set shared_pins {}
foreach inst [$block getInsts] {
  if {[[$inst getMaster] getName] ne "frg_worker"} continue
  set iterm [$inst findITerm scan_en]
  foreach other [[$iterm getNet] getITerms] {
    if {$other ne $iterm && [$other isInputSignal]} {
      lappend shared_pins [$inst getName]/scan_en
      break
    }
  }
}
puts "eco: [llength $shared_pins] worker scan enables that share their net"

# Find each worker's clamps whose enable comes from a root other than that of most of them
# Synthesis can build one enable (the sequencer's pass or scan_mode) as two gates of the same
# function, an OR and an AND of the inverted inputs, for different clamps, as it did for worker 1 at
# route 23. The power-off check then finds two roots and cannot force the enable as one.
proc enable_root {iterm} {
  set net [$iterm getNet]
  set inversions 0
  while {1} {
    set driver [$net getFirstOutput]
    if {$driver eq "NULL"} break
    set master [[[$driver getInst] getMaster] getName]
    if {[string match INV* $master]} {
      incr inversions
    } elseif {![regexp {^(BUF|HB)} $master]} {
      break
    }
    set net [[[$driver getInst] findITerm A] getNet]
  }
  list [$net getName] [expr {$inversions % 2}]
}
set clamp_enables [dict create]
foreach inst [$block getInsts] {
  if {[regexp {^g_worker\\?\[(\d+)\\?\]\.u_clamp\.g_bit\\?\[\d+\\?\]\.u_and$} [$inst getName] -> worker]} {
    dict lappend clamp_enables $worker [$inst findITerm B]
  }
}
set enable_moves {}
dict for {worker pins} $clamp_enables {
  set groups [dict create]
  foreach pin $pins {
    dict lappend groups [enable_root $pin] $pin
  }
  set kept ""
  dict for {root members} $groups {
    if {$kept eq "" || [llength $members] > [llength [dict get $groups $kept]]} {
      set kept $root
    }
  }
  dict for {root members} $groups {
    if {$root ne $kept} {
      lappend enable_moves [list $worker {*}$kept $members]
      puts "eco: [llength $members] clamps of worker $worker move from [lindex $root 0] to [lindex $kept 0]"
    }
  }
}
if {![dict size $resizes] && ![llength $slow_pins] && ![dict size $hold_pins] && ![llength $shared_pins] && ![llength $enable_moves]} {
  write_db $build_dir/6_3_eco.odb
  puts "eco: nothing to change, written $build_dir/6_3_eco.odb"
  exit
}

# Take the fill out and keep every other cell where it is
remove_fillers
global_route -start_incremental
set changed {}
foreach inst [$block getInsts] {
  if {[$inst getPlacementStatus] eq "PLACED"} {
    $inst setPlacementStatus LOCKED
  }
}
dict for {name master_name} $resizes {
  set inst [$block findInst $name]
  puts "eco: $name [[$inst getMaster] getName] to $master_name"
  replace_cell $name $master_name
  $inst setPlacementStatus PLACED
  lappend changed $inst
}

# Drive each slow pin from a buffer of its own, halfway along the wire from the net's driver
# Beside the pin, the buffer's own input took the slow edge that the long wire gives.
set index 0
foreach pin_name [lsort -unique $slow_pins] {
  set pin [get_pins [string map {[ \\[ ] \\]} $pin_name]]
  set load [sta::sta_to_db_inst [$pin instance]]
  set driver [[[$load findITerm [get_property $pin lib_pin_name]] getNet] getFirstOutput]
  lassign [$load getLocation] load_x load_y
  lassign [[$driver getInst] getLocation] driver_x driver_y
  set buffer_name eco_slew_buffer_$index
  insert_buffer -load_pins $pin -buffer_cell BUFx12_ASAP7_75t_R -buffer_name $buffer_name -net_name eco_slew_net_$index
  set buffer [[[[$load findITerm [get_property $pin lib_pin_name]] getNet] getFirstOutput] getInst]
  $buffer setLocation [expr {($load_x + $driver_x) / 2}] [expr {($load_y + $driver_y) / 2}]
  $buffer setPlacementStatus PLACED
  lappend changed $buffer
  puts "eco: $pin_name driven by $buffer_name"
  incr index
}

# Delay each hold endpoint by a delay cell beside it, the larger for a larger miss
set index 0
dict for {pin_name slack} $hold_pins {
  set pin [get_pins [string map {[ \\[ ] \\]} $pin_name]]
  set cell [expr {$slack > -8 ? "HB2xp67_ASAP7_75t_R" : "HB3xp67_ASAP7_75t_R"}]
  insert_buffer -load_pins $pin -buffer_cell $cell -buffer_name eco_hold_buffer_$index -net_name eco_hold_net_$index
  set load [sta::sta_to_db_inst [$pin instance]]
  set buffer [[[[$load findITerm [get_property $pin lib_pin_name]] getNet] getFirstOutput] getInst]
  lassign [$load getLocation] x y
  $buffer setLocation $x $y
  $buffer setPlacementStatus PLACED
  lappend changed $buffer
  incr index
}
puts "eco: $index hold delay cells inserted"

# Clock the write port's direct-load flag one buffer later than its leaf
# w_direct decides from the descriptor queue's fetch point, through the pass over an open packet,
# and sits on a leaf clocked about 120 ps ahead of the writers' tag registers that launch it. Its
# input missed setup by 9 ps in flat timing of route 25, while its output reached the commit's
# hand-over with 36 ps to spare and its input had over 100 ps of hold slack.
set late_registers {u_rob.u_write_port.w_direct$_DFFE_PP_}
set index 0
foreach name $late_registers {
  set register [$block findInst $name]
  if {$register eq "NULL"} {
    error "eco: no register $name to clock late"
  }
  set pin [get_pins [string map {[ \\[ ] \\]} $name]/CLK]
  insert_buffer -load_pins $pin -buffer_cell BUFx4_ASAP7_75t_L -buffer_name eco_late_clock_$index -net_name eco_late_clock_net_$index
  set net [[$register findITerm CLK] getNet]
  $net setSigType CLOCK
  set buffer [[$net getFirstOutput] getInst]
  lassign [$register getLocation] x y
  $buffer setLocation $x $y
  $buffer setPlacementStatus PLACED
  lappend changed $buffer
  puts "eco: $name clocked through [$buffer getName]"
  incr index
}

# Drive the early-clocked bank choice from a buffer beside it
# The clock tree stage hangs give_up_bank two levels up its tap's tree, and on route 33 the wire
# from that net reached its clock pin with 66.6 ps of slew at the typical corner, over sign-off's
# 60 ps. Its paths out had 212 ps of setup slack and its input 59 ps of hold, so the buffer's delay
# is free.
set early_registers {u_rob.u_write_port.give_up_bank$_DFF_P_}
set index 0
foreach name $early_registers {
  set register [$block findInst $name]
  if {$register eq "NULL"} {
    error "eco: no register $name to buffer"
  }
  set pin [get_pins [string map {[ \\[ ] \\]} $name]/CLK]
  insert_buffer -load_pins $pin -buffer_cell BUFx4_ASAP7_75t_L -buffer_name eco_early_clock_$index -net_name eco_early_clock_net_$index
  set net [[$register findITerm CLK] getNet]
  $net setSigType CLOCK
  set buffer [[$net getFirstOutput] getInst]
  lassign [$register getLocation] x y
  $buffer setLocation $x $y
  $buffer setPlacementStatus PLACED
  lappend changed $buffer
  puts "eco: $name clocked through [$buffer getName]"
  incr index
}

# Give each such worker pin a buffer of its own beside it
set index 0
foreach pin_name $shared_pins {
  set pin [get_pins $pin_name]
  set worker [sta::sta_to_db_inst [$pin instance]]
  set iterm [$worker findITerm scan_en]
  set box [$iterm getBBox]
  set x [expr {([$box xMin] + [$box xMax]) / 2}]
  set y [expr {([$box yMin] + [$box yMax]) / 2}]
  insert_buffer -load_pins $pin -buffer_cell BUFx4_ASAP7_75t_R -buffer_name eco_private_buffer_$index -net_name eco_private_net_$index
  set buffer [[[$iterm getNet] getFirstOutput] getInst]
  $buffer setLocation $x $y
  $buffer setPlacementStatus PLACED
  lappend changed $buffer
  puts "eco: $pin_name driven by [$buffer getName]"
  incr index
}

# Drive the moved clamps from a cell of their own on the kept root, a buffer or an inverter for the
# kept clamps' parity, and take out the cells that are left without loads
set index 0
set released {}
foreach move $enable_moves {
  lassign $move worker root_name parity members
  set master [expr {$parity ? "INVx6_ASAP7_75t_R" : "BUFx6f_ASAP7_75t_R"}]
  set cell [odb::dbInst_create $block [$db findMaster $master] eco_clamp_enable_$index]
  set net [odb::dbNet_create $block eco_clamp_enable_net_$index]
  [$cell findITerm A] connect [$block findNet $root_name]
  [$cell findITerm Y] connect $net
  set sum_x 0
  set sum_y 0
  foreach pin $members {
    lappend released [$pin getNet]
    set clamp [$pin getInst]
    $clamp setDoNotTouch 0
    $pin disconnect
    $pin connect $net
    $clamp setDoNotTouch 1
    lassign [[$pin getInst] getLocation] x y
    incr sum_x $x
    incr sum_y $y
  }
  $cell setLocation [expr {$sum_x / [llength $members]}] [expr {$sum_y / [llength $members]}]
  $cell setPlacementStatus PLACED
  lappend changed $cell
  puts "eco: [llength $members] clamps of worker $worker driven by eco_clamp_enable_$index ($master)"
  incr index
}
set removed 0
set pending [lsort -unique [lmap net $released { $net getName }]]
while {[llength $pending]} {
  set pending [lassign $pending name]
  set net [$block findNet $name]
  if {$net eq "NULL" || [llength [$net getBTerms]]} continue
  set loads 0
  set driver ""
  foreach iterm [$net getITerms] {
    if {[$iterm isInputSignal]} {
      incr loads
    } elseif {[$iterm isOutputSignal]} {
      set driver [$iterm getInst]
    }
  }
  if {$loads || $driver eq "" || [[$driver getMaster] isBlock] || [$driver isDoNotTouch]} continue
  foreach iterm [$driver getITerms] {
    if {[$iterm isInputSignal] && [$iterm getNet] ne "NULL"} {
      lappend pending [[$iterm getNet] getName]
    }
  }
  puts "eco: [$driver getName] ([[$driver getMaster] getName]) left without loads, removed"
  odb::dbInst_destroy $driver
  odb::dbNet_destroy $net
  incr removed
}
if {[llength $enable_moves]} {
  puts "eco: $removed cells of the moved enables removed"
}

# Legalise the resized cells, then release the others again
detailed_placement
foreach inst [$block getInsts] {
  if {[$inst getPlacementStatus] eq "LOCKED" && ![[$inst getMaster] isBlock]} {
    $inst setPlacementStatus PLACED
  }
}
check_placement -verbose

# Route the nets of the resized cells again
set nets {}
foreach inst $changed {
  foreach iterm [$inst getITerms] {
    set net [$iterm getNet]
    if {$net ne "NULL" && ![$net isSpecial]} {
      dict set nets [$net getName] $net
    }
  }
}
dict for {name net} $nets {
  set wire [$net getWire]
  if {$wire ne "NULL"} {
    odb::dbWire_destroy $wire
  }
}
puts "eco: [dict size $nets] nets routed again"
global_route -end_incremental
detailed_route -bottom_routing_layer $min_routing_layer -top_routing_layer $max_routing_layer -droute_end_iter 64

# Fill the rows again and join the supplies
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
write_db $build_dir/6_3_eco.odb
puts "eco: written $build_dir/6_3_eco.odb"
