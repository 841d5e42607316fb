# Pool clock tree

source flow/frg_pool/settings.tcl

# Read each corner's own worker view
# The fast view carries the worker's fast clock-to-output and insertion delay, which hold at the
# top depends on, so the slow view must not stand in at the fast corner.
set worker_libs [dict create slow $worker_views/frg_worker_slow.lib fast $worker_views/frg_worker_fast.lib]
set macro_libs [lsearch -all -inline -not -glob $macro_libs *frg_worker*]
source flow/common/read_kit.tcl
dict for {corner lib} $worker_libs {
  read_liberty -corner $corner $lib
}

read_db $build_dir/4_place.odb
set mode_sdc $sdc_dir/func.sdc
read_sdc $mode_sdc
source $kit_dir/setRC.tcl
set_dont_use {*x1p*_ASAP7* *xp*_ASAP7* DFFHQx4* DFFLQ* DHL* DLL* ICG* SDFL* DFFHQN* DFFASRHQN*}
set_routing_layers -signal $min_routing_layer-$max_routing_layer -clock M4-$max_routing_layer

# Estimate clock wires on M5, whose resistance is well below the kit's clock estimate
set_wire_rc -clock -layer M5

# Buffer the output ports that the clamps drive
# The clamps are kept as built under dont_touch, so each buffer is joined in the database, with the
# clamp released only while its output pin moves to the new net.
set block [ord::get_db_block]
set core [$block getCoreArea]
set port_buffer_master [[ord::get_db] findMaster BUFx4_ASAP7_75t_R]
set port_buffers 0
foreach bterm [$block getBTerms] {
  if {[$bterm getIoType] ne "OUTPUT"} continue
  set net [$bterm getNet]
  set driver [$net getFirstOutput]
  if {$driver eq "NULL" || [string match BUF* [[[$driver getInst] getMaster] getName]]} continue
  set buffer [odb::dbInst_create $block $port_buffer_master port_buffer_$port_buffers]
  set inner [odb::dbNet_create $block port_buffer_net_$port_buffers]
  set clamp [$driver getInst]
  set held [$clamp isDoNotTouch]
  $clamp setDoNotTouch 0
  $driver disconnect
  $driver connect $inner
  $clamp setDoNotTouch $held
  [$buffer findITerm A] connect $inner
  [$buffer findITerm Y] connect $net
  set pin [$bterm getBBox]
  set x [expr {min(max(([$pin xMin] + [$pin xMax]) / 2, [$core xMin]), [$core xMax] - [[$buffer getMaster] getWidth])}]
  set y [expr {min(max(([$pin yMin] + [$pin yMax]) / 2, [$core yMin]), [$core yMax] - [[$buffer getMaster] getHeight])}]
  $buffer setLocation $x $y
  $buffer setPlacementStatus PLACED
  incr port_buffers
}
puts "cts: $port_buffers output ports buffered behind their clamps"

# Repair slew on the test controls as well
# scan_mode and scan_en are constant in every mode's constraints, so the resizer would pass over
# their nets, which still switch when the tester changes mode.
unset_case_analysis [get_ports {scan_mode scan_en}]
estimate_parasitics -placement
repair_design
read_sdc $mode_sdc
global_connect
detailed_placement

# Take the SRAM clock pins off the tree builder
# Left on, they would get a macro tree of their own, clocked well ahead of the registers that
# feed them, and hold repair would then pad every SRAM input.
set sram_masters {fakeram_256x128 fakeram7_256x32}
set sram_clock_pins {}
foreach inst [$block getInsts] {
  if {[[$inst getMaster] getName] ni $sram_masters} continue
  set iterm [$inst findITerm clk]
  lappend sram_clock_pins [list $iterm [$iterm getNet]]
  $iterm disconnect
}
puts "cts: [llength $sram_clock_pins] SRAM clock pins taken off the tree"

# Build the designed distribution, with the tree builder's leaf level below it
# The leaf buffers are LVT because the 5% derate acts on the whole insertion delay, of which only
# the shared trunk is credited back.
set clock_buffers {BUFx4_ASAP7_75t_L BUFx8_ASAP7_75t_L BUFx12_ASAP7_75t_L}
set clock_leaf_skew 30
set clock_max_slew 60
set clock_gate_loads 24
set clock_gate_span 30
set clock_regions 8
set clock_gate_master ICGx3_ASAP7_75t_L
set clock_delay_master BUFx4_ASAP7_75t_L
set clock_delay_step 27
set clock_tap_sizes {BUFx24_ASAP7_75t_L BUFx16f_ASAP7_75t_L BUFx12f_ASAP7_75t_L BUFx10_ASAP7_75t_L BUFx8_ASAP7_75t_L BUFx6f_ASAP7_75t_L BUFx5_ASAP7_75t_L BUFx4f_ASAP7_75t_L}
set clock_gate_sizes {ICGx5_ASAP7_75t_L ICGx4_ASAP7_75t_L ICGx3_ASAP7_75t_L ICGx2_ASAP7_75t_L}

# Keep a gate high in the tree only where its enable can wait for the tree below it
# A high gate clocks its enable about 190 ps ahead of its registers (the ingress head gate's copies
# at 240 ps against 434 ps), and setup repair keeps 50 ps in hand, which leaves 20 ps for the
# enable's wires to the gate. The egress and slot read gates are open on every cycle at the workload.
set clock_high_gate_loads 48
set clock_high_gate_slack 260
set clock_high_gate_span 100
set clock_free_running_gates {u_rob.u_egress.u_data_gate.u_icg u_rob.u_slot_ram.u_read_gate.u_icg}
set clock_early_registers {u_rob.u_write_port.give_up_bank$_DFF_P_}
set clock_early_levels 2
source flow/frg_pool/clock_structure.tcl

# Clock the write port's bank choice two levels up its tap's tree
# give_up_bank launches into the update of every commit entry, about 170 endpoints on one register,
# and these were the worst setup paths of the top. Its own input has over 400 ps of setup slack,
# and hold repair pads it.
foreach name $clock_early_registers {
  set clock_pin [[$block findInst $name] findITerm CLK]
  set net [$clock_pin getNet]
  for {set level 0} {$level < $clock_early_levels} {incr level} {
    set driver [[$net getFirstOutput] getInst]
    if {![string match BUF* [[$driver getMaster] getName]]} {
      error "cts: the clock of $name is driven by [$driver getName], not a tree buffer"
    }
    set net [[$driver findITerm A] getNet]
  }
  $clock_pin disconnect
  $clock_pin connect $net
  puts "cts: $name clocked from [$net getName]"
}
estimate_parasitics -placement

# Walk a clock net through tree buffers and return the buffers that drive no further buffer.
# Clock gates end the walk, so a gated branch is never picked.
proc tree_leaf_buffers {root} {
  set leaves {}
  set pending [list $root]
  while {[llength $pending]} {
    set pending [lassign $pending net]
    set branches 0
    foreach iterm [$net getITerms] {
      set inst [$iterm getInst]
      if {[$iterm isInputSignal] && [string match BUF* [[$inst getMaster] getName]]} {
        lappend pending [[$inst findITerm Y] getNet]
        incr branches
      }
    }
    # Keep only leaves that clock flip-flops, because a leaf that feeds clock gates alone
    # arrives a gate and a gated net ahead of the registers
    set registers 0
    foreach iterm [$net getITerms] {
      if {[$iterm isInputSignal] && [regexp {^(SDF|DFF)} [[[$iterm getInst] getMaster] getName]]} {
        incr registers
      }
    }
    set driver [$net getFirstOutput]
    if {!$branches && $registers && $driver ne "NULL" && [string match BUF* [[[$driver getInst] getMaster] getName]]} {
      lappend leaves [$driver getInst]
    }
  }
  return $leaves
}

proc box_centre {box} {
  list [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]
}

# Hang each SRAM on a buffer of its own beside its pin, driven in parallel with the nearest
# leaf buffer that clocks flip-flops, so that it is clocked with the registers around it.
# An SRAM clock pin loads 25 fF, so joined to the leaf net itself it slowed that net's edges to
# 150 ps. Behind the leaf buffer it came 45 ps after the registers, and a leaf that feeds only
# clock gates arrives a gate ahead of them.
set sram_clock_master [[ord::get_db] findMaster BUFx12_ASAP7_75t_L]
set sram_clock_sizes {BUFx12_ASAP7_75t_L BUFx8_ASAP7_75t_L BUFx6f_ASAP7_75t_L BUFx4f_ASAP7_75t_L BUFx4_ASAP7_75t_L}
set sram_buffers {}
set index 0
foreach entry $sram_clock_pins {
  lassign $entry iterm root
  set sram [$iterm getInst]
  lassign [box_centre [$iterm getBBox]] pin_x pin_y
  set best ""
  set best_distance 0
  foreach leaf [tree_leaf_buffers $root] {
    lassign [box_centre [$leaf getBBox]] leaf_x leaf_y
    set distance [expr {abs($leaf_x - $pin_x) + abs($leaf_y - $pin_y)}]
    if {$best eq "" || $distance < $best_distance} {
      set best $leaf
      set best_distance $distance
    }
  }
  if {$best eq ""} {
    error "cts: no leaf buffer on the clock of [$sram getName]"
  }
  set buffer [odb::dbInst_create $block $sram_clock_master sram_clock_${index}_buffer]
  set net [odb::dbNet_create $block sram_clock_$index]
  $net setSigType CLOCK
  [$buffer findITerm A] connect [[$best findITerm A] getNet]
  [$buffer findITerm Y] connect $net
  $iterm connect $net
  $buffer setLocation $pin_x $pin_y
  $buffer setPlacementStatus PLACED
  lappend sram_buffers [list $sram $buffer $best]
  puts "cts: [$sram getName] clocked by sram_clock_$index beside [$best getName], [expr {$best_distance / 1000.0}] um away"
  incr index
}

# Move each SRAM's buffer up the tree until the SRAM is clocked no later than its leaf's registers
# Fed level with the leaf buffer, the SRAMs were clocked 4 to 17 ps after the registers that write
# them at FF, and hold repair padded their inputs against the 50 ps hold time of their views.
proc mean_register_arrival {net} {
  set sum 0.0
  set count 0
  foreach iterm [$net getITerms] {
    set inst [$iterm getInst]
    if {[$iterm isInputSignal] && [regexp {^(SDF|DFF)} [[$inst getMaster] getName]]} {
      set sum [expr {$sum + [get_property [get_pins "[get_full_name [get_cells [$inst getName]]]/CLK"] arrival_max_rise]}]
      incr count
    }
  }
  expr {$sum / $count}
}
estimate_parasitics -placement
foreach entry $sram_buffers {
  lassign $entry sram buffer leaf
  set pin [get_pins "[get_full_name [get_cells [$sram getName]]]/clk"]
  set target [mean_register_arrival [[$leaf findITerm Y] getNet]]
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

  # Size the buffer for the arrival nearest the registers', from below
  # A level of the tree is 30 to 50 ps here, and an SRAM clocked that early gave its address
  # paths the worst setup of the top.
  set best [[$buffer getMaster] getName]
  set best_arrival [get_property $pin arrival_max_rise]
  foreach size $sram_clock_sizes {
    $buffer swapMaster [[ord::get_db] findMaster $size]
    estimate_parasitics -placement
    set arrival [get_property $pin arrival_max_rise]
    if {$arrival <= $target && ($best_arrival > $target || $arrival > $best_arrival)} {
      set best $size
      set best_arrival $arrival
    }
  }
  $buffer swapMaster [[ord::get_db] findMaster $best]
  estimate_parasitics -placement
  puts [format "cts: %s clocked at %.1f ps by %s, its leaf's registers at %.1f ps" [$sram getName] [get_property $pin arrival_max_rise] $best $target]
}
global_connect
detailed_placement

# Repair the enables and test controls of the clock gates' copies, whose nets gained the loads
unset_case_analysis [get_ports {scan_mode scan_en}]
estimate_parasitics -placement
repair_design
set_case_analysis 0 [get_ports {scan_mode scan_en}]
global_connect
detailed_placement

# Order each scan chain leaf by leaf
set scan_order_ports {}
for {set chain 0} {$chain < $top_clk_chains} {incr chain} {
  lappend scan_order_ports "scan_in\[[expr {$top_clk_first_chain + $chain}]\]"
}
lappend scan_order_ports "scan_in\[$top_hclk_chain\]"
source flow/common/scan_order.tcl

# Time the ports against the built tree, then repair both corners
set ::clock_tree_built 1
read_sdc $mode_sdc
set_propagated_clock [all_clocks]
estimate_parasitics -placement
puts "cts: before timing repair"
report_worst_slack -max -digits 1
report_worst_slack -min -digits 1

# Repair setup with a wide margin here, where it works on estimated wires, because the
# global routes of the spine's long paths took 80 to 100 ps more than the estimate.
# Hold is repaired without margin, since global route and route repair it again on their
# own wires, and the 10 ps margin here left most endpoints 10 to 30 ps over at sign-off.
set setup_margin 50
set hold_margin 0
repair_timing -setup -setup_margin $setup_margin

# Let hold repair take the kit's delay cells, each about three small buffers' delay
set hold_cells {HB1xp67_ASAP7_75t_R HB2xp67_ASAP7_75t_R HB3xp67_ASAP7_75t_R HB4xp67_ASAP7_75t_R}
unset_dont_use $hold_cells
repair_timing -hold -hold_margin $hold_margin
set_dont_use $hold_cells
global_connect
detailed_placement
check_placement -verbose

source flow/common/stage_checks.tcl
write_db $build_dir/5_cts.odb
write_def $build_dir/5_cts.def

# Report the tree and the slack at each corner
estimate_parasitics -placement
set reports $build_dir/reports
file mkdir $reports
set clocks $reports/5_cts_clocks.txt
file delete $clocks
foreach corner {slow fast} {
  foreach clock {clk hclk} {
    report_clock_latency -clock $clock -corner $corner -digits 1 >> $clocks
    report_clock_skew -clock $clock -corner $corner -digits 1 >> $clocks
    report_clock_skew -clock $clock -corner $corner -digits 1 -include_internal_latency >> $clocks
  }
  foreach worker {u_worker0 u_worker1 u_worker2 u_worker3} {
    set handle [open $clocks a]
    puts $handle "Worker clock pin $worker/clk, corner $corner"
    close $handle
    report_arrival -scene $corner -digits 1 [get_pins $worker/clk] >> $clocks
  }
}
report_checks -path_delay max -group_path_count 20 -format end > $reports/5_cts_setup.txt
report_checks -path_delay max -corner slow -fields {fanout capacitance slew} -digits 1 >> $reports/5_cts_setup.txt
report_checks -path_delay min -corner fast -group_path_count 20 -format end > $reports/5_cts_hold.txt
report_checks -path_delay min -corner fast -fields {fanout capacitance slew} -digits 1 >> $reports/5_cts_hold.txt
puts "cts: after timing repair"
report_worst_slack -max -digits 1
report_worst_slack -min -digits 1
report_tns -digits 1
report_design_area
puts "cts: written $build_dir/5_cts.odb"
