// Measures how long after a dropped bin STATUS.FIFO_OVERFLOW is set for it.
`timescale 1ns / 1ps

module overflow_latency;

  wire clk_fft  = dab_demod_tb.clk_fft;
  wire clk_cfg  = dab_demod_tb.clk_cfg;
  wire overflow = dab_demod_tb.dut.u_fft_bridge.overflow;
  wire request  = dab_demod_tb.dut.u_fft_bridge.overflow_request;
  wire set      = dab_demod_tb.dut.u_axi_regs.overflow_event;

  real     bound = 0.0;        // cycles of clk_cfg from the last dropped bin to a setting, as stated
  realtime cfg_period = 0.0;
  realtime last_cfg_edge = -1.0;
  realtime last_drop = -1.0;
  realtime waiting [$];        // drops not yet carried by a rising request
  realtime carried [$];        // drops whose request has risen, waiting for the setting
  bit      drop_next = 0;
  bit      set_next = 0;
  bit      request_last = 0;
  int      drops = 0;
  int      settings = 0;
  int      late = 0;
  realtime worst_drop = 0.0;   // longest from one drop to the setting that reports it
  realtime worst_after = 0.0;  // longest from the last drop to any setting
  realtime worst_after_at = 0.0;
  realtime released_at = -1.0;       // last release of rst_dsp_n
  realtime worst_release = 0.0;  // longest from that release to a setting, where drops went on past it

  always @(posedge dab_demod_tb.rst_dsp_n)
    released_at = $realtime;

  initial
    if (!$value$plusargs("overflow_bound=%f", bound))
      $fatal(1, "overflow_latency: no +overflow_bound given");

  // Drops and settings are seen at the falling edge and dated at the rising edge that takes them
  always @(negedge clk_fft)
    drop_next = overflow === 1'b1;

  always @(posedge clk_fft) begin
    if (drop_next) begin
      drops++;
      last_drop = $realtime;
      waiting.push_back($realtime);
    end
    drop_next = 0;
  end

  always @(request) begin
    if (request === 1'b1 && !request_last)
      while (waiting.size() > 0)
        carried.push_back(waiting.pop_front());
    request_last = request === 1'b1;
  end

  always @(negedge clk_cfg)
    set_next = set === 1'b1;

  always @(posedge clk_cfg) begin
    if (last_cfg_edge >= 0.0)
      cfg_period = $realtime - last_cfg_edge;
    last_cfg_edge = $realtime;
    if (set_next) begin
      settings++;
      while (carried.size() > 0) begin
        realtime latency = $realtime - carried.pop_front();
        if (latency > worst_drop)
          worst_drop = latency;
      end
      if (last_drop >= 0.0 && $realtime - last_drop > worst_after) begin
        worst_after = $realtime - last_drop;
        worst_after_at = $realtime;
      end
      if (dab_demod_tb.rst_dsp_n === 1'b1 && released_at >= 0.0 && last_drop > released_at
          && $realtime - released_at > worst_release)
        worst_release = $realtime - released_at;
      if (last_drop >= 0.0 && $realtime - last_drop > bound * cfg_period) begin
        late++;
        $display("[%0t] ERROR overflow_latency: FIFO_OVERFLOW set %0.2f clk_cfg cycles after the last dropped bin, stated bound %0.2f",
                 $time, ($realtime - last_drop) / cfg_period, bound);
      end
    end
    set_next = 0;
  end

  final begin
    $display("overflow_latency: %0d dropped bins, %0d settings, worst %0.2f clk_cfg cycles from a drop to its setting",
             drops, settings, worst_drop / cfg_period);
    $display("overflow_latency: worst %0.2f clk_cfg cycles from the last dropped bin to a setting, at %0.3f ns",
             worst_after / cfg_period, worst_after_at);
    $display("overflow_latency: worst %0.2f clk_cfg cycles from a release of rst_dsp_n to a setting, after drops past the release",
             worst_release / cfg_period);
    if (drops == 0 || settings == 0)
      $error("overflow_latency: no dropped bin was reported");
    else if (late != 0)
      $error("overflow_latency: %0d settings later than %0.2f clk_cfg cycles after the last dropped bin", late, bound);
    else
      $display("OVERFLOW LATENCY PASS: every setting within %0.2f clk_cfg cycles of the last dropped bin", bound);
  end

endmodule
