kind = "block"
kit = "ihp-sg13g2"
cells = 64000
related_clocks = [["clk_dsp", "clk_cfg"]]

[limits]
ir_drop_pct = 3

[routing]
top_layer = "Metal5"
top_supply_layer = "TopMetal1"

[timing]
max_delay_ns = 8.33333

[[timing.clock]]
name = ["clk_dsp"]
modes = ["func", "capture"]
period_ns = 8.33333
uncertainty_ns = [0.05, 0.25]

[[timing.clock]]
name = ["clk_fft"]
modes = ["func", "capture"]
period_ns = 10.17253
uncertainty_ns = [0.05, 0.3]

[[timing.clock]]
name = ["clk_cfg"]
modes = ["func"]
period_ns = 16.66667
uncertainty_ns = [0.05, 0.5]

[[timing.clock]]
name = ["scan_clk"]
modes = ["shift", "capture"]
period_ns = 40.0
uncertainty_ns = [0.05, 0.5]

[[timing.port]]
name = ["fft_*"]
modes = ["func", "capture"]
input_ns = [0.0, 4.1]

[[timing.port]]
name = ["sb_*"]
modes = ["func", "capture"]
input_ns = [0.0, 3.7]
output_ns = [0.0, 3.7]

[[timing.port]]
name = ["s_axi_*"]
modes = ["func"]
input_ns = [0.0, 9.0]
output_ns = [0.0, 9.0]

[[goal]]
figure = "bench_symbol_cycles"
max = 2525

[[goal]]
figure = "die_area_um2"
min = 3264300
max = 3264600

[[goal]]
figure = "die_aspect"
value = "die_width_um / die_height_um"
min = 1.99
max = 2.01
