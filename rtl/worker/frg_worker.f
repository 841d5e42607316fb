rtl/common/frg_rf_128x64.sv
rtl/common/frg_clock_gate.sv
rtl/worker/frg_worker_staging.sv
rtl/worker/frg_worker_ingress.sv
rtl/worker/frg_worker_header.sv
rtl/worker/frg_worker_planner.sv
rtl/worker/frg_worker_reader.sv
rtl/worker/frg_worker_aligner.sv
rtl/worker/frg_worker_egress.sv
rtl/worker/frg_worker.sv
