# Fit engine partition: the specification's limits
kind = "block"
kit = "ihp-sg13g2"
cells = 19000                  # ceiling: twice one engine's logic estimate (9,500)

[limits]
ir_drop_pct = 1.0              # partition's share of the 3% per-rail budget; the top holds 2.0

[routing]
top_layer = "Metal5"           # supply pins on TopMetal1; the top joins them from TopMetal2

[[timing.clock]]
name = "clk"
modes = ["func"]
period_ns = 8.5106
uncertainty_ns = [0.05, 0.25]

[[timing.clock]]
name = "clk"
modes = ["shift"]
period_ns = 40.0
uncertainty_ns = [0.05, 0.25]

[[goal]]
figure = "bench_max_iteration_cycles"      # one fit iteration, residual to next residual, over all runs
max = 8.0
