# Pool clock distribution

set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]

proc box_centre_um {box} {
  set dbu [[ord::get_db_block] getDbUnitsPerMicron]
  list [expr {([$box xMin] + [$box xMax]) / 2.0 / $dbu}] [expr {([$box yMin] + [$box yMax]) / 2.0 / $dbu}]
}

# Find the clock pin, the workers' clock pins and the spine's centre line
lassign [box_centre_um [[$block findBTerm clk] getBBox]] pin_x pin_y
set worker_pins [dict create]
set south_top 0
set north_bottom 1e9
foreach index {0 1 2 3} {
  set worker [$block findInst u_worker$index]
  dict set worker_pins $index [box_centre_um [[$worker findITerm clk] getBBox]]
  set box [$worker getBBox]
  if {$index >= 2} {
    set south_top [expr {max($south_top, [$box yMax] / double($dbu))}]
  } else {
    set north_bottom [expr {min($north_bottom, [$box yMin] / double($dbu))}]
  }
}
set centre_y [expr {($south_top + $north_bottom) / 2.0}]
puts [format "clock structure: clock pin at %.1f %.1f, spine centre line at %.1f um" $pin_x $pin_y $centre_y]

# Find the workers' clock gates among the gates on clk
set clk_net [$block findNet clk]
set worker_gates [dict create]
foreach iterm [$clk_net getITerms] {
  set inst [$iterm getInst]
  if {![string match ICG* [[$inst getMaster] getName]]} {
    continue
  }
  set gated [[$inst findITerm GCLK] getNet]
  set worker_load ""
  foreach load [$gated getITerms] {
    if {[[[$load getInst] getMaster] getName] eq "frg_worker"} {
      set worker_load [$load getInst]
    }
  }
  if {$worker_load ne ""} {
    regexp {(\d+)$} [$worker_load getName] -> index
    dict set worker_gates $index $inst
  }
}
if {[lsort [dict keys $worker_gates]] ne {0 1 2 3}} {
  error "clock structure: found worker clock gates for [dict keys $worker_gates] only"
}

proc place_at {inst x y} {
  set dbu [[ord::get_db_block] getDbUnitsPerMicron]
  $inst setLocation [expr {round($x * $dbu)}] [expr {round($y * $dbu)}]
  $inst setPlacementStatus PLACED
}

# Keep the large gates whose enables have slack high in the tree
source flow/common/clock_gates.tcl
set worker_gate_names [lmap gate [dict values $worker_gates] { $gate getName }]
set high_gate_names [select_high_clock_gates $clock_high_gate_loads $clock_high_gate_slack [concat $worker_gate_names $clock_free_running_gates]]

# Place the spine's clock gates at their registers
puts "clock structure: [move_clock_gates_to_loads $worker_gate_names] clock gates moved to their registers"

# Copy each high gate for each half of its registers until every group lies within the span
set other_gate_names {}
foreach inst [$block getInsts] {
  if {[string match ICG* [[$inst getMaster] getName]] && [$inst getName] ni $high_gate_names} {
    lappend other_gate_names [$inst getName]
  }
}
set high_copies [split_clock_gates 1000000 $clock_high_gate_span $other_gate_names]
set high_gates {}
foreach inst [$block getInsts] {
  if {[string match ICG* [[$inst getMaster] getName]] && [$inst getName] ni $other_gate_names} {
    lappend high_gates $inst
  }
}
set high_gate_names [lmap gate $high_gates { $gate getName }]
puts "clock structure: [llength $high_gates] clock gates kept high in the tree, $high_copies of them copies within $clock_high_gate_span um"

# Copy the other gates for each compact group
puts "clock structure: [split_clock_gates $clock_gate_loads $clock_gate_span [concat $worker_gate_names $high_gate_names]] clock gate copies for groups of $clock_gate_loads registers within $clock_gate_span um"

# Put each worker's clock gate beside the worker's clock pin, on the spine's side of it
set worker_gate_master [[ord::get_db] findMaster ICGx4_ASAP7_75t_L]
dict for {index gate} $worker_gates {
  lassign [dict get $worker_pins $index] x y
  set offset [expr {$index >= 2 ? 1.5 : -1.5}]
  $gate swapMaster $worker_gate_master
  place_at $gate $x [expr {$y + $offset}]
}

# Sort the spine's clock sinks into regions of equal count, halving each across its longer side
# On a fixed grid of four columns and two rows, regions held 238 to 1,107 sinks, and the largest
# took a level more than the rest, which every other region then had to wait for.
set sinks {}
foreach iterm [$clk_net getITerms] {
  if {[$iterm isOutputSignal] || [$iterm getInst] in [concat [dict values $worker_gates] $high_gates]} {
    continue
  }
  set box [[$iterm getInst] getBBox]
  lappend sinks [list $iterm [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]]
}
set region_size [expr {int(ceil([llength $sinks] / double($clock_regions)))}]
set region_sinks [dict create]
foreach group [split_load_groups $sinks $region_size 1e12] {
  dict set region_sinks [dict size $region_sinks] [lmap sink $group { lindex $sink 0 }]
}

# Add a clock driver at a place and move the given load pins onto its output net
proc clock_driver {name master x y loads} {
  set block [ord::get_db_block]
  set source [[lindex $loads 0] getNet]
  set inst [odb::dbInst_create $block [[ord::get_db] findMaster $master] $name]
  set net [odb::dbNet_create $block ${name}_net]
  $net setSigType CLOCK
  foreach load $loads {
    $load disconnect
    $load connect $net
  }
  [$inst findITerm A] connect $source
  [$inst findITerm Y] connect $net
  place_at $inst $x $y
  return $inst
}

# Drive each region from a tap at the centre of its sinks
set tap_master BUFx16f_ASAP7_75t_L
set branch_master BUFx24_ASAP7_75t_L
set trunk_master BUFx24_ASAP7_75t_L
set region_taps [dict create]
dict for {region iterms} $region_sinks {
  set sum_x 0.0
  set sum_y 0.0
  foreach iterm $iterms {
    lassign [box_centre_um [[$iterm getInst] getBBox]] x y
    set sum_x [expr {$sum_x + $x}]
    set sum_y [expr {$sum_y + $y}]
  }
  set x [expr {$sum_x / [llength $iterms]}]
  set y [expr {$sum_y / [llength $iterms]}]
  dict set region_taps $region [clock_driver clock_tap_$region $tap_master $x $y $iterms]
  puts [format "clock structure: region %s, %d sinks, tap at %.1f %.1f" $region [llength $iterms] $x $y]
}

# Branch on the centre line: west and east branch points feed the taps of their half
set branch_x [dict create west [lindex [dict get $worker_pins 0] 0] east [lindex [dict get $worker_pins 1] 0]]
set branches {}
dict for {side x} $branch_x {
  set loads {}
  dict for {region tap} $region_taps {
    lassign [box_centre_um [$tap getBBox]] tap_x tap_y
    if {($side eq "west") == ($tap_x < $pin_x)} {
      lappend loads [$tap findITerm A]
    }
  }
  lappend branches [clock_driver clock_branch_$side $branch_master $x $centre_y $loads]
}

# Feed the high gates of each region from a buffer beside its tap, driven by the tap's branch
# The balance pass then treats each gate as a region of its own, since the tree builder does not
# balance a gated branch against the free ones. Hung on the branch itself, the gates' delay
# cells lightened it and left the taps 31 ps apart.
set region_gates [dict create]
foreach gate $high_gates {
  lassign [box_centre_um [$gate getBBox]] gate_x gate_y
  set nearest ""
  set nearest_distance 0
  dict for {region tap} $region_taps {
    lassign [box_centre_um [$tap getBBox]] tap_x tap_y
    set distance [expr {abs($tap_x - $gate_x) + abs($tap_y - $gate_y)}]
    if {$nearest eq "" || $distance < $nearest_distance} {
      set nearest $region
      set nearest_distance $distance
    }
  }
  dict lappend region_gates $nearest $gate
}
set feed_master BUFx12_ASAP7_75t_L
set gate_feeds {}
dict for {region gates} $region_gates {
  set tap [dict get $region_taps $region]
  set loads {}
  foreach gate $gates {
    set clock_pin [$gate findITerm CLK]
    $clock_pin disconnect
    $clock_pin connect [[$tap findITerm A] getNet]
    lappend loads $clock_pin
  }
  lassign [box_centre_um [$tap getBBox]] tap_x tap_y
  lappend gate_feeds [clock_driver clock_gate_feed_$region $feed_master $tap_x $tap_y $loads]
}

# Feed the north workers' gates from a branch in the north channel, over a trunk of its own
# Through the spine's centre they were clocked 60 ps after the south workers.
set north_loads [list [[dict get $worker_gates 0] findITerm CLK] [[dict get $worker_gates 1] findITerm CLK]]
set north_y [expr {[lindex [dict get $worker_pins 0] 1] - 3.0}]
set north [clock_driver clock_worker_north $branch_master $pin_x $north_y $north_loads]
set north_repeater [clock_driver clock_trunk_north $trunk_master $pin_x $centre_y [list [$north findITerm A]]]

# Centre of the spine
set centre_loads [lmap cell $branches { $cell findITerm A }]
set centre [clock_driver clock_trunk_centre $trunk_master $pin_x $centre_y $centre_loads]

# Feed the south workers' gates from a branch in the south channel
set south_loads [list [[dict get $worker_gates 2] findITerm CLK] [[dict get $worker_gates 3] findITerm CLK]]
set south_y [expr {[lindex [dict get $worker_pins 2] 1] + 3.0}]
set south [clock_driver clock_worker_south $branch_master $pin_x $south_y $south_loads]

# Drive each trunk from a root of its own at the clock pin
# One root for all three took 111 ps to the spine's centre at sign-off, with the north trunk's
# 223 um of wire on it.
set roots {}
foreach {name cell} [list centre $centre north $north_repeater south $south] {
  lappend roots [clock_driver clock_root_$name $trunk_master $pin_x [expr {$pin_y + 2.0}] [list [$cell findITerm A]]]
}

# Keep the designed cells, and route the trunks and branches on the upper layers
# A rule of twice the width and spacing was given up, since the router tapered every segment of it
# to the default width.
set tap_nets [lmap tap [dict values $region_taps] { [[$tap findITerm Y] getNet] getName }]
set designed_cells [concat [dict values $region_taps] $gate_feeds $branches $roots [list $north $north_repeater $centre $south]]
foreach cell $designed_cells {
  $cell setDoNotTouch 1
  set net [[$cell findITerm Y] getNet]
  if {[$net getName] ni $tap_nets} {
    set_net_routing -layers M6-M7 [get_nets [$net getName]]
  }
}
dict for {index gate} $worker_gates {
  $gate setDoNotTouch 1
}
global_connect
detailed_placement

# Drive each group's registers straight from its clock gate, and have the tree builder treat the
# gates as leaf drivers beside its own leaf buffers
# A gate high in the tree clocked its enable's check 150 ps before the registers that launch the
# enable, and the tree behind the gate set the insertion delay.
set gate_master [[ord::get_db] findMaster $clock_gate_master]
set leaf_gates {}
foreach inst [$block getInsts] {
  if {[string match ICG* [[$inst getMaster] getName]] && [$inst getName] ni [concat $worker_gate_names $high_gate_names]} {
    $inst swapMaster $gate_master
    lappend leaf_gates [get_cells [$inst getName]]
  }
}
set high_gate_nets {}
foreach gate $high_gates {
  $gate swapMaster $gate_master
  lappend high_gate_nets [[[$gate findITerm GCLK] getNet] getName]
}
set_cts_config -leaf_gates $leaf_gates
clock_tree_synthesis -clk_nets [concat $tap_nets $high_gate_nets hclk] -buf_list $clock_buffers -max_skew $clock_leaf_skew -max_slew $clock_max_slew
set_propagated_clock [all_clocks]
puts "clock structure: [llength $tap_nets] region taps and [llength $high_gate_nets] high gates built, with [llength $leaf_gates] clock gates as leaf drivers"

# Registers below a clock net, through the tree's buffers and the clock gates
proc clock_net_registers {net} {
  set registers {}
  set pending [list $net]
  while {[llength $pending]} {
    set pending [lassign $pending net]
    foreach iterm [$net getITerms] {
      if {[$iterm isOutputSignal]} {
        continue
      }
      set inst [$iterm getInst]
      set master [[$inst getMaster] getName]
      if {[string match BUF* $master]} {
        lappend pending [[$inst findITerm Y] getNet]
      } elseif {[string match ICG* $master]} {
        lappend pending [[$inst findITerm GCLK] getNet]
      } elseif {[regexp {^(SDF|DFF|ASYNC)} $master]} {
        lappend registers $inst
      }
    }
  }
  return $registers
}

proc register_clock_pins {registers} {
  lmap inst $registers { get_pins "[get_full_name [get_cells [$inst getName]]]/CLK" }
}

proc mean_arrival {pins} {
  set sum 0.0
  foreach pin $pins {
    set sum [expr {$sum + [get_property $pin arrival_max_rise]}]
  }
  expr {$sum / [llength $pins]}
}

# Read the worker's own insertion delay from its slow view
proc clock_tree_path {liberty type} {
  set handle [open $liberty]
  set text [read $handle]
  close $handle
  set start [string first "timing_type : ${type}_clock_tree_path;" $text]
  set values [string first "values(\"" $text $start]
  if {$start < 0 || $values < 0 || ![regexp {^[0-9.]+} [string range $text [expr {$values + 8}] end] value]} {
    error "clock structure: no ${type}_clock_tree_path in $liberty"
  }
  return $value
}
# The balance takes the mean arrival over the worker's registers, which its views stage writes
# beside the views. The midpoint of the view's earliest and latest clock tree paths is printed for
# comparison: on route 19 it lay 31 ps before the registers' mean, which clocked the workers late.
set worker_liberty [dict get $worker_libs slow]
set view_midpoint [expr {([clock_tree_path $worker_liberty min] + [clock_tree_path $worker_liberty max]) / 2.0}]
set worker_clock_file [file join [file dirname $worker_liberty] frg_worker_clock.txt]
set handle [open $worker_clock_file]
set worker_clock_text [read $handle]
close $handle
if {![regexp -line {^register_insertion_slow ([0-9]+(\.[0-9]+)?)$} $worker_clock_text -> worker_insertion]} {
  error "clock structure: no register_insertion_slow in $worker_clock_file"
}
puts [format "clock structure: worker insertion %.1f ps at its registers (view midpoint %.1f ps)" \
  $worker_insertion $view_midpoint]

# Balance the regions and the workers at the slow corner
# Each tap's tree is balanced in itself, but the taps differ by their depth, and the workers'
# registers lie their own insertion delay behind their clock pins. Each early region or worker
# gets delay cells ahead of its tap or gate, and then the size of tap or gate whose registers'
# mean arrival comes nearest to the latest region's. A size also sets the slew into the tree
# below, so each choice is measured at the registers.
set balance_pins [dict create]
dict for {region tap} $region_taps {
  dict set balance_pins $tap [register_clock_pins [clock_net_registers [[$tap findITerm Y] getNet]]]
}
foreach gate $high_gates {
  dict set balance_pins $gate [register_clock_pins [clock_net_registers [[$gate findITerm GCLK] getNet]]]
}
dict for {index gate} $worker_gates {
  dict set balance_pins $gate [list [get_pins "[get_full_name [get_cells [$gate getName]]]/GCLK"]]
}

proc balance_arrival {cell} {
  global balance_pins worker_insertion worker_gate_names
  set arrival [mean_arrival [dict get $balance_pins $cell]]
  if {[$cell getName] in $worker_gate_names} {
    set arrival [expr {$arrival + $worker_insertion}]
  }
  return $arrival
}

proc report_clock_balance {step} {
  global balance_pins
  set arrivals [dict create]
  foreach cell [dict keys $balance_pins] {
    dict set arrivals $cell [balance_arrival $cell]
  }
  set target [tcl::mathfunc::max {*}[dict values $arrivals]]
  dict for {cell arrival} $arrivals {
    puts [format "clock structure: %s, %s at %.1f ps, %.1f ps early" $step [$cell getName] $arrival [expr {$target - $arrival}]]
  }
  return $target
}

proc balance_pass {target} {
  global balance_pins delay_cells clock_delay_master clock_delay_step clock_gate_sizes clock_tap_sizes
  foreach cell [dict keys $balance_pins] {
    set is_gate [string match ICG* [[$cell getMaster] getName]]
    set input_pin [expr {$is_gate ? "CLK" : "A"}]
    lassign [box_centre_um [$cell getBBox]] x y
    $cell setDoNotTouch 0
    set chain 0
    while {$target - [balance_arrival $cell] > 0.6 * $clock_delay_step && [incr chain] <= 4} {
      set delay [clock_driver clock_delay_$delay_cells $clock_delay_master $x $y [list [$cell findITerm $input_pin]]]
      $delay setDoNotTouch 1
      incr delay_cells
      estimate_parasitics -placement
    }

    # Try one more delay cell where the chain stopped early, and keep it only if it comes nearer
    # Stopping within 0.6 of a step left the south workers 17 ps before the rest.
    set early [expr {$target - [balance_arrival $cell]}]
    if {$early > 0 && $chain <= 4} {
      set source [[$cell findITerm $input_pin] getNet]
      set delay [clock_driver clock_delay_$delay_cells $clock_delay_master $x $y [list [$cell findITerm $input_pin]]]
      estimate_parasitics -placement
      if {abs($target - [balance_arrival $cell]) < $early} {
        $delay setDoNotTouch 1
        incr delay_cells
      } else {
        set net [[$delay findITerm Y] getNet]
        [$cell findITerm $input_pin] disconnect
        [$cell findITerm $input_pin] connect $source
        odb::dbInst_destroy $delay
        odb::dbNet_destroy $net
        estimate_parasitics -placement
      }
    }
    set best [[$cell getMaster] getName]
    set best_error [expr {abs($target - [balance_arrival $cell])}]
    foreach size [expr {$is_gate ? $clock_gate_sizes : $clock_tap_sizes}] {
      $cell swapMaster [[ord::get_db] findMaster $size]
      set error [expr {abs($target - [balance_arrival $cell])}]
      if {$error < $best_error} {
        set best $size
        set best_error $error
      }
    }
    $cell swapMaster [[ord::get_db] findMaster $best]
    $cell setDoNotTouch 1
  }
}

# Balance in one pass
# A second pass, for the load that each choice puts on the branch feeding the others, brought
# the regions' means from 16 ps to 12 ps apart, but raised them all by 10 ps.
estimate_parasitics -placement
set delay_cells 0
balance_pass [report_clock_balance "before balance"]
detailed_placement
estimate_parasitics -placement
report_clock_balance "balanced"
puts "clock structure: $delay_cells delay cells for balance"
