# Worker finishing

source flow/frg_worker/settings.tcl
set macro_lefs [list $macro_lef]
set macro_libs [list $macro_lib]
source flow/common/read_kit.tcl
set_thread_count 4

read_db $::env(OUT)/5_1_eco.odb
set ::clock_tree_built 1
read_sdc constraints/frg_worker/func.sdc
set_propagated_clock [all_clocks]

# Fill the rows and join the new cells to the supplies
set fillers {}
foreach vt $vt_tags {
  foreach cell {DECAPx10 DECAPx6 DECAPx4 DECAPx2 DECAPx1 FILLER FILLERxp5} {
    lappend fillers ${cell}_ASAP7_75t_$vt
  }
}
filler_placement $fillers
global_connect
check_placement -verbose
source flow/common/stage_checks.tcl

write_db $::env(OUT)/6_final.odb
write_def $::env(OUT)/6_final.def
write_verilog -remove_cells {TAPCELL* FILLER* DECAP*} $::env(OUT)/6_final.v

# Stream out with the cells' layouts; the staging memories are abstracts without a layout
set cell_gds {}
foreach vt $vt_tags {
  lappend cell_gds $kit_dir/gds/asap7sc7p5t_28_${vt}_220121a.gds
}
write_gds -tech $kit_dir/KLayout/asap7.lyt -cells $cell_gds -allow_empty {fakeregfile.*} $::env(OUT)/6_final.gds
puts "finish: done"
