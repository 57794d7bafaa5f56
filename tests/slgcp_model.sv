// Behavioural clock gate cell for the correlator proof, a low-phase latch on GATE or SCE.
module sg13g2_slgcp_1 (
    input  logic CLK,
    input  logic GATE,
    input  logic SCE,
    output logic GCLK
);

`ifdef GATE_AS_WIRE
  assign GCLK = CLK;
`elsif GATE_AS_FLOP
  logic open_flop;

  always_ff @(posedge CLK) begin
    open_flop <= GATE || SCE;
  end

  assign GCLK = CLK && open_flop;
`elsif GATE_WITHOUT_LATCH
  assign GCLK = CLK && (GATE || SCE);
`else
  logic open_latch;

  always_latch begin
    if (!CLK) begin
      open_latch = GATE || SCE;
    end
  end

  assign GCLK = CLK && open_latch;
`endif

endmodule
