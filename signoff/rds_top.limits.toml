# rds_top: Arjuno-RDS top level with four rds_part partitions
kind = "block"
kit = "ihp-sg13g2"
cells = 24000                     # ceiling: twice the planned 12,000 of the top's own logic

[limits]
ir_drop_pct = 1.0                 # the top's share of 2.5% per rail

[timing]
max_slew_ns = 1.5                 # data; clocks are held to 0.6 ns in the SDC

[[timing.clock]]
name = "core_clk"
modes = ["func"]
period_ns = 7.485                 # 133.6 MHz, 10/3 of the bunch-crossing clock
uncertainty_ns = [0.05, 0.25]

[[timing.clock]]
name = "ring_clk"
modes = ["func"]
period_ns = 50.0                  # 20 MHz, asynchronous to core_clk
uncertainty_ns = [0.05, 1.0]

[[timing.clock]]
name = "core_clk"
modes = ["shift"]
period_ns = 50.0                  # scan shift at 20 MHz
uncertainty_ns = [0.05, 0.25]

[[timing.clock]]
name = "ring_clk"
modes = ["shift"]
period_ns = 50.0
uncertainty_ns = [0.05, 1.0]

[[timing.port]]
name = "ring_*"
modes = ["func"]
input_ns = [0.0, 22.0]
output_ns = [0.0, 22.0]
driver = "sg13g2_buf_4"
load_ff = 20

[[timing.port]]
name = "*"
modes = ["func"]
input_ns = [0.0, 3.3]
output_ns = [0.0, 3.8]
driver = "sg13g2_buf_4"
load_ff = 20

[[timing.port]]
name = "*"
modes = ["shift"]
input_ns = [0.0, 20.0]            # tester budget at the 50 ns shift clock
output_ns = [0.0, 20.0]
driver = "sg13g2_buf_4"
load_ff = 20

[routing]
top_layer = "TopMetal1"
top_supply_layer = "TopMetal2"

[[goal]]
figure = "bench_event_cycles"     # FIGURE event_cycles from the sustained workload
max = 60

[[goal]]
figure = "bench_latency_cycles"   # FIGURE latency_cycles: first input word to first output word
max = 170

[[goal]]
figure = "die_area_um2"           # outline fixed at RTL freeze: 6,413.36 by 1,280 um, never grows
max = 8209101
