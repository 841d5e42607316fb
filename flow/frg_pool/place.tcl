# Pool placement

source flow/frg_pool/settings.tcl
source flow/frg_pool/upf_domains.tcl
source flow/common/read_kit.tcl
read_db $build_dir/3_grid.odb
read_sdc $sdc_dir/func.sdc
source $kit_dir/setRC.tcl
set_thread_count 4
set_dont_use {*x1p*_ASAP7* *xp*_ASAP7* DFFHQx4* DFFLQ* DHL* DLL* ICG* SDFL* DFFHQN* DFFASRHQN*}
set_routing_layers -signal $min_routing_layer-$max_routing_layer

# Swap in the scan flops before the cells are spread
source flow/frg_pool/scan_swap.tcl

# Join the new cells' supply pins as the power intent says
set domains [read_upf_domains $power_intent]
dict for {name domain} $domains {
  lassign $domain elements power ground
  if {[llength $elements]} {
    set frag_pattern "^([join $elements |])\$"
    add_global_connection -net VDD -inst_pattern "^(?!([join $elements |])\$).*" -pin_pattern {^VDD$} -power
    add_global_connection -net $power -inst_pattern $frag_pattern -pin_pattern {^VDD$} -power
  }
}
add_global_connection -net VSS -pin_pattern {^VSS$} -ground
global_connect

# Keep each switched output wired straight to its clamp, and the clamps as built. A
# buffer there would sit on the always-on rail with a floating input while the workers
# are off, and the iso mode holds the clamps' B pins, which a pin swap would move.
set block [ord::get_db_block]
set clamps_of {}
set clamp_nets 0
dict for {name domain} $domains {
  foreach element [lindex $domain 0] {
    set worker [$block findInst $element]
    set own {}
    foreach term [$worker getITerms] {
      set net [$term getNet]
      if {![$term isOutputSignal] || $net eq "NULL"} continue
      $net setDoNotTouch 1
      incr clamp_nets
      foreach load [$net getITerms] {
        if {[$load getInst] ne $worker} {
          dict set own [$load getInst] 1
        }
      }
    }
    foreach clamp [dict keys $own] {
      $clamp setDoNotTouch 1
    }
    dict set clamps_of $element [dict keys $own]
  }
}
puts "place: $clamp_nets switched outputs kept unbuffered up to their clamps"

# Find the registers that first read a worker's clamped outputs, through up to four
# levels of logic, and return the instance that most of them belong to
proc clamp_readers {clamps} {
  set readers {}
  foreach clamp $clamps {
    set nets [list [[$clamp findITerm Y] getNet]]
    for {set depth 0} {$depth < 4 && [llength $nets]} {incr depth} {
      set next {}
      foreach net $nets {
        foreach reader [$net getITerms] {
          if {![$reader isInputSignal]} continue
          set cell [$reader getInst]
          if {[regexp {^(SDF|DFF)} [[$cell getMaster] getName]]} {
            if {[regexp {^(.+)\.[^.]+$} [$cell getName] -> prefix]} {
              dict incr readers $prefix
            }
            continue
          }
          foreach output [$cell getITerms] {
            if {[$output isOutputSignal] && [$output getNet] ne "NULL"} {
              lappend next [$output getNet]
            }
          }
        }
      }
      set nets $next
    }
  }
  if {![dict size $readers]} {
    error "place: no registers read the clamped outputs"
  }
  lindex [lsort -stride 2 -index 1 -integer -decreasing $readers] 0
}

# Hold each worker's clamps in a band at the spine edge facing its pins, so the
# unbuffered wire from a pin is no longer than the channel. Hold the registers that
# first read them in a second band behind it, so the long bus to the write port
# starts from registers. The placer keeps every other cell out of both bands.
set dbu [$block getDbUnitsPerMicron]
set channel_dbu [expr {int(floor($channel / $row_height + 1e-6) * $row_height * $dbu)}]
set clamp_dbu [expr {int($clamp_band * $dbu)}]
set reader_dbu [expr {int($reader_band * $dbu)}]
dict for {element clamps} $clamps_of {
  set worker [$block findInst $element]
  set box [$worker getBBox]
  if {[$worker getOrient] in {MX R180}} {
    set edge [expr {[$box yMax] + $channel_dbu}]
    set clamp_box [list $edge [expr {$edge + $clamp_dbu}]]
    set reader_box [list [expr {$edge + $clamp_dbu}] [expr {$edge + $clamp_dbu + $reader_dbu}]]
  } else {
    set edge [expr {[$box yMin] - $channel_dbu}]
    set clamp_box [list [expr {$edge - $clamp_dbu}] $edge]
    set reader_box [list [expr {$edge - $clamp_dbu - $reader_dbu}] [expr {$edge - $clamp_dbu}]]
  }
  set owner [clamp_readers $clamps]
  set readers {}
  foreach inst [$block getInsts] {
    if {[string first "$owner." [$inst getName]] == 0 && [regexp {^(SDF|DFF)} [[$inst getMaster] getName]]} {
      lappend readers $inst
    }
  }
  foreach kind {clamps readers} rows [list $clamp_box $reader_box] members [list $clamps $readers] {
    set region [odb::dbRegion_create $block "${kind}_$element"]
    $region setRegionType INCLUSIVE
    odb::dbBox_create $region [$box xMin] [lindex $rows 0] [$box xMax] [lindex $rows 1]
    set group [odb::dbGroup_create $region "${kind}_$element"]
    foreach inst $members {
      $group addInst $inst
    }
  }
  puts "place: [llength $clamps] clamps of $element at the spine edge, [llength $readers] registers of $owner behind them"
}

# Keep the placer's own buffering out of the netlist
# Its repair passes at 30% and 18% overflow sized for wires of a placement still unspread, and
# left 21,000 buffers in the top, most of them on the worker links and the write data.
global_placement -density $place_density -timing_driven -keep_resize_below_overflow 0
write_db $build_dir/4_1_global.odb

# Stitch the chains by place, then settle the new wires
source flow/frg_pool/scan_stitch.tcl
estimate_parasitics -placement
buffer_ports
repair_design

# Report the slack that synthesis and placement leave, then repair setup
estimate_parasitics -placement
puts "place: before timing repair"
report_worst_slack -max
report_tns
repair_timing -setup -setup_margin 0
global_connect
detailed_placement
check_placement -verbose

# Timing at placement, slow corner, ideal clocks
estimate_parasitics -placement
check_setup -verbose
puts "place: after timing repair"
report_worst_slack -max
report_worst_slack -min
report_tns
report_checks -path_delay max -group_path_count 20 -format end
report_checks -path_delay max -fields {fanout capacitance slew} -digits 1
report_design_area
report_cell_usage

write_db $build_dir/4_place.odb
write_def $build_dir/4_place.def
write_verilog $build_dir/4_place.v
puts "place: written $build_dir/4_place.odb"
