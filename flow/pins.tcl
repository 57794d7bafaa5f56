# Every port is on the south edge, on Metal2. Within a bus the bits ascend
# from west to east.
set die [$block getDieArea]
set ::die_y0 [ord::dbu_to_microns [$die yMin]]
set ::pin_pitch 1.92

proc bus {name width} {
  set bits {}
  for {set bit 0} {$bit < $width} {incr bit} {
    lappend bits "$name\[$bit\]"
  }
  return $bits
}

proc place_row {ports x} {
  foreach port $ports {
    place_pin -pin_name $port -layer Metal2 -location [list $x $::die_y0] -force_to_die_boundary
    set x [expr {$x + $::pin_pitch}]
  }
  return $x
}

# FFT INPUT
# At the west end, under the input stage.
set fft_ports [concat [bus fft_data 48] [bus fft_bin 11] fft_sym_start [bus fft_sym_type 2] fft_valid]
place_row $fft_ports [expr {$core_x0 + 100.0}]

# REGISTER SLAVE
# West of the centre, in the order of the AXI channels.
set axi_ports [concat \
  [bus s_axi_awaddr 12] s_axi_awvalid s_axi_awready \
  [bus s_axi_wdata 32] [bus s_axi_wstrb 4] s_axi_wvalid s_axi_wready \
  [bus s_axi_bresp 2] s_axi_bvalid s_axi_bready \
  [bus s_axi_araddr 12] s_axi_arvalid s_axi_arready \
  [bus s_axi_rdata 32] [bus s_axi_rresp 2] s_axi_rvalid s_axi_rready]
place_row $axi_ports [expr {$centre_x - 64.0 - ([llength $axi_ports] - 1) * $::pin_pitch}]

# TEST, CLOCKS AND RESETS
# The clock ports lie 24 um apart at the centre, so that each root mux and gate
# fit above its own port, right under the channel of the middle row.
place_row [concat [bus scan_in 8] [bus scan_out 8] test_mode scan_en] [expr {$centre_x - 60.0}]
foreach {port offset} {clk_fft -16.0 clk_dsp 8.0 clk_cfg 32.0 scan_clk 48.0} {
  place_pin -pin_name $port -layer Metal2 -location [list [expr {$centre_x + $offset}] $::die_y0] -force_to_die_boundary
}
place_row {rst_fft_n rst_dsp_n rst_cfg_n} [expr {$centre_x + 56.0}]

# SOFT-BIT OUTPUT
# Ending just west of the soft-bit memories and their halo.
set sb_ports [concat [bus sb_data 32] sb_valid sb_ready sb_sym_start [bus sb_sym_count 8]]
set sb_end [expr {[ord::dbu_to_microns [[$sb_ram0 getBBox] xMin]] - $halo - 2.0}]
place_row $sb_ports [expr {$sb_end - ([llength $sb_ports] - 1) * $::pin_pitch}]
