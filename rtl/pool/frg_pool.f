rtl/common/frg_reset_sync.sv
rtl/common/frg_sync2.sv
rtl/common/frg_clock_gate.sv
rtl/common/frg_clamp.sv
rtl/common/frg_ram_256x128.sv
rtl/common/frg_ram_256x32.sv
rtl/common/frg_rf_128x64.sv
rtl/worker/frg_worker_staging.sv
rtl/worker/frg_worker_ingress.sv
rtl/worker/frg_worker_header.sv
rtl/worker/frg_worker_planner.sv
rtl/worker/frg_worker_reader.sv
rtl/worker/frg_worker_aligner.sv
rtl/worker/frg_worker_egress.sv
rtl/worker/frg_worker.sv
rtl/ctrl/frg_ctrl_ahb.sv
rtl/ctrl/frg_ctrl_counter.sv
rtl/ctrl/frg_ctrl_regs.sv
rtl/ctrl/frg_ctrl_sequencer.sv
rtl/ctrl/frg_ctrl.sv
rtl/pool/frg_rr_arbiter.sv
rtl/pool/frg_dispatch.sv
rtl/pool/frg_worker_writer.sv
rtl/pool/frg_write_port.sv
rtl/pool/frg_free_slots.sv
rtl/pool/frg_link_table.sv
rtl/pool/frg_slot_ram.sv
rtl/pool/frg_desc_queue.sv
rtl/pool/frg_commit.sv
rtl/pool/frg_egress.sv
rtl/pool/frg_rob.sv
rtl/pool/frg_pool.sv
