sim/macros/fakeregfile_128x64.sv
sim/cells/ICGx1_ASAP7_75t_R.sv
tb/worker/frg_worker_model_pkg.sv
tb/worker/frg_worker_tb.sv
