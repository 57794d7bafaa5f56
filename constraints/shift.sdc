set constraint_mode shift

# CLOCKS
create_clock -name scan_clk -period 40.0 [get_ports scan_clk]
# The PLLs keep running in shift, and the clock controllers' own registers
# run on them; every other register takes scan_clk.
create_clock -name clk_dsp -period 8.33333 [get_ports clk_dsp]
create_clock -name clk_fft -period 10.17253 [get_ports clk_fft]

set_clock_uncertainty -setup 0.50 [get_clocks scan_clk]
set_clock_uncertainty -setup 0.25 [get_clocks clk_dsp]
set_clock_uncertainty -setup 0.30 [get_clocks clk_fft]
set_clock_uncertainty -hold 0.05 [all_clocks]

# MODE
# The tester holds test_mode high for the whole pattern set.
set_case_analysis 1 [get_ports test_mode]
# While scan_en is high the controllers of clk_dsp and clk_fft sit in their
# shift state, which selects scan_clk.
set_case_analysis 1 [get_pins {u_occ_dsp.u_mux.u_cell/S u_occ_fft.u_mux.u_cell/S}]
# The shift state holds the root gates of clk_dsp and clk_fft open.
set_case_analysis 1 [get_pins {u_occ_dsp.u_gate.u_cell/GATE u_occ_fft.u_gate.u_cell/GATE}]

source constraints/environment.sdc
source constraints/interfaces.sdc
source constraints/crossings.sdc
