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

# Constrain with one mode, the functional one unless the session names another
# A session keeps one mode only, so iso and shift each take a session of their own.
set mode func
if {[info exists ::env(VIEW_MODE)]} {
  set mode $::env(VIEW_MODE)
}
set ::clock_tree_built 1
read_sdc $sdc_dir/$mode.sdc
set_propagated_clock [all_clocks]
source $kit_dir/setRC.tcl
set views $build_dir/views
file mkdir $views

# Write the constraints as built, with the port budgets taken from the slow corner's tree
if {$corner eq "slow"} {
  write_sdc $views/frg_pool_$mode.sdc
}

# Write the parasitics of this corner
if {$mode eq "func"} {
  extract_parasitics -ext_model_file $kit_dir/rcx_patterns.rules
  write_spef $views/frg_pool_$corner.spef
}

# Write the netlist and the abstract once
if {$mode eq "func" && $corner eq "slow"} {
  write_verilog -remove_cells {TAPCELL* FILLER* DECAP*} $views/frg_pool.v
  write_abstract_lef $views/frg_pool.lef
}
puts "views: $corner $mode done"
