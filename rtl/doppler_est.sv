// Update weight shift of each data symbol from the residual of the symbol two before it.
module doppler_est (
    input  logic        clk,
    input  logic        reset_n,
    input  logic        update_valid,        // carrier whose estimate is being updated
    input  logic        update_first,
    input  logic        update_prs,
    output logic [2:0]  shift,               // weight shift for that carrier
    input  logic        sum_valid,           // carrier one advance behind it, with its magnitudes
    input  logic        sum_first,
    input  logic        sum_prs,
    input  logic [13:0] residual_magnitude,
    input  logic [13:0] estimate_magnitude,
    output logic [2:0]  doppler_shift        // shift in use
);

  // SYMBOL SUMS
  logic [26:0] residual_sum;
  logic [26:0] estimate_sum;

  always_ff @(posedge clk) begin
    if (sum_valid && !sum_prs) begin
      if (sum_first) begin
        residual_sum <= 27'(residual_magnitude);
        estimate_sum <= 27'(estimate_magnitude);
      end else begin
        residual_sum <= residual_sum + 27'(residual_magnitude);
        estimate_sum <= estimate_sum + 27'(estimate_magnitude);
      end
    end
  end

  // SHIFT FROM THE SUMS
  logic [29:0] residual_wide;
  logic [29:0] estimate_wide;
  logic [2:0]  measured_shift;

  always_comb begin
    residual_wide = 30'(residual_sum);
    estimate_wide = 30'(estimate_sum);
    if ((residual_wide << 1) >= estimate_wide) begin
      measured_shift = 3'd1;
    end else if ((residual_wide << 2) >= estimate_wide) begin
      measured_shift = 3'd2;
    end else if ((residual_wide << 3) >= estimate_wide) begin
      measured_shift = 3'd3;
    end else begin
      measured_shift = 3'd4;
    end
  end

  // SHIFT SCHEDULE
  // The shift of symbol n - 2 is taken from the sums when the first carrier of symbol n - 1
  // reaches the sum stage, and it waits there. The first carrier of symbol n picks it up at the
  // update stage, an advance before that carrier replaces it at the sum stage.
  logic [2:0] shift_waiting;
  logic [1:0] data_symbols;                  // data symbols since the PRS, up to 2
  logic [2:0] starting_shift;
  logic       symbol_starts;

  always_comb begin
    symbol_starts = update_valid && update_first && !update_prs;
    starting_shift = (data_symbols == 2'd2) ? shift_waiting : 3'd2;
    shift = symbol_starts ? starting_shift : doppler_shift;
  end

  always_ff @(posedge clk or negedge reset_n) begin
    if (!reset_n) begin
      doppler_shift <= 3'd2;
      data_symbols <= 2'd0;
    end else if (update_valid && update_first) begin
      if (update_prs) begin
        data_symbols <= 2'd0;
      end else begin
        doppler_shift <= starting_shift;
        if (data_symbols != 2'd2) begin
          data_symbols <= data_symbols + 2'd1;
        end
      end
    end
  end

  always_ff @(posedge clk or negedge reset_n) begin
    if (!reset_n) begin
      shift_waiting <= 3'd2;
    end else if (sum_valid && sum_first && !sum_prs) begin
      shift_waiting <= measured_shift;
    end
  end

endmodule
