// Channel estimate and noise update of one carrier from its decision.
module chan_est #(
    parameter int DECISION_DELAY = 8
) (
    input  logic               clk,
    input  logic               free_clk,            // clk ahead of the datapath gate
    input  logic               reset_n,
    input  logic               scan_en,
    input  logic               datapath_enable,     // the datapath gate's enable
    input  logic               advance_parity,      // bit 0 of the pointer of each even ring
    input  logic               prs,
    input  logic               parity,
    input  logic signed [11:0] y0_i,
    input  logic signed [11:0] y0_q,
    input  logic signed [11:0] y1_i,
    input  logic signed [11:0] y1_q,
    input  logic signed [11:0] h0_i,                // estimate as read, or the PRS target
    input  logic signed [11:0] h0_q,
    input  logic signed [11:0] h1_i,
    input  logic signed [11:0] h1_q,
    input  logic [7:0]         noise0,
    input  logic [7:0]         noise1,
    input  logic [1:0]         decision,            // DECISION_DELAY advances after the inputs
    input  logic [2:0]         shift,               // weight shift, one advance after decision
    output logic signed [11:0] v0_i,                // DECISION_DELAY + 2 advances after the inputs
    output logic signed [11:0] v0_q,
    output logic signed [11:0] v1_i,
    output logic signed [11:0] v1_q,
    output logic [13:0]        residual_magnitude,  // with v, both antennas
    output logic [13:0]        estimate_magnitude,
    output logic [7:0]         noise0_next,         // one advance after v
    output logic [7:0]         noise1_next
);

  localparam int TARGET = DECISION_DELAY + 1;
  localparam int UPDATE = DECISION_DELAY + 2;

  function automatic logic signed [11:0] symmetric_limit(input logic signed [12:0] value);
    logic signed [11:0] limited;
    if (value > 13'sd2047) begin
      limited = 12'sd2047;
    end else if (value < -13'sd2047) begin
      limited = -12'sd2047;
    end else begin
      limited = value[11:0];
    end
    return limited;
  endfunction

  function automatic logic [11:0] magnitude(input logic signed [12:0] value);
    return value[12] ? 12'(-value) : 12'(value);
  endfunction

  // INPUT LINES
  logic signed [11:0] sample_i [2];
  logic signed [11:0] sample_q [2];
  logic [47:0]        estimate_in;

  always_comb begin
    sample_i[0] = y0_i;
    sample_q[0] = y0_q;
    sample_i[1] = y1_i;
    sample_q[1] = y1_q;
    estimate_in = {h1_q, h1_i, h0_q, h0_i};
  end

  logic [47:0] sample_line [1:2];
  logic        parity_line [1:2];
  logic [47:0] estimate_target;       // the estimate TARGET advances after the inputs
  logic [47:0] estimate_decision;     // and DECISION_DELAY advances after them
  logic [15:0] noise_update;          // the noise UPDATE advances after the inputs
  logic        prs_line [1:UPDATE];

  always_ff @(posedge clk) begin
    sample_line[1] <= {y1_q, y1_i, y0_q, y0_i};
    sample_line[2] <= sample_line[1];
    parity_line[1] <= parity;
    parity_line[2] <= parity_line[1];
    prs_line[1] <= prs;
    for (int stage = 2; stage <= UPDATE; stage++) begin
      prs_line[stage] <= prs_line[stage - 1];
    end
  end

  delay_line #(
      .WIDTH(48),
      .DEPTH(TARGET)
  ) u_estimate_line (
      .clk           (free_clk),
      .reset_n       (reset_n),
      .scan_en       (scan_en),
      .advance       (datapath_enable),
      .advance_parity(advance_parity),
      .data_in       (estimate_in),
      .delayed       (estimate_target),
      .delayed_less  (estimate_decision)
  );

  /* verilator lint_off PINCONNECTEMPTY */
  delay_line #(
      .WIDTH(16),
      .DEPTH(UPDATE)
  ) u_noise_line (
      .clk           (free_clk),
      .reset_n       (reset_n),
      .scan_en       (scan_en),
      .advance       (datapath_enable),
      .advance_parity(advance_parity),
      .data_in       ({noise1, noise0}),
      .delayed       (noise_update),
      .delayed_less  ()
  );
  /* verilator lint_on PINCONNECTEMPTY */

  // TARGET CANDIDATES
  // Each antenna carries two candidates, from which the decision makes the target by a swap and
  // a negation: Y itself for parity 0, and the eighth-turn sums scaled by 181/256 for parity 1.
  // A negated target is floor(-p / 256) = -floor(p / 256) - 1 when p / 256 has a fraction, so
  // each candidate carries that fraction as a flag, cleared where the symmetric limit takes over.
  // A sum and a difference of the same two values share bit 0, as do their products by the odd
  // 181. The differences therefore keep bits from 1 up and take bit 0 from the sums.
  logic signed [12:0] pair_sum [2];         // Y_I + Y_Q
  logic signed [11:0] pair_difference [2];  // bits 12:1 of Y_Q - Y_I
  logic signed [20:0] product_sum [2];
  logic signed [19:0] product_difference [2];  // bits 20:1
  logic signed [12:0] difference_next [2];
  logic signed [12:0] difference_full [2];
  logic signed [20:0] difference_product [2];
  logic signed [20:0] product_difference_full [2];
  logic [1:0][25:0]   candidate_next;
  logic [1:0][25:0]   candidate_decision;  // the candidates DECISION_DELAY advances after the inputs

  always_comb begin
    for (int antenna = 0; antenna < 2; antenna++) begin
      difference_next[antenna] = 13'(sample_q[antenna]) - 13'(sample_i[antenna]);
      difference_full[antenna] = {pair_difference[antenna], pair_sum[antenna][0]};
      difference_product[antenna] = 21'(difference_full[antenna]) * 21'sd181;
      product_difference_full[antenna] = {product_difference[antenna], product_sum[antenna][0]};
    end
  end

  always_ff @(posedge clk) begin
    for (int antenna = 0; antenna < 2; antenna++) begin
      pair_sum[antenna] <= 13'(sample_i[antenna]) + 13'(sample_q[antenna]);
      pair_difference[antenna] <= difference_next[antenna][12:1];
      product_sum[antenna] <= 21'(pair_sum[antenna]) * 21'sd181;
      product_difference[antenna] <= difference_product[antenna][20:1];
    end
  end

  function automatic logic [12:0] scaled(input logic signed [20:0] product);
    logic signed [12:0] floored;
    logic               fraction;
    floored = 13'(product >>> 8);
    fraction = (product[7:0] != 8'd0) && (floored >= -13'sd2047) && (floored <= 13'sd2046);
    return {fraction, symmetric_limit(floored)};
  endfunction

  logic signed [11:0] delayed_i [2];
  logic signed [11:0] delayed_q [2];

  always_comb begin
    delayed_i[0] = sample_line[2][11:0];
    delayed_q[0] = sample_line[2][23:12];
    delayed_i[1] = sample_line[2][35:24];
    delayed_q[1] = sample_line[2][47:36];
  end

  always_comb begin
    for (int antenna = 0; antenna < 2; antenna++) begin
      if (parity_line[2]) begin
        candidate_next[antenna] = {scaled(product_difference_full[antenna]), scaled(product_sum[antenna])};
      end else begin
        candidate_next[antenna] = {1'b0, delayed_q[antenna], 1'b0, delayed_i[antenna]};
      end
    end
  end

  // The candidates enter at stage 3 and are read at DECISION_DELAY.
  /* verilator lint_off PINCONNECTEMPTY */
  delay_line #(
      .WIDTH(52),
      .DEPTH(DECISION_DELAY - 2)
  ) u_candidate_line (
      .clk           (free_clk),
      .reset_n       (reset_n),
      .scan_en       (scan_en),
      .advance       (datapath_enable),
      .advance_parity(advance_parity),
      .data_in       (candidate_next),
      .delayed       (candidate_decision),
      .delayed_less  ()
  );
  /* verilator lint_on PINCONNECTEMPTY */

  // RESIDUAL
  // Decision q selects candidate q mod 2 for the in-phase target, negated for q of 2 and 3,
  // and the other candidate for the quadrature target, negated for q of 1 and 2.
  logic signed [11:0] candidate [2][2];
  logic               fraction [2][2];
  logic signed [11:0] estimate_i [2];
  logic signed [11:0] estimate_q [2];
  logic signed [12:0] target_i [2];
  logic signed [12:0] target_q [2];
  logic signed [12:0] residual_i [2];
  logic signed [12:0] residual_q [2];
  logic               negate_i;
  logic               negate_q;

  function automatic logic signed [12:0] target(
      input logic signed [11:0] value,
      input logic               flag,
      input logic               negate
  );
    logic signed [12:0] result;
    if (negate) begin
      result = 13'(~value) + 13'(!flag);
    end else begin
      result = 13'(value);
    end
    return result;
  endfunction

  always_comb begin
    negate_i = decision[1];
    negate_q = decision[1] ^ decision[0];
    for (int antenna = 0; antenna < 2; antenna++) begin
      for (int index = 0; index < 2; index++) begin
        candidate[antenna][index] = candidate_decision[antenna][13 * index +: 12];
        fraction[antenna][index] = candidate_decision[antenna][13 * index + 12];
      end
      estimate_i[antenna] = estimate_decision[24 * antenna +: 12];
      estimate_q[antenna] = estimate_decision[24 * antenna + 12 +: 12];
      target_i[antenna] = target(candidate[antenna][decision[0]], fraction[antenna][decision[0]], negate_i);
      target_q[antenna] = target(candidate[antenna][!decision[0]], fraction[antenna][!decision[0]], negate_q);
    end
  end

  always_ff @(posedge clk) begin
    for (int antenna = 0; antenna < 2; antenna++) begin
      residual_i[antenna] <= target_i[antenna] - 13'(estimate_i[antenna]);
      residual_q[antenna] <= target_q[antenna] - 13'(estimate_q[antenna]);
    end
  end

  // UPDATE AND MAGNITUDES
  logic signed [11:0] prior_i [2];
  logic signed [11:0] prior_q [2];
  logic signed [12:0] updated_i [2];
  logic signed [12:0] updated_q [2];
  logic [12:0]        antenna_residual [2];
  logic [12:0]        antenna_estimate [2];
  logic signed [11:0] update_i [2];
  logic signed [11:0] update_q [2];
  logic [8:0]         noise_residual [2];   // bits 12:4, as bits 3:0 fall below the noise error

  always_comb begin
    for (int antenna = 0; antenna < 2; antenna++) begin
      prior_i[antenna] = estimate_target[24 * antenna +: 12];
      prior_q[antenna] = estimate_target[24 * antenna + 12 +: 12];
      updated_i[antenna] = 13'(prior_i[antenna]) + (residual_i[antenna] >>> shift);
      updated_q[antenna] = 13'(prior_q[antenna]) + (residual_q[antenna] >>> shift);
      antenna_residual[antenna] = 13'(magnitude(residual_i[antenna])) + 13'(magnitude(residual_q[antenna]));
      antenna_estimate[antenna] = 13'(magnitude(13'(prior_i[antenna])))
          + 13'(magnitude(13'(prior_q[antenna])));
    end
  end

  always_ff @(posedge clk) begin
    for (int antenna = 0; antenna < 2; antenna++) begin
      if (prs_line[TARGET]) begin
        update_i[antenna] <= prior_i[antenna];
        update_q[antenna] <= prior_q[antenna];
      end else begin
        update_i[antenna] <= updated_i[antenna][11:0];
        update_q[antenna] <= updated_q[antenna][11:0];
      end
      noise_residual[antenna] <= antenna_residual[antenna][12:4];
    end
    residual_magnitude <= 14'(antenna_residual[0]) + 14'(antenna_residual[1]);
    estimate_magnitude <= 14'(antenna_estimate[0]) + 14'(antenna_estimate[1]);
  end

  always_comb begin
    v0_i = update_i[0];
    v0_q = update_q[0];
    v1_i = update_i[1];
    v1_q = update_q[1];
  end

  // NOISE
  logic [7:0]        noise_read [2];
  logic [7:0]        noise_error [2];
  logic signed [8:0] noise_step [2];
  logic [7:0]        noise_updated [2];

  always_comb begin
    noise_read[0] = noise_update[7:0];
    noise_read[1] = noise_update[15:8];
    for (int antenna = 0; antenna < 2; antenna++) begin
      if (noise_residual[antenna][8]) begin
        noise_error[antenna] = 8'd255;
      end else begin
        noise_error[antenna] = noise_residual[antenna][7:0];
      end
      noise_step[antenna] = (signed'({1'b0, noise_error[antenna]}) - signed'({1'b0, noise_read[antenna]}))
          >>> 3;
    end
  end

  always_ff @(posedge clk) begin
    for (int antenna = 0; antenna < 2; antenna++) begin
      if (prs_line[UPDATE]) begin
        noise_updated[antenna] <= 8'd16;
      end else begin
        noise_updated[antenna] <= noise_read[antenna] + 8'(noise_step[antenna]);
      end
    end
  end

  always_comb begin
    noise0_next = noise_updated[0];
    noise1_next = noise_updated[1];
  end

endmodule
