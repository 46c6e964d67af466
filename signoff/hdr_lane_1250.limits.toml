kind = "block"
kit = "asap7"
cells = 52000

[limits]
ir_drop_pct = 0.6

[timing]

[[timing.clock]]
name = ["clk"]
modes = ["func"]
period_ns = 0.8

[[timing.clock]]
name = ["*"]
modes = ["shift"]
period_ns = 10.0

[[timing.clock]]
name = ["*"]
uncertainty_ns = [0.008, 0.030]

[routing]
top_layer = "M5"
top_supply_layer = "M5"

[power]
macro_mw = { fakeram_256x64 = 2.84, fakeram7_128x64 = 2.05 }

[[goal]]
figure = "bench_pixels_per_kcycle"
min = 905

[[goal]]
figure = "die_area_um2"
max = 18220
