# Pool layout picture

source flow/frg_pool/settings.tcl
read_lef $kit_dir/lef/asap7_tech_1x_201209.lef
foreach vt $vt_tags {
  read_lef $kit_dir/lef/asap7sc7p5t_28_${vt}_1x_220121a.lef
}
foreach lef $macro_lefs {
  read_lef $lef
}
read_def $build_dir/$::env(POOL_STAGE).def

# Draw the cells and macros alone, then with the M8 and M9 straps over them
set cells_only {}
foreach layer {M1 M2 M3 M4 M5 M6 M7 M8 M9 V1 V2 V3 V4 V5 V6 V7 V8} {
  lappend cells_only -display_option [list Layers/$layer false]
}
save_image -resolution 0.25 {*}$cells_only $build_dir/$::env(POOL_STAGE).png

set with_straps {}
foreach layer {M8 M9} {
  lappend with_straps -display_option [list Layers/$layer true]
}
save_image -resolution 0.25 {*}$with_straps $build_dir/$::env(POOL_STAGE)_grid.png
