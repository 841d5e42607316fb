name,figure,value
frg_pool,bench_cycles,9737
frg_pool,bench_drain_eight_ports_beats_per_cycle,1
frg_pool,bench_drain_one_port_beats_per_cycle,1
frg_pool,bench_drain_stream_beats_per_cycle,1
frg_pool,bench_egress_beats_per_cycle,1
frg_pool,bench_first_beat_latency,10
frg_pool,bench_peak_first_beat_latency,8
frg_pool,bench_power_window_end_ns,1969.98
frg_pool,bench_power_window_start_ns,1789.31
frg_pool,cell_area_um2,12026.1
frg_pool,core_area_um2,73325.6
frg_pool,die_area_um2,74501.8
frg_pool,excepted_endpoints,382
frg_pool,exceptions,21
frg_pool,hold_slack_ns,0.006886
frg_pool,max_delays_ns,14.941
frg_pool,period_ns,0.941
frg_pool,power_mw,114.44
frg_pool,setup_slack_ns,0.016623
frg_pool,synth_cells,50952
frg_pool,timed_endpoints,94009
frg_pool,wire_length_um,1.20216e+06
frg_worker,bench_cycles,5842
frg_worker,bench_worker_beats_per_cycle,0.9901
frg_worker,bench_worker_fragment_gap_cycles,0
frg_worker,bench_worker_packet_gap_cycles,3
frg_worker,bench_workload_end_ns,5473
frg_worker,bench_workload_start_ns,32
frg_worker,cell_area_um2,2704.02
frg_worker,core_area_um2,7068.85
frg_worker,die_area_um2,7479.13
frg_worker,excepted_endpoints,0
frg_worker,exceptions,4
frg_worker,hold_slack_ns,0.012198
frg_worker,period_ns,0.941
frg_worker,power_mw,14.1829
frg_worker,setup_slack_ns,0.051651
frg_worker,synth_cells,13543
frg_worker,timed_endpoints,20534
frg_worker,wire_length_um,125099
