// Maximum-ratio combining of both antennas with channel-state weights.
module equalizer (
    input  logic               clk,
    input  logic               prs,
    input  logic        [7:0]  noise0,
    input  logic        [7:0]  noise1,
    input  logic signed [11:0] y0_i,
    input  logic signed [11:0] y0_q,
    input  logic signed [11:0] y1_i,
    input  logic signed [11:0] y1_q,
    input  logic signed [11:0] h0_i,
    input  logic signed [11:0] h0_q,
    input  logic signed [11:0] h1_i,
    input  logic signed [11:0] h1_q,
    output logic signed [15:0] z_i,
    output logic signed [15:0] z_q
);

  // WEIGHT TABLE

  logic [7:0] weight_table [256];

  for (genvar noise = 0; noise < 256; noise++) begin : g_weight
    localparam int Quotient = 4096 / (noise + 16);
    localparam logic [7:0] Weight = (Quotient > 255) ? 8'd255 : 8'(Quotient);
    assign weight_table[noise] = Weight;
  end

  // E1: PARTIAL PRODUCTS AND WEIGHTS

  logic signed [23:0] product0_ii;
  logic signed [23:0] product0_qq;
  logic signed [23:0] product0_iq;
  logic signed [23:0] product0_qi;
  logic signed [23:0] product1_ii;
  logic signed [23:0] product1_qq;
  logic signed [23:0] product1_iq;
  logic signed [23:0] product1_qi;
  logic        [7:0]  weight0_e1;
  logic        [7:0]  weight1_e1;

  always_ff @(posedge clk) begin
    product0_ii <= h0_i * y0_i;
    product0_qq <= h0_q * y0_q;
    product0_iq <= h0_i * y0_q;
    product0_qi <= h0_q * y0_i;
    product1_ii <= h1_i * y1_i;
    product1_qq <= h1_q * y1_q;
    product1_iq <= h1_i * y1_q;
    product1_qi <= h1_q * y1_i;
    weight0_e1 <= prs ? 8'd128 : weight_table[noise0];
    weight1_e1 <= prs ? 8'd128 : weight_table[noise1];
  end

  // E2: CONJUGATE PRODUCT SUMS

  logic signed [24:0] antenna0_re;
  logic signed [24:0] antenna0_im;
  logic signed [24:0] antenna1_re;
  logic signed [24:0] antenna1_im;
  logic        [7:0]  weight0_e2;
  logic        [7:0]  weight1_e2;

  always_ff @(posedge clk) begin
    antenna0_re <= 25'(product0_ii) + 25'(product0_qq);
    antenna0_im <= 25'(product0_iq) - 25'(product0_qi);
    antenna1_re <= 25'(product1_ii) + 25'(product1_qq);
    antenna1_im <= 25'(product1_iq) - 25'(product1_qi);
    weight0_e2 <= weight0_e1;
    weight1_e2 <= weight1_e1;
  end

  // E3: WEIGHTING

  logic signed [8:0]  weight0_signed;
  logic signed [8:0]  weight1_signed;
  logic signed [32:0] weighted0_re;
  logic signed [32:0] weighted0_im;
  logic signed [32:0] weighted1_re;
  logic signed [32:0] weighted1_im;

  assign weight0_signed = $signed({1'b0, weight0_e2});
  assign weight1_signed = $signed({1'b0, weight1_e2});

  always_ff @(posedge clk) begin
    weighted0_re <= weight0_signed * antenna0_re;
    weighted0_im <= weight0_signed * antenna0_im;
    weighted1_re <= weight1_signed * antenna1_re;
    weighted1_im <= weight1_signed * antenna1_im;
  end

  // E4: ANTENNA SUM, SCALING AND SATURATION

  logic signed [33:0] combined_re;
  logic signed [33:0] combined_im;
  logic signed [18:0] scaled_re;
  logic signed [18:0] scaled_im;

  assign combined_re = 34'(weighted0_re) + 34'(weighted1_re);
  assign combined_im = 34'(weighted0_im) + 34'(weighted1_im);
  assign scaled_re = 19'(combined_re >>> 15);
  assign scaled_im = 19'(combined_im >>> 15);

  function automatic logic signed [15:0] saturate(input logic signed [18:0] value);
    if (value > 19'sd32767) begin
      return 16'sh7fff;
    end
    if (value < -19'sd32768) begin
      return 16'sh8000;
    end
    return 16'(value);
  endfunction

  always_ff @(posedge clk) begin
    z_i <= saturate(scaled_re);
    z_q <= saturate(scaled_im);
  end

endmodule
