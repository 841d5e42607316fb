# Block synthesis

lassign $argv top filelist sdc outdir
file mkdir $outdir
set_thread_count 4

# Read the slow corner of the kit, macros last
set kit_lib $::env(FLOW_HOME)/platforms/asap7/lib/NLDM
set vt_list {L R}
if {[info exists ::env(SYNTH_VT)]} {
  set vt_list $::env(SYNTH_VT)
}
set vt_names [dict create L LVT R RVT SL SLVT]
foreach vt $vt_list {
  set name [dict get $vt_names $vt]
  read_liberty [glob $kit_lib/asap7sc7p5t_{AO,INVBUF,OA,SIMPLE}_${name}_SS_nldm_211120.lib.gz $kit_lib/asap7sc7p5t_INVBUF_${name}_SS_nldm_220122.lib.gz]
  read_liberty $kit_lib/asap7sc7p5t_SEQ_${name}_SS_nldm_220123.lib
}
if {[info exists ::env(SYNTH_MACRO_LIBS)]} {
  foreach macro_lib $::env(SYNTH_MACRO_LIBS) {
    read_liberty $macro_lib
  }
}

# Give the placer's wire values to the estimate
set kit_lef $::env(FLOW_HOME)/platforms/asap7/lef
read_lef $kit_lef/asap7_tech_1x_201209.lef
foreach vt $vt_list {
  read_lef $kit_lef/asap7sc7p5t_28_${vt}_1x_220121a.lef
}

# Bar flops without a scan twin, scan flops (swapped in later), latches and the kit's weak cells
set_dont_use {*x1p*_ASAP7* *xp*_ASAP7* SDF* DFFHQx4* DFFLQx4* DFFASRHQNx1* DHL* DLL* ICGx2* ICGx3* ICGx4* ICGx5* ICGx6* ICGx8*}

# Keep every register of the source under its own name and polarity
set_design_rules -same_polarity
set_register_policy keep
set_keep_registers

if {[info exists ::env(SYNTH_RESET)]} {
  set_reset_inputs $::env(SYNTH_RESET)
}

# Read the file list, one source a line
set sources {}
set handle [open $filelist]
foreach line [split [read $handle] "\n"] {
  set line [string trim [regsub {//.*|#.*} $line ""]]
  if {$line ne ""} {
    lappend sources $line
  }
}
close $handle
read_rtl -top $top {*}$sources

read_sdc -read_dir /opt/signoff $sdc

synthesize -effort high -stages $outdir/stages
report_results > $outdir/synth_results.txt
report_cell_usage > $outdir/synth_cells.txt
report_checks -path_count 20 > $outdir/synth_paths.txt
write_netlist $outdir/synth.v
