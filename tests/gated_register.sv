// One register behind the clock gate model, to compare the latch with its rising-edge rewrite.
module gated_register (
    input  logic clk,
    input  logic enable,
    input  logic test_enable,
    input  logic data,
    output logic q
);

  logic gated_clk;

  sg13g2_slgcp_1 u_cell (
      .CLK  (clk),
      .GATE (enable),
      .SCE  (test_enable),
      .GCLK (gated_clk)
  );

  always_ff @(posedge gated_clk) begin
    q <= data;
  end

endmodule
