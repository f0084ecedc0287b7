kind = "block"
kit = "asap7"
cells = 152000

[limits]
ir_drop_pct = 0.4

[routing]
top_layer = "M6"
top_supply_layer = "M6"

[power]
macro_mw.fakeram7_64x256 = 2.5
macro_mw.fakeregfile_128x64 = 1.2
macro_mw.fakeram_32x46 = 0.5

[[timing.clock]]
name = "clk"
modes = ["func", "capture"]
period_ns = 1.0172
uncertainty_ns = [0.008, 0.030]

[[timing.clock]]
name = "clk"
modes = ["shift"]
period_ns = 5.0
uncertainty_ns = [0.008, 0.030]

[[goal]]
figure = "die_area_um2"
max = 27843
