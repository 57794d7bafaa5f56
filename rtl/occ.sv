// Clock controller at a domain root giving scan shift clocks and two at-speed capture pulses.
module occ (
    input  logic clk_functional,
    input  logic clk_scan,
    input  logic reset_n,
    input  logic test_mode,
    input  logic scan_en,
    output logic clk_out
);

  // Bit 2 selects scan_clk, bit 1 opens the gate
  localparam logic [2:0] IDLE = 3'b000;
  localparam logic [2:0] SWITCHED = 3'b001;
  localparam logic [2:0] LAUNCH = 3'b010;
  localparam logic [2:0] CAPTURE = 3'b011;
  localparam logic [2:0] SCAN_SHUT = 3'b100;
  localparam logic [2:0] SHIFT = 3'b110;

  logic       scan_requested;
  logic [2:0] state;
  logic [2:0] state_next;
  logic       select_scan;
  logic       gate_enable;
  logic       muxed_clock;

  // SCAN ENABLE SYNCHRONIZER

  sync_cell u_scan_en_sync (
      .clk     (clk_functional),
      .reset_n (reset_n),
      .d       (scan_en),
      .q       (scan_requested)
  );

  // SEQUENCE

  always_comb begin
    case (state)
      SHIFT:     state_next = scan_requested ? SHIFT : SCAN_SHUT;
      SCAN_SHUT: state_next = scan_requested ? SHIFT : SWITCHED;
      SWITCHED:  state_next = LAUNCH;
      LAUNCH:    state_next = CAPTURE;
      CAPTURE:   state_next = IDLE;
      default:   state_next = scan_requested ? SCAN_SHUT : IDLE;
    endcase
  end

  // The state moves on the falling edge. The mux then switches while the functional clock is low, and after
  // scan_en rises the gate opens within 3.5 functional periods, before the first shift edge even at clk_fft.
  always_ff @(negedge clk_functional or negedge reset_n) begin
    if (!reset_n) begin
      state <= IDLE;
    end else begin
      state <= state_next;
    end
  end

  // Outside test mode the functional clock passes whatever the state holds
  assign select_scan = test_mode && state[2];
  assign gate_enable = !test_mode || state[1];

  // CLOCK CELLS

  clock_mux u_mux (
      .clk_functional (clk_functional),
      .clk_scan       (clk_scan),
      .select_scan    (select_scan),
      .clk_out        (muxed_clock)
  );

  clock_gate u_gate (
      .clk         (muxed_clock),
      .enable      (gate_enable),
      .test_enable (1'b0),
      .gated_clk   (clk_out)
  );

  // INVARIANTS

  // The mux switches only with the gate shut
  a_switch_with_gate_shut: assert property (
      @(negedge clk_functional) disable iff (!reset_n)
      state[2] == state_next[2] || (!state[1] && !state_next[1]));

  // In test mode the capture pulses are over once scan_en has been low for 12 cycles, and the
  // output then stays low until the next shift.
  a_quiet_after_capture: assert property (
      @(negedge clk_functional) disable iff (!reset_n)
      test_mode && !scan_en
        && $past(test_mode && !scan_en, 1) && $past(test_mode && !scan_en, 2) && $past(test_mode && !scan_en, 3)
        && $past(test_mode && !scan_en, 4) && $past(test_mode && !scan_en, 5) && $past(test_mode && !scan_en, 6)
        && $past(test_mode && !scan_en, 7) && $past(test_mode && !scan_en, 8) && $past(test_mode && !scan_en, 9)
        && $past(test_mode && !scan_en, 10) && $past(test_mode && !scan_en, 11)
      |-> !clk_out);

endmodule
