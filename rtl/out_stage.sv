// Frequency deinterleaving into two soft-bit banks and their readout as 32-bit beats.
module out_stage (
    input  logic        clk,
    input  logic        reset_n,
    input  logic        scan_en,
    input  logic        llr_valid,
    input  logic [10:0] llr_position,
    input  logic [3:0]  llr_i,
    input  logic [3:0]  llr_q,
    input  logic        llr_first,
    input  logic        llr_last,
    input  logic        llr_damaged,
    output logic [31:0] sb_data,
    output logic        sb_valid,
    input  logic        sb_ready,
    output logic        sb_sym_start,
    output logic [7:0]  sb_sym_count,
    input  logic        overrun_clear,
    input  logic        drops_clear,
    output logic        sb_overrun,
    output logic [15:0] drop_count,
    output logic [7:0]  sym_count
);

  localparam logic [7:0] LAST_PAIR = 8'd191;

  // CARRIER REGISTER

  logic        carrier_valid;
  logic [10:0] carrier_position;
  logic [7:0]  carrier_llr;
  logic        carrier_first;
  logic        carrier_last;
  logic        carrier_damaged;

  always_ff @(posedge clk or negedge reset_n) begin
    if (!reset_n) begin
      carrier_valid <= 1'b0;
    end else begin
      carrier_valid <= llr_valid;
    end
  end

  always_ff @(posedge clk) begin
    carrier_position <= llr_position;
    carrier_llr <= {llr_q, llr_i};
    carrier_first <= llr_first;
    carrier_last <= llr_last;
    carrier_damaged <= llr_damaged;
  end

  // FILL CONTROL

  logic       fill_bank;       // bank after the one last filled
  logic       filling;
  logic [1:0] bank_full;
  logic [7:0] bank_count [2];
  logic       count_started;
  logic [7:0] symbol_number;
  logic       symbol_start;
  logic       bank_free;
  logic       write_carrier;
  logic       fill_done;
  logic       drop_open;
  logic       drop_new;
  logic [1:0] drops;
  logic [16:0] drop_sum;
  logic       release_bank;    // last beat of a bank accepted
  logic       head_bank;
  logic       count_load;
  logic       count_clock;

  assign symbol_start = carrier_valid && carrier_first;
  assign bank_free = !bank_full[fill_bank];
  assign write_carrier = carrier_valid && !carrier_damaged && (carrier_first ? bank_free : filling);
  assign fill_done = write_carrier && carrier_last;
  assign symbol_number = count_started ? sym_count + 8'd1 : 8'd0;

  // A new first carrier ends an open symbol, and a damaged first carrier drops the new one too
  assign drop_open = carrier_valid && filling && (carrier_first || carrier_damaged);
  assign drop_new = symbol_start && (!bank_free || carrier_damaged);
  assign drops = {1'b0, drop_open} + {1'b0, drop_new};
  assign drop_sum = {1'b0, drop_count} + {15'd0, drops};

  always_ff @(posedge clk or negedge reset_n) begin
    if (!reset_n) begin
      fill_bank <= 1'b0;
      filling <= 1'b0;
    end else if (carrier_valid) begin
      filling <= write_carrier && !carrier_last;
      if (fill_done) begin
        fill_bank <= !fill_bank;
      end
    end
  end

  for (genvar bank = 0; bank < 2; bank++) begin : g_bank_state
    always_ff @(posedge clk or negedge reset_n) begin
      if (!reset_n) begin
        bank_full[bank] <= 1'b0;
      end else if (fill_done && fill_bank == bank) begin
        bank_full[bank] <= 1'b1;
      end else if (release_bank && head_bank == bank) begin
        bank_full[bank] <= 1'b0;
      end
    end
  end

  // BANK SYMBOL NUMBERS

  assign count_load = write_carrier && carrier_first;

  clock_gate u_bank_count_gate (
      .clk        (clk),
      .enable     (count_load),
      .test_enable(scan_en),
      .gated_clk  (count_clock)
  );

  for (genvar bank = 0; bank < 2; bank++) begin : g_bank_count
    always_ff @(posedge count_clock) begin
      if (fill_bank == bank) begin
        bank_count[bank] <= symbol_number;
      end
    end
  end

  // SYMBOL COUNT AND DROPS

  always_ff @(posedge clk or negedge reset_n) begin
    if (!reset_n) begin
      count_started <= 1'b0;
      sym_count <= 8'd0;
    end else if (symbol_start) begin
      count_started <= 1'b1;
      sym_count <= symbol_number;
    end
  end

  // The clearing strobes are clk_cfg registers, so each is high for two cycles here. Only the first cycle
  // clears, so that an event in the second one is kept.
  logic clear_seen;
  logic overrun_clear_first;
  logic drops_clear_first;

  always_ff @(posedge clk or negedge reset_n) begin
    if (!reset_n) begin
      clear_seen <= 1'b0;
    end else begin
      clear_seen <= overrun_clear || drops_clear;
    end
  end

  assign overrun_clear_first = overrun_clear && !clear_seen;
  assign drops_clear_first = drops_clear && !clear_seen;

  always_ff @(posedge clk or negedge reset_n) begin
    if (!reset_n) begin
      drop_count <= 16'd0;
    end else if (drops_clear_first) begin
      drop_count <= {14'd0, drops};
    end else if (drop_sum[16]) begin
      drop_count <= 16'hffff;
    end else begin
      drop_count <= drop_sum[15:0];
    end
  end

  always_ff @(posedge clk or negedge reset_n) begin
    if (!reset_n) begin
      sb_overrun <= 1'b0;
    end else if (symbol_start && !bank_free) begin
      sb_overrun <= 1'b1;
    end else if (overrun_clear_first) begin
      sb_overrun <= 1'b0;
    end
  end

  // READ ISSUE

  logic       read_bank;
  logic [7:0] read_pair;       // word pair 0..191 of the half
  logic       read_quadrature;
  logic       read_second;     // second word of the beat is read now
  logic [1:0] beats_pending;   // issued and not yet accepted
  logic       beat_accepted;
  logic       issue_beat;
  logic       read_enable;
  logic [8:0] read_address;

  // A beat reaches the output register three cycles after its issue. Two beats may be pending (the output
  // register and the spare) to sustain one beat every two cycles.
  assign beat_accepted = sb_valid && sb_ready;
  assign issue_beat = !read_second && bank_full[read_bank] && (beats_pending != 2'd2 || beat_accepted);
  assign read_enable = issue_beat || read_second;
  assign read_address = {read_pair, read_second};

  always_ff @(posedge clk or negedge reset_n) begin
    if (!reset_n) begin
      read_bank <= 1'b0;
      read_pair <= 8'd0;
      read_quadrature <= 1'b0;
      read_second <= 1'b0;
      beats_pending <= 2'd0;
    end else begin
      read_second <= issue_beat;
      beats_pending <= beats_pending + {1'b0, issue_beat} - {1'b0, beat_accepted};
      if (read_second) begin
        if (read_pair == LAST_PAIR) begin
          read_pair <= 8'd0;
          read_quadrature <= !read_quadrature;
          if (read_quadrature) begin
            read_bank <= !read_bank;
          end
        end else begin
          read_pair <= read_pair + 8'd1;
        end
      end
    end
  end

  // SOFT-BIT BANKS

  logic [1:0]  bank_write;
  logic [1:0]  bank_read;
  logic [3:0]  byte_enable;
  logic [8:0]  write_address;
  logic [31:0] write_data;
  logic [31:0] read_data0;
  logic [31:0] read_data1;

  assign bank_write = {write_carrier && fill_bank, write_carrier && !fill_bank};
  assign bank_read = {read_enable && read_bank, read_enable && !read_bank};
  assign byte_enable = 4'b0001 << carrier_position[1:0];
  assign write_address = carrier_position[10:2];
  assign write_data = {4{carrier_llr}};

  sram_512x32 u_sb_ram0 (
      .clk         (clk),
      .enable      (bank_write[0] || bank_read[0]),
      .write       (bank_write[0]),
      .byte_enable (byte_enable),
      .address     (bank_full[0] ? read_address : write_address),
      .write_data  (write_data),
      .read_data   (read_data0)
  );

  sram_512x32 u_sb_ram1 (
      .clk         (clk),
      .enable      (bank_write[1] || bank_read[1]),
      .write       (bank_write[1]),
      .byte_enable (byte_enable),
      .address     (bank_full[1] ? read_address : write_address),
      .write_data  (write_data),
      .read_data   (read_data1)
  );

  // BEAT ASSEMBLY

  // The read data leaves little of the cycle, so it lands in registers at the macro pins with no load enable
  logic [31:0] landed0;
  logic [31:0] landed1;
  logic        pins_read;
  logic        landing_enable;
  logic        landing_clock;
  logic        pins_second;
  logic        landed_second;
  logic        pins_bank;
  logic        pins_quadrature;
  logic        pins_start;
  logic        pins_final;
  logic        landed_bank;
  logic        landed_quadrature;
  logic        landed_start;
  logic        landed_final;
  logic [31:0] landed_word;
  logic [15:0] landed_nibbles;
  logic [15:0] low_nibbles;
  logic        arrive;
  logic [31:0] arrive_data;

  always_ff @(posedge clk or negedge reset_n) begin
    if (!reset_n) begin
      pins_read <= 1'b0;
      pins_second <= 1'b0;
      landed_second <= 1'b0;
    end else begin
      pins_read <= read_enable;
      pins_second <= read_second;
      landed_second <= pins_second;
    end
  end

  // The macro outputs change only on a read, so the landing gate opens in the cycle after one. It is open in reset
  // too, so that the landing registers then take the macro outputs as they would on the free clock.
  assign landing_enable = pins_read || !reset_n;

  clock_gate u_landing_gate (
      .clk        (clk),
      .enable     (landing_enable),
      .test_enable(scan_en),
      .gated_clk  (landing_clock)
  );

  always_ff @(posedge landing_clock) begin
    landed0 <= read_data0;
    landed1 <= read_data1;
  end

  always_ff @(posedge clk) begin
    pins_bank <= read_bank;
    pins_quadrature <= read_quadrature;
    pins_start <= !read_quadrature && read_pair == 8'd0;
    pins_final <= read_quadrature && read_pair == LAST_PAIR;
    landed_bank <= pins_bank;
    landed_quadrature <= pins_quadrature;
    landed_start <= pins_start;
    landed_final <= pins_final;
  end

  assign landed_word = landed_bank ? landed1 : landed0;
  assign landed_nibbles = landed_quadrature ?
      {landed_word[31:28], landed_word[23:20], landed_word[15:12], landed_word[7:4]} :
      {landed_word[27:24], landed_word[19:16], landed_word[11:8], landed_word[3:0]};

  // First half of a beat. The second word always lands one cycle after the first, and no enable is needed.
  always_ff @(posedge clk) begin
    low_nibbles <= landed_nibbles;
  end

  assign arrive = landed_second;
  assign arrive_data = {landed_nibbles, low_nibbles};

  // OUTPUT REGISTER AND SPARE

  logic        head_free;
  logic        head_final;
  logic        spare_valid;
  logic [31:0] spare_data;
  logic        spare_start;
  logic [7:0]  spare_count;
  logic        spare_bank;
  logic        spare_final;
  logic        head_load;
  logic        head_clock;
  logic        spare_load;
  logic        spare_clock;

  assign head_free = !sb_valid || sb_ready;
  assign release_bank = beat_accepted && head_final;

  always_ff @(posedge clk or negedge reset_n) begin
    if (!reset_n) begin
      sb_valid <= 1'b0;
      spare_valid <= 1'b0;
    end else if (head_free) begin
      sb_valid <= spare_valid || arrive;
      spare_valid <= spare_valid && arrive;
    end else begin
      spare_valid <= spare_valid || arrive;
    end
  end

  always_ff @(posedge clk or negedge reset_n) begin
    if (!reset_n) begin
      sb_sym_start <= 1'b0;
    end else if (head_free && spare_valid) begin
      sb_sym_start <= spare_start;
    end else if (head_free && arrive) begin
      sb_sym_start <= landed_start;
    end
  end

  assign head_load = head_free && (spare_valid || arrive);

  clock_gate u_head_gate (
      .clk        (clk),
      .enable     (head_load),
      .test_enable(scan_en),
      .gated_clk  (head_clock)
  );

  always_ff @(posedge head_clock) begin
    if (spare_valid) begin
      sb_data <= spare_data;
      sb_sym_count <= spare_count;
      head_bank <= spare_bank;
      head_final <= spare_final;
    end else begin
      sb_data <= arrive_data;
      sb_sym_count <= bank_count[landed_bank];
      head_bank <= landed_bank;
      head_final <= landed_final;
    end
  end

  assign spare_load = arrive && (head_free ? spare_valid : !spare_valid);

  clock_gate u_spare_gate (
      .clk        (clk),
      .enable     (spare_load),
      .test_enable(scan_en),
      .gated_clk  (spare_clock)
  );

  always_ff @(posedge spare_clock) begin
    spare_data <= arrive_data;
    spare_start <= landed_start;
    spare_count <= bank_count[landed_bank];
    spare_bank <= landed_bank;
    spare_final <= landed_final;
  end

  // INVARIANTS

  a_bank_0_apart: assert property (@(posedge clk) disable iff (!reset_n) !(bank_write[0] && bank_read[0]));
  a_bank_1_apart: assert property (@(posedge clk) disable iff (!reset_n) !(bank_write[1] && bank_read[1]));
  a_fill_empty_bank: assert property (@(posedge clk) disable iff (!reset_n) !(filling && bank_full[fill_bank]));
  a_release_other_bank: assert property (@(posedge clk) disable iff (!reset_n) !(fill_done && release_bank && fill_bank == head_bank));
  a_spare_kept: assert property (@(posedge clk) disable iff (!reset_n) !(arrive && spare_valid && !head_free));

  // The landing registers take an edge only in the cycle after a soft-bit bank was read, when
  // its data has reached the macro pins.
  landing_after_read: assert property (
    @(negedge clk) disable iff (!reset_n || scan_en)
      landing_clock && $past(reset_n) |-> $past(|bank_read, 2)
  );

endmodule
