# Pool hand-off views

source flow/frg_pool/settings.tcl

# Load one corner with its own worker view
set corner $::env(VIEW_CORNER)
set kit_corner [dict get {slow SS typical TT fast FF} $corner]
set kit_corners [list $corner $kit_corner]
set macro_libs [lsearch -all -inline -not -glob $macro_libs *frg_worker*]
lappend macro_libs $worker_views/frg_worker_$corner.lib
source flow/common/read_kit.tcl

read_db $build_dir/6_final.odb
set ::clock_tree_built 1
read_sdc $sdc_dir/func.sdc
set_propagated_clock [all_clocks]
source $kit_dir/setRC.tcl

# Write the parasitics of this corner
set views $build_dir/views
file mkdir $views
extract_parasitics -ext_model_file $kit_dir/rcx_patterns.rules
write_spef $views/frg_pool_$corner.spef

# Write the netlist, the constraints as built and the abstract once
if {$corner eq "slow"} {
  write_verilog -remove_cells {TAPCELL* FILLER* DECAP*} $views/frg_pool.v
  write_sdc $views/frg_pool_func.sdc
  write_abstract_lef $views/frg_pool.lef
}
puts "views: $corner done"
