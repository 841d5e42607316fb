# Pool static drop estimate

source flow/frg_pool/settings.tcl
source flow/frg_pool/upf_domains.tcl
source flow/frg_pool/bumps.tcl
source flow/common/read_kit.tcl
read_db $build_dir/4_place.odb
read_sdc $sdc_dir/func.sdc
source $kit_dir/setRC.tcl
set_thread_count 4

# The platform gives M8 and M9 no resistance; take the extraction rules' values
set_layer_rc -layer M8 -resistance 8.4e-3
set_layer_rc -layer M9 -resistance 8.9e-3
estimate_parasitics -placement

set scene [lindex [lmap scene [sta::scenes] { $scene name }] 0]
puts "ir estimate: corner $scene"
# Cells at a flat activity, SRAMs at the specification's powers, workers at POOL_WORKER_MW
set supply 0.70
set_power_activity -global -activity 0.2 -duty 0.5
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set sram_mw [dict create fakeram_256x128 3.0 fakeram7_256x32 1.0]
foreach inst [$block getInsts] {
  set master [[$inst getMaster] getName]
  if {[dict exists $sram_mw $master]} {
    set_pdnsim_inst_power -inst [$inst getName] -corner $scene -power [expr {[dict get $sram_mw $master] * 1e-3}]
  } elseif {$master eq "frg_worker"} {
    set_pdnsim_inst_power -inst [$inst getName] -corner $scene -power [expr {$::env(POOL_WORKER_MW) * 1e-3}]
  }
}
report_power -scene $scene

# Feed points: each bump's pad on the M9 straps
set domains [read_upf_domains $power_intent]
set worker_boxes {}
dict for {name domain} $domains {
  foreach element [lindex $domain 0] {
    set box [[$block findInst $element] getBBox]
    lappend worker_boxes [lmap value [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]] { expr {$value / double($dbu)} }]
  }
}
set die [$block getDieArea]
set die_box [lmap value [list [$die xMin] [$die yMin] [$die xMax] [$die yMax]] { expr {$value / double($dbu)} }]
lassign [bump_phase $die_box $worker_boxes $bump_pitch $bump_pad] worst phase_x phase_y parity
foreach net {VDD VSS VDD_FRAG} {
  set handle [open $build_dir/ir_$net.vsrc w]
  foreach site [bump_sites $die_box $worker_boxes $bump_pitch $bump_pad $phase_x $phase_y $parity] {
    lassign $site x y site_net
    if {$site_net eq $net} {
      puts $handle "$x, $y, $bump_pad, [expr {$net eq "VSS" ? 0.0 : $supply}]"
    }
  }
  close $handle
  set_pdnsim_net_voltage -net $net -corner $scene -voltage [expr {$net eq "VSS" ? 0.0 : $supply}]
  analyze_power_grid -net $net -corner $scene -vsrc $build_dir/ir_$net.vsrc -voltage_file $build_dir/ir_$net.csv
}
