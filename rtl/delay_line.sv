// Delay line of the datapath kept as a ring of gated words, so that each word takes one clock edge.
module delay_line #(
    parameter int WIDTH = 8,
    parameter int DEPTH = 4
) (
    input  logic             clk,
    input  logic             reset_n,
    input  logic             scan_en,
    input  logic             advance,         // the datapath's clock enable
    /* verilator lint_off UNUSEDSIGNAL */
    input  logic             advance_parity,  // toggles at every advance, used by rings of even depth
    /* verilator lint_on UNUSEDSIGNAL */
    input  logic [WIDTH-1:0] data_in,
    output logic [WIDTH-1:0] delayed,         // data_in as it was DEPTH advances ago
    output logic [WIDTH-1:0] delayed_less     // and DEPTH - 1 advances ago
);

  localparam int PointerWidth = $clog2(DEPTH);

  logic [PointerWidth-1:0] pointer;            // word written at the next advance
  /* verilator lint_off UNUSEDSIGNAL */
  logic [PointerWidth-1:0] pointer_next;       // bit 0 unused in an even ring
  /* verilator lint_on UNUSEDSIGNAL */
  logic [DEPTH-1:0][WIDTH-1:0] word;            // packed, since each word loads on its own gated clock

  assign pointer_next = (pointer == PointerWidth'(DEPTH - 1)) ? '0 : pointer + 1'b1;

  // POINTER
  // Bit 0 of an even ring's pointer toggles at every advance, from any state, so those rings
  // share one register for it.
  if ((DEPTH % 2 == 0) && (DEPTH > 2)) begin : g_shared_parity
    logic [PointerWidth-1:1] pointer_high;

    always_ff @(posedge clk or negedge reset_n) begin
      if (!reset_n) begin
        pointer_high <= '0;
      end else if (advance) begin
        pointer_high <= pointer_next[PointerWidth-1:1];
      end
    end

    assign pointer = {pointer_high, advance_parity};
  end else begin : g_own_pointer
    always_ff @(posedge clk or negedge reset_n) begin
      if (!reset_n) begin
        pointer <= '0;
      end else if (advance) begin
        pointer <= pointer_next;
      end
    end
  end

  // WORDS
  for (genvar index = 0; index < DEPTH; index++) begin : g_word
    logic word_clock;

    clock_gate u_gate (
        .clk        (clk),
        .enable     (advance && (pointer == PointerWidth'(index))),
        .test_enable(scan_en),
        .gated_clk  (word_clock)
    );

    always_ff @(posedge word_clock) begin
      word[index] <= data_in;
    end
  end

  // TAPS
  // The word under the pointer is the oldest, written DEPTH advances ago; the one after it was
  // written DEPTH - 1 advances ago.
  always_comb begin
    delayed = word[0];
    delayed_less = word[(DEPTH > 1) ? 1 : 0];
    for (int index = 0; index < DEPTH; index++) begin
      if (pointer == PointerWidth'(index)) begin
        delayed = word[index];
        delayed_less = word[(index + 1) % DEPTH];
      end
    end
  end

endmodule
