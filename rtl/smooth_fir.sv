// Symmetric smoothing filter across carriers in distributed arithmetic with partitioned tables.
module smooth_fir #(
    parameter int SMOOTH_TAPS = 5
) (
    input  logic                   clk,
    input  logic [SMOOTH_TAPS-2:0] joined,    // bit d: the sample of d advances ago continues the one before
    input  logic signed [11:0]     sample,
    output logic signed [11:0]     smoothed   // SMOOTH_TAPS / 2 + 3 advances after sample
);

  localparam int HALF = (SMOOTH_TAPS - 1) / 2;
  localparam int PARTITIONS = (HALF + 2) / 2;
  localparam int INPUTS = 2 * PARTITIONS;
  localparam int PLANES = 13;

  function automatic int coefficient(input int offset);
    int value;
    value = 0;
    if (SMOOTH_TAPS == 3) begin
      case (offset)
        0: value = 32;
        1: value = 16;
        default: value = 0;
      endcase
    end else if (SMOOTH_TAPS == 5) begin
      case (offset)
        0: value = 20;
        1: value = 16;
        2: value = 6;
        default: value = 0;
      endcase
    end else begin
      case (offset)
        0: value = 18;
        1: value = 14;
        2: value = 7;
        3: value = 2;
        default: value = 0;
      endcase
    end
    return value;
  endfunction

  // Sum of the coefficients of one partition selected by one bit plane
  function automatic logic [5:0] partition_sum(input int partition, input logic [1:0] address);
    int sum;
    sum = 0;
    if (address[0]) begin
      sum = sum + coefficient(2 * partition);
    end
    if (address[1]) begin
      sum = sum + coefficient(2 * partition + 1);
    end
    return sum[5:0];
  endfunction

  // Low bits that every coefficient has at zero, and so every plane sum
  function automatic int common_zero_bits();
    int bits;
    bits = 0;
    for (int bit_index = 0; bit_index < 5; bit_index++) begin
      for (int offset = 0; offset <= HALF; offset++) begin
        if (coefficient(offset) % (2 << bit_index) != 0) begin
          return bits;
        end
      end
      bits = bit_index + 1;
    end
    return bits;
  endfunction

  localparam int ZERO_BITS = common_zero_bits();

  // The lowest bit of a pair sum is dropped where the pair alone has the lowest weight and every
  // other input twice that, since its carry can then never reach the rounding bit (3 taps).
  function automatic int pair_low_bit();
    int unit;
    unit = 1 << ZERO_BITS;
    if (ZERO_BITS > 4) begin
      return 0;
    end
    for (int offset = 1; offset <= HALF; offset++) begin
      if (coefficient(offset) != unit) begin
        return 0;
      end
      for (int other = 0; other <= HALF; other++) begin
        if ((other != offset) && (coefficient(other) % (2 * unit) != 0)) begin
          return 0;
        end
      end
    end
    return 1;
  endfunction

  localparam int PAIR_LOW = pair_low_bit();

  // SAMPLE WINDOW
  // The segment flags arrive already delayed, since the four filters share them.
  logic signed [11:0] delayed [1:2 * HALF];
  logic signed [11:0] window [2 * HALF + 1];
  logic               window_joined [2 * HALF];

  always_ff @(posedge clk) begin
    delayed[1] <= sample;
    for (int position = 2; position <= 2 * HALF; position++) begin
      delayed[position] <= delayed[position - 1];
    end
  end

  always_comb begin
    window[0] = sample;
    for (int position = 1; position <= 2 * HALF; position++) begin
      window[position] = delayed[position];
    end
    for (int position = 0; position < 2 * HALF; position++) begin
      window_joined[position] = joined[position];
    end
  end

  // SEGMENT CLAMP AND PRE-ADD
  logic signed [11:0]        later [HALF + 1];
  logic signed [11:0]        earlier [HALF + 1];
  logic                      later_inside [HALF + 1];
  logic                      earlier_inside [HALF + 1];
  logic signed [12:0]        pair_next [1:HALF];
  logic signed [12 - PAIR_LOW:0] pre_added [1:HALF];

  always_comb begin
    later[0] = window[HALF];
    earlier[0] = window[HALF];
    later_inside[0] = 1'b1;
    earlier_inside[0] = 1'b1;
    for (int offset = 1; offset <= HALF; offset++) begin
      later_inside[offset] = later_inside[offset - 1] && window_joined[HALF - offset];
      earlier_inside[offset] = earlier_inside[offset - 1] && window_joined[HALF + offset - 1];
      later[offset] = later_inside[offset] ? window[HALF - offset] : later[offset - 1];
      earlier[offset] = earlier_inside[offset] ? window[HALF + offset] : earlier[offset - 1];
      pair_next[offset] = 13'(later[offset]) + 13'(earlier[offset]);
    end
  end

  always_ff @(posedge clk) begin
    for (int offset = 1; offset <= HALF; offset++) begin
      pre_added[offset] <= pair_next[offset][12:PAIR_LOW];
    end
  end

  // BIT PLANE TABLES
  // Planes 0 to 5 and 6 to 11 are summed in two groups, and the sign plane is kept apart.
  // Bits 4:0 of the low group never carry into the rounding bit, and the ZERO_BITS low bits of
  // every plane sum stay zero, so none of them is registered.
  logic [12:0]           table_input [INPUTS];
  logic [5:0]            plane_sum [PLANES];
  /* verilator lint_off UNUSEDSIGNAL */
  logic [11:0]           low_sum;
  logic [11:0]           high_sum;
  /* verilator lint_on UNUSEDSIGNAL */
  logic [6:0]            low_planes;
  logic [11 - ZERO_BITS:0] high_planes;
  logic [5 - ZERO_BITS:0] sign_plane;

  always_comb begin
    for (int index = 0; index < INPUTS; index++) begin
      table_input[index] = '0;
    end
    table_input[0] = 13'(delayed[HALF + 1]);  // the centre sample, at the stage of the pair sums
    for (int index = 1; index <= HALF; index++) begin
      table_input[index][12:PAIR_LOW] = pre_added[index];
    end
  end

  always_comb begin
    for (int plane = 0; plane < PLANES; plane++) begin
      plane_sum[plane] = '0;
      for (int partition = 0; partition < PARTITIONS; partition++) begin
        plane_sum[plane] = plane_sum[plane] + partition_sum(
            partition,
            {table_input[2 * partition + 1][plane], table_input[2 * partition][plane]});
      end
    end
  end

  always_comb begin
    low_sum = {6'd0, plane_sum[0]}
        + {5'd0, plane_sum[1], 1'b0}
        + {4'd0, plane_sum[2], 2'd0}
        + {3'd0, plane_sum[3], 3'd0}
        + {2'd0, plane_sum[4], 4'd0}
        + {1'd0, plane_sum[5], 5'd0};
    high_sum = {6'd0, plane_sum[6]}
        + {5'd0, plane_sum[7], 1'b0}
        + {4'd0, plane_sum[8], 2'd0}
        + {3'd0, plane_sum[9], 3'd0}
        + {2'd0, plane_sum[10], 4'd0}
        + {1'd0, plane_sum[11], 5'd0};
  end

  always_ff @(posedge clk) begin
    low_planes <= low_sum[11:5];
    high_planes <= high_sum[11:ZERO_BITS];
    sign_plane <= plane_sum[12][5:ZERO_BITS];
  end

  legal_taps: assert property (@(posedge clk) (SMOOTH_TAPS == 3) || (SMOOTH_TAPS == 5) || (SMOOTH_TAPS == 7));

  // SHIFT-ADD AND ROUNDING
  logic [11:0]        low_term;
  logic [11:0]        high_term;
  logic [5:0]         sign_term;
  logic signed [19:0] total;

  always_comb begin
    low_term = '0;
    high_term = '0;
    sign_term = '0;
    low_term[11:5] = low_planes;
    high_term[11:ZERO_BITS] = high_planes;
    sign_term[5:ZERO_BITS] = sign_plane;
    total = 20'sd32
        + signed'({8'd0, low_term})
        + signed'({2'd0, high_term, 6'd0})
        - signed'({2'd0, sign_term, 12'd0});
  end

  always_ff @(posedge clk) begin
    smoothed <= 12'(total >>> 6);
  end

endmodule
