set crossing_bound 8.33333

# RESETS
# The reset ports are asynchronous. Each is bounded to one clk_dsp period from
# the port to every reset pin it reaches, and hold does not apply to it.
set reset_inputs [get_ports {rst_fft_n rst_dsp_n rst_cfg_n}]
set_max_delay $crossing_bound -ignore_clock_latency -from $reset_inputs
set_false_path -hold -from $reset_inputs

if {$constraint_mode in {func capture}} {

  # CLK_FFT AND CLK_DSP (cdc_fifo)
  # Gray pointers and reset flags enter two-stage synchronizers. One clk_dsp
  # period on each synchronizer input keeps the pointer skew within one read
  # cycle, and hold is meaningless between the unrelated clocks.
  set fifo_synchronizers [get_pins {u_cdc_fifo.*sync*.meta*/D}]
  set_max_delay $crossing_bound -ignore_clock_latency -to $fifo_synchronizers
  set_false_path -hold -to $fifo_synchronizers

  # A FIFO word is written a pointer synchronization before clk_dsp reads it,
  # so its path to clk_dsp gets the same bound as the pointers.
  set fifo_words [get_cells {u_cdc_fifo.memory*}]
  set_max_delay $crossing_bound -ignore_clock_latency -from $fifo_words -to [get_clocks clk_dsp]
  set_false_path -hold -from $fifo_words -to [get_clocks clk_dsp]
}

if {$constraint_mode eq "func"} {

  # CLK_CFG AND CLK_FFT
  # Configuration goes to clk_fft as held registers behind a synchronized
  # toggle, and correlator results come back the same way, so every path
  # between the two clocks is a synchronizer input or held data.
  set_max_delay $crossing_bound -ignore_clock_latency -from [get_clocks clk_cfg] -to [get_clocks clk_fft]
  set_max_delay $crossing_bound -ignore_clock_latency -from [get_clocks clk_fft] -to [get_clocks clk_cfg]
  set_false_path -hold -from [get_clocks clk_cfg] -to [get_clocks clk_fft]
  set_false_path -hold -from [get_clocks clk_fft] -to [get_clocks clk_cfg]
}

if {$constraint_mode eq "capture"} {

  # SCAN_CLK AND THE AT-SPEED CLOCKS
  # In capture the clk_cfg registers take a single scan_clk edge, 80 ns or
  # more after scan_en falls, and both controllers have given their two
  # pulses within 65 ns of that fall. The clk_cfg registers therefore hold
  # their shifted values through the pulses, and neither side launches again
  # until the other has captured, so hold does not apply. The crossing bound
  # lies under the least gap, 14.9 ns from the last clk_fft pulse to the
  # clk_cfg edge, so it covers setup in both directions.
  set_max_delay $crossing_bound -ignore_clock_latency -from [get_clocks scan_clk] -to [get_clocks {clk_dsp clk_fft}]
  set_max_delay $crossing_bound -ignore_clock_latency -from [get_clocks {clk_dsp clk_fft}] -to [get_clocks scan_clk]
  set_false_path -hold -from [get_clocks scan_clk] -to [get_clocks {clk_dsp clk_fft}]
  set_false_path -hold -from [get_clocks {clk_dsp clk_fft}] -to [get_clocks scan_clk]

  # SCAN INPUTS
  # With scan_en low in capture, scan_in reaches only the scan flops' unused
  # scan-data inputs. It is bounded like an asynchronous input, with no budget
  # on scan_clk, since its 16 ns shift budget would count into the bound.
  set_max_delay $crossing_bound -ignore_clock_latency -from [get_ports {scan_in[*]}]
  set_false_path -hold -from [get_ports {scan_in[*]}]
}

if {$constraint_mode eq "shift"} {

  # SCAN_EN INTO THE CLOCK CONTROLLERS
  # Each controller synchronizes scan_en on its functional clock, so that
  # input is a crossing from scan_clk. The clk_fft controller opens its gate
  # up to 35.6 ns after scan_en reaches it, so scan_en must arrive within
  # 4.4 ns of the port, or the shift pulse 40 ns after the edge is lost. Its
  # bound of 6 ns counts the tester's 2 ns budget, which leaves at most 4 ns
  # from the port. The clk_dsp controller opens within 29.2 ns and keeps the
  # crossing bound.
  set fft_controller_bound 6.0
  set dsp_controller_synchronizer [get_pins {u_occ_dsp.u_scan_en_sync.meta*/D}]
  set fft_controller_synchronizer [get_pins {u_occ_fft.u_scan_en_sync.meta*/D}]
  set_max_delay $crossing_bound -ignore_clock_latency -to $dsp_controller_synchronizer
  set_max_delay $fft_controller_bound -ignore_clock_latency -to $fft_controller_synchronizer
  set_false_path -hold -to [concat $dsp_controller_synchronizer $fft_controller_synchronizer]
}
