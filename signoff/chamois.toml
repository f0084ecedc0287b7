include = ["signoff/chamois.limits.toml", "signoff/chamois_bumps.toml", "signoff/workload_$workload.toml"]
name = "chamois-$workload"
design = "design.json"
patience = 8

# The flow's build folder under build/, which "make signoff" fills, the
# workload for power and IR drop (func or shift), and the partition's run of
# that workload, whose power each partition counts with.
[vars]
flow = "flow"
workload = "func"
chain_run = "build/signoff/chamois_chain-$workload"

[files]
synth = "build/$flow/chamois/results/1_synth.v"
odb = "build/$flow/chamois/results/6_final.odb"
gds = "build/$flow/chamois/results/6_final.gds"

[[macro]]
name = "chamois_chain"
lef = "build/$flow/chamois_chain/results/chamois_chain.lef"
gds = "build/$flow/chamois_chain/results/6_final.gds"
lib = { slow = "build/$flow/chamois_chain/results/chamois_chain_slow.lib", fast = "build/$flow/chamois_chain/results/chamois_chain_fast.lib", typical = "build/$flow/chamois_chain/results/chamois_chain_typical.lib" }
report = "$chain_run/report.json"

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
sdc = ["flow/constraints/chamois_func.sdc"]

[[mode]]
name = "capture"
sdc = ["flow/constraints/chamois_capture.sdc"]

[[mode]]
name = "shift"
sdc = ["flow/constraints/chamois_shift.sdc"]

[[allow]]
what = "unread_input"
names = ["reg_addr[0]", "reg_addr[1]"]
reason = "reg_addr is the byte address of a 32-bit register, and the interface ignores its bits 1:0"

[[allow]]
what = "latch"
names = ["scan_lockup_33_0"]
reason = "lockup latch of scan chain 33, where the chain passes from the core clock tree to the register clock tree"

[[inserted]]
hold = { scan_enable = 0 }
ports = ["scan_in*", "scan_out*"]
stage = "layout"
reason = "scan chains are stitched after placement"

[[timing.clock]]
name = "clk"
modes = ["shift"]
period_ns = 1.0172
uncertainty_ns = [0.008, 0.030]

[[timing.clock]]
name = "reg_clk"
modes = ["shift"]
period_ns = 8.138
uncertainty_ns = [0.008, 0.030]

[[timing.port]]
name = "*"
input_ns = [0.0, 0.0]
output_ns = [0.0, 0.0]
driver = "BUFx4_ASAP7_75t_L"
load_ff = 4

[[timing.port]]
name = ["scan_in", "scan_enable"]
modes = ["func", "capture"]
input_ns = [0.0, 0.46]

[[timing.port]]
name = ["scan_out"]
modes = ["func", "capture"]
output_ns = [0.0, 0.41]

[[timing.port]]
name = ["tx_*", "rx_*", "reg_req", "reg_write", "reg_addr", "reg_wdata"]
modes = ["shift"]
input_ns = [0.0, 2.0]

[[timing.port]]
name = ["cancel_*", "reg_ack", "reg_rdata"]
modes = ["shift"]
output_ns = [0.0, 2.0]

[[coverage.exclude]]
module = "chamois_rotation_core"
text = ["2'b01: begin", "default: begin"]
reason = "the boundary unit sets phase bit 0 exactly when the quadrant code is 11, because a turn by +90 degrees leaves y = -x > 0 and a turn by -90 degrees leaves y = x < 0, so the first phase step never sees codes 01 with bit 0 set or 11 with bit 0 clear"
