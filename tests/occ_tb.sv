`timescale 1ns / 1ps

module occ_tb;

  localparam realtime DSP_PERIOD = 8.33333;
  localparam realtime FFT_PERIOD = 10.17253;
  localparam realtime SCAN_PERIOD = 40.0;
  localparam realtime SLACK = 0.01;
  localparam int PATTERNS = 9;
  localparam int SHIFT_PULSES = 4;

  logic clk_dsp = 1'b0;
  logic clk_fft = 1'b0;
  logic scan_clk = 1'b0;
  logic reset_n;
  logic test_mode = 1'b0;
  logic scan_en = 1'b0;
  logic dsp_out;
  logic fft_out;

  int errors = 0;
  int capture_periods = 3;   // scan_en low time in scan_clk periods

  occ u_dsp (
      .clk_functional (clk_dsp),
      .clk_scan       (scan_clk),
      .reset_n        (reset_n),
      .test_mode      (test_mode),
      .scan_en        (scan_en),
      .clk_out        (dsp_out)
  );

  occ u_fft (
      .clk_functional (clk_fft),
      .clk_scan       (scan_clk),
      .reset_n        (reset_n),
      .test_mode      (test_mode),
      .scan_en        (scan_en),
      .clk_out        (fft_out)
  );

  initial forever #(DSP_PERIOD / 2.0) clk_dsp = ~clk_dsp;

  initial begin
    #(1.7);
    forever #(FFT_PERIOD / 2.0) clk_fft = ~clk_fft;
  end

  task automatic fail(input string message);
    errors++;
    $display("[%0t] ERROR %s", $time, message);
    $error("%s", message);
  endtask

  // PULSE RECORDS
  // Every high phase of each output is kept with its rising time and width.

  realtime dsp_rise [$];
  realtime dsp_width [$];
  realtime fft_rise [$];
  realtime fft_width [$];
  realtime scan_rise [$];
  realtime dsp_edge = 0.0;
  realtime fft_edge = 0.0;
  bit      watching = 1'b0;

  task automatic record(input string name, input realtime half_period, input logic clock, inout realtime last_edge,
                        ref realtime rises [$], ref realtime widths [$]);
    if (clock === 1'bx || clock === 1'bz) begin
      if (watching)
        fail($sformatf("%s clock output is %b", name, clock));
      return;
    end
    if (watching) begin
      if (clock === 1'b1) begin
        if ($realtime - last_edge < half_period - SLACK)
          fail($sformatf("%s low phase of %0.3f ns is a runt", name, $realtime - last_edge));
        rises.push_back($realtime);
      end else begin
        if ($realtime - last_edge < half_period - SLACK)
          fail($sformatf("%s high phase of %0.3f ns is a runt", name, $realtime - last_edge));
        if (rises.size() > widths.size())
          widths.push_back($realtime - last_edge);
      end
    end
    last_edge = $realtime;
  endtask

  always @(dsp_out)
    record("clk_dsp", DSP_PERIOD / 2.0, dsp_out, dsp_edge, dsp_rise, dsp_width);

  always @(fft_out)
    record("clk_fft", FFT_PERIOD / 2.0, fft_out, fft_edge, fft_rise, fft_width);

  always @(posedge scan_clk)
    if (watching)
      scan_rise.push_back($realtime);

  // WINDOW CHECKS

  function automatic bit near(input realtime a, input realtime b);
    return a > b - SLACK && a < b + SLACK;
  endfunction

  // Capture window [from, to): exactly two functional pulses one period apart, nothing else.
  task automatic check_capture(input string name, input realtime period, input realtime from, input realtime to,
                               ref realtime rises [$], ref realtime widths [$]);
    int count = 0;
    realtime first = 0.0;
    foreach (rises[i]) begin
      if (rises[i] < from || rises[i] >= to)
        continue;
      if (i < widths.size() && !near(widths[i], period / 2.0))
        fail($sformatf("%s capture pulse at %0.3f ns is %0.3f ns wide", name, rises[i], widths[i]));
      if (count == 0)
        first = rises[i];
      else if (count == 1 && !near(rises[i] - first, period))
        fail($sformatf("%s capture pulses %0.3f ns apart, expected %0.3f", name, rises[i] - first, period));
      count++;
    end
    if (count != 2)
      fail($sformatf("%s gave %0d pulses in the capture window at %0.3f ns, expected 2", name, count, from));
  endtask

  // Shift window [from, to): one scan_clk pulse on the output for every scan_clk pulse, nothing else.
  task automatic check_shift(input string name, input realtime from, input realtime to,
                             ref realtime rises [$], ref realtime widths [$]);
    realtime seen [$];
    realtime sent [$];
    foreach (rises[i]) begin
      if (rises[i] < from || rises[i] >= to)
        continue;
      seen.push_back(rises[i]);
      if (i < widths.size() && !near(widths[i], SCAN_PERIOD / 2.0))
        fail($sformatf("%s pulse at %0.3f ns in shift is %0.3f ns wide", name, rises[i], widths[i]));
    end
    foreach (scan_rise[i])
      if (scan_rise[i] >= from && scan_rise[i] < to)
        sent.push_back(scan_rise[i]);
    if (seen.size() != sent.size())
      fail($sformatf("%s gave %0d pulses in the shift window at %0.3f ns for %0d scan_clk pulses",
                     name, seen.size(), from, sent.size()));
    else
      foreach (seen[i])
        if (!near(seen[i], sent[i]))
          fail($sformatf("%s shift pulse at %0.3f ns, scan_clk rose at %0.3f", name, seen[i], sent[i]));
  endtask

  // SCAN PROTOCOL

  task automatic scan_pulse();
    scan_clk = 1'b1;
    #(SCAN_PERIOD / 2.0);
    scan_clk = 1'b0;
    #(SCAN_PERIOD / 2.0);
  endtask

  initial begin
    realtime capture_start;
    realtime shift_start;
    void'($value$plusargs("capture_periods=%d", capture_periods));

    // functional mode
    #(1.0);
    reset_n = 1'b0;
    #(50.0);
    reset_n = 1'b1;
    #(100.0);
    watching = 1'b1;
    #(200.0);
    if (dsp_rise.size() < 22 || fft_rise.size() < 18)
      fail($sformatf("functional mode gave %0d and %0d pulses", dsp_rise.size(), fft_rise.size()));
    watching = 1'b0;

    // shift mode, then capture patterns at the shortest protocol limits
    test_mode = 1'b1;
    scan_en = 1'b1;
    #(200.0);
    dsp_rise.delete();
    dsp_width.delete();
    fft_rise.delete();
    fft_width.delete();
    watching = 1'b1;
    shift_start = $realtime;
    for (int pattern = 0; pattern < PATTERNS; pattern++) begin
      repeat (SHIFT_PULSES) scan_pulse();
      #(1.13 * pattern);
      check_shift("clk_dsp", shift_start, $realtime, dsp_rise, dsp_width);
      check_shift("clk_fft", shift_start, $realtime, fft_rise, fft_width);

      capture_start = $realtime;
      scan_en = 1'b0;
      #(SCAN_PERIOD);
      if (capture_periods >= 3) begin
        scan_pulse();
        #((capture_periods - 2) * SCAN_PERIOD);
      end
      scan_en = 1'b1;
      #(SCAN_PERIOD);
      shift_start = $realtime;
      check_capture("clk_dsp", DSP_PERIOD, capture_start, shift_start, dsp_rise, dsp_width);
      check_capture("clk_fft", FFT_PERIOD, capture_start, shift_start, fft_rise, fft_width);
    end
    repeat (SHIFT_PULSES) scan_pulse();
    check_shift("clk_dsp", shift_start, $realtime, dsp_rise, dsp_width);
    check_shift("clk_fft", shift_start, $realtime, fft_rise, fft_width);

    $display("occ_tb: %0d capture patterns, %0d errors", PATTERNS, errors);
    if (errors == 0)
      $display("OCC PASS");
    else
      $display("OCC FAIL");
    $finish;
  end

  initial begin
    #(20_000.0);
    fail("watchdog");
    $display("OCC FAIL");
    $finish;
  end

endmodule
