# Worker hand-off parasitics and constraints

source flow/frg_worker/settings.tcl
set macro_lefs [list $macro_lef]
set macro_libs [list $macro_lib]

# Load one corner
set corner $::env(VIEW_CORNER)
set kit_corner [dict get {slow SS typical TT fast FF} $corner]
set kit_corners [list $corner $kit_corner]
source flow/common/read_kit.tcl

read_db $::env(OUT)/6_final.odb

# Constrain with one mode, since a session keeps only the first
set mode $::env(VIEW_MODE)
set ::clock_tree_built 1
read_sdc constraints/frg_worker/$mode.sdc
set_propagated_clock [all_clocks]
source $kit_dir/setRC.tcl
set views $::env(VIEWS)
file mkdir $views

# Write the constraints as built, with the port budgets taken from the slow corner's tree
if {$corner eq "slow"} {
  write_sdc $views/frg_worker_$mode.sdc
}

# Write the parasitics of this corner
# The kit's extraction rules hold one process corner, so the files of the three corners agree.
if {$mode eq "func"} {
  extract_parasitics -ext_model_file $kit_dir/rcx_patterns.rules
  write_spef $views/frg_worker_$corner.spef
}
puts "handoff: $corner $mode done"
