{
  "top": "frg_pool",
  "files": [
    "rtl/common/frg_reset_sync.sv",
    "rtl/common/frg_sync2.sv",
    "rtl/common/frg_clock_gate.sv",
    "rtl/common/frg_clamp.sv",
    "rtl/common/frg_ram_256x128.sv",
    "rtl/common/frg_ram_256x32.sv",
    "rtl/common/frg_rf_128x64.sv",
    "rtl/worker/frg_worker_staging.sv",
    "rtl/worker/frg_worker_ingress.sv",
    "rtl/worker/frg_worker_header.sv",
    "rtl/worker/frg_worker_planner.sv",
    "rtl/worker/frg_worker_reader.sv",
    "rtl/worker/frg_worker_aligner.sv",
    "rtl/worker/frg_worker_egress.sv",
    "rtl/worker/frg_worker.sv",
    "rtl/ctrl/frg_ctrl_ahb.sv",
    "rtl/ctrl/frg_ctrl_counter.sv",
    "rtl/ctrl/frg_ctrl_regs.sv",
    "rtl/ctrl/frg_ctrl_sequencer.sv",
    "rtl/ctrl/frg_ctrl.sv",
    "rtl/pool/frg_rr_arbiter.sv",
    "rtl/pool/frg_dispatch.sv",
    "rtl/pool/frg_worker_writer.sv",
    "rtl/pool/frg_write_port.sv",
    "rtl/pool/frg_free_slots.sv",
    "rtl/pool/frg_link_table.sv",
    "rtl/pool/frg_slot_ram.sv",
    "rtl/pool/frg_desc_queue.sv",
    "rtl/pool/frg_commit.sv",
    "rtl/pool/frg_egress.sv",
    "rtl/pool/frg_rob.sv",
    "rtl/pool/frg_pool.sv"
  ],
  "inc": [],
  "clocks": [
    {
      "port": "clk",
      "period_ns": 0.941,
      "target_ns": 0.941
    },
    {
      "port": "hclk",
      "period_ns": 4.0,
      "target_ns": 4.0
    }
  ],
  "reset": {
    "port": "rst_n",
    "active": "low",
    "sync": false
  },
  "more_resets": [
    {
      "port": "hresetn",
      "active": "low",
      "sync": false
    }
  ],
  "bench": {
    "top": "frg_pool_tb",
    "files": [
      "sim/macros/fakeram_256x128.sv",
      "sim/macros/fakeram7_256x32.sv",
      "sim/macros/fakeregfile_128x64.sv",
      "sim/cells/AND2x2_ASAP7_75t_R.sv",
      "sim/cells/OR2x2_ASAP7_75t_R.sv",
      "sim/cells/ICGx1_ASAP7_75t_R.sv",
      "tb/pool/frg_pool_if.sv",
      "tb/pool/frg_pool_model_pkg.sv",
      "tb/pool/frg_pool_stim_pkg.sv",
      "tb/pool/frg_pool_env_pkg.sv",
      "tb/pool/frg_pool_tb.sv"
    ],
    "inc": [
      "tb/pool"
    ],
    "data": [
      "tests/cases/pool"
    ],
    "timescale": "1ns/1ps",
    "seconds": 10,
    "plusargs": [
      "+test=workload +seed=1",
      "+test=latency +seed=2",
      "+test=random +seed=3",
      "+test=options +seed=4",
      "+test=order +seed=5",
      "+test=drain +seed=6",
      "+test=power +seed=7",
      "+test=resets +seed=8",
      "+test=registers +seed=9",
      "+test=starve +seed=10",
      "+test=review +seed=11",
      "+test=throttle +seed=12"
    ]
  },
  "spec": "doc/interface.rst",
  "model": "tb/pool/frg_pool_model_pkg.sv",
  "macros": [
    "fakeram_256x128",
    "fakeram7_256x32",
    "fakeregfile_128x64",
    "frg_worker"
  ],
  "platform": "asap7",
  "flow": {
    "config": null,
    "sdc": [
      "constraints/frg_pool/func.sdc",
      "constraints/frg_pool/iso.sdc",
      "constraints/frg_pool/shift.sdc"
    ]
  },
  "goal": {
    "figure": "bench_egress_beats_per_cycle",
    "claimed": null
  },
  "lineage": {
    "kind": "own",
    "documents": []
  }
}
