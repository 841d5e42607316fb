# Pool netlist of the routed layout, for flat timing ahead of the ECO

source flow/frg_pool/settings.tcl
source flow/common/read_kit.tcl
read_db $build_dir/6_2_route.odb
write_verilog -remove_cells {TAPCELL* FILLER* DECAP*} $build_dir/6_3_eco_input.v
puts "eco input: written $build_dir/6_3_eco_input.v"
