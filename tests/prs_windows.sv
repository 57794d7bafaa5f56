// Prints when the PRS of a bench run passes the correlator and the datapath, and when the input ends.
`timescale 1ns / 1ps

module prs_windows;

  realtime correlator_from = -1.0;
  realtime correlator_to = -1.0;
  realtime datapath_from = -1.0;
  realtime datapath_to = -1.0;
  realtime last_bin = -1.0;

  wire correlator_busy = dab_demod_tb.dut.u_prs_corr.input_valid || dab_demod_tb.dut.u_prs_corr.scan_active
                         || dab_demod_tb.dut.u_prs_corr.finished;
  wire datapath_prs = |dab_demod_tb.dut.u_dsp_core.stage_prs;

  always @(posedge correlator_busy)
    if (correlator_from < 0.0)
      correlator_from = $realtime;
  always @(negedge correlator_busy)
    correlator_to = $realtime;
  always @(posedge datapath_prs)
    if (datapath_from < 0.0)
      datapath_from = $realtime;
  always @(negedge datapath_prs)
    datapath_to = $realtime;
  always @(negedge dab_demod_tb.fft_valid)
    last_bin = $realtime;

  final begin
    if (correlator_from < 0.0 || datapath_from < 0.0)
      $fatal(1, "prs_windows: no PRS passed");
    $display("PRS_WINDOWS correlator %0.3f %0.3f datapath %0.3f %0.3f last_bin %0.3f",
             correlator_from, correlator_to, datapath_from, datapath_to, last_bin);
  end

endmodule
