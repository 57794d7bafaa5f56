// Prints the stretch of a bench run between the release of the resets and the first FFT bin.
`timescale 1ns / 1ps

module idle_window;

  realtime first_release = -1.0;
  realtime last_release = -1.0;

  wire resets_released = dab_demod_tb.rst_fft_n && dab_demod_tb.rst_dsp_n && dab_demod_tb.rst_cfg_n;

  always @(posedge resets_released) begin
    if (first_release < 0.0)
      first_release = $realtime;
    last_release = $realtime;
  end

  initial begin
    @(posedge dab_demod_tb.fft_valid);
    if (last_release < 0.0 || !resets_released)
      $fatal(1, "idle_window: the first FFT bin came before the resets were released");
    $display("IDLE_WINDOW first_release_ns %0.3f last_release_ns %0.3f first_bin_ns %0.3f", first_release, last_release, $realtime);
    $finish;
  end

endmodule
