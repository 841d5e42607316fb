# Pool timing report of a saved stage

source flow/frg_pool/settings.tcl
source flow/common/read_kit.tcl
read_db $build_dir/$::env(POOL_STAGE).odb
read_sdc $sdc_dir/$::env(POOL_MODE).sdc
source $kit_dir/setRC.tcl
set_thread_count 4
estimate_parasitics -placement
report_worst_slack -max
report_worst_slack -min
report_tns
foreach group {clk hclk} {
  report_checks -path_delay max -path_group $group -group_path_count 30 -format end
  report_checks -path_delay max -path_group $group -group_path_count 3 -fields {fanout capacitance slew} -digits 1
}
report_checks -path_delay min -group_path_count 10 -format end
