# Pool synthesis
# Called as: gatesyn tools/pool_synth.tcl FILELIST SDC_DIR MODE OUTDIR WORKER_VIEWS
# POOL_SLOTS in the environment sets the slot count.

lassign $argv file_list sdc_dir mode out_dir worker_views
file mkdir $out_dir
set_thread_count 4

# Read the slow corner, LVT and RVT
set lib_dir $::env(FLOW_HOME)/platforms/asap7/lib/NLDM
foreach vt {LVT RVT} {
  foreach group {INVBUF AO OA SIMPLE} {
    read_liberty -cache $out_dir/lib_cache [glob $lib_dir/asap7sc7p5t_${group}_${vt}_SS_nldm_*.lib.gz]
  }
  read_liberty -cache $out_dir/lib_cache $lib_dir/asap7sc7p5t_SEQ_${vt}_SS_nldm_220123.lib
}
read_liberty $lib_dir/fakeram_256x128.lib
read_liberty $lib_dir/fakeram7_256x32.lib

# Time the workers by their own view where the worker flow has written one
if {[file exists $worker_views/frg_worker_slow.lib]} {
  read_liberty $worker_views/frg_worker_slow.lib
} else {
  puts "pool synthesis: no worker timing view in '$worker_views', the workers stay untimed black boxes"
}

# Give the placer's wire values to the estimate
read_lef $::env(FLOW_HOME)/platforms/asap7/lef/asap7_tech_1x_201209.lef
foreach vt {L R} {
  read_lef $::env(FLOW_HOME)/platforms/asap7/lef/asap7sc7p5t_28_${vt}_1x_220121a.lef
}

# Keep to cells with a scan twin; the reset synchronizers keep their asynchronous flops
set_dont_use {*x1p*_ASAP7* *xp*_ASAP7* DFFHQx4* DFFLQ* SDF* DHL* DLL* ICGx2* ICGx3* ICGx4* ICGx5* ICGx6* ICGx8*}

# Read the file list, one source a line, the workers as black boxes
set sources {}
set handle [open $file_list]
foreach line [split [read $handle] \n] {
  set line [string trim [regsub {//.*|#.*} $line ""]]
  if {$line ne ""} {
    lappend sources $line
  }
}
close $handle

# Override the slot count where asked
set parameters {}
if {[info exists ::env(POOL_SLOTS)]} {
  set parameters [list -parameter SLOTS=$::env(POOL_SLOTS)]
}
read_rtl -top frg_pool -blackbox frg_worker {*}$parameters {*}$sources

# Build the link table and the other register arrays from flip-flops
set_memory_limit 16384

# Keep every register of the source, stored as written
set_design_rules -same_polarity
set_register_policy keep
set_keep_registers

read_sdc -read_dir /opt/signoff $sdc_dir/$mode.sdc
synthesize -effort medium
write_netlist $out_dir/synth.v
report_cell_usage > $out_dir/synth_cells.txt
report_checks > $out_dir/synth_paths.txt
