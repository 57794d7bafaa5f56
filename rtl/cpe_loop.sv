// Decision-directed common-phase-error loop that removes the common phase of each carrier.
module cpe_loop (
    input  logic               clk,
    input  logic               reset_n,
    input  logic               valid,
    input  logic               first,
    input  logic               prs,
    input  logic               parity,
    input  logic signed [15:0] z_i,
    input  logic signed [15:0] z_q,
    output logic signed [15:0] r_i,
    output logic signed [15:0] r_q,
    output logic signed [15:0] z_i_c1,    // z one advance later
    output logic signed [15:0] z_q_c1,
    output logic        [1:0]  decision
);

  // QUARTER-WAVE COSINE TABLE

  // floor(511 cos(2 pi j / 256) + 0.5) for j = 0..64
  localparam logic [8:0] QuarterCosine [65] = '{
      9'd511, 9'd511, 9'd510, 9'd510, 9'd509, 9'd507, 9'd505, 9'd503,
      9'd501, 9'd499, 9'd496, 9'd492, 9'd489, 9'd485, 9'd481, 9'd477,
      9'd472, 9'd467, 9'd462, 9'd456, 9'd451, 9'd445, 9'd438, 9'd432,
      9'd425, 9'd418, 9'd410, 9'd403, 9'd395, 9'd387, 9'd379, 9'd370,
      9'd361, 9'd352, 9'd343, 9'd334, 9'd324, 9'd314, 9'd304, 9'd294,
      9'd284, 9'd273, 9'd263, 9'd252, 9'd241, 9'd230, 9'd218, 9'd207,
      9'd196, 9'd184, 9'd172, 9'd160, 9'd148, 9'd136, 9'd124, 9'd112,
      9'd100, 9'd87, 9'd75, 9'd63, 9'd50, 9'd38, 9'd25, 9'd13,
      9'd0
  };

  // PHASE IN USE

  logic        symbol_start;
  logic        loop_carrier;
  logic [15:7] theta;         // 1/65536 turn, bits 6:0 stay zero
  logic [15:7] phase_in_use;
  logic [7:0]  table_index;

  assign symbol_start = valid && first;
  assign loop_carrier = valid && !prs;
  assign phase_in_use = symbol_start ? '0 : theta;
  assign table_index = phase_in_use[15:8];

  // C1: SINE AND COSINE

  logic [1:0]  quadrant;
  logic [5:0]  offset;
  logic [8:0]  near_magnitude;
  logic [8:0]  far_magnitude;
  logic [8:0]  cosine_magnitude;
  logic [8:0]  sine_magnitude;
  logic        cosine_negative;
  logic        sine_negative;

  assign quadrant = table_index[7:6];
  assign offset = table_index[5:0];
  assign near_magnitude = QuarterCosine[{1'b0, offset}];
  assign far_magnitude = QuarterCosine[7'd64 - {1'b0, offset}];
  assign cosine_magnitude = quadrant[0] ? far_magnitude : near_magnitude;
  assign sine_magnitude = quadrant[0] ? near_magnitude : far_magnitude;
  assign cosine_negative = quadrant[0] ^ quadrant[1];
  assign sine_negative = quadrant[1];

  logic signed [10:0] cosine;
  logic signed [9:0]  sine;
  logic               parity_c1;
  logic               parity_c2;
  logic               parity_c3;

  // The PRS is rotated by exactly 512/512, which passes Z through unchanged.
  always_ff @(posedge clk) begin
    if (prs) begin
      cosine <= 11'sd512;
      sine <= 10'sd0;
    end else begin
      cosine <= cosine_negative ? -$signed({2'b00, cosine_magnitude}) : $signed({2'b00, cosine_magnitude});
      sine <= sine_negative ? -$signed({1'b0, sine_magnitude}) : $signed({1'b0, sine_magnitude});
    end
    z_i_c1 <= z_i;
    z_q_c1 <= z_q;
    parity_c1 <= parity;
  end

  // C2: ROTATION PRODUCTS

  logic signed [26:0] product_i_cosine;
  logic signed [25:0] product_q_sine;
  logic signed [26:0] product_q_cosine;
  logic signed [25:0] product_i_sine;

  always_ff @(posedge clk) begin
    parity_c2 <= parity_c1;
    product_i_cosine <= z_i_c1 * cosine;
    product_q_sine <= z_q_c1 * sine;
    product_q_cosine <= z_q_c1 * cosine;
    product_i_sine <= z_i_c1 * sine;
  end

  // C3: ROTATION SUMS

  logic signed [26:0] rotated_i;
  logic signed [26:0] rotated_q;
  logic signed [17:0] scaled_i;
  logic signed [17:0] scaled_q;

  assign rotated_i = product_i_cosine + 27'(product_q_sine);
  assign rotated_q = product_q_cosine - 27'(product_i_sine);
  assign scaled_i = 18'(rotated_i >>> 9);
  assign scaled_q = 18'(rotated_q >>> 9);

  function automatic logic signed [15:0] saturate(input logic signed [17:0] value);
    if (value > 18'sd32767) begin
      return 16'sh7fff;
    end
    if (value < -18'sd32768) begin
      return 16'sh8000;
    end
    return 16'(value);
  endfunction

  always_ff @(posedge clk) begin
    parity_c3 <= parity_c2;
    r_i <= saturate(scaled_i);
    r_q <= saturate(scaled_q);
  end

  // C4: DECISION AND ERROR

  logic signed [16:0] wide_i;
  logic signed [16:0] wide_q;
  logic signed [16:0] slicer_i;
  logic signed [16:0] slicer_q;
  logic        [16:0] magnitude_i;
  logic        [16:0] magnitude_q;
  logic        [1:0]  next_decision;
  logic signed [16:0] error_component;
  logic               error_flipped;
  logic               component_positive;
  logic               component_negative;
  logic               error_up;
  logic               error_down;

  assign wide_i = 17'(r_i);
  assign wide_q = 17'(r_q);

  // Odd symbols lie on the diagonals: the slicer alone sees them turned back by an eighth turn.
  assign slicer_i = parity_c3 ? wide_i + wide_q : wide_i;
  assign slicer_q = parity_c3 ? wide_q - wide_i : wide_q;
  assign magnitude_i = slicer_i[16] ? 17'(-slicer_i) : 17'(slicer_i);
  assign magnitude_q = slicer_q[16] ? 17'(-slicer_q) : 17'(slicer_q);

  always_comb begin
    if (magnitude_i >= magnitude_q) begin
      next_decision = slicer_i[16] ? 2'd2 : 2'd0;
    end else begin
      next_decision = slicer_q[16] ? 2'd3 : 2'd1;
    end
  end

  // The error is the component across the decided axis, negated for +j and -1.
  assign error_component = next_decision[0] ? slicer_i : slicer_q;
  assign error_flipped = next_decision[0] ^ next_decision[1];
  assign component_positive = !error_component[16] && (error_component != 17'sd0);
  assign component_negative = error_component[16];
  assign error_up = error_flipped ? component_negative : component_positive;
  assign error_down = error_flipped ? component_positive : component_negative;

  always_ff @(posedge clk) begin
    decision <= next_decision;
  end

  // SYMBOL TRACKING

  // A new symbol cancels the steps of older carriers still in flight.
  logic loop_c1;
  logic loop_c2;
  logic loop_c3;
  logic step_up;
  logic step_down;

  always_ff @(posedge clk or negedge reset_n) begin
    if (!reset_n) begin
      loop_c1 <= 1'b0;
      loop_c2 <= 1'b0;
      loop_c3 <= 1'b0;
      step_up <= 1'b0;
      step_down <= 1'b0;
    end else begin
      loop_c1 <= loop_carrier;
      loop_c2 <= loop_c1 && !symbol_start;
      loop_c3 <= loop_c2 && !symbol_start;
      step_up <= loop_c3 && !symbol_start && error_up;
      step_down <= loop_c3 && !symbol_start && error_down;
    end
  end

  // C5: LOOP ACCUMULATION

  always_ff @(posedge clk or negedge reset_n) begin
    if (!reset_n) begin
      theta <= '0;
    end else if (symbol_start) begin
      theta <= '0;
    end else if (step_up) begin
      theta <= theta + 9'd1;
    end else if (step_down) begin
      theta <= theta - 9'd1;
    end
  end

  // LOOP DELAY CHECKS

  // Count advances since reset, so that no check looks back across a reset.
  logic [4:0] history;

  always_ff @(posedge clk or negedge reset_n) begin
    if (!reset_n) begin
      history <= '0;
    end else begin
      history <= {history[3:0], 1'b1};
    end
  end

  logic [8:0] expected_step;  // step of the carrier in C3, in units of theta

  assign expected_step = error_up ? 9'd1 : (error_down ? 9'h1ff : 9'd0);

  // Within a symbol the phase moves only by the step of the carrier five advances back.
  a_loop_closes_in_five: assert property (
      @(posedge clk)
      history[4] && !symbol_start && !$past(symbol_start, 1) && !$past(symbol_start, 2)
          && !$past(symbol_start, 3) && !$past(symbol_start, 4)
      |-> phase_in_use == $past(phase_in_use) + ($past(loop_carrier, 5) ? $past(expected_step, 2) : 9'd0));

  // The first five carriers of a symbol see none of the steps of the symbol before.
  a_fresh_symbol_unrotated: assert property (
      @(posedge clk)
      symbol_start || $past(symbol_start, 1) || $past(symbol_start, 2) || $past(symbol_start, 3) || $past(symbol_start, 4)
      |-> phase_in_use == '0);

endmodule
