// Eight-word asynchronous FIFO with Gray pointers from clk_fft to clk_dsp.
module cdc_fifo (
    input  logic        clk_write,
    input  logic        reset_write_n,
    input  logic        scan_en,
    input  logic        write_enable,
    input  logic [62:0] write_data,
    output logic        full,
    output logic        write_clear,
    input  logic        clk_read,
    input  logic        reset_read_n,
    input  logic        read_enable,
    output logic [62:0] read_data,
    output logic        empty,
    output logic        read_clear
);

  // Packed, so that the words stay registers, each written behind its own clock gate
  /* verilator lint_off MULTIDRIVEN */
  logic [7:0][62:0] memory;
  /* verilator lint_on MULTIDRIVEN */

  logic [3:0] write_pointer;
  logic [3:0] write_gray;
  logic [3:0] read_gray_seen;
  logic       read_side_up;
  logic [3:0] write_pointer_next;

  logic [3:0] read_pointer;
  logic [3:0] read_gray;
  logic [3:0] write_gray_synced;
  logic [3:0] write_gray_seen;
  logic       write_side_up;
  logic [3:0] read_pointer_next;

  // WRITE SIDE

  sync_cell u_read_reset_sync (
      .clk     (clk_write),
      .reset_n (reset_write_n),
      .d       (reset_read_n),
      .q       (read_side_up)
  );

  assign write_clear = !read_side_up;

  for (genvar bit_index = 0; bit_index < 4; bit_index++) begin : g_read_gray_sync
    sync_cell u_sync (
        .clk     (clk_write),
        .reset_n (reset_write_n),
        .d       (read_gray[bit_index]),
        .q       (read_gray_seen[bit_index])
    );
  end

  assign full = (write_gray == {~read_gray_seen[3:2], read_gray_seen[1:0]});
  assign write_pointer_next = write_pointer + 4'd1;

  // One clock gate per word, opened by a write to it
  for (genvar word = 0; word < 8; word++) begin : g_word
    logic word_clock;

    clock_gate u_gate (
        .clk         (clk_write),
        .enable      (write_enable && (write_pointer[2:0] == 3'(word))),
        .test_enable (scan_en),
        .gated_clk   (word_clock)
    );

    always_ff @(posedge word_clock) begin
      memory[word] <= write_data;
    end
  end

  always_ff @(posedge clk_write or negedge reset_write_n) begin
    if (!reset_write_n) begin
      write_pointer <= 4'd0;
      write_gray <= 4'd0;
    end else if (write_clear) begin
      write_pointer <= 4'd0;
      write_gray <= 4'd0;
    end else if (write_enable) begin
      write_pointer <= write_pointer_next;
      write_gray <= write_pointer_next ^ (write_pointer_next >> 1);
    end
  end

  // READ SIDE

  sync_cell u_write_reset_sync (
      .clk     (clk_read),
      .reset_n (reset_read_n),
      .d       (reset_write_n),
      .q       (write_side_up)
  );

  assign read_clear = !write_side_up;

  for (genvar bit_index = 0; bit_index < 4; bit_index++) begin : g_write_gray_sync
    sync_cell u_sync (
        .clk     (clk_read),
        .reset_n (reset_read_n),
        .d       (write_gray[bit_index]),
        .q       (write_gray_synced[bit_index])
    );
  end

  // The write pointer takes one stage more than the reset crossing, so the
  // pointer jump of a write-side reset is never seen before read_clear.
  always_ff @(posedge clk_read or negedge reset_read_n) begin
    if (!reset_read_n) begin
      write_gray_seen <= 4'd0;
    end else if (read_clear) begin
      write_gray_seen <= 4'd0;
    end else begin
      write_gray_seen <= write_gray_synced;
    end
  end

  assign empty = (read_gray == write_gray_seen) || read_clear;
  assign read_data = memory[read_pointer[2:0]];
  assign read_pointer_next = read_pointer + 4'd1;

  always_ff @(posedge clk_read or negedge reset_read_n) begin
    if (!reset_read_n) begin
      read_pointer <= 4'd0;
      read_gray <= 4'd0;
    end else if (read_clear) begin
      read_pointer <= 4'd0;
      read_gray <= 4'd0;
    end else if (read_enable) begin
      read_pointer <= read_pointer_next;
      read_gray <= read_pointer_next ^ (read_pointer_next >> 1);
    end
  end

  // CHECKS

  write_with_room : assert property (
      @(posedge clk_write) disable iff (!reset_write_n) write_enable |-> !full && !write_clear);

  read_with_data : assert property (
      @(posedge clk_read) disable iff (!reset_read_n) read_enable |-> !empty);

endmodule
