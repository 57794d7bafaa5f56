// Doppler estimator fed as in dsp_core, with the sum stage one datapath tick behind the update stage.
module doppler_pipeline (
    input  logic        clk,
    input  logic        reset_n,
    input  logic        update_valid,
    input  logic        update_first,
    input  logic        update_prs,
    input  logic [13:0] residual_magnitude,
    input  logic [13:0] estimate_magnitude,
    output logic [2:0]  shift,
    output logic [2:0]  doppler_shift
);

  // SUM STAGE
  logic sum_valid;
  logic sum_first;
  logic sum_prs;

  always_ff @(posedge clk or negedge reset_n) begin
    if (!reset_n) begin
      sum_valid <= 1'b0;
      sum_first <= 1'b0;
      sum_prs <= 1'b0;
    end else begin
      sum_valid <= update_valid;
      sum_first <= update_first;
      sum_prs <= update_prs;
    end
  end

  doppler_est u_doppler_est (
      .clk               (clk),
      .reset_n           (reset_n),
      .update_valid      (update_valid),
      .update_first      (update_first),
      .update_prs        (update_prs),
      .shift             (shift),
      .sum_valid         (sum_valid),
      .sum_first         (sum_first),
      .sum_prs           (sum_prs),
      .residual_magnitude(residual_magnitude),
      .estimate_magnitude(estimate_magnitude),
      .doppler_shift     (doppler_shift)
  );

endmodule
