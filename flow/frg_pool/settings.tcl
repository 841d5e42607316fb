# Pool layout settings

# Kit and views
set kit_dir $::env(FLOW_HOME)/platforms/asap7
set vt_tags {L R}
set build_dir build/frg_pool
if {[info exists ::env(POOL_BUILD)]} {
  set build_dir $::env(POOL_BUILD)
}
set worker_views build/frg_worker/views
if {[info exists ::env(WORKER_VIEWS)]} {
  set worker_views $::env(WORKER_VIEWS)
}
set macro_lefs [list $kit_dir/lef/fakeram_256x128.lef $kit_dir/lef/fakeram7_256x32.lef $worker_views/frg_worker.lef]
set macro_libs [list $kit_dir/lib/NLDM/fakeram_256x128.lib $kit_dir/lib/NLDM/fakeram7_256x32.lib $worker_views/frg_worker_slow.lib]
set sdc_dir constraints/frg_pool

# Floorplan
set core_margin 1.08
set site_width 0.054
set row_height 0.270
# Channels stay under 12 um once the east workers sit one site apart for track alignment
set channel 11.8
# Spine at least the SRAM row with 28 um of rows above and below it
# The buses between the lanes and the east end pass the SRAM row there; with 16 um the
# global route overflowed beside lane 3.
set spine_min_height 140.4
set spine_utilization 0.45
set min_zone 12.0
# Lane channels four macro steps wider than the 12.1 um of release 1.5
# The channel holds the hold and repair buffers of both banks' inputs. The global route overflowed
# across the edges of the lane 1 channel at 12.1 um in two RTL versions of the write logic, at
# 13.0 um once, and at 13.4 um with the current descriptor macro order.
set lane_channel 13.824

# Pins
set pin_layers_horizontal {M4 M6}
set pin_layers_vertical {M5 M7}

# Taps and power grid
set tap_distance 25
set power_intent constraints/frg_pool.upf
set bump_pitch 50.0
set bump_pad 16.0
set rail_width 0.018
set m5_strap_width 0.12
set m5_strap_pitch 5.4
set m6_strap_width 0.288
set m6_strap_pitch 5.4
set m7_strap_width 0.544
set m7_strap_pitch 10.8
set m7_worker_pitch 2.7
set m8_strap_width 2.0
set m8_strap_pitch 6.4
set m8_worker_pitch 9.6
set m9_strap_width 1.6
set m9_strap_pitch 8.1

# Scan
set scan_enable_port scan_en
set top_clk_chains 15
set top_clk_first_chain 16
set top_hclk_chain 31

# Placement
set place_density 0.65
set clamp_band 3.24
set reader_band 6.48

# Routing
set min_routing_layer M2
set max_routing_layer M7
