// Two-stage synchronizer for one level signal into the domain of clk.
module sync_cell (
    input  logic clk,
    input  logic reset_n,
    input  logic d,
    output logic q
);

  logic meta;

  always_ff @(posedge clk or negedge reset_n) begin
    if (!reset_n) begin
      meta <= 1'b0;
      q <= 1'b0;
    end else begin
      meta <= d;
      q <= meta;
    end
  end

endmodule
