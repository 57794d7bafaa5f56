// Two copies of prs_corr on shared inputs, for the proof that a gate mutant changes no output.
module correlator_miter (
    input logic        clk,
    input logic        reset_n,
    input logic        scan_en,
    input logic        sample_valid,
    input logic [10:0] sample_bin,
    input logic [47:0] sample_data
);

  // COPIES

  logic          original_report, mutant_report;
  logic [233:0]  original_correlation, mutant_correlation;
  logic [3:0]    original_peak, mutant_peak;

  logic          original_input_valid, mutant_input_valid;
  logic          original_input_first, mutant_input_first;
  logic          original_input_last, mutant_input_last;
  logic [2:0]    original_input_step, mutant_input_step;
  logic [47:0]   original_sample_now, mutant_sample_now;
  logic [47:0]   original_sample_previous, mutant_sample_previous;
  logic          original_product_valid, mutant_product_valid;
  logic          original_product_first, mutant_product_first;
  logic          original_product_last, mutant_product_last;
  logic [2:0]    original_product_step, mutant_product_step;
  logic [49:0]   original_product_common, mutant_product_common;
  logic [49:0]   original_product_real, mutant_product_real;
  logic [49:0]   original_product_imag, mutant_product_imag;
  logic          original_difference_valid, mutant_difference_valid;
  logic          original_difference_first, mutant_difference_first;
  logic          original_difference_last, mutant_difference_last;
  logic [15:0]   original_difference_real, mutant_difference_real;
  logic [15:0]   original_difference_imag, mutant_difference_imag;
  logic [26:0]   original_step, mutant_step;
  logic [233:0]  original_accumulator_real, mutant_accumulator_real;
  logic [233:0]  original_accumulator_imag, mutant_accumulator_imag;
  logic          original_finished, mutant_finished;
  logic          original_scan_active, mutant_scan_active;
  logic [3:0]    original_scan_index, mutant_scan_index;
  logic [25:0]   original_best, mutant_best;

  prs_corr u_original (
      .clk(clk), .reset_n(reset_n), .scan_en(scan_en), .sample_valid(sample_valid),
      .sample_bin(sample_bin), .sample_data(sample_data),
      .report(original_report), .correlation(original_correlation), .peak(original_peak),
      .input_valid(original_input_valid), .input_first(original_input_first),
      .input_last(original_input_last), .input_step(original_input_step),
      .sample_now(original_sample_now), .sample_previous(original_sample_previous),
      .product_valid(original_product_valid), .product_first(original_product_first),
      .product_last(original_product_last), .product_step(original_product_step),
      .product_common(original_product_common), .product_real(original_product_real),
      .product_imag(original_product_imag),
      .difference_valid(original_difference_valid), .difference_first(original_difference_first),
      .difference_last(original_difference_last), .difference_real(original_difference_real),
      .difference_imag(original_difference_imag), .step(original_step),
      .accumulator_real(original_accumulator_real), .accumulator_imag(original_accumulator_imag),
      .finished(original_finished), .scan_active(original_scan_active),
      .scan_index(original_scan_index), .best(original_best)
  );

  prs_corr_mutant u_mutant (
      .clk(clk), .reset_n(reset_n), .scan_en(scan_en), .sample_valid(sample_valid),
      .sample_bin(sample_bin), .sample_data(sample_data),
      .report(mutant_report), .correlation(mutant_correlation), .peak(mutant_peak),
      .input_valid(mutant_input_valid), .input_first(mutant_input_first),
      .input_last(mutant_input_last), .input_step(mutant_input_step),
      .sample_now(mutant_sample_now), .sample_previous(mutant_sample_previous),
      .product_valid(mutant_product_valid), .product_first(mutant_product_first),
      .product_last(mutant_product_last), .product_step(mutant_product_step),
      .product_common(mutant_product_common), .product_real(mutant_product_real),
      .product_imag(mutant_product_imag),
      .difference_valid(mutant_difference_valid), .difference_first(mutant_difference_first),
      .difference_last(mutant_difference_last), .difference_real(mutant_difference_real),
      .difference_imag(mutant_difference_imag), .step(mutant_step),
      .accumulator_real(mutant_accumulator_real), .accumulator_imag(mutant_accumulator_imag),
      .finished(mutant_finished), .scan_active(mutant_scan_active),
      .scan_index(mutant_scan_index), .best(mutant_best)
`ifdef SHARED_SAMPLES
      , .\sample_now.i (original_sample_now), .\sample_previous.i (original_sample_previous)
`endif
  );

  // START

  // Both copies power up in one arbitrary state, with the clock low and
  // reset_n asserted. Every later input, the clock and reset_n included, is free.
  always @* begin
    if ($initstate) begin
      assume (!clk && !reset_n);
      assume ({original_input_valid, original_input_first, original_input_last, original_input_step,
               original_sample_now, original_sample_previous,
               original_product_valid, original_product_first, original_product_last, original_product_step,
               original_product_common, original_product_real, original_product_imag,
               original_difference_valid, original_difference_first, original_difference_last,
               original_difference_real, original_difference_imag, original_step,
               original_accumulator_real, original_accumulator_imag, original_finished,
               original_scan_active, original_scan_index, original_best,
               original_report, original_correlation, original_peak}
           == {mutant_input_valid, mutant_input_first, mutant_input_last, mutant_input_step,
               mutant_sample_now, mutant_sample_previous,
               mutant_product_valid, mutant_product_first, mutant_product_last, mutant_product_step,
               mutant_product_common, mutant_product_real, mutant_product_imag,
               mutant_difference_valid, mutant_difference_first, mutant_difference_last,
               mutant_difference_real, mutant_difference_imag, mutant_step,
               mutant_accumulator_real, mutant_accumulator_imag, mutant_finished,
               mutant_scan_active, mutant_scan_index, mutant_best,
               mutant_report, mutant_correlation, mutant_peak});
    end
  end

`ifdef SHARED_SAMPLES

  // OUTPUTS

  always @* begin
    outputs_equal: assert (original_report == mutant_report && original_correlation == mutant_correlation
                           && original_peak == mutant_peak);
  end

  // STRENGTHENING

  // The original keeps in its data stages what a reset or the power-up left
  // there, and the mutant does not, so those stages agree only while their
  // valid flag is set. The sample registers are left out: the first run
  // proves them equal, and here the mutant reads the original's.
  always @* begin
    state_equal: assert ({original_input_valid, original_input_first, original_input_last, original_input_step,
                          original_product_valid, original_difference_valid, original_step,
                          original_accumulator_real, original_accumulator_imag, original_finished,
                          original_scan_active, original_scan_index, original_best}
                      == {mutant_input_valid, mutant_input_first, mutant_input_last, mutant_input_step,
                          mutant_product_valid, mutant_difference_valid, mutant_step,
                          mutant_accumulator_real, mutant_accumulator_imag, mutant_finished,
                          mutant_scan_active, mutant_scan_index, mutant_best});
    product_equal: assert (!original_product_valid
                           || {original_product_first, original_product_last, original_product_step,
                               original_product_common, original_product_real, original_product_imag}
                              == {mutant_product_first, mutant_product_last, mutant_product_step,
                                  mutant_product_common, mutant_product_real, mutant_product_imag});
    difference_equal: assert (!original_difference_valid
                              || {original_difference_first, original_difference_last,
                                  original_difference_real, original_difference_imag}
                                 == {mutant_difference_first, mutant_difference_last,
                                     mutant_difference_real, mutant_difference_imag});
  end

`elsif OUTPUTS_ONLY

  always @* begin
    outputs_equal: assert (original_report == mutant_report && original_correlation == mutant_correlation
                           && original_peak == mutant_peak);
  end

`else

  // SAMPLES

  always @* begin
    samples_equal: assert (original_sample_now == mutant_sample_now
                           && original_sample_previous == mutant_sample_previous);
  end

`endif

endmodule
