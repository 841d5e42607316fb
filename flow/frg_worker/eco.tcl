# Worker hold ECO on the routed layout

source flow/frg_worker/settings.tcl
set macro_lefs [list $macro_lef]
set macro_libs [list $macro_lib]
source flow/common/read_kit.tcl
set_thread_count 4

read_db $::env(OUT)/5_route.odb
set ::clock_tree_built 1
read_sdc constraints/frg_worker/func.sdc
set_propagated_clock [all_clocks]
source $kit_dir/setRC.tcl
set_routing_layers -signal $min_routing_layer-$max_routing_layer -clock $min_clock_layer-$max_routing_layer
foreach corner {slow fast} {
  read_spef -corner $corner $::env(ECO_SPEF)
}
set block [ord::get_db_block]
set reports $::env(OUT)/reports

# Time the routed layout on the sign-off extraction, since the routed clock wires move the gated
# branches' arrivals by several ps after the route stage's hold repair
report_worst_slack -min -digits 1 > $reports/5_1_eco_before.txt
report_worst_slack -max -digits 1 >> $reports/5_1_eco_before.txt
report_checks -path_delay min -group_path_count 200 -endpoint_path_count 1 -format end -digits 1 \
  -corner fast > $reports/5_1_eco_hold_endpoints.txt

# Read the endpoints under the margin from the report, one line each:
#   pin (cell)  required  actual  slack (MET|VIOLATED)
set hold_pins {}
set handle [open $reports/5_1_eco_hold_endpoints.txt]
set rows 0
foreach line [split [read $handle] "\n"] {
  if {[regexp {^(\S+) \(\S+\)\s+(-?[\d.]+)\s+(-?[\d.]+)\s+(-?[\d.]+) \((MET|VIOLATED)\)$} $line -> pin_name required actual slack]} {
    incr rows
    if {$slack < $eco_hold_margin} {
      lappend hold_pins [list $pin_name $slack]
    }
  }
}
close $handle
if {$rows == 0} {
  error "eco: no endpoint rows in $reports/5_1_eco_hold_endpoints.txt"
}
if {[llength $hold_pins] == $rows} {
  error "eco: all $rows listed endpoints lie under the margin, so the list may be cut short"
}
puts "eco: [llength $hold_pins] endpoints under $eco_hold_margin ps of hold"

# A delay cell costs its endpoint about 3 times its fast delay at the slow corner
set inserted {}
set skipped 0
set index 0
foreach entry $hold_pins {
  lassign $entry pin_name slack
  set pin [get_pins [string map {[ \\[ ] \\]} $pin_name]]
  set setup [get_property $pin slack_max]
  if {$setup < $eco_setup_reserve} {
    puts "eco: $pin_name left as it is, hold $slack ps, setup only $setup ps"
    incr skipped
    continue
  }
  set cell [expr {$eco_hold_margin - $slack > 6 ? "HB2xp67_ASAP7_75t_R" : "HB1xp67_ASAP7_75t_R"}]
  lappend inserted [list $pin $pin_name $cell $slack $setup]
}

if {![llength $inserted]} {
  write_db $::env(OUT)/5_1_eco.odb
  puts "eco: nothing to change, written $::env(OUT)/5_1_eco.odb"
  exit
}

# Keep every placed cell where it is while the delay cells are legalised
global_route -start_incremental
foreach inst [$block getInsts] {
  if {[$inst getPlacementStatus] eq "PLACED"} {
    $inst setPlacementStatus LOCKED
  }
}
set changed {}
foreach entry $inserted {
  lassign $entry pin pin_name cell slack setup
  insert_buffer -load_pins $pin -buffer_cell $cell -buffer_name eco_hold_buffer_$index -net_name eco_hold_net_$index
  set load [sta::sta_to_db_inst [$pin instance]]
  set buffer [[[[$load findITerm [get_property $pin lib_pin_name]] getNet] getFirstOutput] getInst]
  lassign [$load getLocation] x y
  $buffer setLocation $x $y
  $buffer setPlacementStatus PLACED
  lappend changed $buffer
  puts "eco: $pin_name, hold $slack ps, setup $setup ps, behind $cell"
  incr index
}
puts "eco: $index hold delay cells inserted, $skipped endpoints left for their setup"

detailed_placement
foreach inst [$block getInsts] {
  if {[$inst getPlacementStatus] eq "LOCKED" && ![[$inst getMaster] isBlock]} {
    $inst setPlacementStatus PLACED
  }
}
check_placement -verbose

# Route the touched nets again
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
detailed_route -output_drc $reports/5_1_eco_drc.rpt -bottom_routing_layer $min_routing_layer \
  -top_routing_layer $max_routing_layer -droute_end_iter 64
check_antennas

source flow/common/stage_checks.tcl
write_db $::env(OUT)/5_1_eco.odb
puts "eco: written $::env(OUT)/5_1_eco.odb"
