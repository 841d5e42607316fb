# Worker floorplan

source flow/frg_worker/settings.tcl
set macro_lefs [list $macro_lef]
set macro_libs [list $macro_lib]
source flow/common/read_kit.tcl
set_thread_count 4

read_verilog $::env(NETLIST)
link_design frg_worker
read_sdc constraints/frg_worker/func.sdc
set_dont_use $dont_use
source $kit_dir/setRC.tcl

# Swap flops for scan flops before sizing the core
source flow/common/scan_swap.tcl

# Add up cell and macro area
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set cell_area 0.0
set macro_area 0.0
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  set area [expr {double([$master getWidth]) * [$master getHeight] / $dbu / $dbu}]
  if {[$master isBlock]} {
    set macro_area [expr {$macro_area + $area}]
  } else {
    set cell_area [expr {$cell_area + $area}]
  }
}

# Size a 2:1 die for the target utilization
# The height is an odd multiple of 0.096 um so that a copy mirrored about x keeps its free M6 tracks on the top's grid.
set core_area [expr {($cell_area + $macro_area) / $target_utilization}]
set m $core_margin
set a $aspect_ratio
set height [expr {((($a + 1) * $m) + sqrt(pow(($a + 1) * $m, 2) - $a * (4 * $m * $m - $core_area))) / $a}]
set height [expr {0.096 + 0.192 * round(($height - 0.096) / 0.192)}]
set width [expr {$a * $height}]
puts [format "floorplan: cells %.1f um2, macros %.1f um2, die %.3f x %.3f um at the target" $cell_area $macro_area $width $height]

# Keep the held outline where the settings give one
if {[info exists die_width]} {
  set width $die_width
  set height $die_height
  puts [format "floorplan: die held at %.3f x %.3f um, %.1f%% of the core at the target's margin" $width $height \
    [expr {100.0 * ($cell_area + $macro_area) / (($width - 2 * $m) * ($height - 2 * $m))}]]
}

# Build the die and rows
set core_llx [expr {$site_width * ceil($m / $site_width)}]
set core_lly $m
set core_urx [expr {$width - $m}]
set core_ury [expr {$core_lly + $row_height * floor(($height - 2 * $m) / $row_height)}]
initialize_floorplan -die_area [list 0 0 $width $height] -core_area [list $core_llx $core_lly $core_urx $core_ury] -site asap7sc7p5t

# Take the core as the rows came out, whole sites wide
set core [$block getCoreArea]
set core_llx [expr {[$core xMin] / double($dbu)}]
set core_lly [expr {[$core yMin] / double($dbu)}]
set core_urx [expr {[$core xMax] / double($dbu)}]
set core_ury [expr {[$core yMax] / double($dbu)}]

# Make the tracks, leaving every third M6 track to the top
source $kit_dir/openRoad/make_tracks.tcl
odb::dbTrackGrid_destroy [$block findTrackGrid [[ord::get_db_tech] findLayer $top_track_layer]]
set free_step [expr {$top_track_pitch * $top_track_period}]
for {set track 0} {$track < $top_track_period} {incr track} {
  if {$track == $top_track_free} {
    continue
  }
  make_tracks $top_track_layer -x_offset 0.012 -x_pitch 0.048 -y_offset [expr {$top_track_offset + $track * $top_track_pitch}] -y_pitch $free_step
}
set_routing_layers -signal $min_routing_layer-$max_routing_layer

# Place the staging memories along the north edge
# Lanes run west to east like the data bits. Each pair faces a shared channel with its pins, so lanes 0 and 1
# look into one channel and lanes 2 and 3 into the other.
set macros {}
foreach inst [$block getInsts] {
  if {[[$inst getMaster] getName] eq $macro_master} {
    lappend macros [$inst getName]
  }
}
set macros [lsort -dictionary $macros]
if {[llength $macros] != 4} {
  error "expected four $macro_master, found [llength $macros]"
}
set master [[ord::get_db] findMaster $macro_master]
set macro_width [expr {double([$master getWidth]) / $dbu}]
set macro_height [expr {double([$master getHeight]) / $dbu}]
set core_width [expr {$core_urx - $core_llx}]
set gap [expr {($core_width - 4 * $macro_width) / 3.0}]

# Put the memories on a row boundary that also puts their M4 pins on M4 tracks
set rows [expr {int(floor(($core_ury - $macro_height - $core_lly) / $row_height))}]
while {round(($core_lly + $rows * $row_height) * 1000) % 48 != 0} {
  incr rows -1
}
set macro_y [expr {$core_lly + $rows * $row_height}]
set orientations {MY R0 MY R0}

# Set each memory so that its pin column lies midway between two M5 tracks (48 nm apart). A track over the
# pins made the router stack vias on them, which left spacing faults along the whole pin edge.
set pin_phase [dict create R0 24 MY 40]
for {set lane 0} {$lane < 4} {incr lane} {
  set orientation [lindex $orientations $lane]
  set x [expr {round(($core_llx + $lane * ($macro_width + $gap)) * 1000)}]
  set x [expr {$x - ($x - [dict get $pin_phase $orientation]) % 48}]
  if {$x < round($core_llx * 1000)} {
    incr x 48
  }
  place_macro -macro_name [lindex $macros $lane] -location [list [expr {$x / 1000.0}] $macro_y] -orientation $orientation -exact
}

# Place the pins on the south edge, grouped by bus from west to east
set rx_pins {}
for {set bit 0} {$bit < 256} {incr bit} {
  lappend rx_pins "rx_data\[$bit\]"
}
lappend rx_pins rx_valid rx_ready rx_sop rx_eop
foreach {bus bits} {rx_bytes 5 rx_port 4 rx_seq 6 rx_mtu 14} {
  for {set bit 0} {$bit < $bits} {incr bit} {
    lappend rx_pins "$bus\[$bit\]"
  }
}
set control_pins {clk rst_n idle scan_en scan_mode}
for {set bit 0} {$bit < 4} {incr bit} {
  lappend control_pins "scan_in\[$bit\]" "scan_out\[$bit\]"
}
set tx_pins {tx_valid tx_ready tx_sop tx_eop tx_last tx_error}
foreach {bus bits} {tx_bytes 5 tx_port 4 tx_seq 6} {
  for {set bit 0} {$bit < $bits} {incr bit} {
    lappend tx_pins "$bus\[$bit\]"
  }
}
for {set bit 0} {$bit < 256} {incr bit} {
  lappend tx_pins "tx_data\[$bit\]"
}
set pin_count [expr {[llength $rx_pins] + [llength $control_pins] + [llength $tx_pins]}]
set edge_start 2.0
set edge_length [expr {$width - 2 * $edge_start}]
set start $edge_start
foreach group [list $rx_pins $control_pins $tx_pins] {
  set end [expr {$start + $edge_length * [llength $group] / $pin_count}]
  set_io_pin_constraint -pin_names $group -region [format "%s:%.3f-%.3f" $pin_edge $start $end]
  set_io_pin_constraint -pin_names $group -group -order
  set start $end
}
place_pins -hor_layers M4 -ver_layers $pin_layer -min_distance $pin_min_distance -min_distance_in_tracks -exclude top:* -exclude left:* -exclude right:*

# Cut rows round the memories and insert taps
set tap_master TAPCELL_ASAP7_75t_[lindex $vt_tags end]
tapcell -distance $tap_distance -tapcell_master $tap_master -endcap_master $tap_master -halo_width_x $macro_halo -halo_width_y $macro_halo

# Build the power grid
source flow/frg_worker/power.tcl

write_db $::env(OUT)/2_floorplan.odb
write_def $::env(OUT)/2_floorplan.def
write_verilog $::env(OUT)/2_floorplan.v
puts "floorplan: done"
