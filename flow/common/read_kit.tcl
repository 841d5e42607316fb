# Kit and macro views

# Read the technology, the cells of each flavour and the macros
read_lef $kit_dir/lef/asap7_tech_1x_201209.lef
foreach vt $vt_tags {
  read_lef $kit_dir/lef/asap7sc7p5t_28_${vt}_1x_220121a.lef
}
foreach lef $macro_lefs {
  read_lef $lef
}

# Read the slow corner for setup and the fast one for hold, unless a stage names its own
# The macros have a typical view only, which stands in at every corner under the SDC's wider derate.
if {![info exists kit_corners]} {
  set kit_corners {slow SS fast FF}
}
define_corners {*}[dict keys $kit_corners]
set vt_names [dict create L LVT R RVT SL SLVT]
foreach {corner kit_corner} $kit_corners {
  foreach vt $vt_tags {
    set name [dict get $vt_names $vt]
    foreach group {AO OA SIMPLE} {
      read_liberty -corner $corner $kit_dir/lib/NLDM/asap7sc7p5t_${group}_${name}_${kit_corner}_nldm_211120.lib.gz
    }
    read_liberty -corner $corner $kit_dir/lib/NLDM/asap7sc7p5t_INVBUF_${name}_${kit_corner}_nldm_220122.lib.gz
    read_liberty -corner $corner $kit_dir/lib/NLDM/asap7sc7p5t_SEQ_${name}_${kit_corner}_nldm_220123.lib
  }
  foreach lib $macro_libs {
    read_liberty -corner $corner $lib
  }
}
