# Worker layout

[files]
synth = "build/frg_worker/1_synth.v"
def = "build/frg_worker/6_final.def"
gds = "build/frg_worker/6_final.gds"

[[mode]]
name = "func"
sdc = ["constraints/frg_worker/func.sdc"]

[[mode]]
name = "shift"
sdc = ["constraints/frg_worker/shift.sdc"]

# Scan flops are swapped in and stitched during layout, so the RTL ties the chain outputs
[[inserted]]
hold = { scan_en = 0 }
ports = ["scan_out*"]
stage = "layout"
reason = "scan flops are swapped in after the floorplan and stitched by location after global placement"

# Port budgets, set by the top's floorplan: the dispatcher's registers feed the receive pins over the channel,
# and the transmit pins reach the write logic through the clamps
[[timing.port]]
name = "*"
modes = ["func"]
input_ns = [0.03, 0.3]
output_ns = [0.0, 0.4]
driver = "BUFx4_ASAP7_75t_R"
load_ff = 4

[[timing.port]]
name = "*"
modes = ["shift"]
input_ns = [0.03, 3.0]
output_ns = [0.0, 3.0]
driver = "BUFx4_ASAP7_75t_R"
load_ff = 4

# Inputs that the worker does not need
[[allow]]
what = "unread_input"
names = ["scan_mode"]
reason = "scan_mode is part of the worker's interface, but nothing inside the worker depends on it"

[[allow]]
what = "unread_input"
names = ["rx_mtu[0]", "rx_mtu[1]"]
reason = "headers are whole words and payloads whole multiples of 8 bytes, so the two low MTU bits never change a fragment's size"
