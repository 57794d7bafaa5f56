include = ["signoff/dab_demod.limits.toml", "signoff/power_sources.toml"]
design = "design.json"

[files]
synth = "build/synth/dab_demod.v"
def = "build/flow/final.def"
gds = "build/flow/final.gds"

[[macro]]
name = "RM_IHPSG13_1P_512x64_c2_bm_bist"

[[macro]]
name = "RM_IHPSG13_1P_512x32_c2_bm_bist"

[[mode]]
name = "func"
sdc = ["constraints/func.sdc"]

[[mode]]
name = "shift"
sdc = ["constraints/shift.sdc"]

[[mode]]
name = "capture"
sdc = ["constraints/capture.sdc"]

[[timing.port]]
name = "*"
driver = "sg13g2_buf_4"
load_ff = 10


# The clock controllers' own registers keep their functional clocks in shift
[[timing.clock]]
name = ["clk_dsp"]
modes = ["shift"]
period_ns = 8.33333
uncertainty_ns = [0.05, 0.25]

[[timing.clock]]
name = ["clk_fft"]
modes = ["shift"]
period_ns = 10.17253
uncertainty_ns = [0.05, 0.3]

[[timing.port]]
name = ["scan_in*"]
modes = ["shift"]
input_ns = [4.0, 16.0]

[[timing.port]]
name = ["scan_en"]
modes = ["shift"]
input_ns = [0.5, 2.0]

[[timing.port]]
name = ["scan_out*"]
modes = ["shift", "capture"]
output_ns = [0.0, 16.0]

[[timing.port]]
name = ["fft_*", "sb_*"]
modes = ["shift"]
input_ns = [4.0, 16.0]
output_ns = [0.0, 16.0]

[[timing.port]]
name = ["s_axi_*"]
modes = ["shift", "capture"]
input_ns = [0.0, 9.0]
output_ns = [0.0, 9.0]

[[inserted]]
hold = { scan_en = 0 }
ports = ["scan_in*", "scan_out*"]
stage = "layout"
reason = "scan flops, chains and the scan_out gates are added in layout"
