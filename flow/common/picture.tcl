# Layout picture

source $::env(SETTINGS)
read_lef $kit_dir/lef/asap7_tech_1x_201209.lef
foreach vt $vt_tags {
  read_lef $kit_dir/lef/asap7sc7p5t_28_${vt}_1x_220121a.lef
}
read_lef $macro_lef
read_def $::env(DEF)

save_image -width 1600 $::env(IMAGE)
