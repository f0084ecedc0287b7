include = ["signoff/chamois_chain.limits.toml", "signoff/workload_$workload.toml"]
name = "chamois_chain-$workload"
design = "designs/chamois_chain.json"
# Every tool's time-out is multiplied by 16 (4 up to run 19, 8 in
# runs 20 to 22). In run 19, beside the top's flow and a DRC run on three
# cores, the RTL comparison took 2,650 s, fell back to the optimised RTL and
# failed on 1,028 unmatched registers; alone on the same netlist it passed
# in 152 s, as it passed in run 18. In run 22 it failed in the same way at 8
# inside the whole sign-off, once beside the top's flow (3,749 s) and once
# with nothing else running (3,400 s), and passed alone in 196 s
# (runs/signoff_91479ed.rst). At 16, in run 23, it failed the same way
# (4,558 s) and passed alone in 196 s (runs/signoff_7e4f776.rst); it is
# listed in signoff/pending as the command's own behaviour. The whole
# sign-off's time, 5,162 s in run 23, is set by its mutation run, not by
# this setting. Its tools' time-outs are the only part of it that this
# setting changes.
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
