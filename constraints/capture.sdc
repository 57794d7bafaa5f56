set constraint_mode capture

# CLOCKS
create_clock -name clk_dsp -period 8.33333 [get_ports clk_dsp]
create_clock -name clk_fft -period 10.17253 [get_ports clk_fft]
create_clock -name scan_clk -period 40.0 [get_ports scan_clk]

set_clock_uncertainty -setup 0.25 [get_clocks clk_dsp]
set_clock_uncertainty -setup 0.30 [get_clocks clk_fft]
set_clock_uncertainty -setup 0.50 [get_clocks scan_clk]
set_clock_uncertainty -hold 0.05 [all_clocks]

# MODE
# Capture runs with test_mode high, and the clk_cfg root then selects scan_clk.
set_case_analysis 1 [get_ports test_mode]
# Capture runs with scan_en low, so the scan flops take their data input.
set_case_analysis 0 [get_ports scan_en]
# In capture the controllers of clk_dsp and clk_fft select the functional clock
# and pulse the root gate, whose enable stays timed.
set_case_analysis 0 [get_pins {u_occ_dsp.u_mux.u_cell/S u_occ_fft.u_mux.u_cell/S}]

source constraints/environment.sdc
source constraints/interfaces.sdc
source constraints/crossings.sdc
