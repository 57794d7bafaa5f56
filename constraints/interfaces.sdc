source /opt/signoff/sdc.tcl

set fft_inputs [get_ports {fft_data[*] fft_bin[*] fft_sym_start fft_sym_type[*] fft_valid}]
set soft_bit_inputs [get_ports sb_ready]
set soft_bit_outputs [get_ports {sb_data[*] sb_valid sb_sym_start sb_sym_count[*]}]
set axi_inputs [get_ports {s_axi_awaddr[*] s_axi_awvalid s_axi_wdata[*] s_axi_wstrb[*] s_axi_wvalid s_axi_bready s_axi_araddr[*] s_axi_arvalid s_axi_rready}]
set axi_outputs [get_ports {s_axi_awready s_axi_wready s_axi_bresp[*] s_axi_bvalid s_axi_arready s_axi_rdata[*] s_axi_rresp[*] s_axi_rvalid}]
set scan_inputs [get_ports {scan_in[*]}]
set scan_enable [get_ports scan_en]
set scan_outputs [get_ports {scan_out[*]}]

if {$constraint_mode in {func capture}} {

  # FFT INPUT (clk_fft)
  set outside [at_mean_arrival clk_fft]
  set_input_delay {*}$outside -max 4.1 $fft_inputs
  set_input_delay {*}$outside -min 0.0 $fft_inputs

  # SOFT-BIT OUTPUT (clk_dsp)
  set outside [at_mean_arrival clk_dsp]
  set_input_delay {*}$outside -max 3.7 $soft_bit_inputs
  set_input_delay {*}$outside -min 0.0 $soft_bit_inputs
  set_output_delay {*}$outside -max 3.7 $soft_bit_outputs
  set_output_delay {*}$outside -min 0.0 $soft_bit_outputs
}

# REGISTER SLAVE (clk_cfg, on scan_clk outside functional mode)
if {$constraint_mode eq "func"} {
  set outside [at_mean_arrival clk_cfg]
} else {
  set outside [at_mean_arrival scan_clk]
}
set_input_delay {*}$outside -max 9.0 $axi_inputs
set_input_delay {*}$outside -min 0.0 $axi_inputs
set_output_delay {*}$outside -max 9.0 $axi_outputs
set_output_delay {*}$outside -min 0.0 $axi_outputs

if {$constraint_mode in {shift capture}} {

  # TEST PORTS (scan_clk)
  # The SoC test controller samples scan_out on scan_clk with 16 ns of the
  # 40 ns period.
  set outside [at_mean_arrival scan_clk]
  set_output_delay {*}$outside -max 16.0 $scan_outputs
  set_output_delay {*}$outside -min 0.0 $scan_outputs
}

if {$constraint_mode eq "shift"} {

  # It launches scan_in with 16 ns of the period, and its own clock-to-output
  # and wiring give at least 4 ns, which keeps the chain heads free of hold
  # buffers.
  set outside [at_mean_arrival scan_clk]
  set_input_delay {*}$outside -max 16.0 $scan_inputs
  set_input_delay {*}$outside -min 4.0 $scan_inputs

  # The capture protocol lets scan_en change only while scan_clk is low, a
  # whole period before the next rising edge. It is therefore timed as if
  # launched within 2 ns after the rising edge a period earlier, which gives
  # the same setup and a pessimistic hold. The short budget leaves room for
  # the bounds on the controllers' synchronizers, which count the input delay.
  set_input_delay {*}$outside -max 2.0 $scan_enable
  set_input_delay {*}$outside -min 0.5 $scan_enable

  # Functional ports shift with every register, and the tester times them alike.
  set_input_delay {*}$outside -max 16.0 [concat $fft_inputs $soft_bit_inputs]
  set_input_delay {*}$outside -min 4.0 [concat $fft_inputs $soft_bit_inputs]
  set_output_delay {*}$outside -max 16.0 $soft_bit_outputs
  set_output_delay {*}$outside -min 0.0 $soft_bit_outputs
}
