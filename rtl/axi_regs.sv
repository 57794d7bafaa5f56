// AXI4-Lite slave and register bank on clk_cfg.
module axi_regs (
    input  logic             clk,
    input  logic             reset_n,
    input  logic             scan_en,

    /* verilator lint_off UNUSEDSIGNAL */
    input  logic [11:0]      s_axi_awaddr,         // bits 1:0 ignored
    input  logic             s_axi_awvalid,
    output logic             s_axi_awready,
    input  logic [31:0]      s_axi_wdata,          // no register field above bit 15
    input  logic [3:0]       s_axi_wstrb,
    /* verilator lint_on UNUSEDSIGNAL */
    input  logic             s_axi_wvalid,
    output logic             s_axi_wready,
    output logic [1:0]       s_axi_bresp,
    output logic             s_axi_bvalid,
    input  logic             s_axi_bready,
    /* verilator lint_off UNUSEDSIGNAL */
    input  logic [11:0]      s_axi_araddr,
    /* verilator lint_on UNUSEDSIGNAL */
    input  logic             s_axi_arvalid,
    output logic             s_axi_arready,
    output logic [31:0]      s_axi_rdata,
    output logic [1:0]       s_axi_rresp,
    output logic             s_axi_rvalid,
    input  logic             s_axi_rready,

    output logic [4:0]       llr_shift,
    output logic             overrun_clear,
    output logic             drops_clear,
    input  logic             locked,
    input  logic [2:0]       doppler_shift,
    input  logic             sb_overrun,
    input  logic [15:0]      drop_count,
    input  logic [7:0]       sym_count,

    input  logic             fft_reset_n,          // synchronized clk_fft reset, sampled here
    output logic             config_request,       // toggle to clk_fft
    output logic [15:0]      config_gain,
    output logic [3:0]       config_offset,
    input  logic             config_acknowledge,
    input  logic             overflow_request,
    output logic             overflow_acknowledge,
    input  logic             report_toggle,
    input  logic [8:0][25:0] correlation,          // held in clk_fft, always below 2^26
    input  logic [3:0]       peak
);

  localparam logic [9:0] WordId = 10'h000;
  localparam logic [9:0] WordGain = 10'h001;
  localparam logic [9:0] WordOffset = 10'h002;
  localparam logic [9:0] WordLlrScale = 10'h003;
  localparam logic [9:0] WordStatus = 10'h004;
  localparam logic [9:0] WordDrops = 10'h005;
  localparam logic [9:0] WordDoppler = 10'h006;
  localparam logic [9:0] WordSymCount = 10'h007;
  localparam logic [9:0] WordPrsPeak = 10'h008;
  localparam logic [9:0] WordPrsCorr = 10'h010;
  localparam logic [31:0] Identifier = 32'h44414231;

  logic              write_ready;
  logic              write_open;
  logic              write_config_last;
  logic              read_ready;
  logic [9:0]        write_word;
  logic [9:0]        read_word;
  logic              write_fire;
  logic              read_fire;
  logic              write_to_config;
  logic              status_write;
  logic [25:0]       read_value;
  logic [25:0]       read_data;
  logic              read_identifier;   // the last read was of ID

  logic              fft_up;
  logic              fft_up_last;
  logic              acknowledge_seen;
  logic              overflow_seen;
  logic              report_seen;
  logic              report_last;
  logic              outstanding;
  logic              resend;
  logic              resend_flip;
  logic              config_write;
  logic              config_busy;
  logic              config_hold;
  logic              overflow_event;
  logic              report_event;

  logic              fifo_overflow;
  logic              prs_valid;
  logic [3:0]        prs_peak;
  logic [8:0][25:0]  prs_correlation;

  logic              read_data_clock;
  logic              config_enable;
  logic              config_clock;
  logic              correlation_enable;
  logic              correlation_clock;

  // AXI HANDSHAKES

  assign write_word = s_axi_awaddr[11:2];
  assign read_word = s_axi_araddr[11:2];
  assign write_to_config = (write_word == WordGain) || (write_word == WordOffset);
  assign write_fire = write_open && s_axi_awvalid && s_axi_wvalid;
  assign read_fire = read_ready && s_axi_arvalid;

  always_ff @(posedge clk or negedge reset_n) begin
    if (!reset_n) begin
      write_ready <= 1'b0;
      write_config_last <= 1'b0;
      s_axi_bvalid <= 1'b0;
    end else begin
      write_ready <= s_axi_awvalid && s_axi_wvalid && !write_ready && !s_axi_bvalid && !(write_to_config && config_hold);
      write_config_last <= write_to_config;
      if (write_fire) begin
        s_axi_bvalid <= 1'b1;
      end else if (s_axi_bready) begin
        s_axi_bvalid <= 1'b0;
      end
    end
  end

  always_ff @(posedge clk or negedge reset_n) begin
    if (!reset_n) begin
      read_ready <= 1'b0;
      s_axi_rvalid <= 1'b0;
    end else begin
      read_ready <= s_axi_arvalid && !read_ready && !s_axi_rvalid;
      if (read_fire) begin
        s_axi_rvalid <= 1'b1;
      end else if (s_axi_rready) begin
        s_axi_rvalid <= 1'b0;
      end
    end
  end

  clock_gate u_read_data_gate (
      .clk        (clk),
      .enable     (read_fire),
      .test_enable(scan_en),
      .gated_clk  (read_data_clock)
  );

  // Above bit 25 only ID has bits set, so a flag stands for those bits.
  always_ff @(posedge read_data_clock) begin
    read_data <= read_value;
    read_identifier <= (read_word == WordId);
  end

  assign s_axi_rdata = {Identifier[31:26] & {6{read_identifier}}, read_data};

  // The acknowledge synchronizer can raise CFG_BUSY at the very edge at which write_ready rises, so
  // a write to GAIN or OFFSET is also held in that cycle. The address has been held since the edge
  // before, so its registered decode serves and no port reaches these outputs.
  assign write_open = write_ready && !(write_config_last && config_hold);

  assign s_axi_awready = write_open;
  assign s_axi_wready = write_open;
  assign s_axi_arready = read_ready;
  assign s_axi_bresp = 2'b00;
  assign s_axi_rresp = 2'b00;

  // READ MULTIPLEXER

  always_comb begin
    read_value = 26'd0;
    case (read_word)
      WordId:       read_value = Identifier[25:0];
      WordGain:     read_value[15:0] = config_gain;
      WordOffset:   read_value[3:0] = config_offset;
      WordLlrScale: read_value[4:0] = llr_shift;
      WordStatus:   read_value[4:0] = {prs_valid, config_busy, locked, sb_overrun, fifo_overflow};
      WordDrops:    read_value[15:0] = drop_count;
      WordDoppler:  read_value[2:0] = doppler_shift;
      WordSymCount: read_value[7:0] = sym_count;
      WordPrsPeak:  read_value[3:0] = prs_peak;
      default: begin
        for (int index = 0; index < 9; index++) begin
          if (read_word == WordPrsCorr + 10'(index)) begin
            read_value[25:0] = prs_correlation[index];
          end
        end
      end
    endcase
  end

  // WRITABLE REGISTERS

  // Gates in front of registers with reset stay open in reset, so that these
  // registers see clock edges even when reset_n is low from time zero.
  assign config_enable = write_fire || !reset_n;

  clock_gate u_config_gate (
      .clk        (clk),
      .enable     (config_enable),
      .test_enable(scan_en),
      .gated_clk  (config_clock)
  );

  always_ff @(posedge config_clock or negedge reset_n) begin
    if (!reset_n) begin
      config_gain <= 16'h4040;
      config_offset <= 4'd0;
      llr_shift <= 5'd24;
    end else begin
      if ((write_word == WordGain) && s_axi_wstrb[0]) begin
        config_gain[7:0] <= s_axi_wdata[7:0];
      end
      if ((write_word == WordGain) && s_axi_wstrb[1]) begin
        config_gain[15:8] <= s_axi_wdata[15:8];
      end
      if ((write_word == WordOffset) && s_axi_wstrb[0]) begin
        config_offset <= s_axi_wdata[3:0];
      end
      if ((write_word == WordLlrScale) && s_axi_wstrb[0]) begin
        llr_shift <= s_axi_wdata[4:0];
      end
    end
  end

  // The clearing strobes last one clk_cfg cycle, which is two clk_dsp cycles.
  assign status_write = write_fire && (write_word == WordStatus) && s_axi_wstrb[0];

  always_ff @(posedge clk or negedge reset_n) begin
    if (!reset_n) begin
      overrun_clear <= 1'b0;
      drops_clear <= 1'b0;
    end else begin
      overrun_clear <= status_write && s_axi_wdata[1];
      drops_clear <= write_fire && (write_word == WordDrops);
    end
  end

  // CLK_FFT CROSSING

  sync_cell u_fft_reset_sync (
      .clk     (clk),
      .reset_n (reset_n),
      .d       (fft_reset_n),
      .q       (fft_up)
  );

  sync_cell u_acknowledge_sync (
      .clk     (clk),
      .reset_n (reset_n),
      .d       (config_acknowledge),
      .q       (acknowledge_seen)
  );

  sync_cell u_overflow_sync (
      .clk     (clk),
      .reset_n (reset_n),
      .d       (overflow_request),
      .q       (overflow_seen)
  );

  sync_cell u_report_sync (
      .clk     (clk),
      .reset_n (reset_n),
      .d       (report_toggle),
      .q       (report_seen)
  );

  // GAIN and OFFSET are the held registers of the request toggle. A clk_fft
  // reset alone returns the copies there to reset values, so the request is
  // sent again once that side is back.
  assign outstanding = config_request != acknowledge_seen;
  assign config_busy = outstanding || resend;

  // A write is also held in the cycle in which fft_up has fallen, because
  // resend, and with it CFG_BUSY, rises only at the next edge.
  assign config_hold = config_busy || (fft_up_last && !fft_up);
  assign config_write = write_fire && write_to_config;
  assign resend_flip = resend && fft_up && !outstanding && !write_ready;

  always_ff @(posedge clk or negedge reset_n) begin
    if (!reset_n) begin
      config_request <= 1'b0;
      resend <= 1'b0;
      fft_up_last <= 1'b0;
    end else begin
      fft_up_last <= fft_up;
      if (config_write || resend_flip) begin
        config_request <= !config_request;
      end
      if (fft_up_last && !fft_up) begin
        resend <= 1'b1;
      end else if (resend_flip) begin
        resend <= 1'b0;
      end
    end
  end

  held_while_open : assert property (
      @(posedge clk) disable iff (!reset_n) config_write |-> !outstanding);

  accepted_while_idle : assert property (
      @(posedge clk) disable iff (!reset_n) config_write |-> !config_busy);

  // STATUS AND CORRELATOR RESULTS

  assign overflow_event = overflow_seen && !overflow_acknowledge;
  assign report_event = report_seen != report_last;

  always_ff @(posedge clk or negedge reset_n) begin
    if (!reset_n) begin
      overflow_acknowledge <= 1'b0;
      fifo_overflow <= 1'b0;
      report_last <= 1'b0;
      prs_valid <= 1'b0;
    end else begin
      overflow_acknowledge <= overflow_seen;
      if (overflow_event) begin
        fifo_overflow <= 1'b1;
      end else if (status_write && s_axi_wdata[0]) begin
        fifo_overflow <= 1'b0;
      end
      report_last <= report_seen;
      if (!fft_up) begin
        prs_valid <= 1'b0;
      end else if (report_event) begin
        prs_valid <= 1'b1;
      end
    end
  end

  assign correlation_enable = report_event || !reset_n;

  clock_gate u_correlation_gate (
      .clk        (clk),
      .enable     (correlation_enable),
      .test_enable(scan_en),
      .gated_clk  (correlation_clock)
  );

  always_ff @(posedge correlation_clock or negedge reset_n) begin
    if (!reset_n) begin
      prs_peak <= 4'd0;
      prs_correlation <= '0;
    end else begin
      prs_peak <= peak;
      prs_correlation <= correlation;
    end
  end

endmodule
