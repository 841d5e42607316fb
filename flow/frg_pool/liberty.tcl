# Pool timing views

source flow/frg_pool/settings.tcl

# Load one corner with its own worker view
# A session with several corners gives every view the slow clock-to-output.
set corner $::env(VIEW_CORNER)
set kit_corner [dict get {slow SS typical TT fast FF} $corner]
set kit_corners [list $corner $kit_corner]
set macro_libs [lsearch -all -inline -not -glob $macro_libs *frg_worker*]
lappend macro_libs $worker_views/frg_worker_$corner.lib
source flow/common/read_kit.tcl

read_db $build_dir/6_final.odb

# Copy the functional constraints without the input driving cells
# The model would count the driving cell into every arc of the port. The mode's file sources
# its neighbours, so the whole folder is copied.
set views $build_dir/views
set undriven $views/func_undriven
file mkdir $undriven
foreach name [glob -tails -directory $sdc_dir *.sdc] {
  set source [open $sdc_dir/$name]
  set copy [open $undriven/$name w]
  foreach line [split [read $source] "\n"] {
    if {![string match "set_driving_cell*" [string trim $line]]} {
      puts $copy $line
    }
  }
  close $source
  close $copy
}
set ::clock_tree_built 1
read_sdc $undriven/func.sdc
set_propagated_clock [all_clocks]

# Time on the hand-off parasitics of this corner
read_spef $views/frg_pool_$corner.spef

write_timing_model -corner $corner -library_name frg_pool_$corner $views/frg_pool_$corner.lib
puts "liberty: $corner done"
