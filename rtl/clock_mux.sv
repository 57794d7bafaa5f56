// Clock multiplexer; its select may change only while the gate after it is shut.
module clock_mux (
    input  logic clk_functional,
    input  logic clk_scan,
    input  logic select_scan,
    output logic clk_out
);

  sg13g2_mux2_2 u_cell (
      .A0 (clk_functional),
      .A1 (clk_scan),
      .S  (select_scan),
      .X  (clk_out)
  );

endmodule
