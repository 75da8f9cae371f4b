# Atitlanis-DENC top level: the specification's limits, speed grade 1.25 GHz
kind = "block"
kit = "asap7"
cells = 24000                       # twice the top's own estimate of 12,000 cells

[timing]

# Clocks
[[timing.clock]]
name = "dac_clk"
modes = ["func"]
period_ns = 0.8
uncertainty_ns = [0.010, 0.030]

[[timing.clock]]
name = "apb_clk"
modes = ["func"]
period_ns = 10.0
uncertainty_ns = [0.010, 0.030]

[[timing.clock]]
name = "*"
modes = ["shift"]
period_ns = 10.0
uncertainty_ns = [0.010, 0.030]

# Ports in functional mode
[[timing.port]]
name = "smp_*"
modes = ["func"]
input_ns = [0.0, 0.500]
driver = "BUFx4_ASAP7_75t_L"

[[timing.port]]
name = "code_*"
modes = ["func"]
output_ns = [0.0, 0.350]
load_ff = 4.0

[[timing.port]]
name = "apb_p*"
modes = ["func"]
input_ns = [0.0, 4.500]
output_ns = [0.0, 4.500]
driver = "BUFx4_ASAP7_75t_L"
load_ff = 5.0

[[timing.port]]
name = "*"
modes = ["func"]
driver = "BUFx4_ASAP7_75t_L"
load_ff = 5.0

# Ports in scan shift
[[timing.port]]
name = "*"
modes = ["shift"]
driver = "BUFx4_ASAP7_75t_L"
load_ff = 5.0

[limits]
ir_drop_pct = 2.0                   # of the 3% per rail; the tile holds the other 1%

[routing]
top_layer = "M7"
top_supply_layer = "M9"

[power]
macro_mw.fakeregfile_128x64 = 3.75     # 3 mW at 1.0 GHz, scaled to 1.25 GHz

# Latency at zero alignment delay and sustained code rate, from the bench's workload run
[[goal]]
figure = "bench_latency_cycles"
max = 22

[[goal]]
figure = "bench_codes_per_cycle"
min = 32

# The outline of this grade joins as a goal at its RTL freeze, from 52% utilization.
