# The workload run reads its results over a reg_clk of 2.6 ns to save time.
# Power takes no clock faster than its signed-off period, so the run is asked
# for 8.138 ns here.
[power]
mode = "func"
workload = "test=workload +reg_period_ns=8.138"
