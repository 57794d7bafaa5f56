// The clk_fft side of the register crossing to and from clk_cfg.
module fft_bridge (
    input  logic        clk,
    input  logic        reset_n,
    input  logic        cfg_reset_n,           // synchronized clk_cfg reset, sampled here
    input  logic        config_request,        // toggle from clk_cfg
    input  logic [15:0] config_gain,           // held in clk_cfg while the request is open
    input  logic [3:0]  config_offset,
    output logic        config_acknowledge,
    output logic [15:0] gain,
    output logic [3:0]  offset,
    input  logic        overflow,              // a bin was dropped
    output logic        overflow_request,      // level, held until acknowledged
    input  logic        overflow_acknowledge,
    input  logic        report,                // correlator results are complete
    output logic        report_toggle
);

  logic cfg_up;
  logic request_seen;
  logic overflow_acknowledge_seen;
  logic overflow_pending;

  // SYNCHRONIZERS

  // Left out of this side's reset, so that cfg_up stays valid through a clk_fft reset alone
  sync_cell u_cfg_reset_sync (
      .clk     (clk),
      .reset_n (1'b1),
      .d       (cfg_reset_n),
      .q       (cfg_up)
  );

  sync_cell u_request_sync (
      .clk     (clk),
      .reset_n (reset_n),
      .d       (config_request),
      .q       (request_seen)
  );

  sync_cell u_overflow_acknowledge_sync (
      .clk     (clk),
      .reset_n (reset_n),
      .d       (overflow_acknowledge),
      .q       (overflow_acknowledge_seen)
  );

  // CONFIGURATION COPY

  // A clk_cfg reset returns the copies to the register reset values here too,
  // because the request toggle restarts from 0 and would not reload them.
  always_ff @(posedge clk or negedge reset_n) begin
    if (!reset_n) begin
      config_acknowledge <= 1'b0;
    end else if (!cfg_up) begin
      config_acknowledge <= 1'b0;
    end else if (request_seen != config_acknowledge) begin
      config_acknowledge <= request_seen;
    end
  end

  // The copies are loaded from the registers while this side is in reset, so the first symbol
  // after the release already has them and the resend after it only repeats them. The registers
  // are held from at most five clk_cfg cycles after the reset falls, inside its minimum length,
  // and the release through reset_sync gives at least two loads after that.
  always_ff @(posedge clk) begin
    if (!reset_n) begin
      gain <= config_gain;
      offset <= config_offset;
    end else if (!cfg_up) begin
      gain <= 16'h4040;
      offset <= 4'd0;
    end else if (request_seen != config_acknowledge) begin
      gain <= config_gain;
      offset <= config_offset;
    end
  end

  // OVERFLOW HANDSHAKE

  always_ff @(posedge clk or negedge reset_n) begin
    if (!reset_n) begin
      overflow_request <= 1'b0;
      overflow_pending <= 1'b0;
    end else if (!cfg_up) begin
      overflow_request <= 1'b0;
      overflow_pending <= 1'b0;
    end else if (!overflow_request && !overflow_acknowledge_seen) begin
      overflow_request <= overflow || overflow_pending;
      overflow_pending <= 1'b0;
    end else begin
      if (overflow_request && overflow_acknowledge_seen) begin
        overflow_request <= 1'b0;
      end
      if (overflow) begin
        overflow_pending <= 1'b1;
      end
    end
  end

  // RESULTS TOGGLE

  // The correlator holds its results for a whole symbol after each report,
  // far longer than the capture takes, so this toggle needs no acknowledge.
  always_ff @(posedge clk or negedge reset_n) begin
    if (!reset_n) begin
      report_toggle <= 1'b0;
    end else if (!cfg_up) begin
      report_toggle <= 1'b0;
    end else if (report) begin
      report_toggle <= !report_toggle;
    end
  end

endmodule
