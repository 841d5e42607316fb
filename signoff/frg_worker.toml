include = ["signoff/frg_worker.limits.toml", "signoff/frg_worker.impl.toml"]
design = "designs/frg_worker.json"

# Staging register file
# The kit's Verilog of this macro has single-port pins, unlike its LEF, so the project's model stands in.
[[macro]]
name = "fakeregfile_128x64"
model = ["sim/macros/fakeregfile_128x64.sv"]

# Power activity from the sustained cutting run
[power]
workload = "test=workload"
from_ns = "workload_start_ns"
to_ns = "workload_end_ns"
