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
# The mean clock arrival over the registers goes beside the views for the top's balance pass: the
# view gives only the earliest and latest clock tree paths, whose midpoint lay 31 ps before the
# registers' mean on route 19, as clock gates and their trees sit between most registers and the pin.
if {$corner eq "slow"} {
  set sum 0.0
  set count 0
  foreach pin [get_pins */CLK] {
    if {[string match ICG* [get_property [get_cells -of_objects $pin] ref_name]]} {
      continue
    }
    set sum [expr {$sum + [get_property $pin arrival_max_rise]}]
    incr count
  }
  if {$count == 0} {
    error "views: no register clock pins"
  }
  set handle [open $views/frg_worker_clock.txt w]
  puts $handle [format "register_insertion_slow %.1f" [expr {$sum / $count}]]
  puts $handle "registers $count"
  close $handle
  puts [format "views: %d registers, mean clock arrival %.1f ps at the slow corner" $count [expr {$sum / $count}]]
  write_abstract_lef -bloat_factor 0 $views/frg_worker_drawn.lef
}
puts "views: $corner done"
