include = ["signoff/chamois_chain.limits.toml", "signoff/workload_$workload.toml"]
name = "chamois_chain-$workload"
design = "designs/chamois_chain.json"
# Every tool's time-out is multiplied by 16. Inside the whole sign-off the
# RTL comparison failed at 4, 8 and 16 in runs 19, 22, 23 and 24 (it fell
# back to the optimised RTL and left 1,028 registers unmatched) and passed
# alone on the same netlists; in run 25, under signoff 1.6d, it passed
# inside the whole sign-off in 2,060 s (runs/signoff_9409aa7.rst), and in
# run 26 it failed again at 16 (4,369 s, runs/signoff_188afbc.rst). The
# whole sign-off's time is set by its mutation run, not by this setting.
patience = 16

# The flow's build folder under build/, which "make signoff" fills, and the
# workload for power and IR drop (func or shift).
[vars]
flow = "flow"
workload = "func"

[files]
synth = "build/$flow/chamois_chain/results/1_synth.v"
odb = "build/$flow/chamois_chain/results/6_final.odb"
gds = "build/$flow/chamois_chain/results/6_final.gds"

[[macro]]
name = "fakeram7_64x256"
model = ["macros/fakeram7_64x256.v"]

[[macro]]
name = "fakeregfile_128x64"
model = ["macros/fakeregfile_128x64.v"]

[[macro]]
name = "fakeram_32x46"
model = ["macros/fakeram_32x46.v"]

[[mode]]
name = "func"
sdc = ["flow/constraints/chamois_chain_func.sdc"]

[[mode]]
name = "capture"
sdc = ["flow/constraints/chamois_chain_capture.sdc"]

[[mode]]
name = "shift"
sdc = ["flow/constraints/chamois_chain_shift.sdc"]

[[allow]]
what = "unread_input"
names = ["cfg_addr[0]", "cfg_addr[1]"]
reason = "cfg_addr is the byte offset of a 32-bit register, and the interface ignores its bits 1:0"

[[inserted]]
hold = { scan_enable = 0 }
ports = ["scan_in*", "scan_out*"]
stage = "layout"
reason = "scan chains are stitched after placement"

[[timing.port]]
name = "*"
modes = ["func", "capture"]
input_ns = [0.0, 0.25]
output_ns = [0.0, 0.25]
driver = "BUFx2_ASAP7_75t_L"
load_ff = 2

[[timing.port]]
name = "*"
modes = ["shift"]
input_ns = [0.0, 2.5]
output_ns = [0.0, 2.5]
driver = "BUFx2_ASAP7_75t_L"
load_ff = 2

[[coverage.exclude]]
module = "chamois_rotation_core"
text = ["2'b01: begin", "default: begin"]
reason = "the boundary unit sets phase bit 0 exactly when the quadrant code is 11, because a turn by +90 degrees leaves y = -x > 0 and a turn by -90 degrees leaves y = x < 0, so the first phase step never sees codes 01 with bit 0 set or 11 with bit 0 clear"

# The pin-order file for integration, generated from the routed partition
[[rebuilt]]
committed = "doc/chamois_chain_pins.csv"
built = "build/views/chamois_chain/chamois_chain_pins.csv"
