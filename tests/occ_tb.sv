`timescale 1ns / 1fs

module occ_root_monitor #(
    parameter string   NAME = "clk",
    parameter realtime PERIOD = 10.0
) (
    input logic functional_clock,
    input logic scan_clock,
    input logic gate_enable,
    input logic root
);

  localparam realtime SLACK = 0.001;
  localparam realtime SCAN_HIGH = 20.0;
  localparam int BINS = 16;

  bit      watching = 1'b0;
  int      errors = 0;

  // EDGE RECORDS

  realtime functional_rises [$];
  realtime scan_rises [$];
  realtime gate_shuts [$];
  realtime gate_opens [$];
  realtime rises [$];
  realtime highs [$];       // high width after rises[i], 0 until it falls
  realtime last_edge = 0.0;

  // FIGURES

  realtime narrowest_high = 1.0e9;
  realtime narrowest_low = 1.0e9;
  realtime narrowest_high_at = 0.0;
  realtime narrowest_low_at = 0.0;
  realtime worst_shut = 0.0;
  realtime worst_open = 0.0;
  int      capture_pulses = 0;
  realtime earliest_pulse = 1.0e9;   // after the scan_en fall
  realtime latest_pulse = 0.0;
  realtime least_lead = 1.0e9;       // last pulse to the clk_cfg capture edge
  int      shift_pulses = 0;
  int      scan_pulses = 0;
  bit      fall_bins [BINS];
  bit      rise_bins [BINS];

  // Last pattern, for its summary line
  realtime fall_phase;
  realtime rise_phase;
  realtime shut_latency;
  realtime open_latency;
  realtime lead;
  int      capture_count;
  int      shift_seen;
  int      shift_sent;

  task automatic fail(input string message);
    errors++;
    $display("[%0.3f ns] ERROR %s %s", $realtime, NAME, message);
  endtask

  function automatic bit near(input realtime a, input realtime b);
    return a > b - SLACK && a < b + SLACK;
  endfunction

  function automatic bit has_edge(ref realtime edges [$], input realtime t);
    for (int i = edges.size() - 1; i >= 0; i--) begin
      if (near(edges[i], t))
        return 1'b1;
      if (edges[i] < t - SLACK)
        return 1'b0;
    end
    return 1'b0;
  endfunction

  function automatic realtime first_after(ref realtime edges [$], input realtime t);
    foreach (edges[i])
      if (edges[i] >= t)
        return edges[i];
    return -1.0;
  endfunction

  always @(posedge functional_clock)
    functional_rises.push_back($realtime);

  always @(posedge scan_clock)
    scan_rises.push_back($realtime);

  always @(negedge gate_enable)
    gate_shuts.push_back($realtime);

  always @(posedge gate_enable)
    gate_opens.push_back($realtime);

  always @(root) begin
    realtime width;
    width = $realtime - last_edge;
    if (root !== 1'b0 && root !== 1'b1) begin
      if (watching)
        fail($sformatf("clock output is %b", root));
    end else begin
      if (watching && root) begin
        if (width < narrowest_low) begin
          narrowest_low = width;
          narrowest_low_at = $realtime;
        end
        if (width < PERIOD / 2.0 - SLACK)
          fail($sformatf("low phase of %0.3f ns is narrower than half a period", width));
        rises.push_back($realtime);
        highs.push_back(0.0);
      end
      if (watching && !root) begin
        if (width < narrowest_high) begin
          narrowest_high = width;
          narrowest_high_at = $realtime;
        end
        if (width < PERIOD / 2.0 - SLACK)
          fail($sformatf("high phase of %0.3f ns is narrower than half a period", width));
        if (highs.size() > 0)
          highs[highs.size() - 1] = width;
      end
      last_edge = $realtime;
    end
  end

  // PHASE

  function automatic realtime phase_at(input realtime t);
    for (int i = functional_rises.size() - 1; i >= 0; i--)
      if (functional_rises[i] <= t)
        return (t - functional_rises[i]) / PERIOD;
    return -1.0;
  endfunction

  // The clock runs free, so its next edges follow from the last one seen.
  function automatic realtime time_at_phase(input realtime earliest, input realtime phase);
    realtime t = functional_rises[functional_rises.size() - 1] + phase * PERIOD;
    while (t < earliest)
      t += PERIOD;
    return t;
  endfunction

  task automatic note_phases(input realtime fall_time, input realtime rise_time, input bit targeted,
                             input bit on_rise);
    fall_phase = phase_at(fall_time);
    rise_phase = phase_at(rise_time);
    if (targeted && on_rise)
      rise_bins[int'($floor(rise_phase * BINS)) % BINS] = 1'b1;
    if (targeted && !on_rise)
      fall_bins[int'($floor(fall_phase * BINS)) % BINS] = 1'b1;
  endtask

  task automatic check_coverage();
    int falls = 0;
    int rises_covered = 0;
    foreach (fall_bins[i]) begin
      falls += fall_bins[i];
      rises_covered += rise_bins[i];
    end
    if (falls != BINS || rises_covered != BINS)
      fail($sformatf("sweep covered %0d of %0d phase bins at the scan_en fall and %0d at the rise",
                     falls, BINS, rises_covered));
  endtask

  // WINDOW CHECKS

  function automatic int count_rises(input realtime from, input realtime to);
    int count = 0;
    foreach (rises[i])
      if (rises[i] >= from && rises[i] < to)
        count++;
    return count;
  endfunction

  // Capture window [from, to) opens as scan_en falls and ends at the first shift edge.
  task automatic check_capture(input realtime from, input realtime to, input realtime bound);
    int functional_count = 0;
    realtime first = 0.0;
    realtime shut;
    realtime capture_edge [$];
    capture_count = 0;
    foreach (rises[i]) begin
      if (rises[i] < from || rises[i] >= to)
        continue;
      capture_count++;
      if (has_edge(scan_rises, rises[i])) begin
        fail($sformatf("passed the scan_clk pulse at %0.3f ns while scan_en was low", rises[i]));
        continue;
      end
      if (!has_edge(functional_rises, rises[i])) begin
        fail($sformatf("rose at %0.3f ns in capture on neither clock", rises[i]));
        continue;
      end
      if (!near(highs[i], PERIOD / 2.0))
        fail($sformatf("capture pulse at %0.3f ns is %0.3f ns high", rises[i], highs[i]));
      if (functional_count == 0)
        first = rises[i];
      else if (functional_count == 1 && !near(rises[i] - first, PERIOD))
        fail($sformatf("capture pulses %0.3f ns apart, expected %0.3f", rises[i] - first, PERIOD));
      functional_count++;
    end
    if (capture_count != 2 || functional_count != 2)
      fail($sformatf("gave %0d pulses (%0d functional) in the capture window from %0.3f ns, expected 2",
                     capture_count, functional_count, from));
    capture_pulses += functional_count;

    // The clk_cfg registers capture on the window's one scan_clk edge, which must trail every
    // pulse of this root by the crossing bound, or paths between the domains race.
    foreach (scan_rises[i])
      if (scan_rises[i] >= from && scan_rises[i] < to)
        capture_edge.push_back(scan_rises[i]);
    lead = -1.0e9;
    if (capture_edge.size() != 1) begin
      fail($sformatf("saw %0d scan_clk edges in the capture window from %0.3f ns, expected 1",
                     capture_edge.size(), from));
    end else begin
      lead = 1.0e9;
      foreach (rises[i]) begin
        if (rises[i] < from || rises[i] >= to || has_edge(scan_rises, rises[i]))
          continue;
        if (rises[i] - from < earliest_pulse)
          earliest_pulse = rises[i] - from;
        if (rises[i] - from > latest_pulse)
          latest_pulse = rises[i] - from;
        if (capture_edge[0] - rises[i] < lead)
          lead = capture_edge[0] - rises[i];
        if (capture_edge[0] - rises[i] < bound)
          fail($sformatf("capture pulse at %0.3f ns leads the clk_cfg capture edge at %0.3f ns by %0.3f ns, under %0.3f",
                         rises[i], capture_edge[0], capture_edge[0] - rises[i], bound));
      end
      if (lead < least_lead)
        least_lead = lead;
    end

    shut = first_after(gate_shuts, from);
    shut_latency = shut < 0.0 ? -1.0 : shut - from;
    if (shut_latency > worst_shut)
      worst_shut = shut_latency;
  endtask

  // Shift window [from, to): one output pulse on every scan_clk pulse and nothing else.
  task automatic check_shift(input realtime from, input realtime to, input realtime scan_en_rise);
    realtime seen [$];
    realtime sent [$];
    foreach (rises[i]) begin
      if (rises[i] < from || rises[i] >= to)
        continue;
      if (!has_edge(scan_rises, rises[i])) begin
        fail($sformatf("rose at %0.3f ns in shift without a scan_clk edge", rises[i]));
        continue;
      end
      seen.push_back(rises[i]);
      if (!near(highs[i], SCAN_HIGH))
        fail($sformatf("shift pulse at %0.3f ns is %0.3f ns high", rises[i], highs[i]));
    end
    foreach (scan_rises[i])
      if (scan_rises[i] >= from && scan_rises[i] < to)
        sent.push_back(scan_rises[i]);
    if (scan_en_rise >= 0.0) begin
      realtime open = first_after(gate_opens, scan_en_rise);
      open_latency = open < 0.0 || open >= to ? -1.0 : open - scan_en_rise;
      if (open_latency > worst_open)
        worst_open = open_latency;
    end
    foreach (sent[i]) begin
      if (has_edge(seen, sent[i]))
        continue;
      if (i == 0 && scan_en_rise >= 0.0)
        fail($sformatf("lost the first shift pulse at %0.3f ns, %0.3f ns after scan_en rose and %0.3f ns before the gate opened",
                       sent[i], sent[i] - scan_en_rise, open_latency - (sent[i] - scan_en_rise)));
      else
        fail($sformatf("lost the shift pulse at %0.3f ns", sent[i]));
    end
    shift_seen = seen.size();
    shift_sent = sent.size();
    shift_pulses += shift_seen;
    scan_pulses += shift_sent;
  endtask

  function automatic string pattern_summary();
    return $sformatf("%s %0.3f/%0.3f capture %0d lead %0.3f shut %0.3f open %0.3f shift %0d/%0d", NAME, fall_phase,
                     rise_phase, capture_count, lead, shut_latency, open_latency, shift_seen, shift_sent);
  endfunction

  function automatic string figures();
    return $sformatf({"%s: %0d capture and %0d of %0d shift pulses, narrowest high %0.3f ns at %0.3f, ",
                      "narrowest low %0.3f ns at %0.3f, gate shut at most %0.3f ns after scan_en fell ",
                      "and open at most %0.3f ns after it rose, capture pulses %0.3f to %0.3f ns after ",
                      "scan_en fell and at least %0.3f ns before the clk_cfg capture edge, %0d errors"},
                     NAME, capture_pulses, shift_pulses, scan_pulses, narrowest_high, narrowest_high_at,
                     narrowest_low, narrowest_low_at, worst_shut, worst_open, earliest_pulse, latest_pulse,
                     least_lead, errors);
  endfunction

endmodule

module occ_tb;

  localparam realtime DSP_PERIOD = 25.0 / 3.0;
  localparam realtime FFT_PERIOD = 10.17253;
  localparam realtime SCAN_PERIOD = 40.0;
  localparam realtime CAPTURE_LOW = 3.0 * SCAN_PERIOD;   // shortest scan_en low time
  localparam realtime SETTLE = 2.0;                      // scan_clk fall to scan_en change
  localparam int SHIFT_PULSES = 4;

  logic clk_dsp = 1'b0;
  logic clk_fft = 1'b0;
  logic scan_clk = 1'b0;
  logic reset_n;
  logic test_mode = 1'b0;
  logic scan_en = 1'b0;
  logic dsp_out;
  logic fft_out;

  realtime edge_gap = SCAN_PERIOD;   // scan_en edge to the next scan_clk rise
  realtime capture_edge = 2.0 * SCAN_PERIOD;   // scan_en fall to the clk_cfg capture edge
  bit      capture_pulse = 1'b1;
  realtime crossing_bound = -1.0;
  realtime dsp_scan_en_delay = 0.0;  // scan_en port to each synchronizer
  realtime fft_scan_en_delay = 0.0;
  logic    dsp_scan_en_late = 1'b0;
  logic    fft_scan_en_late = 1'b0;
  logic    dsp_scan_en;
  logic    fft_scan_en;
  int      phases = 16;
  realtime dsp_glitch = -1.0;

  // DEVICES

  occ u_dsp (
      .clk_functional (clk_dsp),
      .clk_scan       (scan_clk),
      .reset_n        (reset_n),
      .test_mode      (test_mode),
      .scan_en        (dsp_scan_en),
      .clk_out        (dsp_out)
  );

  occ u_fft (
      .clk_functional (clk_fft),
      .clk_scan       (scan_clk),
      .reset_n        (reset_n),
      .test_mode      (test_mode),
      .scan_en        (fft_scan_en),
      .clk_out        (fft_out)
  );

  occ_root_monitor #(.NAME("clk_dsp"), .PERIOD(DSP_PERIOD)) u_dsp_monitor (
      .functional_clock (clk_dsp),
      .scan_clock       (scan_clk),
      .gate_enable      (u_dsp.gate_enable),
      .root             (dsp_out)
  );

  occ_root_monitor #(.NAME("clk_fft"), .PERIOD(FFT_PERIOD)) u_fft_monitor (
      .functional_clock (clk_fft),
      .scan_clock       (scan_clk),
      .gate_enable      (u_fft.gate_enable),
      .root             (fft_out)
  );

  // SCAN_EN WIRE

  initial begin
    void'($value$plusargs("dsp_scan_en_delay=%f", dsp_scan_en_delay));
    void'($value$plusargs("fft_scan_en_delay=%f", fft_scan_en_delay));
  end

  always @(scan_en) begin
    dsp_scan_en_late <= #(dsp_scan_en_delay) scan_en;
    fft_scan_en_late <= #(fft_scan_en_delay) scan_en;
  end

  assign dsp_scan_en = dsp_scan_en_delay > 0.0 ? dsp_scan_en_late : scan_en;
  assign fft_scan_en = fft_scan_en_delay > 0.0 ? fft_scan_en_late : scan_en;

  // CLOCKS

  initial forever #(DSP_PERIOD / 2.0) clk_dsp = ~clk_dsp;

  initial begin
    #(1.7);
    forever #(FFT_PERIOD / 2.0) clk_fft = ~clk_fft;
  end

  // A half-nanosecond inversion of clk_dsp stands for a glitch of its source.
  initial begin
    void'($value$plusargs("dsp_glitch=%f", dsp_glitch));
    if (dsp_glitch >= 0.0) begin
      #(dsp_glitch);
      clk_dsp = ~clk_dsp;
      #(0.5);
      clk_dsp = ~clk_dsp;
    end
  end

  // test_mode low for a while, against the protocol
  initial begin
    realtime drop;
    realtime restore;
    if ($value$plusargs("test_mode_drop=%f", drop) && $value$plusargs("test_mode_restore=%f", restore)) begin
      #(drop);
      test_mode = 1'b0;
      #(restore - drop);
      test_mode = 1'b1;
    end
  end

  // SCAN PROTOCOL

  task automatic scan_pulse();
    scan_clk = 1'b1;
    #(SCAN_PERIOD / 2.0);
    scan_clk = 1'b0;
    #(SCAN_PERIOD / 2.0);
  endtask

  // Ends on the last falling edge
  task automatic shift(input int pulses);
    repeat (pulses - 1) scan_pulse();
    scan_clk = 1'b1;
    #(SCAN_PERIOD / 2.0);
    scan_clk = 1'b0;
  endtask

  // Capture of a pattern and the shift after it
  task automatic report(input string pattern);
    $display("%s: %s | %s", pattern, u_dsp_monitor.pattern_summary(), u_fft_monitor.pattern_summary());
  endtask

  function automatic int errors();
    return u_dsp_monitor.errors + u_fft_monitor.errors;
  endfunction

  task automatic finish();
    $display("occ_tb: %s", u_dsp_monitor.figures());
    $display("occ_tb: %s", u_fft_monitor.figures());
    if (errors() == 0) begin
      $display("OCC PASS");
    end else begin
      $display("OCC FAIL");
      $error("%0d errors", errors());
    end
    $finish;
  endtask

  // SEQUENCE
  // Each pattern puts one edge of scan_en at a chosen phase of one functional clock, with scan_en
  // low for CAPTURE_LOW, the clk_cfg capture edge at capture_edge after the fall and the first
  // shift edge at edge_gap after the rise. Four sweeps of the phases: clk_dsp at the fall,
  // clk_dsp at the rise, then clk_fft likewise.

  initial begin
    realtime functional_start;
    realtime fall_time;
    realtime rise_time;
    realtime shift_start;
    realtime scan_en_rise;
    string   previous;
    string   functional_test_mode;
    scan_en_rise = -1.0;
    void'($value$plusargs("edge_gap=%f", edge_gap));
    void'($value$plusargs("capture_edge=%f", capture_edge));
    if ($test$plusargs("no_capture_pulse"))
      capture_pulse = 1'b0;
    void'($value$plusargs("phases=%d", phases));
    if (!$value$plusargs("crossing_bound=%f", crossing_bound) || crossing_bound <= 0.0) begin
      u_dsp_monitor.fail("has no crossing bound for the clk_cfg capture edge");
      finish();
    end
    if (edge_gap < SCAN_PERIOD)
      $display("occ_tb: scan_clk rises %0.3f ns after each scan_en edge, inside the %0.3f ns limit",
               edge_gap, SCAN_PERIOD);
    if (capture_edge < 2.0 * SCAN_PERIOD)
      $display("occ_tb: the clk_cfg capture edge comes %0.3f ns after scan_en falls, inside the %0.3f ns limit",
               capture_edge, 2.0 * SCAN_PERIOD);

    // functional mode
    #(1.0);
    reset_n = 1'b0;
    #(50.0);
    reset_n = 1'b1;
    #(100.0);
    if ($value$plusargs("functional_test_mode=%s", functional_test_mode))
      test_mode = functional_test_mode == "x" ? 1'bx : 1'b1;
    u_dsp_monitor.watching = 1'b1;
    u_fft_monitor.watching = 1'b1;
    functional_start = $realtime;
    #(200.0);
    if (u_dsp_monitor.count_rises(functional_start, $realtime) < 23)
      u_dsp_monitor.fail("gave too few pulses in functional mode");
    if (u_fft_monitor.count_rises(functional_start, $realtime) < 19)
      u_fft_monitor.fail("gave too few pulses in functional mode");
    u_dsp_monitor.watching = 1'b0;
    u_fft_monitor.watching = 1'b0;

    // shift mode, then the sweeps
    test_mode = 1'b1;
    scan_en = 1'b1;
    #(200.0);
    u_dsp_monitor.watching = 1'b1;
    u_fft_monitor.watching = 1'b1;
    shift_start = $realtime;
    for (int pattern = 0; pattern < 4 * phases; pattern++) begin
      int      step;
      bit      on_rise;
      bit      on_fft;
      realtime phase;
      realtime earliest;
      step = pattern % phases;
      on_rise = (pattern / phases) % 2;
      on_fft = pattern / (2 * phases);
      phase = (step + 0.02) / phases;
      shift(SHIFT_PULSES);
      earliest = $realtime + SETTLE;
      if (on_rise)
        earliest += CAPTURE_LOW;
      if (on_fft)
        fall_time = u_fft_monitor.time_at_phase(earliest, phase);
      else
        fall_time = u_dsp_monitor.time_at_phase(earliest, phase);
      if (on_rise)
        fall_time -= CAPTURE_LOW;
      rise_time = fall_time + CAPTURE_LOW;

      // shift before this pattern
      #(fall_time - $realtime);
      u_dsp_monitor.check_shift(shift_start, fall_time, scan_en_rise);
      u_fft_monitor.check_shift(shift_start, fall_time, scan_en_rise);
      if (pattern > 0)
        report(previous);

      // capture with the clk_cfg pulse
      scan_en = 1'b0;
      #(capture_edge);
      scan_clk = capture_pulse;
      #(SCAN_PERIOD / 2.0);
      scan_clk = 1'b0;
      #(rise_time - $realtime);
      scan_en = 1'b1;
      scan_en_rise = $realtime;
      #(edge_gap);
      shift_start = $realtime;
      u_dsp_monitor.check_capture(fall_time, shift_start, crossing_bound);
      u_fft_monitor.check_capture(fall_time, shift_start, crossing_bound);
      u_dsp_monitor.note_phases(fall_time, rise_time, !on_fft, on_rise);
      u_fft_monitor.note_phases(fall_time, rise_time, on_fft, on_rise);
      previous = $sformatf("pattern %0d %s %s %0d/%0d", pattern, on_fft ? "clk_fft" : "clk_dsp",
                           on_rise ? "rise" : "fall", step, phases);
    end
    shift(SHIFT_PULSES);
    #(SETTLE);
    u_dsp_monitor.check_shift(shift_start, $realtime, scan_en_rise);
    u_fft_monitor.check_shift(shift_start, $realtime, scan_en_rise);
    report(previous);
    u_dsp_monitor.check_coverage();
    u_fft_monitor.check_coverage();
    finish();
  end

  initial begin
    #(100_000.0);
    u_dsp_monitor.fail("watchdog");
    finish();
  end

endmodule
