// Unit test of which PRS lets dsp_core take data symbols again.
`timescale 1ns / 1ps

module reference_tb;

  localparam int SLOTS = 1536;

  logic        clk = 1'b0;
  logic        reset_n = 1'b0;
  logic        fifo_empty = 1'b1;
  logic [62:0] fifo_word = '0;
  logic        fifo_read;
  logic        locked;
  logic [2:0]  doppler_shift;
  logic        llr_valid;
  logic [10:0] llr_position;
  logic [3:0]  llr_i;
  logic [3:0]  llr_q;
  logic        llr_first;
  logic        llr_last;
  logic        llr_damaged;

  logic [62:0] words [$];
  int          carriers = 0;   // data carriers out of the pipeline
  int          symbols = 0;    // their first carriers
  int          errors = 0;

  dsp_core #(
      .SMOOTH_TAPS (3)
  ) dut (
      .clk          (clk),
      .reset_n      (reset_n),
      .scan_en      (1'b0),
      .fifo_empty   (fifo_empty),
      .fifo_word    (fifo_word),
      .fifo_clear   (1'b0),
      .fifo_read    (fifo_read),
      .llr_shift    (5'd24),
      .locked       (locked),
      .doppler_shift(doppler_shift),
      .llr_valid    (llr_valid),
      .llr_position (llr_position),
      .llr_i        (llr_i),
      .llr_q        (llr_q),
      .llr_first    (llr_first),
      .llr_last     (llr_last),
      .llr_damaged  (llr_damaged)
  );

  always #4.1667 clk = !clk;

  // FIFO
  // The head word changes only at the falling edge, so the core samples a stable word.
  always @(posedge clk)
    if (fifo_read === 1'b1 && words.size() != 0)
      void'(words.pop_front());

  always @(negedge clk) begin
    fifo_empty <= words.size() == 0;
    fifo_word <= words.size() == 0 ? '0 : words[0];
  end

  always @(posedge clk)
    if (reset_n && llr_valid === 1'b1) begin
      carriers++;
      if (llr_first === 1'b1)
        symbols++;
    end

  // SYMBOLS
  // Slots from first to last are kept. A lost bin is left out, and every later word carries
  // damaged, as the input stage writes them; a lost start moves to the next word.
  task automatic push_symbol(input bit prs, input int first, input int last, input int lost);
    bit damaged = first != 0;
    for (int slot = first; slot <= last; slot++) begin
      if (slot == lost) begin
        damaged = 1'b1;
        continue;
      end
      words.push_back({damaged, prs, slot == SLOTS - 1, slot == first, 11'(slot), 16'($urandom), 32'($urandom)});
    end
  endtask

  task automatic settle();
    wait (words.size() == 0);
    repeat (200) @(posedge clk);
  endtask

  task automatic expect_state(input string step, input int want_symbols, input bit want_locked);
    if (symbols != want_symbols || carriers != SLOTS * want_symbols || locked !== want_locked) begin
      $error("reference_tb: after %s, %0d data symbols and %0d carriers delivered and LOCKED %b, expected %0d, %0d and %b",
             step, symbols, carriers, locked, want_symbols, SLOTS * want_symbols, want_locked);
      errors++;
    end else begin
      $display("reference_tb: after %s, %0d data symbols delivered, LOCKED %b", step, symbols, locked);
    end
  endtask

  task automatic reset_core();
    @(negedge clk);
    reset_n = 1'b0;
    words.delete();
    repeat (4) @(negedge clk);
    reset_n = 1'b1;
    carriers = 0;
    symbols = 0;
    repeat (4) @(negedge clk);
  endtask

  // A PRS with slots first to last but lost, then a whole data symbol
  task automatic prs_then_data(input string step, input int first, input int last, input int lost,
                               input int want_symbols, input bit want_locked);
    push_symbol(1, first, last, lost);
    push_symbol(0, 0, SLOTS - 1, -1);
    settle();
    expect_state(step, want_symbols, want_locked);
  endtask

  initial begin
    reset_core();
    prs_then_data("a whole PRS and a data symbol", 0, SLOTS - 1, -1, 1, 1'b1);
    prs_then_data("a PRS that lost slot 900 and a data symbol", 0, SLOTS - 1, 900, 1, 1'b1);
    prs_then_data("a whole PRS and a data symbol", 0, SLOTS - 1, -1, 2, 1'b1);
    prs_then_data("a PRS that lost its last six slots and a data symbol", 0, SLOTS - 7, -1, 2, 1'b1);
    prs_then_data("a whole PRS and a data symbol", 0, SLOTS - 1, -1, 3, 1'b1);

    reset_core();
    prs_then_data("a reset, a PRS that lost slots 0 to 299 and a data symbol", 300, SLOTS - 1, -1, 0, 1'b0);
    prs_then_data("a whole PRS and a data symbol", 0, SLOTS - 1, -1, 1, 1'b1);

    if (errors == 0)
      $display("REFERENCE PASS");
    else
      $display("REFERENCE FAIL");
    $finish;
  end

  initial begin
    #5ms;
    $error("reference_tb: watchdog");
    $finish;
  end

endmodule
