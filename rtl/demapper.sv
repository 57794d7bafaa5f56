// Differential demapper from the rotated and previous symbols to 4-bit soft bits.
module demapper (
    input  logic               clk,
    input  logic signed [15:0] r_i,
    input  logic signed [15:0] r_q,
    input  logic signed [15:0] p_i,
    input  logic signed [15:0] p_q,
    input  logic        [4:0]  shift,
    output logic signed [3:0]  llr_i,
    output logic signed [3:0]  llr_q
);

  // D1: PRODUCTS WITH THE PREVIOUS SYMBOL

  logic signed [31:0] product_ii;
  logic signed [31:0] product_qq;
  logic signed [31:0] product_qi;
  logic signed [31:0] product_iq;
  logic        [4:0]  shift_d1;

  always_ff @(posedge clk) begin
    product_ii <= r_i * p_i;
    product_qq <= r_q * p_q;
    product_qi <= r_q * p_i;
    product_iq <= r_i * p_q;
    shift_d1 <= shift;
  end

  // D2: DIFFERENTIAL PRODUCT SUMS

  logic signed [32:0] difference_re;
  logic signed [32:0] difference_im;
  logic        [4:0]  shift_d2;

  always_ff @(posedge clk) begin
    difference_re <= 33'(product_ii) + 33'(product_qq);
    difference_im <= 33'(product_qi) - 33'(product_iq);
    shift_d2 <= shift_d1;
  end

  // D3: SCALING AND CLAMPING

  function automatic logic signed [3:0] quantize(input logic signed [32:0] value, input logic [4:0] amount);
    logic signed [32:0] scaled;
    scaled = value >>> amount;
    if (scaled > 33'sd7) begin
      return 4'sd7;
    end
    if (scaled < -33'sd7) begin
      return -4'sd7;
    end
    return 4'(scaled);
  endfunction

  always_ff @(posedge clk) begin
    llr_i <= quantize(difference_re, shift_d2);
    llr_q <= quantize(difference_im, shift_d2);
  end

endmodule
