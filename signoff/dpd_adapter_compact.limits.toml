kind = "block"
kit = "asap7"
cells = 50000

[limits]
ir_drop_pct = 2

[routing]
top_layer = "M7"
top_supply_layer = "M9"

[power]
macro_mw = { fakeram7_256x256 = 3.0, fakeram7_64x256 = 1.5, fakeram_256x64 = 1.0 }

[[timing.clock]]
name = "clk"
modes = ["func"]
period_ns = 0.943
uncertainty_ns = [0.008, 0.028]

[[timing.clock]]
name = "clk"
modes = ["shift"]
period_ns = 10.0
uncertainty_ns = [0.008, 0.028]

[[timing.clock]]
name = "pclk"
modes = ["func", "shift"]
period_ns = 10.0
uncertainty_ns = [0.008, 0.028]

[[timing.port]]
name = "cap_*"
modes = ["func"]
input_ns = [0.0, 0.425]
output_ns = [0.0, 0.425]

[[timing.port]]
name = "coef_*"
modes = ["func"]
input_ns = [0.0, 0.380]
output_ns = [0.0, 0.380]

[[timing.port]]
name = "done"
modes = ["func"]
output_ns = [0.0, 0.470]

[[timing.port]]
name = "irq"
modes = ["func"]
output_ns = [0.0, 0.470]

[[timing.port]]
name = "apb_*"
modes = ["func"]
input_ns = [0.0, 5.0]
output_ns = [0.0, 5.0]

[[goal]]
figure = "solve_cycles_at_8_lanes"
value = "bench_solve_cycles * bench_lanes / 8"
max = 40000

# Derivative outline for area recovery: at most 44,000 um2, about 81% of the 54,196 um2 of release 1.0.
[[goal]]
figure = "die_area_um2"
max = 44000
