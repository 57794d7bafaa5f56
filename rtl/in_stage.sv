// Frames the FFT symbols, keeps and scales their carriers and fills the FIFO.
module in_stage (
    input  logic        clk,
    input  logic        reset_n,
    input  logic [47:0] fft_data,
    input  logic [10:0] fft_bin,
    input  logic        fft_sym_start,
    input  logic [1:0]  fft_sym_type,
    input  logic        fft_valid,
    input  logic [15:0] gain,              // {antenna 1, antenna 0}, 64 is 1.0
    input  logic [3:0]  offset,            // signed, saturated here to -4..+4
    input  logic        fifo_full,
    input  logic        fifo_clear,
    output logic        fifo_write,
    output logic [62:0] fifo_word,
    output logic        overflow,          // a kept bin was dropped
    output logic        prs_valid,         // a bin of the PRS for the correlator
    output logic [10:0] prs_bin,
    output logic [47:0] prs_data
);

  localparam logic [1:0] TypePrs = 2'd1;
  localparam logic [1:0] TypeData = 2'd2;

  logic              symbol_start;
  logic              symbol_active;
  logic              symbol_prs;
  logic        [15:0] gain_active;
  logic signed [3:0] offset_active;
  logic signed [3:0] offset_limited;

  logic              input_valid;
  logic              input_start;
  logic        [47:0] input_data;
  logic        [10:0] input_bin;

  logic        [10:0] carrier;
  logic              carrier_kept;
  logic        [10:0] carrier_slot;

  logic              product_valid;
  logic              product_start;
  logic              product_prs;
  logic              product_kept;
  logic              product_last;
  logic        [10:0] product_slot;
  logic        [10:0] product_bin;
  logic signed [14:0] product [4];  // bits 19:5, as bits 4:0 never carry into the rounding bit

  logic        [47:0] scaled;
  logic              candidate;
  logic              first_pending;
  logic              damaged;
  logic              word_first;
  logic              word_damaged;

  // SYMBOL FRAMING AND SETTINGS

  assign symbol_start = fft_valid && fft_sym_start && (fft_bin == 11'd0);

  always_comb begin
    if ($signed(offset) > 4'sd4) begin
      offset_limited = 4'sd4;
    end else if ($signed(offset) < -4'sd4) begin
      offset_limited = -4'sd4;
    end else begin
      offset_limited = $signed(offset);
    end
  end

  always_ff @(posedge clk or negedge reset_n) begin
    if (!reset_n) begin
      symbol_active <= 1'b0;
      symbol_prs <= 1'b0;
      gain_active <= 16'h4040;
      offset_active <= 4'sd0;
    end else if (symbol_start) begin
      symbol_active <= (fft_sym_type == TypePrs) || (fft_sym_type == TypeData);
      symbol_prs <= (fft_sym_type == TypePrs);
      gain_active <= gain;
      if (fft_sym_type == TypePrs) begin
        offset_active <= offset_limited;
      end
    end
  end

  // INPUT REGISTERS

  always_ff @(posedge clk or negedge reset_n) begin
    if (!reset_n) begin
      input_valid <= 1'b0;
      input_start <= 1'b0;
    end else begin
      input_valid <= fft_valid;
      input_start <= symbol_start;
    end
  end

  always_ff @(posedge clk) begin
    input_data <= fft_data;
    input_bin <= fft_bin;
  end

  // CARRIER AND SLOT

  assign carrier = input_bin - 11'(offset_active);
  assign carrier_kept = ((carrier >= 11'd1) && (carrier <= 11'd768)) || (carrier >= 11'd1280);
  assign carrier_slot = carrier[10] ? (carrier + 11'd1536) : (carrier - 11'd1);

  // GAIN PRODUCTS

  always_ff @(posedge clk or negedge reset_n) begin
    if (!reset_n) begin
      product_valid <= 1'b0;
      product_start <= 1'b0;
    end else begin
      product_valid <= input_valid && symbol_active;
      product_start <= input_start;
    end
  end

  always_ff @(posedge clk) begin
    product_prs <= symbol_prs;
    product_kept <= carrier_kept;
    product_last <= carrier_kept && ((input_bin == 11'd2047) || ((input_bin == 11'd2046) && (carrier == 11'h7ff)));
    product_slot <= carrier_slot;
    product_bin <= input_bin;
  end

  for (genvar part = 0; part < 4; part++) begin : g_product
    logic signed [11:0] sample;
    logic signed [8:0]  factor;
    /* verilator lint_off UNUSEDSIGNAL */
    logic signed [19:0] full_product;
    /* verilator lint_on UNUSEDSIGNAL */

    assign sample = input_data[12*part+:12];
    assign factor = {1'b0, gain_active[8*(part/2)+:8]};
    assign full_product = sample * factor;

    always_ff @(posedge clk) begin
      product[part] <= full_product[19:5];
    end
  end

  // ROUNDING AND SATURATION

  for (genvar part = 0; part < 4; part++) begin : g_round
    logic signed [19:0] rounded;

    assign rounded = (signed'({product[part], 5'd0}) + 20'sd32) >>> 6;

    always_comb begin
      if (rounded > 20'sd2047) begin
        scaled[12*part+:12] = 12'sd2047;
      end else if (rounded < -20'sd2047) begin
        scaled[12*part+:12] = -12'sd2047;
      end else begin
        scaled[12*part+:12] = rounded[11:0];
      end
    end
  end

  // FIFO WRITE

  assign candidate = product_valid && product_kept;
  assign fifo_write = candidate && !fifo_full && !fifo_clear;
  assign overflow = candidate && (fifo_full || fifo_clear);

  assign word_first = product_start || first_pending;
  assign word_damaged = !product_start && damaged;

  // The start flag moves to the next written word when the first kept bin is
  // dropped, so the clk_dsp side still sees where the damaged symbol begins.
  always_ff @(posedge clk or negedge reset_n) begin
    if (!reset_n) begin
      first_pending <= 1'b0;
      damaged <= 1'b0;
    end else if (product_valid) begin
      first_pending <= word_first && !fifo_write;
      damaged <= word_damaged || overflow;
    end
  end

  assign fifo_word = {word_damaged, product_prs, product_last, word_first, product_slot, scaled};

  // CORRELATOR FEED

  assign prs_valid = product_valid && product_prs;
  assign prs_bin = product_bin;
  assign prs_data = scaled;

endmodule
