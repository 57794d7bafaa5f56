`timescale 1ns / 1ps

module reset_x_tb;

  localparam realtime DSP_HALF = 8.33333 / 2.0;
  localparam realtime FFT_PERIOD = 10.17253;
  localparam int CYCLES_AFTER_RESET = 400;

  logic        clk_fft = 1'b0;
  logic        clk_dsp = 1'b0;
  logic        clk_cfg = 1'b0;
  logic        scan_clk = 1'b0;
  logic        rst_fft_n;
  logic        rst_dsp_n;
  logic        rst_cfg_n;
  logic        test_mode = 1'b0;
  logic        scan_en = 1'b0;
  logic [7:0]  scan_in = 8'd0;
  logic [7:0]  scan_out;
  logic [47:0] fft_data = 48'd0;
  logic [10:0] fft_bin = 11'd0;
  logic        fft_sym_start = 1'b0;
  logic [1:0]  fft_sym_type = 2'd0;
  logic        fft_valid = 1'b0;
  logic [31:0] sb_data;
  logic        sb_valid;
  logic        sb_ready = 1'b1;
  logic        sb_sym_start;
  logic [7:0]  sb_sym_count;
  logic [11:0] s_axi_awaddr = 12'd0;
  logic        s_axi_awvalid = 1'b0;
  logic        s_axi_awready;
  logic [31:0] s_axi_wdata = 32'd0;
  logic [3:0]  s_axi_wstrb = 4'd0;
  logic        s_axi_wvalid = 1'b0;
  logic        s_axi_wready;
  logic [1:0]  s_axi_bresp;
  logic        s_axi_bvalid;
  logic        s_axi_bready = 1'b1;
  logic [11:0] s_axi_araddr = 12'd0;
  logic        s_axi_arvalid = 1'b0;
  logic        s_axi_arready;
  logic [31:0] s_axi_rdata;
  logic [1:0]  s_axi_rresp;
  logic        s_axi_rvalid;
  logic        s_axi_rready = 1'b1;

  dab_demod dut (.*);

  int    errors = 0;
  bit    checking = 1'b0;
  string skipped = "";   // a reset left unasserted, to see the check fail

  initial forever begin
    #(DSP_HALF);
    clk_dsp = 1'b1;
    clk_cfg = ~clk_cfg;
    #(DSP_HALF);
    clk_dsp = 1'b0;
  end

  initial begin
    #(2.3);
    forever #(FFT_PERIOD / 2.0) clk_fft = ~clk_fft;
  end

  initial forever #(20.0) scan_clk = ~scan_clk;

  // CONTROL OUTPUTS

  function automatic logic [20:0] controls();
    return {sb_valid, sb_sym_start, s_axi_awready, s_axi_wready, s_axi_bvalid, s_axi_bresp,
            s_axi_arready, s_axi_rvalid, s_axi_rresp, scan_out};
  endfunction

  always @(negedge clk_dsp)
    if (checking && $isunknown(controls())) begin
      errors++;
      if (errors <= 10)
        $display("[%0t] ERROR unknown control output: sb_valid %b sb_sym_start %b awready %b wready %b bvalid %b bresp %b arready %b rvalid %b rresp %b scan_out %b",
                 $time, sb_valid, sb_sym_start, s_axi_awready, s_axi_wready, s_axi_bvalid, s_axi_bresp,
                 s_axi_arready, s_axi_rvalid, s_axi_rresp, scan_out);
    end

  // AXI TRAFFIC

  task automatic read_id();
    @(posedge clk_cfg);
    #1;
    s_axi_araddr = 12'h000;
    s_axi_arvalid = 1'b1;
    do @(posedge clk_cfg); while (s_axi_arready !== 1'b1 && checking);
    #1;
    s_axi_arvalid = 1'b0;
    do @(posedge clk_cfg); while (s_axi_rvalid !== 1'b1 && checking);
    if (s_axi_rdata !== 32'h4441_4231) begin
      errors++;
      $display("[%0t] ERROR ID reads %h", $time, s_axi_rdata);
    end
  endtask

  task automatic write_scale();
    @(posedge clk_cfg);
    #1;
    s_axi_awaddr = 12'h00C;
    s_axi_wdata = 32'd20;
    s_axi_wstrb = 4'hF;
    s_axi_awvalid = 1'b1;
    s_axi_wvalid = 1'b1;
    do @(posedge clk_cfg); while (s_axi_awready !== 1'b1 && checking);
    #1;
    s_axi_awvalid = 1'b0;
    s_axi_wvalid = 1'b0;
  endtask

  initial begin
    void'($value$plusargs("skip_reset=%s", skipped));

    // resets come out of X asserted, except the one skipped
    #(1.0);
    rst_fft_n = skipped == "fft";
    rst_dsp_n = skipped == "dsp";
    rst_cfg_n = skipped == "cfg";
    repeat (12) @(posedge clk_cfg);
    #(DSP_HALF);
    rst_fft_n = 1'b1;
    rst_dsp_n = 1'b1;
    rst_cfg_n = 1'b1;
    checking = 1'b1;

    repeat (20) @(posedge clk_cfg);
    read_id();
    write_scale();
    repeat (CYCLES_AFTER_RESET) @(posedge clk_dsp);

    $display("reset_x_tb: %0d cycles of clk_dsp after reset, %0d errors", CYCLES_AFTER_RESET, errors);
    if (errors == 0) begin
      $display("RESET PASS");
    end else begin
      $error("control outputs unknown after reset");
      $display("RESET FAIL");
    end
    $finish;
  end

endmodule
