{
  "top": "frg_worker",
  "files": ["rtl/common/frg_rf_128x64.sv",
            "rtl/common/frg_clock_gate.sv",
            "rtl/worker/frg_worker_staging.sv",
            "rtl/worker/frg_worker_ingress.sv",
            "rtl/worker/frg_worker_header.sv",
            "rtl/worker/frg_worker_planner.sv",
            "rtl/worker/frg_worker_reader.sv",
            "rtl/worker/frg_worker_aligner.sv",
            "rtl/worker/frg_worker_egress.sv",
            "rtl/worker/frg_worker.sv"],
  "inc": [],
  "clocks": [{"port": "clk", "period_ns": 0.941, "target_ns": 0.941}],
  "reset": {"port": "rst_n", "active": "low", "sync": true},
  "bench": {
    "top": "frg_worker_tb",
    "files": ["sim/macros/fakeregfile_128x64.sv", "sim/cells/ICGx1_ASAP7_75t_R.sv",
              "tb/worker/frg_worker_model_pkg.sv", "tb/worker/frg_worker_tb.sv"],
    "inc": [],
    "data": [],
    "timescale": "1ns/1ps",
    "seconds": 5,
    "plusargs": ["+test=workload", "+test=random +seed=1", "+test=random +seed=2", "+test=random +seed=3",
                 "+test=truncated +seed=4", "+test=mtu68 +seed=5", "+test=backpressure +seed=6",
                 "+test=reset +seed=7", "+test=options +seed=8", "+test=small +seed=9",
                 "+test=jumbo +seed=10", "+test=random +seed=11"]
  },
  "spec": "doc/interface.rst",
  "model": "tb/worker/frg_worker_model_pkg.sv",
  "macros": ["fakeregfile_128x64"],
  "platform": "asap7",
  "flow": {"config": "flow/frg_worker/settings.tcl", "sdc": ["constraints/frg_worker/func.sdc"]},
  "goal": {"figure": "bench_worker_beats_per_cycle", "claimed": null},
  "lineage": {"kind": "own", "documents": []}
}
