// Two-antenna DAB mode I coherent OFDM demodulator.
`ifndef DAB_SMOOTH_TAPS
`define DAB_SMOOTH_TAPS 3
`endif

module dab_demod #(
    parameter int SMOOTH_TAPS = `DAB_SMOOTH_TAPS
) (
    input  logic        clk_fft,
    input  logic        clk_dsp,
    input  logic        clk_cfg,
    input  logic        scan_clk,
    /* verilator lint_off SYNCASYNCNET */
    input  logic        rst_fft_n,              // also the disable of clock controller checks
    input  logic        rst_dsp_n,
    input  logic        rst_cfg_n,
    /* verilator lint_on SYNCASYNCNET */
    input  logic        test_mode,
    input  logic        scan_en,
    /* verilator lint_off UNUSEDSIGNAL */
    input  logic [7:0]  scan_in,                // stitched in layout
    /* verilator lint_on UNUSEDSIGNAL */
    output logic [7:0]  scan_out,

    input  logic [47:0] fft_data,
    input  logic [10:0] fft_bin,
    input  logic        fft_sym_start,
    input  logic [1:0]  fft_sym_type,
    input  logic        fft_valid,

    output logic [31:0] sb_data,
    output logic        sb_valid,
    input  logic        sb_ready,
    output logic        sb_sym_start,
    output logic [7:0]  sb_sym_count,

    input  logic [11:0] s_axi_awaddr,
    input  logic        s_axi_awvalid,
    output logic        s_axi_awready,
    input  logic [31:0] s_axi_wdata,
    input  logic [3:0]  s_axi_wstrb,
    input  logic        s_axi_wvalid,
    output logic        s_axi_wready,
    output logic [1:0]  s_axi_bresp,
    output logic        s_axi_bvalid,
    input  logic        s_axi_bready,
    input  logic [11:0] s_axi_araddr,
    input  logic        s_axi_arvalid,
    output logic        s_axi_arready,
    output logic [31:0] s_axi_rdata,
    output logic [1:0]  s_axi_rresp,
    output logic        s_axi_rvalid,
    input  logic        s_axi_rready
);

  logic             clk_fft_root;
  logic             clk_dsp_root;
  logic             clk_cfg_selected;
  logic             clk_cfg_root;
  // Each synchronized reset also crosses to the other domains as data
  /* verilator lint_off SYNCASYNCNET */
  logic             reset_fft_n;
  logic             reset_dsp_n;
  logic             reset_cfg_n;
  /* verilator lint_on SYNCASYNCNET */

  logic             fifo_write;
  logic [62:0]      fifo_write_word;
  logic             fifo_full;
  logic             fifo_write_clear;
  logic             fifo_read;
  logic [62:0]      fifo_read_word;
  logic             fifo_empty;
  logic             fifo_read_clear;

  logic [15:0]      gain;
  logic [3:0]       offset;
  logic             overflow;
  logic             prs_valid;
  logic [10:0]      prs_bin;
  logic [47:0]      prs_data;
  logic             report;
  logic [8:0][25:0] correlation;
  logic [3:0]       peak;

  logic             config_request;
  logic [15:0]      config_gain;
  logic [3:0]       config_offset;
  logic             config_acknowledge;
  logic             overflow_request;
  logic             overflow_acknowledge;
  logic             report_toggle;

  logic [4:0]       llr_shift;
  logic             locked;
  logic [2:0]       doppler_shift;
  logic             llr_valid;
  logic [10:0]      llr_position;
  logic [3:0]       llr_i;
  logic [3:0]       llr_q;
  logic             llr_first;
  logic             llr_last;
  logic             llr_damaged;
  logic             overrun_clear;
  logic             drops_clear;
  logic             sb_overrun;
  logic [15:0]      drop_count;
  logic [7:0]       sym_count;

  assign scan_out = 8'd0;

  // CLOCK ROOTS

  occ u_occ_fft (
      .clk_functional (clk_fft),
      .clk_scan       (scan_clk),
      .reset_n        (rst_fft_n),
      .test_mode      (test_mode),
      .scan_en        (scan_en),
      .clk_out        (clk_fft_root)
  );

  occ u_occ_dsp (
      .clk_functional (clk_dsp),
      .clk_scan       (scan_clk),
      .reset_n        (rst_dsp_n),
      .test_mode      (test_mode),
      .scan_en        (scan_en),
      .clk_out        (clk_dsp_root)
  );

  clock_mux u_cfg_mux (
      .clk_functional (clk_cfg),
      .clk_scan       (scan_clk),
      .select_scan    (test_mode),
      .clk_out        (clk_cfg_selected)
  );

  // The gate stays open and only matches the insertion delay of the other roots
  clock_gate u_cfg_gate (
      .clk         (clk_cfg_selected),
      .enable      (1'b1),
      .test_enable (1'b0),
      .gated_clk   (clk_cfg_root)
  );

  // RESET SYNCHRONIZERS

  reset_sync u_reset_sync_fft (
      .clk         (clk_fft_root),
      .reset_in_n  (rst_fft_n),
      .test_mode   (test_mode),
      .reset_out_n (reset_fft_n)
  );

  reset_sync u_reset_sync_dsp (
      .clk         (clk_dsp_root),
      .reset_in_n  (rst_dsp_n),
      .test_mode   (test_mode),
      .reset_out_n (reset_dsp_n)
  );

  reset_sync u_reset_sync_cfg (
      .clk         (clk_cfg_root),
      .reset_in_n  (rst_cfg_n),
      .test_mode   (test_mode),
      .reset_out_n (reset_cfg_n)
  );

  // CLK_FFT DOMAIN

  in_stage u_in_stage (
      .clk           (clk_fft_root),
      .reset_n       (reset_fft_n),
      .fft_data      (fft_data),
      .fft_bin       (fft_bin),
      .fft_sym_start (fft_sym_start),
      .fft_sym_type  (fft_sym_type),
      .fft_valid     (fft_valid),
      .gain          (gain),
      .offset        (offset),
      .fifo_full     (fifo_full),
      .fifo_clear    (fifo_write_clear),
      .fifo_write    (fifo_write),
      .fifo_word     (fifo_write_word),
      .overflow      (overflow),
      .prs_valid     (prs_valid),
      .prs_bin       (prs_bin),
      .prs_data      (prs_data)
  );

  prs_corr u_prs_corr (
      .clk          (clk_fft_root),
      .reset_n      (reset_fft_n),
      .scan_en      (scan_en),
      .sample_valid (prs_valid),
      .sample_bin   (prs_bin),
      .sample_data  (prs_data),
      .report       (report),
      .correlation  (correlation),
      .peak         (peak)
  );

  fft_bridge u_fft_bridge (
      .clk                  (clk_fft_root),
      .reset_n              (reset_fft_n),
      .cfg_reset_n          (reset_cfg_n),
      .config_request       (config_request),
      .config_gain          (config_gain),
      .config_offset        (config_offset),
      .config_acknowledge   (config_acknowledge),
      .gain                 (gain),
      .offset               (offset),
      .overflow             (overflow),
      .overflow_request     (overflow_request),
      .overflow_acknowledge (overflow_acknowledge),
      .report               (report),
      .report_toggle        (report_toggle)
  );

  // CROSSING FIFO

  cdc_fifo u_cdc_fifo (
      .clk_write     (clk_fft_root),
      .reset_write_n (reset_fft_n),
      .scan_en       (scan_en),
      .write_enable  (fifo_write),
      .write_data    (fifo_write_word),
      .full          (fifo_full),
      .write_clear   (fifo_write_clear),
      .clk_read      (clk_dsp_root),
      .reset_read_n  (reset_dsp_n),
      .read_enable   (fifo_read),
      .read_data     (fifo_read_word),
      .empty         (fifo_empty),
      .read_clear    (fifo_read_clear)
  );

  // CLK_DSP DOMAIN

  dsp_core #(
      .SMOOTH_TAPS (SMOOTH_TAPS)
  ) u_dsp_core (
      .clk           (clk_dsp_root),
      .reset_n       (reset_dsp_n),
      .scan_en       (scan_en),
      .fifo_empty    (fifo_empty),
      .fifo_word     (fifo_read_word),
      .fifo_clear    (fifo_read_clear),
      .fifo_read     (fifo_read),
      .llr_shift     (llr_shift),
      .locked        (locked),
      .doppler_shift (doppler_shift),
      .llr_valid     (llr_valid),
      .llr_position  (llr_position),
      .llr_i         (llr_i),
      .llr_q         (llr_q),
      .llr_first     (llr_first),
      .llr_last      (llr_last),
      .llr_damaged   (llr_damaged)
  );

  out_stage u_out_stage (
      .clk           (clk_dsp_root),
      .reset_n       (reset_dsp_n),
      .scan_en       (scan_en),
      .llr_valid     (llr_valid),
      .llr_position  (llr_position),
      .llr_i         (llr_i),
      .llr_q         (llr_q),
      .llr_first     (llr_first),
      .llr_last      (llr_last),
      .llr_damaged   (llr_damaged),
      .sb_data       (sb_data),
      .sb_valid      (sb_valid),
      .sb_ready      (sb_ready),
      .sb_sym_start  (sb_sym_start),
      .sb_sym_count  (sb_sym_count),
      .overrun_clear (overrun_clear),
      .drops_clear   (drops_clear),
      .sb_overrun    (sb_overrun),
      .drop_count    (drop_count),
      .sym_count     (sym_count)
  );

  // CLK_CFG DOMAIN

  axi_regs u_axi_regs (
      .clk                  (clk_cfg_root),
      .reset_n              (reset_cfg_n),
      .scan_en              (scan_en),
      .s_axi_awaddr         (s_axi_awaddr),
      .s_axi_awvalid        (s_axi_awvalid),
      .s_axi_awready        (s_axi_awready),
      .s_axi_wdata          (s_axi_wdata),
      .s_axi_wstrb          (s_axi_wstrb),
      .s_axi_wvalid         (s_axi_wvalid),
      .s_axi_wready         (s_axi_wready),
      .s_axi_bresp          (s_axi_bresp),
      .s_axi_bvalid         (s_axi_bvalid),
      .s_axi_bready         (s_axi_bready),
      .s_axi_araddr         (s_axi_araddr),
      .s_axi_arvalid        (s_axi_arvalid),
      .s_axi_arready        (s_axi_arready),
      .s_axi_rdata          (s_axi_rdata),
      .s_axi_rresp          (s_axi_rresp),
      .s_axi_rvalid         (s_axi_rvalid),
      .s_axi_rready         (s_axi_rready),
      .llr_shift            (llr_shift),
      .overrun_clear        (overrun_clear),
      .drops_clear          (drops_clear),
      .locked               (locked),
      .doppler_shift        (doppler_shift),
      .sb_overrun           (sb_overrun),
      .drop_count           (drop_count),
      .sym_count            (sym_count),
      .fft_reset_n          (reset_fft_n),
      .config_request       (config_request),
      .config_gain          (config_gain),
      .config_offset        (config_offset),
      .config_acknowledge   (config_acknowledge),
      .overflow_request     (overflow_request),
      .overflow_acknowledge (overflow_acknowledge),
      .report_toggle        (report_toggle),
      .correlation          (correlation),
      .peak                 (peak)
  );

endmodule
