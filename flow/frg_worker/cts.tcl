# Worker clock tree

source flow/frg_worker/settings.tcl
set macro_lefs [list $macro_lef]
set macro_libs [list $macro_lib]
source flow/common/read_kit.tcl
set_thread_count 4

read_db $::env(OUT)/3_place.odb
read_sdc constraints/frg_worker/func.sdc
set_dont_use $dont_use
source $kit_dir/setRC.tcl
set_routing_layers -signal $min_routing_layer-$max_routing_layer -clock $min_clock_layer-$max_routing_layer

# Estimate clock wires on M5, whose resistance is well below the kit's clock estimate
set_wire_rc -clock -layer M5

# Take the staging memories off the tree builder, which would give them a tree of their own
set block [ord::get_db_block]
set memory_clock_pins {}
foreach inst [$block getInsts] {
  if {[[$inst getMaster] getName] ne $macro_master} {
    continue
  }
  foreach pin {rclk wclk} {
    set iterm [$inst findITerm $pin]
    lappend memory_clock_pins [list $iterm [$iterm getNet]]
    $iterm disconnect
  }
}

# Build the register tree
clock_tree_synthesis -buf_list $clock_buffers -root_buf [lindex $clock_buffers end] -max_skew $clock_max_skew -max_slew $clock_max_slew
set_propagated_clock [all_clocks]

# Give each memory a buffer of its own beside its pins, fed from the nearest leaf buffer's input net
# The walk goes through buffers only, so no gated branch is taken.
proc tree_leaf_buffers {root} {
  set leaves {}
  set pending [list $root]
  while {[llength $pending] > 0} {
    set net [lindex $pending 0]
    set pending [lrange $pending 1 end]
    set branches 0
    set registers 0
    foreach iterm [$net getITerms] {
      set inst [$iterm getInst]
      if {[$iterm isInputSignal] && [string match "BUF*" [[$inst getMaster] getName]]} {
        lappend pending [[$inst findITerm Y] getNet]
        incr branches
      }
      if {[$iterm isInputSignal] && [string match "SDF*" [[$inst getMaster] getName]]} {
        incr registers
      }
    }
    set driver [$net getFirstOutput]
    if {$branches == 0 && $registers > 0 && $driver ne "NULL" && [string match "BUF*" [[[$driver getInst] getMaster] getName]]} {
      lappend leaves [$driver getInst]
    }
  }
  return $leaves
}

set memories [dict create]
foreach entry $memory_clock_pins {
  lassign $entry iterm root
  dict lappend memories [[$iterm getInst] getName] $iterm
  dict set memory_roots [[$iterm getInst] getName] $root
}
set memory_buffers [dict create]
set index 0
dict for {name iterms} $memories {
  set box [[lindex $iterms 0] getBBox]
  set pin_x [expr {([$box xMin] + [$box xMax]) / 2}]
  set pin_y [expr {([$box yMin] + [$box yMax]) / 2}]
  set best ""
  set best_distance 0
  foreach leaf [tree_leaf_buffers [dict get $memory_roots $name]] {
    set leaf_box [$leaf getBBox]
    set distance [expr {abs(([$leaf_box xMin] + [$leaf_box xMax]) / 2 - $pin_x) + abs(([$leaf_box yMin] + [$leaf_box yMax]) / 2 - $pin_y)}]
    if {$best eq "" || $distance < $best_distance} {
      set best $leaf
      set best_distance $distance
    }
  }
  if {$best eq ""} {
    error "no leaf buffer of the clock of $name"
  }
  set buffer [odb::dbInst_create $block [[ord::get_db] findMaster $memory_clock_master] memory_clock_${index}_buffer]
  set net [odb::dbNet_create $block memory_clock_$index]
  $net setSigType CLOCK
  [$buffer findITerm A] connect [[$best findITerm A] getNet]
  [$buffer findITerm Y] connect $net
  foreach iterm $iterms {
    $iterm connect $net
  }
  $buffer setLocation [expr {int($pin_x)}] [expr {int($pin_y)}]
  $buffer setPlacementStatus PLACED
  dict set memory_buffers $name [list $buffer $best]
  puts "cts: $name takes memory_clock_$index beside [$best getName], [expr {$best_distance / 1000.0}] um away"
  incr index
}

# Move each memory's buffer up the tree until the memory is clocked no later than its leaf's registers
# Fed level with the leaf buffer, the memories were clocked 23 to 37 ps after the registers that
# write them, and hold repair padded each of their inputs against the memory's 50 ps hold time.
proc mean_clock_arrival {net} {
  set sum 0.0
  set count 0
  foreach iterm [$net getITerms] {
    set inst [$iterm getInst]
    if {[$iterm isInputSignal] && [string match SDF* [[$inst getMaster] getName]]} {
      set sum [expr {$sum + [get_property [get_pins "[get_full_name [get_cells [$inst getName]]]/CLK"] arrival_max_rise]}]
      incr count
    }
  }
  expr {$count ? $sum / $count : 0.0}
}
estimate_parasitics -placement
dict for {name entry} $memory_buffers {
  lassign $entry buffer leaf
  set pin [get_pins "[get_full_name [get_cells $name]]/wclk"]
  set target [mean_clock_arrival [[$leaf findITerm Y] getNet]]
  while {[get_property $pin arrival_max_rise] > $target} {
    set driver [[[$buffer findITerm A] getNet] getFirstOutput]
    if {$driver eq "NULL" || ![string match BUF* [[[$driver getInst] getMaster] getName]]} {
      break
    }
    set parent [[[$driver getInst] findITerm A] getNet]
    [$buffer findITerm A] disconnect
    [$buffer findITerm A] connect $parent
    estimate_parasitics -placement
  }
  puts [format "cts: %s clocked at %.1f ps, its leaf's registers at %.1f ps" $name [get_property $pin arrival_max_rise] $target]
}

# Order each scan chain leaf by leaf
# The chains were stitched by location before the tree was built, so most shift hops crossed from one
# clock gate's branch to another's and took a hold buffer.
set scan_order_ports {}
for {set chain 0} {$chain < $scan_chains} {incr chain} {
  lappend scan_order_ports "scan_in\[$chain\]"
}
source flow/common/scan_order.tcl
detailed_placement

# Time the ports against the tree, then repair
set ::clock_tree_built 1
read_sdc constraints/frg_worker/func.sdc
estimate_parasitics -placement
repair_timing -setup -setup_margin $setup_margin
repair_timing -hold -hold_margin $hold_margin
detailed_placement
check_placement -verbose

source flow/common/stage_checks.tcl
estimate_parasitics -placement
set reports $::env(OUT)/reports
report_checks -path_delay max -group_path_count 10 -digits 1 > $reports/4_cts_setup.txt
report_checks -path_delay min -group_path_count 10 -digits 1 > $reports/4_cts_hold.txt
report_clock_skew -digits 1 > $reports/4_cts_skew.txt
report_worst_slack -max -digits 1 > $reports/4_cts_summary.txt
report_worst_slack -min -digits 1 >> $reports/4_cts_summary.txt
report_tns -digits 1 >> $reports/4_cts_summary.txt
report_design_area >> $reports/4_cts_summary.txt
set handle [open $reports/4_cts_summary.txt]
puts "cts: [read $handle]"
close $handle

write_db $::env(OUT)/4_cts.odb
write_def $::env(OUT)/4_cts.def
puts "cts: done"
