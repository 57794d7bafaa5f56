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

# STRUCTURE

[[allow]]
what = "constant_output"
names = ["s_axi_bresp", "s_axi_rresp"]
reason = "every AXI response is OKAY, as the interface description states"

[[allow]]
what = "constant_output"
names = ["s_axi_rdata[27]", "s_axi_rdata[28]", "s_axi_rdata[29]", "s_axi_rdata[31]"]
reason = "only ID sets read data bits above 25, and its value 0x44414231 has these four at 0, so they are tied low"

[[allow]]
what = "unread_input"
names = ["s_axi_araddr[0]", "s_axi_araddr[1]", "s_axi_awaddr[0]", "s_axi_awaddr[1]", "s_axi_wdata[16]", "s_axi_wdata[17]", "s_axi_wdata[18]", "s_axi_wdata[19]", "s_axi_wdata[20]", "s_axi_wdata[21]", "s_axi_wdata[22]", "s_axi_wdata[23]", "s_axi_wdata[24]", "s_axi_wdata[25]", "s_axi_wdata[26]", "s_axi_wdata[27]", "s_axi_wdata[28]", "s_axi_wdata[29]", "s_axi_wdata[30]", "s_axi_wdata[31]", "s_axi_wstrb[2]", "s_axi_wstrb[3]"]
reason = "registers are word-addressed, so address bits 1:0 are ignored, and no register has bits above 15, so write data bits 31:16 and their strobes are never read"

# CROSSINGS

[[crossing]]
scheme = "synchroniser"
from = ["u_cdc_fifo.read_gray", "u_cdc_fifo.write_gray", "u_axi_regs.config_request", "u_axi_regs.overflow_acknowledge", "u_fft_bridge.config_acknowledge", "u_fft_bridge.overflow_request", "u_fft_bridge.report_toggle"]
reason = "FIFO Gray pointers, and the request, acknowledge and report toggles of the held-register crossings, each into a two-stage sync_cell"

[[crossing]]
scheme = "qualified"
from = ["u_cdc_fifo.memory", "u_axi_regs.config_gain", "u_axi_regs.config_offset", "u_prs_corr.peak", "u_prs_corr.correlation"]
reason = "FIFO words read only behind the synchronized write pointer; gain, offset and correlator results held stable and taken only after their synchronized request or report toggle"

[[crossing]]
scheme = "reset"
from = ["rst_cfg_n", "rst_dsp_n", "rst_fft_n"]
to = ["u_reset_sync_cfg.*", "u_reset_sync_dsp.*", "u_reset_sync_fft.*"]
modes = ["func"]
reason = "each reset port asserts asynchronously and is released through its domain's reset_sync"

[[crossing]]
scheme = "reset"
from = ["u_reset_sync_cfg.released", "u_reset_sync_dsp.released", "u_reset_sync_fft.released"]
modes = ["func"]
reason = "a domain's synchronized reset reaches another domain only through a two-stage sync_cell, which clears that side on a clock edge"

[[crossing]]
scheme = "other"
from = ["rst_dsp_n", "rst_fft_n"]
to = ["u_occ_dsp.*", "u_occ_fft.*"]
modes = ["func"]
reason = "the clock controllers are reset by the raw port; with test_mode low their state selects nothing, and in test mode the tester releases the resets before the first pattern"

[[crossing]]
scheme = "other"
from = ["rst_cfg_n", "rst_dsp_n", "rst_fft_n"]
modes = ["shift", "capture"]
reason = "in test mode the reset synchronizers are bypassed and the tester holds the reset ports static through shift and capture"

[[crossing]]
scheme = "static"
from = ["u_axi_regs.llr_shift", "u_axi_regs.overrun_clear", "u_axi_regs.drops_clear", "u_dsp_core.locked", "u_dsp_core.u_doppler_est.doppler_shift", "u_out_stage.drop_count", "u_out_stage.sb_overrun", "u_out_stage.sym_count"]
modes = ["capture"]
reason = "configuration and status between clk_cfg and clk_dsp, synchronous in functional mode; in capture the clk_cfg registers hold their shifted values across the two at-speed pulses and take their one scan_clk edge at least 14.9 ns after the last of them, bounded by set_max_delay"
