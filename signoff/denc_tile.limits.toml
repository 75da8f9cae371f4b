# Atitlanis-DENC tile: the specification's limits, speed grade 1.25 GHz
kind = "block"
kit = "asap7"
cells = 52000                       # twice the estimate of 26,000 cells a tile

[timing]

# Clocks
[[timing.clock]]
name = "dac_clk"
modes = ["func"]
period_ns = 0.8
uncertainty_ns = [0.010, 0.030]

[[timing.clock]]
name = "*"
modes = ["shift"]
period_ns = 10.0
uncertainty_ns = [0.010, 0.030]

[limits]
ir_drop_pct = 1.0                   # of the 3% per rail; the top holds the other 2%

[routing]
top_layer = "M6"
top_supply_layer = "M6"

# The outline of this grade joins as a goal at its RTL freeze, from 57% utilization.
