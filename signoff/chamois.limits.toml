kind = "block"
kit = "asap7"
cells = 24000

[limits]
ir_drop_pct = 2.0

[routing]
top_layer = "M7"
top_supply_layer = "M9"

[[timing.clock]]
name = "clk"
modes = ["func", "capture"]
period_ns = 1.0172
uncertainty_ns = [0.008, 0.030]

[[timing.clock]]
name = "reg_clk"
modes = ["func", "capture"]
period_ns = 8.138
uncertainty_ns = [0.008, 0.030]

[[timing.clock]]
name = "shift_clk*"
modes = ["shift"]
period_ns = 5.0
uncertainty_ns = [0.008, 0.030]

[[timing.port]]
name = ["tx_*", "rx_*"]
modes = ["func", "capture"]
input_ns = [0.0, 0.46]

[[timing.port]]
name = ["cancel_*"]
modes = ["func", "capture"]
output_ns = [0.0, 0.41]

[[timing.port]]
name = ["reg_req", "reg_write", "reg_addr", "reg_wdata"]
modes = ["func", "capture"]
input_ns = [0.0, 4.0]

[[timing.port]]
name = ["reg_ack", "reg_rdata"]
modes = ["func", "capture"]
output_ns = [0.0, 4.0]

[[timing.port]]
name = ["scan_in", "scan_enable"]
modes = ["shift"]
input_ns = [0.0, 2.0]

[[timing.port]]
name = ["scan_out"]
modes = ["shift"]
output_ns = [0.0, 2.0]

[[goal]]
figure = "bench_sample_interval_cycles"
max = 32

[[goal]]
figure = "bench_update_interval_cycles"
max = 1024

[[goal]]
figure = "bench_flush_interval_cycles"
max = 16384

[[goal]]
figure = "bench_latency_cycles"
max = 10

[[goal]]
figure = "die_area_um2"
max = 251930
