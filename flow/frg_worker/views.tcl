# Worker views for the top

source flow/frg_worker/settings.tcl
set macro_lefs [list $macro_lef]
set macro_libs [list $macro_lib]
# Load one corner only, since a session with several gives every view the slow clock-to-output
set corner $::env(VIEW_CORNER)
set kit_corner [dict get {slow SS typical TT fast FF} $corner]
set kit_corners [list $corner $kit_corner]
source flow/common/read_kit.tcl

read_db $::env(OUT)/6_final.odb

# Read the constraints without the input driving cells, which the model would count into every arc
set views $::env(OUT)/views
file mkdir $views
set source [open constraints/frg_worker/func.sdc]
set copy [open $views/func_undriven.sdc w]
foreach line [split [read $source] "\n"] {
  if {![string match "set_driving_cell*" $line]} {
    puts $copy $line
  }
}
close $source
close $copy
set ::clock_tree_built 1
read_sdc $views/func_undriven.sdc
set_propagated_clock [all_clocks]
source $kit_dir/setRC.tcl
extract_parasitics -ext_model_file $kit_dir/rcx_patterns.rules

# Time the model on the extracted wires, which the timer sees only once they are read back
write_spef $views/frg_worker_$corner.model.spef
read_spef $views/frg_worker_$corner.model.spef

write_timing_model -corner $corner -library_name frg_worker_$corner $views/frg_worker_$corner.lib

# Keep M6 shapes exact so that the top sees the tracks left free for it
if {$corner eq "slow"} {
  write_abstract_lef -bloat_factor 0 $views/frg_worker_drawn.lef
}
puts "views: $corner done"
