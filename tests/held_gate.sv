// Clock gate of the gate probe, whose instance named by +hold_gate keeps its enable at 1.
module clock_gate (
    input  logic clk,
    input  logic enable,
    input  logic test_enable,
    output logic gated_clk
);

  string held_name;
  bit    held = 1'b0;

  initial begin
    if ($value$plusargs("hold_gate=%s", held_name) && held_name == $sformatf("%m")) begin
      held = 1'b1;
      $display("gate probe: %m held open");
    end
    if ($test$plusargs("list_gates"))
      $display("gate probe: %m");
  end

  sg13g2_slgcp_1 u_cell (
      .CLK  (clk),
      .GATE (enable || held),
      .SCE  (test_enable),
      .GCLK (gated_clk)
  );

endmodule
