// Advance control, estimate and previous-symbol banks, and alignment of the carrier pipeline.
module dsp_core #(
    parameter int SMOOTH_TAPS = 5
) (
    input  logic        clk,
    input  logic        reset_n,
    input  logic        scan_en,
    input  logic        fifo_empty,
    input  logic [62:0] fifo_word,
    input  logic        fifo_clear,
    output logic        fifo_read,
    input  logic [4:0]  llr_shift,
    output logic        locked,
    output logic [2:0]  doppler_shift,
    output logic        llr_valid,
    output logic [10:0] llr_position,     // stream position of the carrier's slot
    output logic [3:0]  llr_i,
    output logic [3:0]  llr_q,
    output logic        llr_first,
    output logic        llr_last,
    output logic        llr_damaged
);

  // STAGES
  // A carrier's slot is read at the advance that takes it into stage 1, so a write issued from
  // stage n lands n advances after the read. A bank is read only at advances of its own phase,
  // and both write stages stay off multiples of three, so a write never meets a read.
  localparam int LANDING = 2;
  localparam int COMBINE = 3;
  localparam int LOOP = COMBINE + 4;
  localparam int ROTATED = LOOP + 3;
  localparam int DECIDED = LOOP + 4;
  localparam int SOFT_BITS = ROTATED + 3;
  localparam int PREVIOUS_WRITE = ROTATED + 1;
  localparam int RESIDUAL = DECIDED + 1;
  localparam int SMOOTH = RESIDUAL + 1;
  localparam int NOISE = SMOOTH + 1;
  localparam int SMOOTHED = SMOOTH + (SMOOTH_TAPS - 1) / 2 + 3;
  localparam int ESTIMATE_PAD = (SMOOTHED % 3 == 0) ? 1 : 0;
  localparam int ESTIMATE_WRITE = SMOOTHED + ESTIMATE_PAD;

  localparam logic [10:0] LAST_POSITIVE_SLOT = 11'd767;

  // INPUT WORD
  logic        held_valid;
  logic [62:0] held_word;
  logic [47:0] held_data;
  logic [10:0] held_slot;
  logic        held_start;
  logic        held_last;
  logic        held_prs;
  logic        held_damaged;
  logic [8:0]  held_address;
  logic [1:0]  held_bank;

  always_comb begin
    held_data = held_word[47:0];
    held_slot = held_word[58:48];
    held_start = held_word[59];
    held_last = held_word[60];
    held_prs = held_word[61];
    held_damaged = held_word[62];
  end

  // Slot div 3 is floor(slot * 683 / 2048), exact for every 11-bit slot. Slot mod 3 comes from
  // the sum of the base-4 digits, since 4 is 1 modulo 3, which keeps the bank off the multiplier
  // on the way to the read request and fifo_read.
  logic [4:0] digit_sum;

  always_comb begin
    held_address = 9'((20'(held_slot) * 20'd683) >> 11);
    digit_sum = 5'(held_slot[1:0])
        + 5'(held_slot[3:2])
        + 5'(held_slot[5:4])
        + 5'(held_slot[7:6])
        + 5'(held_slot[9:8])
        + 5'(held_slot[10]);
    held_bank = 2'(digit_sum % 5'd3);
  end

  // ADVANCE CONTROL
  logic       seeking;        // waiting for a start word
  logic       skipping;       // data symbol before that PRS
  logic       referenced;     // a PRS that lost no bin has entered since the last reset of either domain
  logic       whole_prs;      // the last carrier of a PRS that lost no bin enters
  logic       symbol_open;
  logic       symbol_parity;
  logic [1:0] phase;
  logic [4:0] drain_count;
  logic       keep;
  logic       draining;
  logic       advance;
  logic       enter;
  logic       discard;
  logic       carrier_parity;

  always_comb begin
    if (held_start) begin
      keep = held_prs || referenced;
    end else begin
      keep = !seeking && !skipping;
    end
    draining = !symbol_open && (drain_count != 5'd0);
    advance = !fifo_clear && ((held_valid && keep) || draining);
    enter = advance && held_valid && keep && (held_bank == phase);
    discard = !fifo_clear && held_valid && !keep;
    whole_prs = enter && held_last && held_prs && !held_damaged;
    fifo_read = !fifo_clear && !fifo_empty && (!held_valid || enter || discard);
    if (held_start) begin
      carrier_parity = !held_prs && !symbol_parity;
    end else begin
      carrier_parity = symbol_parity;
    end
  end

  always_ff @(posedge clk or negedge reset_n) begin
    if (!reset_n) begin
      held_valid <= 1'b0;
    end else if (fifo_clear) begin
      held_valid <= 1'b0;
    end else if (fifo_read) begin
      held_valid <= 1'b1;
    end else if (enter || discard) begin
      held_valid <= 1'b0;
    end
  end

  logic held_clock;

  clock_gate u_held_gate (
      .clk        (clk),
      .enable     (fifo_read),
      .test_enable(scan_en),
      .gated_clk  (held_clock)
  );

  always_ff @(posedge held_clock) begin
    held_word <= fifo_word;
  end

  // A word without start after the symbol's last is discarded like one after a reset. A clk_fft
  // reset can cut a data symbol that has already overwritten part of the previous-symbol and
  // estimate banks, so data symbols then wait for the next PRS too. LOCKED ignores that reset.
  // A PRS rewrites every estimate and previous-symbol word only if it loses no bin. in_stage marks
  // every word after a lost bin damaged until the next start, and a lost start moves to the next
  // word with damaged set, so a PRS that loses a bin ends with a damaged last word or with none.
  // A PRS start withdraws the reference, and only the undamaged last word of a PRS gives it back
  // and raises LOCKED.
  always_ff @(posedge clk or negedge reset_n) begin
    if (!reset_n) begin
      seeking <= 1'b1;
      skipping <= 1'b0;
      locked <= 1'b0;
      referenced <= 1'b0;
      symbol_open <= 1'b0;
      symbol_parity <= 1'b0;
    end else if (fifo_clear) begin
      seeking <= 1'b1;
      referenced <= 1'b0;
      symbol_open <= 1'b0;
    end else begin
      if ((enter || discard) && held_start) begin
        seeking <= 1'b0;
        skipping <= !held_prs && !referenced;
      end
      if (enter && held_start) begin
        symbol_open <= 1'b1;
        symbol_parity <= carrier_parity;
      end
      if (enter && held_start && held_prs) begin
        referenced <= 1'b0;
      end
      if (whole_prs) begin
        locked <= 1'b1;
        referenced <= 1'b1;
      end
      if (enter && held_last) begin
        seeking <= 1'b1;
        symbol_open <= 1'b0;
      end
    end
  end

  // The drain runs until the last carrier of a symbol that has ended is written back.
  always_ff @(posedge clk or negedge reset_n) begin
    if (!reset_n) begin
      drain_count <= 5'd0;
    end else if (fifo_clear) begin
      if (symbol_open) begin
        drain_count <= 5'(ESTIMATE_WRITE);
      end
    end else if (enter && held_last) begin
      drain_count <= 5'(ESTIMATE_WRITE);
    end else if (advance && (drain_count != 5'd0)) begin
      drain_count <= drain_count - 5'd1;
    end
  end

  always_ff @(posedge clk or negedge reset_n) begin
    if (!reset_n) begin
      phase <= 2'd0;
    end else if (advance) begin
      phase <= (phase == 2'd2) ? 2'd0 : phase + 2'd1;
    end
  end

  // DATAPATH CLOCK
  logic datapath_clock;
  logic datapath_enable;

  // The gate stays open in reset, so that the stage flags on the gated clock see clock edges then.
  assign datapath_enable = advance || !reset_n;

  clock_gate u_datapath_gate (
      .clk        (clk),
      .enable     (datapath_enable),
      .test_enable(scan_en),
      .gated_clk  (datapath_clock)
  );

  // RING PARITY
  // Bit 0 of the pointer of each delay line of even depth
  logic advance_parity;

  always_ff @(posedge clk or negedge reset_n) begin
    if (!reset_n) begin
      advance_parity <= 1'b0;
    end else if (datapath_enable) begin
      advance_parity <= !advance_parity;
    end
  end

  // CARRIER FLAGS
  logic        joined_next;
  logic [ESTIMATE_WRITE:1] stage_valid;
  logic [SOFT_BITS:1]      stage_first;
  logic [SOFT_BITS:1]      stage_last;
  logic [SOFT_BITS:1]      stage_prs;
  logic [SOFT_BITS:1]      stage_damaged;
  logic [LOOP:1]           stage_parity;
  logic [SMOOTH:1]         stage_joined;
  logic [10:0]             stage_slot [1:SOFT_BITS - 1];
  logic [8:0]              stage_address [1:ESTIMATE_WRITE];
  logic [1:0]              stage_bank [1:ESTIMATE_WRITE];

  // The entering carrier continues the segment of the one an advance ahead when it has the next
  // slot of the same symbol and that slot is not carrier 768.
  always_comb begin
    joined_next = enter
        && !held_start
        && stage_valid[1]
        && (stage_slot[1] != LAST_POSITIVE_SLOT)
        && (held_slot == stage_slot[1] + 11'd1);
  end

  always_ff @(posedge datapath_clock or negedge reset_n) begin
    if (!reset_n) begin
      stage_valid <= '0;
      stage_first <= '0;
      stage_last <= '0;
      stage_prs <= '0;
      stage_damaged <= '0;
      stage_parity <= '0;
      stage_joined <= '0;
    end else begin
      stage_valid <= {stage_valid[ESTIMATE_WRITE - 1:1], enter};
      stage_first <= {stage_first[SOFT_BITS - 1:1], enter && held_start};
      stage_last <= {stage_last[SOFT_BITS - 1:1], enter && held_last};
      stage_prs <= {stage_prs[SOFT_BITS - 1:1], enter && held_prs};
      stage_damaged <= {stage_damaged[SOFT_BITS - 1:1], enter && held_damaged};
      stage_parity <= {stage_parity[LOOP - 1:1], enter && carrier_parity};
      stage_joined <= {stage_joined[SMOOTH - 1:1], joined_next};
    end
  end

  always_ff @(posedge datapath_clock) begin
    stage_slot[1] <= held_slot;
    for (int stage = 2; stage < SOFT_BITS; stage++) begin
      stage_slot[stage] <= stage_slot[stage - 1];
    end
    stage_address[1] <= held_address;
    stage_bank[1] <= held_bank;
    for (int stage = 2; stage <= ESTIMATE_WRITE; stage++) begin
      stage_address[stage] <= stage_address[stage - 1];
      stage_bank[stage] <= stage_bank[stage - 1];
    end
  end

  // BANKS
  logic [2:0]  bank_read;
  logic [2:0]  estimate_write;
  logic [2:0]  previous_write;
  logic [8:0]  estimate_address [3];
  logic [8:0]  previous_address [3];
  logic [63:0] estimate_write_data;
  logic [31:0] previous_write_data;
  logic [63:0] estimate_read_data [3];
  logic [31:0] previous_read_data [3];

  always_comb begin
    for (int bank = 0; bank < 3; bank++) begin
      bank_read[bank] = enter && !held_prs && (held_bank == 2'(bank));
      estimate_write[bank] = stage_valid[ESTIMATE_WRITE] && (stage_bank[ESTIMATE_WRITE] == 2'(bank));
      previous_write[bank] = stage_valid[PREVIOUS_WRITE] && (stage_bank[PREVIOUS_WRITE] == 2'(bank));
      estimate_address[bank] = estimate_write[bank] ? stage_address[ESTIMATE_WRITE] : held_address;
      previous_address[bank] = previous_write[bank] ? stage_address[PREVIOUS_WRITE] : held_address;
    end
  end

  sram_512x64 u_ce_ram0 (
      .clk       (datapath_clock),
      .enable    (bank_read[0] || estimate_write[0]),
      .write     (estimate_write[0]),
      .address   (estimate_address[0]),
      .write_data(estimate_write_data),
      .read_data (estimate_read_data[0])
  );

  sram_512x64 u_ce_ram1 (
      .clk       (datapath_clock),
      .enable    (bank_read[1] || estimate_write[1]),
      .write     (estimate_write[1]),
      .address   (estimate_address[1]),
      .write_data(estimate_write_data),
      .read_data (estimate_read_data[1])
  );

  sram_512x64 u_ce_ram2 (
      .clk       (datapath_clock),
      .enable    (bank_read[2] || estimate_write[2]),
      .write     (estimate_write[2]),
      .address   (estimate_address[2]),
      .write_data(estimate_write_data),
      .read_data (estimate_read_data[2])
  );

  sram_512x32 u_ps_ram0 (
      .clk        (datapath_clock),
      .enable     (bank_read[0] || previous_write[0]),
      .write      (previous_write[0]),
      .byte_enable(4'hF),
      .address    (previous_address[0]),
      .write_data (previous_write_data),
      .read_data  (previous_read_data[0])
  );

  sram_512x32 u_ps_ram1 (
      .clk        (datapath_clock),
      .enable     (bank_read[1] || previous_write[1]),
      .write      (previous_write[1]),
      .byte_enable(4'hF),
      .address    (previous_address[1]),
      .write_data (previous_write_data),
      .read_data  (previous_read_data[1])
  );

  sram_512x32 u_ps_ram2 (
      .clk        (datapath_clock),
      .enable     (bank_read[2] || previous_write[2]),
      .write      (previous_write[2]),
      .byte_enable(4'hF),
      .address    (previous_address[2]),
      .write_data (previous_write_data),
      .read_data  (previous_read_data[2])
  );

  // LANDING REGISTERS
  // The macro's clock-to-output leaves about a nanosecond, so read data goes into these
  // registers with no logic in front of them.
  logic [2:0][63:0] estimate_landing;  // packed, since each bank loads on its own gated clock
  logic [2:0][31:0] previous_landing;

  // A bank's landing word is used only at the advance after its read, so each bank has its own
  // gate, beside the datapath gate, that opens for that advance alone. PRS carriers read no bank,
  // since the fresh target replaces the estimate and no soft bit is made from them.
  for (genvar bank = 0; bank < 3; bank++) begin : g_landing
    logic landing_enable;
    logic landing_clock;

    assign landing_enable = advance && stage_valid[1] && !stage_prs[1] && (stage_bank[1] == 2'(bank));

    clock_gate u_gate (
        .clk        (clk),
        .enable     (landing_enable),
        .test_enable(scan_en),
        .gated_clk  (landing_clock)
    );

    always_ff @(posedge landing_clock) begin
      estimate_landing[bank] <= estimate_read_data[bank];
      previous_landing[bank] <= previous_read_data[bank];
    end

    // A landing word loads only on an advance, with the datapath.
    landing_with_datapath: assert property (
      @(negedge clk) disable iff (!reset_n || scan_en)
        landing_clock |-> datapath_clock
    );
  end

  // One advance lands the word of one bank at most.
  landing_one_bank: assert property (
    @(negedge clk) disable iff (!reset_n || scan_en)
      $onehot0({g_landing[2].landing_clock, g_landing[1].landing_clock, g_landing[0].landing_clock})
  );

  // RECEIVED SAMPLES AND PRS TARGETS
  logic [47:0] received [1:COMBINE];
  logic [1:0]  reference_phase_next;
  logic [1:0]  reference_phase;
  logic [47:0] prs_target;

  // Only PRS carriers address the table, so it stands still through data symbols
  prs_phase_rom u_prs_phase_rom (
      .address(stage_prs[1] ? stage_slot[1] : 11'd0),
      .data   (reference_phase_next)
  );

  always_ff @(posedge datapath_clock) begin
    received[1] <= held_data;
    received[LANDING] <= received[1];
    received[COMBINE] <= received[LANDING];
    reference_phase <= reference_phase_next;
  end

  // Y * j^(-p) per antenna: a swap and a negation
  always_comb begin
    for (int antenna = 0; antenna < 2; antenna++) begin
      case (reference_phase)
        2'd0: begin
          prs_target[24 * antenna +: 12] = received[LANDING][24 * antenna +: 12];
          prs_target[24 * antenna + 12 +: 12] = received[LANDING][24 * antenna + 12 +: 12];
        end
        2'd1: begin
          prs_target[24 * antenna +: 12] = received[LANDING][24 * antenna + 12 +: 12];
          prs_target[24 * antenna + 12 +: 12] = -received[LANDING][24 * antenna +: 12];
        end
        2'd2: begin
          prs_target[24 * antenna +: 12] = -received[LANDING][24 * antenna +: 12];
          prs_target[24 * antenna + 12 +: 12] = -received[LANDING][24 * antenna + 12 +: 12];
        end
        default: begin
          prs_target[24 * antenna +: 12] = -received[LANDING][24 * antenna + 12 +: 12];
          prs_target[24 * antenna + 12 +: 12] = received[LANDING][24 * antenna +: 12];
        end
      endcase
    end
  end

  // BANK SELECT
  logic [63:0] estimate_selected;
  logic [31:0] previous_selected;
  logic [47:0] combine_estimate;
  logic [15:0] combine_noise;
  logic [31:0] previous_rotated;     // the previous-symbol word at stage ROTATED

  always_comb begin
    case (stage_bank[LANDING])
      2'd0: begin
        estimate_selected = estimate_landing[0];
        previous_selected = previous_landing[0];
      end
      2'd1: begin
        estimate_selected = estimate_landing[1];
        previous_selected = previous_landing[1];
      end
      default: begin
        estimate_selected = estimate_landing[2];
        previous_selected = previous_landing[2];
      end
    endcase
  end

  always_ff @(posedge datapath_clock) begin
    if (stage_prs[LANDING]) begin
      combine_estimate <= prs_target;
    end else begin
      combine_estimate <= estimate_selected[47:0];
    end
    combine_noise <= estimate_selected[63:48];
  end

  // The previous-symbol word enters at COMBINE and is read at ROTATED.
  /* verilator lint_off PINCONNECTEMPTY */
  delay_line #(
      .WIDTH(32),
      .DEPTH(ROTATED - COMBINE + 1)
  ) u_previous_line (
      .clk           (clk),
      .reset_n       (reset_n),
      .scan_en       (scan_en),
      .advance       (datapath_enable),
      .advance_parity(advance_parity),
      .data_in       (previous_selected),
      .delayed       (previous_rotated),
      .delayed_less  ()
  );
  /* verilator lint_on PINCONNECTEMPTY */

  // COMBINING, LOOP AND DEMAPPING
  logic signed [15:0] combined_i;
  logic signed [15:0] combined_q;
  logic signed [15:0] rotated_i;
  logic signed [15:0] rotated_q;
  logic [1:0]         decision;
  logic [4:0]         soft_bit_shift;
  logic signed [3:0]  soft_bit_i;
  logic signed [3:0]  soft_bit_q;
  logic signed [15:0] loop_z_i;         // combined one advance later, in the loop's first stage
  logic signed [15:0] loop_z_q;
  logic [31:0]        combined_line [LOOP + 2:ROTATED];

  equalizer u_equalizer (
      .clk   (datapath_clock),
      .prs   (stage_prs[COMBINE]),
      .noise0(combine_noise[7:0]),
      .noise1(combine_noise[15:8]),
      .y0_i  (received[COMBINE][11:0]),
      .y0_q  (received[COMBINE][23:12]),
      .y1_i  (received[COMBINE][35:24]),
      .y1_q  (received[COMBINE][47:36]),
      .h0_i  (combine_estimate[11:0]),
      .h0_q  (combine_estimate[23:12]),
      .h1_i  (combine_estimate[35:24]),
      .h1_q  (combine_estimate[47:36]),
      .z_i   (combined_i),
      .z_q   (combined_q)
  );

  cpe_loop u_cpe_loop (
      .clk     (datapath_clock),
      .reset_n (reset_n),
      .valid   (stage_valid[LOOP]),
      .first   (stage_first[LOOP]),
      .prs     (stage_prs[LOOP]),
      .parity  (stage_parity[LOOP]),
      .z_i     (combined_i),
      .z_q     (combined_q),
      .r_i     (rotated_i),
      .r_q     (rotated_q),
      .z_i_c1  (loop_z_i),
      .z_q_c1  (loop_z_q),
      .decision(decision)
  );

  always_ff @(posedge datapath_clock) begin
    combined_line[LOOP + 2] <= {loop_z_q, loop_z_i};
    for (int stage = LOOP + 3; stage <= ROTATED; stage++) begin
      combined_line[stage] <= combined_line[stage - 1];
    end
    soft_bit_shift <= llr_shift;
  end

  demapper u_demapper (
      .clk   (datapath_clock),
      .r_i   (rotated_i),
      .r_q   (rotated_q),
      .p_i   (previous_rotated[15:0]),
      .p_q   (previous_rotated[31:16]),
      .shift (soft_bit_shift),
      .llr_i (soft_bit_i),
      .llr_q (soft_bit_q)
  );

  // The PRS stores its combined symbol, a data symbol its rotated one.
  always_ff @(posedge datapath_clock) begin
    if (stage_prs[ROTATED]) begin
      previous_write_data <= combined_line[ROTATED];
    end else begin
      previous_write_data <= {rotated_q, rotated_i};
    end
  end

  // ESTIMATE UPDATE
  logic [2:0]         update_shift;
  logic signed [11:0] update_h0_i;
  logic signed [11:0] update_h0_q;
  logic signed [11:0] update_h1_i;
  logic signed [11:0] update_h1_q;
  logic [13:0]        residual_magnitude;
  logic [13:0]        estimate_magnitude;
  logic [7:0]         noise0_next;
  logic [7:0]         noise1_next;

  chan_est #(
      .DECISION_DELAY(DECIDED - COMBINE)
  ) u_chan_est (
      .clk               (datapath_clock),
      .free_clk          (clk),
      .reset_n           (reset_n),
      .scan_en           (scan_en),
      .datapath_enable   (datapath_enable),
      .advance_parity    (advance_parity),
      .prs               (stage_prs[COMBINE]),
      .parity            (stage_parity[COMBINE]),
      .y0_i              (received[COMBINE][11:0]),
      .y0_q              (received[COMBINE][23:12]),
      .y1_i              (received[COMBINE][35:24]),
      .y1_q              (received[COMBINE][47:36]),
      .h0_i              (combine_estimate[11:0]),
      .h0_q              (combine_estimate[23:12]),
      .h1_i              (combine_estimate[35:24]),
      .h1_q              (combine_estimate[47:36]),
      .noise0            (combine_noise[7:0]),
      .noise1            (combine_noise[15:8]),
      .decision          (decision),
      .shift             (update_shift),
      .v0_i              (update_h0_i),
      .v0_q              (update_h0_q),
      .v1_i              (update_h1_i),
      .v1_q              (update_h1_q),
      .residual_magnitude(residual_magnitude),
      .estimate_magnitude(estimate_magnitude),
      .noise0_next       (noise0_next),
      .noise1_next       (noise1_next)
  );

  doppler_est u_doppler_est (
      .clk               (datapath_clock),
      .reset_n           (reset_n),
      .update_valid      (stage_valid[RESIDUAL]),
      .update_first      (stage_first[RESIDUAL]),
      .update_prs        (stage_prs[RESIDUAL]),
      .shift             (update_shift),
      .sum_valid         (stage_valid[SMOOTH]),
      .sum_first         (stage_first[SMOOTH]),
      .sum_prs           (stage_prs[SMOOTH]),
      .residual_magnitude(residual_magnitude),
      .estimate_magnitude(estimate_magnitude),
      .doppler_shift     (doppler_shift)
  );

  // SMOOTHING AND WRITE-BACK
  logic signed [11:0] smoothed_h0_i;
  logic signed [11:0] smoothed_h0_q;
  logic signed [11:0] smoothed_h1_i;
  logic signed [11:0] smoothed_h1_q;
  logic [15:0]        noise_line [NOISE + 1:SMOOTHED];
  logic [63:0]        estimate_smoothed;
  logic               joined_line [SMOOTH + 1:SMOOTH + SMOOTH_TAPS - 2];
  logic [SMOOTH_TAPS - 2:0] smooth_joined;  // bit d: stage_joined[SMOOTH] of d advances ago

  // The four filters read the same segment flags, so their delay is kept here once.
  always_ff @(posedge datapath_clock) begin
    joined_line[SMOOTH + 1] <= stage_joined[SMOOTH];
    for (int stage = SMOOTH + 2; stage <= SMOOTH + SMOOTH_TAPS - 2; stage++) begin
      joined_line[stage] <= joined_line[stage - 1];
    end
  end

  always_comb begin
    smooth_joined[0] = stage_joined[SMOOTH];
    for (int back = 1; back <= SMOOTH_TAPS - 2; back++) begin
      smooth_joined[back] = joined_line[SMOOTH + back];
    end
  end

  smooth_fir #(
      .SMOOTH_TAPS(SMOOTH_TAPS)
  ) u_smooth_h0_i (
      .clk     (datapath_clock),
      .joined  (smooth_joined),
      .sample  (update_h0_i),
      .smoothed(smoothed_h0_i)
  );

  smooth_fir #(
      .SMOOTH_TAPS(SMOOTH_TAPS)
  ) u_smooth_h0_q (
      .clk     (datapath_clock),
      .joined  (smooth_joined),
      .sample  (update_h0_q),
      .smoothed(smoothed_h0_q)
  );

  smooth_fir #(
      .SMOOTH_TAPS(SMOOTH_TAPS)
  ) u_smooth_h1_i (
      .clk     (datapath_clock),
      .joined  (smooth_joined),
      .sample  (update_h1_i),
      .smoothed(smoothed_h1_i)
  );

  smooth_fir #(
      .SMOOTH_TAPS(SMOOTH_TAPS)
  ) u_smooth_h1_q (
      .clk     (datapath_clock),
      .joined  (smooth_joined),
      .sample  (update_h1_q),
      .smoothed(smoothed_h1_q)
  );

  always_ff @(posedge datapath_clock) begin
    noise_line[NOISE + 1] <= {noise1_next, noise0_next};
    for (int stage = NOISE + 2; stage <= SMOOTHED; stage++) begin
      noise_line[stage] <= noise_line[stage - 1];
    end
  end

  always_comb begin
    estimate_smoothed = {noise_line[SMOOTHED], smoothed_h1_q, smoothed_h1_i, smoothed_h0_q, smoothed_h0_i};
  end

  // One more stage where the write would otherwise land a multiple of three after the read
  if (ESTIMATE_PAD == 1) begin : g_estimate_pad
    always_ff @(posedge datapath_clock) begin
      estimate_write_data <= estimate_smoothed;
    end
  end else begin : g_estimate_direct
    always_comb begin
      estimate_write_data = estimate_smoothed;
    end
  end

  // SOFT BITS
  // The deinterleaving table is read one stage ahead, so that its long wires to the output stage
  // start from a register.
  logic [10:0] position_next;
  logic [10:0] stage_position;

  deinterleave_rom u_deinterleave_rom (
      .address (stage_slot[SOFT_BITS - 1]),
      .data    (position_next)
  );

  always_ff @(posedge datapath_clock) begin
    stage_position <= position_next;
  end

  always_comb begin
    llr_valid = advance && stage_valid[SOFT_BITS] && !stage_prs[SOFT_BITS];
    llr_position = stage_position;
    llr_i = soft_bit_i;
    llr_q = soft_bit_q;
    llr_first = stage_first[SOFT_BITS];
    llr_last = stage_last[SOFT_BITS];
    llr_damaged = stage_damaged[SOFT_BITS];
  end

  // BANK ACCESS CHECK
  bank_read_write_apart: assert property (
    @(posedge clk) disable iff (scan_en)
      advance |-> ((bank_read & (estimate_write | previous_write)) == 3'b000)
  );

  // DATA BEFORE THE PRS
  // Until a PRS that lost no bin has entered since the last reset, only PRS carriers may enter
  // the datapath, so no data carrier reads or writes a memory bank.
  data_waits_for_prs: assert property (
    @(posedge clk) disable iff (!reset_n || scan_en)
      (enter && !held_prs) |-> referenced
  );

  // LOOP CHECKS
  // The loop is checked at its ports. A PRS carrier leaves unrotated, and each decision slices
  // the rotated symbol of the advance before, turned back by an eighth turn on odd symbols. When
  // the first six carriers of a data symbol arrive at consecutive advances, the first five are
  // turned by table index 0 and the sixth by the step of the first alone, which holds only if
  // the loop closes in exactly five advances.
  function automatic logic signed [15:0] limit16(input logic signed [17:0] value);
    logic signed [15:0] limited;
    if (value > 18'sd32767) begin
      limited = 16'sh7FFF;
    end else if (value < -18'sd32768) begin
      limited = -16'sh8000;
    end else begin
      limited = value[15:0];
    end
    return limited;
  endfunction

  // Rotation by table index 0, or by index 255 after one step of -128
  function automatic logic [31:0] turned(input logic [31:0] symbol, input logic stepped_back);
    logic signed [26:0] symbol_i;
    logic signed [26:0] symbol_q;
    logic signed [26:0] sine;
    logic signed [26:0] sum_i;
    logic signed [26:0] sum_q;
    symbol_i = 27'(signed'(symbol[15:0]));
    symbol_q = 27'(signed'(symbol[31:16]));
    sine = stepped_back ? -27'sd13 : 27'sd0;
    sum_i = symbol_i * 27'sd511 + symbol_q * sine;
    sum_q = symbol_q * 27'sd511 - symbol_i * sine;
    return {limit16(18'(sum_q >>> 9)), limit16(18'(sum_i >>> 9))};
  endfunction

  // Slicer input: R, or R turned back by an eighth turn and scaled by sqrt(2) on odd symbols
  function automatic logic [33:0] slicer_input(input logic [31:0] symbol, input logic parity);
    logic signed [16:0] value_i;
    logic signed [16:0] value_q;
    value_i = 17'(signed'(symbol[15:0]));
    value_q = 17'(signed'(symbol[31:16]));
    if (parity) begin
      return {value_q - value_i, value_i + value_q};
    end
    return {value_q, value_i};
  endfunction

  function automatic logic [1:0] quadrant(input logic [33:0] point);
    logic signed [16:0] value_i;
    logic signed [16:0] value_q;
    logic [16:0]        magnitude_i;
    logic [16:0]        magnitude_q;
    logic [1:0]         result;
    value_i = point[16:0];
    value_q = point[33:17];
    magnitude_i = value_i[16] ? 17'(-value_i) : 17'(value_i);
    magnitude_q = value_q[16] ? 17'(-value_q) : 17'(value_q);
    if (magnitude_i >= magnitude_q) begin
      result = value_i[16] ? 2'd2 : 2'd0;
    end else begin
      result = value_q[16] ? 2'd3 : 2'd1;
    end
    return result;
  endfunction

  // True when e = Im(G conj(d_q)) is negative
  function automatic logic error_negative(input logic [33:0] point, input logic [1:0] choice);
    logic result;
    case (choice)
      2'd0: result = point[33];
      2'd1: result = !point[16] && (point[16:0] != 17'd0);
      2'd2: result = !point[33] && (point[33:17] != 17'd0);
      default: result = point[16];
    endcase
    return result;
  endfunction

  logic [31:0] rotated_word;

  always_comb begin
    rotated_word = {rotated_q, rotated_i};
  end

  // The combined line starts from the loop's first stage, so that stage is
  // checked against the equalizer on its own.
  loop_stage_holds_combined: assert property (
    @(posedge datapath_clock) disable iff (scan_en || !reset_n)
      $past(stage_valid[LOOP]) |-> ({loop_z_q, loop_z_i} == $past({combined_q, combined_i}))
  ) else $error("loop stage differs from the combined word before it");

  prs_passes_unrotated: assert property (
    @(posedge datapath_clock) disable iff (scan_en)
      (stage_valid[ROTATED] && stage_prs[ROTATED]) |-> (rotated_word == combined_line[ROTATED])
  );

  decision_follows_rotation: assert property (
    @(posedge datapath_clock) disable iff (scan_en)
      (stage_valid[DECIDED] && !stage_prs[DECIDED])
      |-> (decision == quadrant(slicer_input($past(rotated_word), $past(stage_parity[LOOP], 4))))
  );

  loop_closes_in_five: assert property (
    @(posedge datapath_clock) disable iff (scan_en)
      ($past(stage_valid[ROTATED] && stage_first[ROTATED] && !stage_prs[ROTATED], 5)
          && $past(stage_valid[ROTATED] && !stage_first[ROTATED], 4)
          && $past(stage_valid[ROTATED] && !stage_first[ROTATED], 3)
          && $past(stage_valid[ROTATED] && !stage_first[ROTATED], 2)
          && $past(stage_valid[ROTATED] && !stage_first[ROTATED], 1)
          && stage_valid[ROTATED] && !stage_first[ROTATED])
      |-> (($past(rotated_word, 5) == turned($past(combined_line[ROTATED], 5), 1'b0))
          && ($past(rotated_word, 4) == turned($past(combined_line[ROTATED], 4), 1'b0))
          && ($past(rotated_word, 3) == turned($past(combined_line[ROTATED], 3), 1'b0))
          && ($past(rotated_word, 2) == turned($past(combined_line[ROTATED], 2), 1'b0))
          && ($past(rotated_word, 1) == turned($past(combined_line[ROTATED], 1), 1'b0))
          && (rotated_word
              == turned(combined_line[ROTATED],
                        error_negative(slicer_input($past(rotated_word, 5), $past(stage_parity[LOOP], 8)),
                                       $past(decision, 4)))))
  );

endmodule
