# Worker layout settings

# Kit and views
set kit_dir $::env(FLOW_HOME)/platforms/asap7
set vt_tags {L R}
set macro_master fakeregfile_128x64
set macro_lef $kit_dir/lef/fakeregfile_128x64.lef
set macro_lib $kit_dir/lib/NLDM/fakeregfile_128x64.lib
set dont_use {*x1p*_ASAP7* *xp*_ASAP7* DFFHQx4* DFFLQx4* DFFASRHQNx1* DHL* DLL* ICGx2* ICGx3* ICGx4* ICGx5* ICGx6* ICGx8*}

# Floorplan
set target_utilization 0.53
set aspect_ratio 2.0
# Hold the outline that 53% gave for the synthesized area of release 1.0, which the top's
# floorplan is built round; clock gating has since taken 4% off the cell area
set die_width 122.304
set die_height 61.152
set core_margin 1.08
set site_width 0.054
set row_height 0.270

# Pins
set pin_edge bottom
set pin_layer M5
set pin_min_distance 2

# Staging memories
set macro_halo 2.16

# Routing
set min_routing_layer M2
set max_routing_layer M6
set top_track_layer M6
set top_track_pitch 0.064
set top_track_offset 0.016
set top_track_period 3
set top_track_free 2
set routing_adjustment 0.25

# Power grid
set rail_width 0.018
set m5_strap_width 0.12
set m5_strap_pitch 2.16
set m6_strap_width 0.16
set m6_strap_pitch 4.608
set memory_strap_pitch 1.08

# Taps
set tap_distance 25

# Scan
set scan_chains 4
set scan_enable_port scan_en

# Placement
set place_density 0.62

# Clock tree
set min_clock_layer M4
set clock_buffers {BUFx4_ASAP7_75t_L BUFx8_ASAP7_75t_L BUFx12_ASAP7_75t_L}
set clock_max_skew 30
set clock_max_slew 50
set memory_clock_master BUFx12_ASAP7_75t_L
set setup_margin 10
set hold_margin 10

# Hold ECO on the routed layout: endpoints under 12 ps at the fast corner on sign-off's extraction,
# each with at least 60 ps of setup to pay for its delay cell, so that 5 ps stand at sign-off and in
# flat timing, which reads hold inside the worker up to a few ps worse
set eco_hold_margin 12
set eco_setup_reserve 60
