// Reset synchronizer: asynchronous assertion, release after two clock edges, bypassed in test mode.
module reset_sync (
    input  logic clk,
    input  logic reset_in_n,
    input  logic test_mode,
    output logic reset_out_n
);

  logic meta;
  logic released;

  always_ff @(posedge clk or negedge reset_in_n) begin
    if (!reset_in_n) begin
      meta <= 1'b0;
      released <= 1'b0;
    end else begin
      meta <= 1'b1;
      released <= meta;
    end
  end

  // Test mode hands the reset port straight to the domain, so scan controls it
  assign reset_out_n = test_mode ? reset_in_n : released;

endmodule
