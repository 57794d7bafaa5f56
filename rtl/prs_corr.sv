// Phase reference correlator over integer carrier offsets -4..+4.
module prs_corr (
    input  logic             clk,
    input  logic             reset_n,
    input  logic             scan_en,
    input  logic             sample_valid,     // a bin of the PRS, in natural order
    input  logic [10:0]      sample_bin,
    input  logic [47:0]      sample_data,      // scaled, {ant1 Q, ant1 I, ant0 Q, ant0 I}
    output logic             report,           // results below are complete
    output logic [8:0][25:0] correlation,      // |Re C(m)| + |Im C(m)| at index m + 4
    output logic signed [3:0] peak             // m of the largest correlation
);

  logic              gate_enable;
  logic              gated_clock;
  logic       [10:0] step_bin;
  logic       [2:0]  step_ahead;
  logic              input_valid;
  logic              input_first;
  logic              input_last;
  logic       [2:0]  input_step;
  logic       [47:0] sample_now;
  logic       [47:0] sample_previous;

  logic              product_valid;
  logic              product_first;
  logic              product_last;
  logic       [2:0]  product_step;
  logic signed [24:0] product_common [2];
  logic signed [24:0] product_real [2];
  logic signed [24:0] product_imag [2];

  logic       [2:0]  step_edge [1:8];
  logic signed [25:0] sum_real;
  logic signed [25:0] sum_imag;

  logic              difference_valid;
  logic              difference_first;
  logic              difference_last;
  logic signed [15:0] difference_real;
  logic signed [15:0] difference_imag;
  logic       [2:0]  step [9];            // {valid, dp} of carrier (bin - m) at index m + 4

  logic signed [25:0] accumulator_real [9];
  logic signed [25:0] accumulator_imag [9];
  logic              finished;

  logic              scan_active;
  logic       [3:0]  scan_index;
  logic       [25:0] best;
  logic       [25:0] candidate;

  // CLOCK GATE

  // Outside these cycles every register below would load its own value. The
  // gate also stays open in reset, so that the data stages flush as they
  // would on the free clock when a reset cuts a PRS short.
  assign gate_enable = !reset_n || sample_valid || input_valid || product_valid || difference_valid
                       || finished || scan_active || report;

  clock_gate u_gate (
      .clk         (clk),
      .enable      (gate_enable),
      .test_enable (scan_en),
      .gated_clk   (gated_clock)
  );

  // INPUT REGISTERS

  // The reference step is looked up four bins ahead of the sample, so that
  // the window below holds the steps of carriers b + 4 down to b - 4. Its
  // address stays at bin 0 between PRS bins, since step_ahead is only read
  // with sample_valid.
  assign step_bin = sample_valid ? sample_bin : 11'd0;

  prs_difference_rom u_prs_difference_rom (
      .address (step_bin + 11'd4),
      .data    (step_ahead)
  );

  always_ff @(posedge gated_clock or negedge reset_n) begin
    if (!reset_n) begin
      input_valid <= 1'b0;
    end else begin
      input_valid <= sample_valid;
    end
  end

  always_ff @(posedge gated_clock) begin
    if (sample_valid) begin
      input_first <= (sample_bin == 11'd0);
      input_last <= (sample_bin == 11'd2047);
      input_step <= step_ahead;
      sample_now <= sample_data;
      sample_previous <= sample_now;
    end
  end

  // CONJUGATE PRODUCTS

  // Each antenna's X(b) conj X(b-1) takes three products: with I, Q of bin b
  // and I', Q' of bin b-1, Re = I'(I + Q) - Q(I' - Q') and Im = I'(I + Q) - I(I' + Q').
  always_ff @(posedge gated_clock or negedge reset_n) begin
    if (!reset_n) begin
      product_valid <= 1'b0;
    end else begin
      product_valid <= input_valid;
    end
  end

  always_ff @(posedge gated_clock) begin
    product_first <= input_first;
    product_last <= input_last;
    product_step <= input_step;
  end

  for (genvar antenna = 0; antenna < 2; antenna++) begin : g_product
    logic signed [11:0] now_i;
    logic signed [11:0] now_q;
    logic signed [11:0] previous_i;
    logic signed [11:0] previous_q;
    logic signed [12:0] now_sum;
    logic signed [12:0] previous_sum;
    logic signed [12:0] previous_difference;

    assign now_i = sample_now[24*antenna+:12];
    assign now_q = sample_now[24*antenna+12+:12];
    assign previous_i = sample_previous[24*antenna+:12];
    assign previous_q = sample_previous[24*antenna+12+:12];
    assign now_sum = 13'(now_i) + 13'(now_q);
    assign previous_sum = 13'(previous_i) + 13'(previous_q);
    assign previous_difference = 13'(previous_i) - 13'(previous_q);

    always_ff @(posedge gated_clock) begin
      product_common[antenna] <= previous_i * now_sum;
      product_real[antenna] <= now_q * previous_difference;
      product_imag[antenna] <= now_i * previous_sum;
    end
  end

  // DIFFERENCE AND REFERENCE STEPS

  assign sum_real = 26'(product_common[0]) - 26'(product_real[0]) + 26'(product_common[1]) - 26'(product_real[1]);
  assign sum_imag = 26'(product_common[0]) - 26'(product_imag[0]) + 26'(product_common[1]) - 26'(product_imag[1]);

  // The steps of carriers -4..+3 that the first bins need are constants,
  // loaded at bin 0 from tied-off copies of the same table.
  for (genvar index = 1; index < 9; index++) begin : g_edge_step
    prs_difference_rom u_prs_difference_rom (
        .address (11'(4 - index)),
        .data    (step_edge[index])
    );
  end

  always_ff @(posedge gated_clock or negedge reset_n) begin
    if (!reset_n) begin
      difference_valid <= 1'b0;
    end else begin
      difference_valid <= product_valid;
    end
  end

  always_ff @(posedge gated_clock) begin
    difference_first <= product_first;
    difference_last <= product_last;
    difference_real <= 16'(sum_real >>> 10);
    difference_imag <= 16'(sum_imag >>> 10);
    if (product_valid) begin
      step[0] <= product_step;
      for (int index = 1; index < 9; index++) begin
        step[index] <= product_first ? step_edge[index] : step[index-1];
      end
    end
  end

  // ACCUMULATION

  // No input brings a sum near 2^25 (1,534 terms of at most 16,369), so 26 bits
  // hold C(m) exactly and a 28-bit sum would never wrap.
  // Multiplying by j^(-dp) takes the real part from D or jD and negates it.
  // Bin 0 contributes nothing and restarts every sum.
  for (genvar index = 0; index < 9; index++) begin : g_accumulate
    logic               used;
    logic signed [15:0] operand_real;
    logic signed [15:0] operand_imag;

    assign used = difference_valid && step[index][2];
    assign operand_real = used ? (step[index][0] ? difference_imag : difference_real) : 16'sd0;
    assign operand_imag = used ? (step[index][0] ? difference_real : difference_imag) : 16'sd0;

    always_ff @(posedge gated_clock) begin
      if (difference_valid && difference_first) begin
        accumulator_real[index] <= 26'sd0;
        accumulator_imag[index] <= 26'sd0;
      end else begin
        accumulator_real[index] <= step[index][1] ? accumulator_real[index] - 26'(operand_real) : accumulator_real[index] + 26'(operand_real);
        accumulator_imag[index] <= (step[index][1] ^ step[index][0]) ? accumulator_imag[index] - 26'(operand_imag) : accumulator_imag[index] + 26'(operand_imag);
      end
    end
  end

  always_ff @(posedge gated_clock or negedge reset_n) begin
    if (!reset_n) begin
      finished <= 1'b0;
    end else begin
      finished <= difference_valid && difference_last;
    end
  end

  // MAGNITUDES

  for (genvar index = 0; index < 9; index++) begin : g_magnitude
    logic [25:0] absolute_real;
    logic [25:0] absolute_imag;

    assign absolute_real = accumulator_real[index][25] ? 26'(-accumulator_real[index]) : 26'(accumulator_real[index]);
    assign absolute_imag = accumulator_imag[index][25] ? 26'(-accumulator_imag[index]) : 26'(accumulator_imag[index]);

    always_ff @(posedge gated_clock) begin
      if (finished) begin
        correlation[index] <= absolute_real + absolute_imag;
      end
    end
  end

  // PEAK SEARCH

  // One comparison a cycle from m = -4 upwards. Only a strictly larger value
  // moves the peak, so the lowest m wins a tie.
  always_ff @(posedge gated_clock or negedge reset_n) begin
    if (!reset_n) begin
      scan_active <= 1'b0;
      scan_index <= 4'd0;
      report <= 1'b0;
    end else begin
      report <= scan_active && (scan_index == 4'd8);
      if (finished) begin
        scan_active <= 1'b1;
        scan_index <= 4'd0;
      end else if (scan_active) begin
        scan_active <= (scan_index != 4'd8);
        scan_index <= scan_index + 4'd1;
      end
    end
  end

  always_comb begin
    candidate = 26'd0;
    for (int index = 0; index < 9; index++) begin
      if (scan_index == 4'(index)) begin
        candidate = correlation[index];
      end
    end
  end

  always_ff @(posedge gated_clock) begin
    if (finished) begin
      best <= 26'd0;
      peak <= -4'sd4;
    end else if (scan_active && (candidate > best)) begin
      best <= candidate;
      peak <= $signed(scan_index - 4'd4);
    end
  end

  // GATE CHECK
  // The gated clock must stay low from the second cycle after reset once neither a PRS bin nor
  // a report has been seen for 17 cycles. The longest run from any state, a peak search that
  // starts past index 8 and wraps, ends in a report within 16 cycles.
  idle_clock_still: assert property (
    @(negedge clk) disable iff (!reset_n || scan_en)
      $past(reset_n) && !(sample_valid || report
        || $past(sample_valid || report, 1) || $past(sample_valid || report, 2)
        || $past(sample_valid || report, 3) || $past(sample_valid || report, 4)
        || $past(sample_valid || report, 5) || $past(sample_valid || report, 6)
        || $past(sample_valid || report, 7) || $past(sample_valid || report, 8)
        || $past(sample_valid || report, 9) || $past(sample_valid || report, 10)
        || $past(sample_valid || report, 11) || $past(sample_valid || report, 12)
        || $past(sample_valid || report, 13) || $past(sample_valid || report, 14)
        || $past(sample_valid || report, 15) || $past(sample_valid || report, 16))
      |-> !gated_clock
  );

endmodule
