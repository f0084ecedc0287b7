include = ["signoff/chamois.limits.toml", "signoff/chamois_bumps.toml", "signoff/workload_$workload.toml"]
name = "chamois-$workload"
design = "design.json"
patience = 8

# The tester drives the four shift clocks as one family, 5.0 ns each and
# rising a quarter period apart, and the shift constraints time them together.
related_clocks = [["shift_clk0", "shift_clk1", "shift_clk2", "shift_clk3"]]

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
names = ["scan_lockup_32_0", "scan_lockup_33_0"]
reason = "lockup latches of the scan chains: on chain 32 where it passes from the core clock tree on shift_clk3 to the strip's on shift_clk1, and on chain 33 where it passes from the core clock tree to the register clock tree"

[[crossing]]
scheme = "synchroniser"
from = ["u_register_port.request", "u_register_port.acknowledge"]
reason = "request and acknowledge of the register port's four-phase handshake, each held until the other side answers, through a two-flop synchroniser in the receiving clock"

[[crossing]]
scheme = "qualified"
from = ["u_register_port.hold_write", "u_register_port.hold_word", "u_register_port.hold_wdata"]
reason = "the access is held on reg_clk from the rise of the request until its acknowledge, and the core loads it only on the synchronised request"

[[crossing]]
scheme = "qualified"
from = ["u_register_port.read_data"]
reason = "the read data is loaded on the core clock with the acknowledge and held until the next access, and the register side loads it only on the synchronised acknowledge"

[[crossing]]
scheme = "reset"
from = ["rst_n"]
to = ["u_test_control.u_test_reset_sync.meta", "u_test_control.u_core_reset_sync.meta"]
reason = "the core reset is asserted asynchronously at the pin and released through two-flop synchronisers, one on the free-running clk for the scan-mode bit and one on the core clock, which is shift_clk3 in shift mode"

[[crossing]]
scheme = "reset"
from = ["reg_rst_n"]
to = ["u_test_control.u_register_reset_sync.meta", "u_register_port.u_register_reset_sync.meta"]
reason = "the register reset is asserted asynchronously at the pin and released through a two-flop synchroniser on the free-running reg_clk, and a second synchroniser on the core clock keeps the register port's core side from taking a request while the pin is low"

[[crossing]]
scheme = "other"
from = ["u_register_port.acknowledged"]
to = ["scan_out[33]"]
reason = "the reg_clk flop that ends scan chain 33 drives scan_out[33] directly, and the tester strobes the scan outputs only in shift cycles, when the capture burst has stopped reg_clk's flops, so outside shift mode the pin has no receiver on clk"

[[crossing]]
scheme = "other"
modes = ["shift"]
from = ["u_test_control.u_register_reset_sync.q"]
to = ["u_register_port.request", "u_register_port.acknowledged", "u_register_port.hold_write", "u_register_port.hold_word", "u_register_port.hold_wdata"]
reason = "the clock mux gives these scan flops shift_clk3 only while the scan enable is high, and then each takes its scan input, so the reset from the free-running reg_clk reaches them only through the functional input that the scan enable deselects"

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

# The pin-order file for integration, generated from the routed top
[[rebuilt]]
committed = "doc/chamois_pins.csv"
built = "build/views/chamois/chamois_pins.csv"
