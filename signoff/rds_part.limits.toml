# rds_part: one hardened partition of Arjuno-RDS (four copies at the top)
kind = "block"
kit = "ihp-sg13g2"
cells = 32000                     # ceiling: twice the planned 16,000

[limits]
ir_drop_pct = 1.5                 # the partition's share of 2.5% per rail

[timing]
max_slew_ns = 1.5                 # data; clocks are held to 0.6 ns in the SDC

[[timing.clock]]
name = "core_clk"
modes = ["func"]
period_ns = 7.485                 # 133.6 MHz
uncertainty_ns = [0.05, 0.25]

[[timing.clock]]
name = "core_clk"
modes = ["shift"]
period_ns = 50.0                  # scan shift at 20 MHz
uncertainty_ns = [0.05, 0.25]

[routing]
top_layer = "Metal5"
top_supply_layer = "TopMetal1"

[[goal]]
figure = "die_area_um2"           # outline fixed at RTL freeze: 1,515.84 by 900 um at 52% utilization
max = 1364256
