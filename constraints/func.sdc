set constraint_mode func

# CLOCKS
create_clock -name clk_dsp -period 8.33333 [get_ports clk_dsp]
create_clock -name clk_fft -period 10.17253 [get_ports clk_fft]
# clk_cfg is the DSP PLL divided by two with aligned edges, so it is timed together with clk_dsp
create_clock -name clk_cfg -period 16.66667 [get_ports clk_cfg]

set_clock_uncertainty -setup 0.25 [get_clocks clk_dsp]
set_clock_uncertainty -setup 0.30 [get_clocks clk_fft]
set_clock_uncertainty -setup 0.50 [get_clocks clk_cfg]
set_clock_uncertainty -hold 0.05 [all_clocks]

# The SoC may leave the clk_cfg pin up to 0.30 ns before or after the clk_dsp
# pin. That skew is budgeted here as inter-clock uncertainty, which replaces
# the clocks' own uncertainty on paths between the two, so each figure is the
# capturing clock's own (0.25 or 0.50 ns setup, 0.05 ns hold) plus 0.30 ns.
set_clock_uncertainty -setup 0.55 -from [get_clocks clk_cfg] -to [get_clocks clk_dsp]
set_clock_uncertainty -setup 0.80 -from [get_clocks clk_dsp] -to [get_clocks clk_cfg]
set_clock_uncertainty -hold 0.35 -from [get_clocks clk_cfg] -to [get_clocks clk_dsp]
set_clock_uncertainty -hold 0.35 -from [get_clocks clk_dsp] -to [get_clocks clk_cfg]

# MODE
# Functional operation keeps test_mode and scan_en low, so every clock root
# selects its functional clock and the root gates stay open.
set_case_analysis 0 [get_ports test_mode]
# Functional operation keeps scan_en low, so the scan flops take their data input.
set_case_analysis 0 [get_ports scan_en]
# Outside test the SoC holds the scan inputs low. The scan outputs are gated
# by scan_en and stay low too.
set_case_analysis 0 [get_ports {scan_in[*]}]

source constraints/environment.sdc
source constraints/interfaces.sdc
source constraints/crossings.sdc
