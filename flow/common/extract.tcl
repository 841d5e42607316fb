# Extraction of a routed level as sign-off does it
#
# EXTRACT_SETTINGS names the level's settings, which give the kit, the threshold flavours and the
# macros' LEFs.

source $::env(EXTRACT_SETTINGS)
if {![info exists macro_lefs]} {
  set macro_lefs [list $macro_lef]
}
read_lef $kit_dir/lef/asap7_tech_1x_201209.lef
foreach vt $vt_tags {
  read_lef $kit_dir/lef/asap7sc7p5t_28_${vt}_1x_220121a.lef
}
foreach lef $macro_lefs {
  read_lef $lef
}

# Read one library for the command units, which the kit's wire values need
read_liberty $kit_dir/lib/NLDM/asap7sc7p5t_INVBUF_RVT_SS_nldm_220122.lib.gz
read_def $::env(EXTRACT_DEF)

# Take the cut resistances from the kit's wire values, as sign-off does
# The layout tool's own extraction read 11% more capacitance on route 18 than sign-off's, which hid
# 2 ps of a flat hold miss from the top's ECO.
source $kit_dir/setRC.tcl
extract_parasitics -ext_model_file $kit_dir/rcx_patterns.rules
write_spef $::env(EXTRACT_SPEF)
puts "extract: written $::env(EXTRACT_SPEF)"
