kind = "block"
kit = "asap7"
cells = 28000

[limits]
ir_drop_pct = 1.4

[timing]

[[timing.clock]]
name = ["clk"]
modes = ["func"]
period_ns = 0.8

[[timing.clock]]
name = ["hclk"]
modes = ["func"]
period_ns = 2.5

[[timing.clock]]
name = ["*"]
modes = ["shift"]
period_ns = 10.0

[[timing.clock]]
name = ["*"]
uncertainty_ns = [0.008, 0.030]

[[timing.port]]
name = ["m_axi_*"]
modes = ["func"]
input_ns = [0.0, 0.364]
output_ns = [0.0, 0.364]

[[timing.port]]
name = ["ahb_*", "irq"]
modes = ["func"]
input_ns = [0.0, 1.25]
output_ns = [0.0, 1.25]

[[timing.port]]
name = ["*"]
modes = ["shift"]
input_pct = [0, 40]
output_pct = [0, 40]

[[timing.port]]
name = ["*"]
driver = "BUFx2_ASAP7_75t_R"
load_ff = 4.0

[routing]
top_layer = "M7"
top_supply_layer = "M9"

[power]
macro_mw = { fakeram7_256x32 = 2.84, fakeram_256x64 = 2.84 }

[[goal]]
figure = "bench_pixels_per_kcycle"
min = 3619
