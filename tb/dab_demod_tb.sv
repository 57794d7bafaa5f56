`timescale 1ns / 1ps

`ifndef DAB_SMOOTH_TAPS
`define DAB_SMOOTH_TAPS 3
`endif

module dab_demod_tb;

  localparam int BINS = 2048;
  localparam int BEATS = 384;
  localparam int SYMBOL_WORDS = BEATS + 1;      // descriptor (weight shift, sign check, stimulus), then the beats
  localparam int STIMULUS_SYMBOLS = 6;          // PRS, then five data symbols
  localparam int MAX_EXPECTED = 8;
  localparam realtime FFT_PERIOD = 10.17253;
  localparam int NULL_SYMBOL = -1;
  localparam int DROPPED_FLAG = 12;              // descriptor bit of a symbol the model drops

  localparam logic [11:0] ID_ADDRESS = 12'h000;
  localparam logic [11:0] GAIN_ADDRESS = 12'h004;
  localparam logic [11:0] OFFSET_ADDRESS = 12'h008;
  localparam logic [11:0] LLRSCALE_ADDRESS = 12'h00C;
  localparam logic [11:0] STATUS_ADDRESS = 12'h010;
  localparam logic [11:0] DROPS_ADDRESS = 12'h014;
  localparam logic [11:0] DOPPLER_ADDRESS = 12'h018;
  localparam logic [11:0] SYMCOUNT_ADDRESS = 12'h01C;
  localparam logic [11:0] PRSPEAK_ADDRESS = 12'h020;
  localparam logic [11:0] PRSCORR_ADDRESS = 12'h040;
  localparam logic [31:0] ID_VALUE = 32'h4441_4231;

  typedef enum int {SINK_ALWAYS, SINK_RANDOM, SINK_STALL, SINK_LAZY, SINK_FROZEN} sink_mode_t;

  // PORTS

  logic        clk_fft = 1'b0;
  logic        clk_dsp = 1'b0;
  logic        clk_cfg = 1'b0;
  logic        scan_clk = 1'b0;
  logic        rst_fft_n = 1'b1;
  logic        rst_dsp_n = 1'b1;
  logic        rst_cfg_n = 1'b1;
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
  logic        sb_ready = 1'b0;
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
  logic        s_axi_bready = 1'b0;
  logic [11:0] s_axi_araddr = 12'd0;
  logic        s_axi_arvalid = 1'b0;
  logic        s_axi_arready;
  logic [31:0] s_axi_rdata;
  logic [1:0]  s_axi_rresp;
  logic        s_axi_rvalid;
  logic        s_axi_rready = 1'b0;

  dab_demod dut (.*);

  // RUN STATE

  string       test = "frame";
  int          offset = 0;
  int          frame_offsets [3] = '{0, -4, 4};
  int          cut_slots [2] = '{700, 699};
  bit          one_offset;   // +offset given: that offset alone
  bit          one_slot;     // +slot given: that slot alone
  int          cut_slot = 700;
  int          errors = 0;
  realtime     dsp_half = 8.33333 / 2.0;
  int          taps = `DAB_SMOOTH_TAPS;

  logic [49:0] stimulus [STIMULUS_SYMBOLS * BINS];
  logic [7:0]  bits [(STIMULUS_SYMBOLS - 1) * BEATS];
  logic [31:0] expected [MAX_EXPECTED * SYMBOL_WORDS];
  logic [31:0] correlation [30];

  task automatic fail(input string message);
    errors++;
    $display("[%0t] ERROR %s", $time, message);
    $error("%s", message);
  endtask

  function automatic string case_file(input string name, input string kind);
    return $sformatf("tests/cases/%s_%s.hex", name, kind);
  endfunction

  task automatic load_case(input string channel, input string name);
    $readmemh(case_file(channel, "bins"), stimulus);
    $readmemh(case_file(channel, "bits"), bits);
    $readmemh(case_file(name, $sformatf("taps%0d", taps)), expected);
    $readmemh(case_file(name, "prs"), correlation);
  endtask

  // CLOCKS

  // clk_cfg toggles in the same step as clk_dsp so that both domains see one edge
  initial begin
    real period;
    if ($value$plusargs("period_ns=%f", period))
      dsp_half = period / 2.0;
    forever begin
      #(dsp_half);
      clk_dsp = 1'b1;
      clk_cfg = ~clk_cfg;
      #(dsp_half);
      clk_dsp = 1'b0;
    end
  end

  initial begin
    #(3.1);
    forever #(FFT_PERIOD / 2.0) clk_fft = ~clk_fft;
  end

  bit scan_clock_held = 1'b0;   // stops scan_clk low, as the test controller does around changes of scan_en

  initial forever begin
    #(20.0);
    scan_clk = !scan_clk && !scan_clock_held;
  end

  longint fft_cycle = 0;

  always @(posedge clk_fft)
    fft_cycle++;

  task automatic await_fft_cycle(input longint cycle);
    while (fft_cycle < cycle)
      @(posedge clk_fft);
  endtask

  // FFT SOURCE

  bit random_framing = 1'b0;   // idle cycles and bins other than bin 0 carry random framing

  task automatic drive_bin(input logic valid, input logic [10:0] number, input logic start,
                           input logic [1:0] kind, input logic [47:0] data);
    @(posedge clk_fft);
    #1;
    fft_valid = valid;
    fft_bin = number;
    fft_sym_start = start;
    fft_sym_type = kind;
    fft_data = data;
  endtask

  task automatic fft_idle(input int cycles);
    repeat (cycles) begin
      if (random_framing)
        drive_bin(1'b0, 11'($urandom), 1'($urandom), 2'($urandom), {$urandom, $urandom});
      else
        drive_bin(1'b0, 11'd0, 1'b0, 2'd0, 48'd0);
    end
  endtask

  function automatic logic [47:0] null_bin();
    logic [47:0] word;
    for (int part = 0; part < 4; part++)
      word[12 * part +: 12] = 12'($signed($urandom_range(0, 8)) - 4);
    return word;
  endfunction

  // One symbol of 2,048 bins from stimulus symbol index, received at integer offset shift.
  // kind 0 takes the type from the stimulus, gap_percent leaves random idle cycles between bins.
  task automatic send_symbol(input int index, input int shift, input int gap_percent = 0, input logic [1:0] kind = 2'd0);
    logic [49:0] word;
    logic [1:0]  symbol_type;
    for (int number = 0; number < BINS; number++) begin
      while (gap_percent > 0 && $urandom_range(99) < gap_percent)
        fft_idle(1);
      if (index == NULL_SYMBOL)
        word = {2'd0, null_bin()};
      else
        word = stimulus[index * BINS + ((number - shift) & (BINS - 1))];
      symbol_type = kind != 2'd0 ? kind : word[49:48];
      if (number != 0 && random_framing)
        symbol_type = 2'($urandom);
      drive_bin(1'b1, 11'(number), number == 0, symbol_type, word[47:0]);
    end
  endtask

  task automatic send_null();
    send_symbol(NULL_SYMBOL, 0);
  endtask

  // SOFT-BIT SINK AND MONITOR

  sink_mode_t  sink_mode = SINK_ALWAYS;
  longint      dsp_cycle = 0;
  bit          checking = 1'b0;
  bit          beats_forbidden = 1'b0;
  bit          awaiting_prs = 1'b0;
  int          expected_base = 0;
  int          expected_total = 0;
  bit [MAX_EXPECTED-1:0] expected_mask = '0;
  bit [MAX_EXPECTED-1:0] delivered = '0;
  int          symbols_seen = 0;
  longint      first_beat_cycle [$];

  int          beat_index = BEATS;   // BEATS: no symbol in progress
  int          symbol_slot = -1;     // expected symbol being received, -1 for none
  logic [7:0]  symbol_count = 8'd0;
  int          beat_mismatches = 0;
  int          sign_errors = 0;
  bit          stalled = 1'b0;
  logic [31:0] held_data = 32'd0;
  logic        held_start = 1'b0;
  logic [7:0]  held_count = 8'd0;
  int          frozen_edges = 0;
  logic [41:0] frozen_outputs;

  function automatic int llr_sign_errors(input logic [31:0] beat, input logic [7:0] sent);
    int count = 0;
    logic signed [3:0] llr;
    for (int lane = 0; lane < 8; lane++) begin
      llr = beat[4 * lane +: 4];
      if ((!sent[lane] && llr < 0) || (sent[lane] && llr > 0))
        count++;
    end
    return count;
  endfunction

  task automatic end_of_symbol();
    if (symbol_slot < 0)
      return;
    if (beat_mismatches != 0)
      fail($sformatf("symbol count %0d: %0d of %0d beats differ from the model", symbol_count, beat_mismatches, BEATS));
    if (expected[symbol_slot * SYMBOL_WORDS][8]) begin
      $display("[%0t] symbol count %0d: %0d LLR sign errors against the transmitted bits", $time, symbol_count, sign_errors);
      if (sign_errors != 0)
        fail($sformatf("symbol count %0d: %0d LLR sign errors on a clean channel", symbol_count, sign_errors));
    end
    delivered[symbol_slot] = 1'b1;
    symbol_slot = -1;
  endtask

  task automatic take_beat();
    int slot;
    int stimulus_index;
    logic [31:0] want;
    if (beats_forbidden)
      fail("a beat is offered before any symbol could complete");
    if (awaiting_prs && sb_sym_start)
      fail($sformatf("symbol count %0d is delivered after a reset and before the next PRS", sb_sym_count));
    if (sb_sym_start) begin
      if (beat_index != BEATS)
        fail($sformatf("symbol count %0d ended after %0d beats", symbol_count, beat_index));
      beat_index = 0;
      symbol_count = sb_sym_count;
      symbols_seen++;
      first_beat_cycle.push_back(dsp_cycle);
      beat_mismatches = 0;
      sign_errors = 0;
      symbol_slot = -1;
      if (checking) begin
        slot = int'(8'(sb_sym_count - 8'(expected_base)));
        if (slot >= expected_total || !expected_mask[slot])
          fail($sformatf("symbol count %0d is not expected (base %0d)", sb_sym_count, expected_base));
        else if (delivered[slot])
          fail($sformatf("symbol count %0d is delivered twice", sb_sym_count));
        else
          symbol_slot = slot;
      end
    end else begin
      if (beat_index >= BEATS) begin
        fail("beat without sb_sym_start at the start of a symbol");
        return;
      end
      if (sb_sym_count != symbol_count)
        fail($sformatf("sb_sym_count changed within a symbol: %0d then %0d", symbol_count, sb_sym_count));
    end

    if (symbol_slot >= 0) begin
      want = expected[symbol_slot * SYMBOL_WORDS + 1 + beat_index];
      if (sb_data !== want) begin
        beat_mismatches++;
        if (beat_mismatches <= 3)
          $display("[%0t] symbol count %0d beat %0d: got %08h, model %08h", $time, symbol_count, beat_index, sb_data, want);
      end
      stimulus_index = int'(expected[symbol_slot * SYMBOL_WORDS][7:0]);
      if (stimulus_index >= 1)
        sign_errors += llr_sign_errors(sb_data, bits[(stimulus_index - 1) * BEATS + beat_index]);
    end
    beat_index++;
    if (beat_index == BEATS)
      end_of_symbol();
  endtask

  task automatic forget_symbol();
    beat_index = BEATS;
    symbol_slot = -1;
    stalled = 1'b0;
  endtask

  int reset_edges = 0;
  bit judging = 1'b0;    // outputs are judged from the first reset on

  initial begin
    forever begin
      @(posedge clk_dsp);
      dsp_cycle++;
      reset_edges = rst_dsp_n ? 0 : reset_edges + 1;
      if (!judging) begin
        forget_symbol();
      end else if (!rst_dsp_n) begin
        if (sb_valid && reset_edges > 1)
          fail("sb_valid high while rst_dsp_n is low");
        forget_symbol();
      end else if (sink_mode == SINK_FROZEN) begin
        if (frozen_edges > 0 && {sb_valid, sb_sym_start, sb_sym_count, sb_data} !== frozen_outputs)
          fail("sb_* changed in capture mode with scan_en low and sb_ready high");
        frozen_outputs = {sb_valid, sb_sym_start, sb_sym_count, sb_data};
        frozen_edges++;
      end else begin
        if (stalled && (!sb_valid || sb_data !== held_data || sb_sym_start !== held_start || sb_sym_count !== held_count))
          fail("sb_* changed while sb_valid was high and sb_ready low");
        if (sb_valid && sb_ready)
          take_beat();
        stalled = sb_valid && !sb_ready;
        held_data = sb_data;
        held_start = sb_sym_start;
        held_count = sb_sym_count;
      end
      #1;
      case (sink_mode)
        SINK_ALWAYS: sb_ready = 1'b1;
        SINK_RANDOM: sb_ready = $urandom_range(99) < 70;
        SINK_STALL: sb_ready = 1'b0;
        SINK_LAZY: sb_ready = sb_valid && !sb_ready;
        SINK_FROZEN: sb_ready = 1'b1;
      endcase
    end
  end

  task automatic expect_symbols(input int base, input int total, input bit [MAX_EXPECTED-1:0] mask);
    expected_base = base;
    expected_total = total;
    expected_mask = mask;
    delivered = '0;
    checking = 1'b1;
  endtask

  // Expects the case's symbols first to total - 1, counted from base, less those that the model drops
  task automatic expect_case(input int base, input int total, input int first = 0);
    bit [MAX_EXPECTED-1:0] mask = '0;
    for (int slot = first; slot < total; slot++)
      mask[slot] = expected[slot * SYMBOL_WORDS][DROPPED_FLAG] === 1'b0;
    expect_symbols(base, total, mask);
  endtask

  function automatic int dropped_in_case(input int total);
    int count = 0;
    for (int slot = 0; slot < total; slot++)
      count += int'(expected[slot * SYMBOL_WORDS][DROPPED_FLAG] === 1'b1);
    return count;
  endfunction

  // Waits until every expected symbol has been delivered, or cycles of clk_dsp have passed.
  task automatic await_symbols(input int cycles);
    int waited = 0;
    while (delivered != expected_mask && waited < cycles) begin
      @(posedge clk_dsp);
      waited++;
    end
    if (delivered != expected_mask)
      fail($sformatf("symbols delivered %b, expected %b (base %0d)", delivered, expected_mask, expected_base));
    checking = 1'b0;
  endtask

  // AXI4-LITE MASTER

  int write_latency = -1;  // edges from valid to acceptance, as first seen
  int read_latency = -1;

  task automatic await_response_write(input int bready_delay);
    for (int edge_count = 0; ; edge_count++) begin
      @(posedge clk_cfg);
      if (!s_axi_bvalid) begin
        fail("BVALID not high in the cycle after the write was accepted, or dropped before BREADY");
        return;
      end
      if (s_axi_awready)
        fail("AWREADY high while BVALID is high");
      if (s_axi_bready) begin
        if (s_axi_bresp != 2'b00)
          fail($sformatf("BRESP %0d", s_axi_bresp));
        #1;
        s_axi_bready = 1'b0;
        return;
      end
      #1;
      s_axi_bready = edge_count + 1 >= bready_delay;
    end
  endtask

  task automatic await_response_read(input int rready_delay, output logic [31:0] data);
    for (int edge_count = 0; ; edge_count++) begin
      @(posedge clk_cfg);
      if (!s_axi_rvalid) begin
        fail("RVALID not high in the cycle after the read was accepted, or dropped before RREADY");
        data = 32'hDEAD_BEEF;
        return;
      end
      if (s_axi_arready)
        fail("ARREADY high while RVALID is high");
      if (s_axi_rready) begin
        if (s_axi_rresp != 2'b00)
          fail($sformatf("RRESP %0d", s_axi_rresp));
        data = s_axi_rdata;
        #1;
        s_axi_rready = 1'b0;
        return;
      end
      #1;
      s_axi_rready = edge_count + 1 >= rready_delay;
    end
  endtask

  task automatic present_write(input logic [11:0] address, input logic [31:0] data, input logic [3:0] strobe);
    s_axi_awaddr = address;
    s_axi_awvalid = 1'b1;
    s_axi_wdata = data;
    s_axi_wstrb = strobe;
    s_axi_wvalid = 1'b1;
  endtask

  task automatic present_read(input logic [11:0] address);
    s_axi_araddr = address;
    s_axi_arvalid = 1'b1;
  endtask

  task automatic await_write_accept(output int edges);
    edges = 0;
    do begin
      @(posedge clk_cfg);
      edges++;
      if (s_axi_awready !== s_axi_wready)
        fail("AWREADY and WREADY differ");
      if (edges > 400) begin
        fail("write not accepted");
        break;
      end
    end while (!(s_axi_awready && s_axi_wready));
    #1;
    s_axi_awvalid = 1'b0;
    s_axi_wvalid = 1'b0;
    s_axi_bready = 1'b0;
  endtask

  task automatic await_read_accept(output int edges);
    edges = 0;
    do begin
      @(posedge clk_cfg);
      edges++;
      if (edges > 400) begin
        fail("read not accepted");
        break;
      end
    end while (!s_axi_arready);
    #1;
    s_axi_arvalid = 1'b0;
    s_axi_rready = 1'b0;
  endtask

  task automatic write_register(input logic [11:0] address, input logic [31:0] data, input logic [3:0] strobe = 4'hF);
    int edges;
    @(posedge clk_cfg);
    #1;
    present_write(address, data, strobe);
    await_write_accept(edges);
    if (write_latency < 0)
      write_latency = edges;
    await_response_write($urandom_range(0, 2));
  endtask

  task automatic read_register(input logic [11:0] address, output logic [31:0] data);
    int edges;
    @(posedge clk_cfg);
    #1;
    present_read(address);
    await_read_accept(edges);
    if (read_latency < 0)
      read_latency = edges;
    await_response_read($urandom_range(0, 2), data);
  endtask

  task automatic check_register(input logic [11:0] address, input logic [31:0] want, input logic [31:0] mask = 32'hFFFF_FFFF);
    logic [31:0] data;
    read_register(address, data);
    if ((data & mask) !== (want & mask))
      fail($sformatf("register %03h reads %08h, expected %08h under mask %08h", address, data, want, mask));
  endtask

  task automatic check_correlator(input int prs);
    logic [31:0] data;
    check_register(PRSPEAK_ADDRESS, correlation[prs * 10 + 9], 32'h0000_000F);
    for (int m = 0; m < 9; m++)
      check_register(PRSCORR_ADDRESS + 12'(4 * m), correlation[prs * 10 + m], 32'h1FFF_FFFF);
    read_register(STATUS_ADDRESS, data);
    if (!data[4])
      fail("STATUS.PRS_VALID low after a PRS");
  endtask

  // RESETS

  task automatic hold_reset_cycles(input int cfg_cycles);
    #(cfg_cycles * 4.0 * dsp_half);
  endtask

  // The resets fall just after time zero, as at power-up, before any clock edge
  task automatic start_reset();
    #(0.5);
    judging = 1'b1;
  endtask

  task automatic power_on_reset();
    start_reset();
    rst_fft_n = 1'b0;
    rst_dsp_n = 1'b0;
    rst_cfg_n = 1'b0;
    repeat (20) @(posedge clk_cfg);
    #(dsp_half / 2.0);
    rst_fft_n = 1'b1;
    rst_dsp_n = 1'b1;
    rst_cfg_n = 1'b1;
    repeat (10) @(posedge clk_cfg);
  endtask

  task automatic pulse_reset(input string which, input int cfg_cycles = 8);
    case (which)
      "fft": rst_fft_n = 1'b0;
      "dsp": rst_dsp_n = 1'b0;
      default: rst_cfg_n = 1'b0;
    endcase
    hold_reset_cycles(cfg_cycles);
    case (which)
      "fft": rst_fft_n = 1'b1;
      "dsp": rst_dsp_n = 1'b1;
      default: rst_cfg_n = 1'b1;
    endcase
  endtask

  // Asserts one reset at a sweep of phases after a clk_fft edge, so that it meets every
  // cycle of a FIFO word's transfer: the write, both pointer synchronizer stages and the read.
  task automatic reset_sweep(input string which, input int phases);
    for (int phase = 0; phase < phases; phase++) begin
      @(posedge clk_fft);
      #(0.4 + 2.6 * phase);
      pulse_reset(which);
      repeat (30 + 7 * phase) @(posedge clk_fft);
    end
  endtask

  // Presents a read of ID and a write of LLRSCALE right at the release of rst_cfg_n and checks
  // that neither is accepted during the two cycles of the synchronized release.
  task automatic access_at_cfg_release(input logic [31:0] llr_scale);
    int write_edges;
    int read_edges;
    logic [31:0] data;
    @(posedge clk_cfg);
    #(dsp_half);
    rst_cfg_n = 1'b0;
    hold_reset_cycles(8);
    if (s_axi_bvalid || s_axi_rvalid || s_axi_awready || s_axi_arready || s_axi_wready)
      fail("AXI handshake output high while rst_cfg_n is low");
    rst_cfg_n = 1'b1;
    present_write(LLRSCALE_ADDRESS, llr_scale, 4'hF);
    present_read(ID_ADDRESS);
    fork
      begin
        await_write_accept(write_edges);
        await_response_write(0);
      end
      begin
        await_read_accept(read_edges);
        await_response_read(0, data);
      end
    join
    if (write_edges != 2 + write_latency)
      fail($sformatf("write after rst_cfg_n accepted at edge %0d, expected %0d", write_edges, 2 + write_latency));
    if (read_edges != 2 + read_latency)
      fail($sformatf("read after rst_cfg_n accepted at edge %0d, expected %0d", read_edges, 2 + read_latency));
    if (data !== ID_VALUE)
      fail($sformatf("ID reads %08h after rst_cfg_n", data));
  endtask

  // Pulses rst_fft_n or rst_cfg_n alone with no PRS in flight and presents a read of STATUS at
  // the release, then reads PRSPEAK, every PRSCORR word and STATUS again. PRS_VALID must stay
  // low after either reset. The results of the case's PRS prs must stay through a clk_fft reset,
  // and a clk_cfg reset must return them to 0.
  task automatic prs_results_after_reset(input string which, input int prs);
    logic [31:0] data;
    logic [31:0] peak_mask = which == "fft" ? 32'h0000_000F : 32'hFFFF_FFFF;
    logic [31:0] correlation_mask = which == "fft" ? 32'h1FFF_FFFF : 32'hFFFF_FFFF;
    int edges;
    @(posedge clk_cfg);
    #1;
    pulse_reset(which);
    present_read(STATUS_ADDRESS);
    await_read_accept(edges);
    await_response_read(0, data);
    if (data[4])
      fail($sformatf("STATUS.PRS_VALID high at the release of rst_%s_n alone", which));
    check_register(PRSPEAK_ADDRESS, which == "fft" ? correlation[prs * 10 + 9] : 32'd0, peak_mask);
    for (int m = 0; m < 9; m++)
      check_register(PRSCORR_ADDRESS + 12'(4 * m), which == "fft" ? correlation[prs * 10 + m] : 32'd0,
                     correlation_mask);
    read_register(STATUS_ADDRESS, data);
    if (data[4])
      fail($sformatf("STATUS.PRS_VALID high after rst_%s_n alone and before a PRS", which));
  endtask

  // CAPTURE MODE

  // Raises test_mode with scan_en low while a beat is offered, and holds sb_ready high. The clock
  // controllers keep the roots shut outside the capture pulses, so no beat may move until test_mode falls.
  task automatic hold_capture_mode(input int cycles);
    sink_mode_t resumed = sink_mode;
    do begin
      @(posedge clk_dsp);
      #2;
    end while (!(sb_valid && beat_index > 0 && beat_index < BEATS / 2));
    frozen_edges = 0;
    sink_mode = SINK_FROZEN;
    test_mode = 1'b1;
    repeat (cycles) @(posedge clk_dsp);
    #2;
    test_mode = 1'b0;
    sb_ready = 1'b0;
    sink_mode = resumed;
  endtask

  // Changes scan_en with scan_clk stopped low, and restarts scan_clk no earlier than 40 ns after the change
  task automatic set_scan_enable(input logic value);
    scan_clock_held = 1'b1;
    if (scan_clk)
      @(negedge scan_clk);
    #(5.0);
    scan_en = value;
    #(45.0);
    scan_clock_held = 1'b0;
  endtask

  // Shift, capture, shift and capture again on an idle block. Scan chains exist only after layout,
  // so the outputs are not judged, and every domain is reset afterwards.
  task automatic scan_sequence();
    judging = 1'b0;
    test_mode = 1'b1;
    set_scan_enable(1'b1);
    repeat (8) @(posedge scan_clk);
    set_scan_enable(1'b0);
    #(200.0);
    set_scan_enable(1'b1);
    repeat (8) @(posedge scan_clk);
    set_scan_enable(1'b0);
    #(200.0);
    test_mode = 1'b0;
    power_on_reset();
  endtask

  // RUNS

  task automatic frame_run();
    string name;
    string channel;
    logic [31:0] data;
    logic [3:0]  offset_register;
    case (offset)
      0: name = "clean_m0";
      -4: name = "clean_minus4";
      default: name = "drift_plus4";
    endcase
    channel = offset == 4 ? "drift" : "clean";
    load_case(channel, name);
    power_on_reset();
    check_register(STATUS_ADDRESS, 32'd0);

    // -4 is written as -8, which the block saturates
    offset_register = offset == -4 ? 4'h8 : 4'(offset);
    if (offset != 0)
      write_register(OFFSET_ADDRESS, 32'(offset_register));
    check_register(OFFSET_ADDRESS, 32'(offset_register), 32'h0000_000F);
    sink_mode = SINK_RANDOM;
    random_framing = offset == -4;
    expect_symbols(0, 5, 5'b11111);
    send_null();
    send_symbol(0, offset, offset == -4 ? 15 : 0);
    for (int index = 1; index <= 5; index++)
      send_symbol(index, offset, offset == -4 ? 15 : 0);
    fft_idle(20);
    await_symbols(6000);
    check_correlator(0);
    check_register(SYMCOUNT_ADDRESS, 32'd4, 32'h0000_00FF);
    check_register(DROPS_ADDRESS, 32'd0, 32'h0000_FFFF);
    read_register(STATUS_ADDRESS, data);
    if (data[2:0] !== 3'b100)
      fail($sformatf("STATUS %08h after a clean frame, expected LOCKED without overflow or overrun", data));
    check_register(DOPPLER_ADDRESS, 32'(expected[4 * SYMBOL_WORDS][18:16]), 32'h0000_0007);
  endtask

  task automatic workload_run();
    longint longest = 0;
    load_case("clean", "clean_m0");
    power_on_reset();
    sink_mode = SINK_ALWAYS;
    expect_symbols(0, 5, 5'b11111);
    for (int index = 0; index <= 5; index++)
      send_symbol(index, 0);
    fft_idle(20);
    await_symbols(6000);
    for (int i = 1; i < first_beat_cycle.size(); i++)
      if (first_beat_cycle[i] - first_beat_cycle[i - 1] > longest)
        longest = first_beat_cycle[i] - first_beat_cycle[i - 1];
    if (first_beat_cycle.size() != 5)
      fail($sformatf("%0d first beats seen, expected 5", first_beat_cycle.size()));
    $display("FIGURE symbol_cycles %0d", longest);
  endtask

  task automatic reset_fft_run();
    logic [31:0] data;
    logic [31:0] drops;
    logic [7:0]  count;
    load_case("clean", "clean_m0");
    power_on_reset();
    sink_mode = SINK_RANDOM;
    expect_symbols(0, 1, 1'b1);
    send_symbol(0, 0);
    send_symbol(1, 0);
    fft_idle(10);
    await_symbols(3000);

    fork
      begin
        for (int index = 2; index <= 4; index++)
          send_symbol(index, 0);
        fft_idle(10);
      end
      begin
        repeat (300) @(posedge clk_fft);
        reset_sweep("fft", 16);
      end
    join
    repeat (1000) @(posedge clk_dsp);

    // final reset with no traffic, then bin 0 of a PRS in the first cycle after the release:
    // the release edge is 3 ns after a clk_fft edge, the synchronizer takes the next two edges
    // and bin 0 is sampled at the third
    read_register(STATUS_ADDRESS, data);
    if (!data[2])
      fail("STATUS.LOCKED low after a reset of clk_fft alone");
    read_register(SYMCOUNT_ADDRESS, data);
    expect_symbols(int'(data[7:0]) + 1, 3, 3'b111);
    @(posedge clk_fft);
    #(2.0);
    pulse_reset("fft");
    @(posedge clk_fft);
    send_symbol(0, 0);
    for (int index = 1; index <= 3; index++)
      send_symbol(index, 0);
    fft_idle(10);
    await_symbols(6000);

    // reset in mid data symbol, whose remaining bins are ignored and which is dropped at the next data symbol
    read_register(SYMCOUNT_ADDRESS, data);
    count = data[7:0];
    read_register(DROPS_ADDRESS, drops);
    expect_symbols(int'(count) + 1, 1, 1'b1);
    send_symbol(0, 0);
    send_symbol(1, 0);
    fork
      send_symbol(2, 0);
      begin
        await_fft_cycle(fft_cycle + 1000);
        prs_results_after_reset("fft", 0);   // two reports since the last reset
      end
    join
    fft_idle(1);
    await_symbols(3000);
    read_register(STATUS_ADDRESS, data);
    if (data[4])
      fail("STATUS.PRS_VALID high after rst_fft_n and before a PRS");
    expect_symbols(int'(count) + 3, 1, 1'b1);
    send_symbol(0, 0);
    send_symbol(1, 0);
    fft_idle(10);
    await_symbols(3000);
    check_register(DROPS_ADDRESS, drops + 32'd1, 32'h0000_FFFF);
    check_correlator(0);

    // the same while clk_dsp skips a data symbol before lock
    pulse_reset("dsp");
    beats_forbidden = 1'b1;
    expect_symbols(0, 1, 1'b1);
    fork
      send_symbol(3, 0);
      begin
        await_fft_cycle(fft_cycle + 1000);
        prs_results_after_reset("fft", 0);   // one report since the last reset
      end
    join
    fft_idle(1);
    read_register(STATUS_ADDRESS, data);
    if (data[2])
      fail("STATUS.LOCKED high after rst_dsp_n and before a PRS");
    send_symbol(0, 0);
    beats_forbidden = 1'b0;
    send_symbol(1, 0);
    fft_idle(10);
    await_symbols(3000);
    check_register(SYMCOUNT_ADDRESS, 32'd0, 32'h0000_00FF);
    check_register(DROPS_ADDRESS, 32'd0, 32'h0000_FFFF);
  endtask

  task automatic reset_dsp_run();
    logic [31:0] data;
    load_case("clean", "clean_m0");
    power_on_reset();
    sink_mode = SINK_ALWAYS;
    expect_symbols(0, 1, 1'b1);
    send_symbol(0, 0);
    send_symbol(1, 0);
    fft_idle(10);
    await_symbols(3000);

    fork
      begin
        for (int index = 2; index <= 4; index++)
          send_symbol(index, 0);
        fft_idle(10);
      end
      begin
        repeat (300) @(posedge clk_fft);
        reset_sweep("dsp", 16);
      end
    join

    // last reset with sb_ready high from its release: no beat until a symbol completes
    pulse_reset("dsp");
    beats_forbidden = 1'b1;
    expect_symbols(0, 3, 3'b111);
    read_register(STATUS_ADDRESS, data);
    if (data[2] || data[1])
      fail($sformatf("STATUS %08h after rst_dsp_n, expected LOCKED and SB_OVERRUN low", data));
    check_register(DROPS_ADDRESS, 32'd0, 32'h0000_FFFF);
    send_symbol(5, 0);
    send_symbol(0, 0);
    send_symbol(1, 0);
    beats_forbidden = 1'b0;
    for (int index = 2; index <= 3; index++)
      send_symbol(index, 0);
    fft_idle(10);
    await_symbols(6000);
    check_register(SYMCOUNT_ADDRESS, 32'd2, 32'h0000_00FF);
  endtask

  task automatic reset_cfg_run();
    logic [31:0] data;
    load_case("clean", "clean_m0");
    power_on_reset();
    sink_mode = SINK_RANDOM;
    check_register(ID_ADDRESS, ID_VALUE);
    write_register(LLRSCALE_ADDRESS, 32'd20);
    fork
      begin
        for (int index = 0; index <= 2; index++)
          send_symbol(index, 0);
        fft_idle(10);
      end
      begin
        repeat (2600) @(posedge clk_fft);
        access_at_cfg_release(32'd24);
        repeat (100) @(posedge clk_cfg);
        @(posedge clk_cfg);
        #(1.5);
        pulse_reset("cfg");
        repeat (5) @(posedge clk_cfg);
      end
    join
    check_register(GAIN_ADDRESS, 32'h0000_4040, 32'h0000_FFFF);
    check_register(OFFSET_ADDRESS, 32'd0, 32'h0000_000F);
    check_register(LLRSCALE_ADDRESS, 32'h18, 32'h0000_001F);
    read_register(STATUS_ADDRESS, data);
    if (!data[2])
      fail("STATUS.LOCKED low after a reset of clk_cfg alone");
    repeat (1000) @(posedge clk_dsp);
    read_register(SYMCOUNT_ADDRESS, data);
    expect_symbols(int'(data[7:0]) + 1, 3, 3'b111);
    for (int index = 0; index <= 3; index++)
      send_symbol(index, 0);
    fft_idle(10);
    await_symbols(6000);

    // correlator results after two reports since the last clk_cfg reset, then after one
    repeat (2) begin
      send_symbol(0, 0);
      fft_idle(100);
      check_correlator(0);
      prs_results_after_reset("cfg", 0);
    end
  endtask

  task automatic reset_all_run();
    logic [31:0] data;
    load_case("clean", "clean_m0");
    start_reset();
    rst_fft_n = 1'b0;
    rst_dsp_n = 1'b0;
    rst_cfg_n = 1'b0;
    hold_reset_cycles(8);
    rst_fft_n = 1'b1;
    rst_dsp_n = 1'b1;
    rst_cfg_n = 1'b1;
    repeat (4) @(posedge clk_cfg);
    check_register(ID_ADDRESS, ID_VALUE);
    check_register(STATUS_ADDRESS, 32'd0);
    check_register(DROPS_ADDRESS, 32'd0);
    sink_mode = SINK_RANDOM;
    expect_symbols(0, 3, 3'b111);
    for (int index = 0; index <= 3; index++)
      send_symbol(index, 0);
    fft_idle(10);
    await_symbols(6000);
    check_correlator(0);
  endtask

  task automatic sink_stall_run();
    logic [31:0] data;
    load_case("clean", "clean_m0");
    power_on_reset();
    sink_mode = SINK_STALL;
    expect_symbols(0, 5, 5'b11011);
    fork
      begin
        for (int index = 0; index <= 5; index++)
          send_symbol(index, 0);
        fft_idle(10);
      end
      begin
        // stall until the third data symbol has found both banks full
        repeat (3 * BINS + 600) @(posedge clk_fft);
        sink_mode = SINK_RANDOM;
        repeat (2 * BINS) @(posedge clk_fft);
        sink_mode = SINK_LAZY;
      end
    join
    await_symbols(6000);
    read_register(STATUS_ADDRESS, data);
    if (data[1:0] !== 2'b10)
      fail($sformatf("STATUS %08h after a dropped symbol, expected SB_OVERRUN alone", data));
    check_register(DROPS_ADDRESS, 32'd1, 32'h0000_FFFF);
    check_register(SYMCOUNT_ADDRESS, 32'd4, 32'h0000_00FF);
    write_register(STATUS_ADDRESS, 32'h0000_0001);
    read_register(STATUS_ADDRESS, data);
    if (!data[1])
      fail("STATUS.SB_OVERRUN cleared by a write to bit 0");
    write_register(STATUS_ADDRESS, 32'h0000_0002);
    read_register(STATUS_ADDRESS, data);
    if (data[1])
      fail("STATUS.SB_OVERRUN not cleared by a write of 1");
    write_register(DROPS_ADDRESS, 32'h0000_1234);
    check_register(DROPS_ADDRESS, 32'd0, 32'h0000_FFFF);
  endtask

  // CLEARS THAT MEET A DROP

  localparam int CLEAR_REACH = 3;       // offsets placed, in clk_dsp cycles either side of the clear's first cycle
  localparam int CLEAR_ROUNDS = 3;      // trials of each offset for each register
  localparam int DROP_BIN = 16;         // bin whose sampling edge times a drop
  localparam realtime EDGE_MARGIN = 0.8;

  int      drop_latency = 5;            // clk_dsp cycles from the cycle that samples DROP_BIN to the drop
  int      clear_trials [2][2 * CLEAR_REACH + 1];   // by register and offset
  longint  dsp_edges = 0;
  realtime dsp_edge_at = 0.0;
  realtime dsp_period = 0.0;
  realtime fft_edge_at = 0.0;
  realtime fft_period = 0.0;
  longint  cfg_parity = -1;             // dsp_edges modulo 2 in cycles that begin at a clk_cfg edge

  always @(posedge clk_dsp) begin
    dsp_edges++;
    dsp_period = $realtime - dsp_edge_at;
    dsp_edge_at = $realtime;
  end

  always @(negedge clk_dsp)
    if (clk_cfg)
      cfg_parity = dsp_edges % 2;

  always @(posedge clk_fft) begin
    fft_period = $realtime - fft_edge_at;
    fft_edge_at = $realtime;
  end

  // The clk_dsp cycle in which a time falls, counted in rising edges, and how far that time lies
  // from the nearer edge
  function automatic longint cycle_at(input realtime at);
    return dsp_edges + longint'($floor((at - dsp_edge_at) / dsp_period));
  endfunction

  function automatic realtime edge_distance(input realtime at);
    realtime into = (at - dsp_edge_at) - dsp_period * $floor((at - dsp_edge_at) / dsp_period);
    return into < dsp_period - into ? into : dsp_period - into;
  endfunction

  // With both banks full, a data symbol is dropped when its first carrier reaches the output stage.
  // The datapath moves one stage for each word that arrives, so the drop comes drop_latency clk_dsp
  // cycles after the cycle in which bin DROP_BIN is sampled, whatever the earlier symbol left in
  // the pipeline. Each trial idles until that edge lies EDGE_MARGIN clear of a clk_dsp edge and the
  // drop lands target cycles after the start of a clk_cfg cycle. The write to STATUS (bit 1) or
  // DROPS is accepted at that start, the clear's first cycle, and a read of the same register is
  // accepted at the next clk_cfg edge, which ends the strobe. That read shows the drop exactly when
  // it came in the clear's first cycle, so it confirms every placement. The read after the strobe
  // is judged against the interface's table of drop offsets.
  task automatic clear_trial(input bit drops_register, input int target, input int index, inout logic [7:0] count);
    string       name = drops_register ? "DROPS" : "SB_OVERRUN";
    logic [11:0] address = drops_register ? DROPS_ADDRESS : STATUS_ADDRESS;
    logic [31:0] count_after;
    logic [31:0] strobe_end;
    logic [31:0] after;
    realtime     bin_zero_at;
    realtime     timing_at;
    longint      drop_cycle;
    longint      clear_cycle;
    longint      accept_cycle = -1;
    int          idles = 0;
    int          write_edges;
    int          read_edges;
    bit          shown;
    bit          kept;

    do begin
      fft_idle(1);
      idles++;
      bin_zero_at = fft_edge_at + 2.0 * fft_period;
      timing_at = bin_zero_at + DROP_BIN * fft_period;
      drop_cycle = cycle_at(timing_at) + drop_latency;
      clear_cycle = drop_cycle - target;
    end while ((edge_distance(timing_at) < EDGE_MARGIN || clear_cycle % 2 != cfg_parity) && idles < 100);
    if (idles == 100)
      fail($sformatf("%s clear: no bin 0 within 100 clk_fft cycles places a drop at offset %0d", name, target));

    fork
      send_symbol(index, 0);
      begin
        @(posedge clk_fft iff (fft_valid && fft_bin == 11'(DROP_BIN)));
        if ($realtime - timing_at > 0.01 || timing_at - $realtime > 0.01)
          fail($sformatf("%s clear: bin %0d sampled at %0.3f ns, expected %0.3f ns", name, DROP_BIN, $realtime, timing_at));
      end
      begin
        @(posedge clk_fft iff (fft_valid && fft_sym_start));
        do begin
          @(posedge clk_cfg);
          #1;
        end while (dsp_edges + 2 * write_latency < clear_cycle);
        fork
          begin
            present_write(address, drops_register ? 32'h0000_FFFF : 32'h0000_0002, 4'hF);
            await_write_accept(write_edges);
            accept_cycle = dsp_edges;
            await_response_write(0);
          end
          begin
            @(posedge clk_cfg);
            #1;
            present_read(address);
            await_read_accept(read_edges);
            await_response_read(0, strobe_end);
          end
        join
        read_register(address, after);
        read_register(SYMCOUNT_ADDRESS, count_after);
      end
    join

    if (accept_cycle != clear_cycle || write_edges != write_latency || read_edges != read_latency)
      fail($sformatf("%s clear: write accepted in clk_dsp cycle %0d, expected %0d, and write and read after %0d and %0d edges, expected %0d and %0d",
                     name, accept_cycle, clear_cycle, write_edges, read_edges, write_latency, read_latency));
    if (count_after[7:0] !== count + 8'd1)
      fail($sformatf("%s clear: SYMCOUNT went from %0d to %0d over a trial of one symbol", name, count, count_after[7:0]));
    count = count_after[7:0];
    if (drops_register && (strobe_end[15:0] > 16'd1 || after[15:0] > 16'd1))
      fail($sformatf("DROPS clear: DROP_COUNT reads %0d at the end of the strobe and %0d after it, expected 0 or 1",
                     strobe_end[15:0], after[15:0]));
    shown = drops_register ? strobe_end[15:0] != 16'd0 : strobe_end[1];
    kept = drops_register ? after[15:0] != 16'd0 : after[1];
    clear_trials[drops_register][target + CLEAR_REACH]++;
    $display("dab_demod_tb: %s drop at offset %0d, %0d after the clear", name, target, kept);
    if (shown != (target == 0))
      fail($sformatf("%s clear: drop placed at offset %0d, but the read that ends the strobe %s it", name, target,
                     shown ? "shows" : "does not show"));
    if (kept != (target >= 0))
      fail($sformatf("%s clear: drop at offset %0d (bin 0 %0.3f ns after a clk_dsp edge) reads %0d after the clear, expected %0d",
                     name, target, bin_zero_at - dsp_edge_at - dsp_period * $floor((bin_zero_at - dsp_edge_at) / dsp_period),
                     kept, target >= 0));
  endtask

  task automatic clear_race_run();
    logic [31:0] data;
    logic [7:0]  count;
    int          trial = 0;
    void'($value$plusargs("drop_latency=%d", drop_latency));
    load_case("clean", "clean_m0");
    power_on_reset();
    sink_mode = SINK_STALL;
    for (int index = 0; index <= 2; index++)
      send_symbol(index, 0);
    write_register(DROPS_ADDRESS, 32'd0);   // also gives write_latency, by which the clears are placed
    read_register(SYMCOUNT_ADDRESS, data);
    count = data[7:0];

    for (int round = 0; round < CLEAR_ROUNDS; round++)
      for (int target = -CLEAR_REACH; target <= CLEAR_REACH; target++)
        for (int register_index = 0; register_index < 2; register_index++) begin
          clear_trial(register_index == 1, target, 1 + trial % 5, count);
          trial++;
        end

    for (int register_index = 0; register_index < 2; register_index++) begin
      string name = register_index == 1 ? "DROPS" : "SB_OVERRUN";
      string counts = "";
      for (int target = -CLEAR_REACH; target <= CLEAR_REACH; target++) begin
        counts = {counts, $sformatf(" %0d", clear_trials[register_index][target + CLEAR_REACH])};
        if (clear_trials[register_index][target + CLEAR_REACH] < 2)
          fail($sformatf("%s clear: offset %0d met %0d times, expected 2 or more", name, target,
                         clear_trials[register_index][target + CLEAR_REACH]));
      end
      $display("dab_demod_tb: %s clear trials at offsets %0d to %0d:%s", name, -CLEAR_REACH, CLEAR_REACH, counts);
    end
  endtask

  // Weak noisy channel with a small LLR shift, after two PRSs back to back
  task automatic weak_run();
    load_case("weak", "weak");
    power_on_reset();
    write_register(LLRSCALE_ADDRESS, 32'd4);
    sink_mode = SINK_RANDOM;
    expect_symbols(0, 5, 5'b11111);
    fork
      begin
        send_null();
        send_symbol(0, 2);
        send_symbol(0, 0);
        for (int index = 1; index <= 5; index++)
          send_symbol(index, 0);
        fft_idle(20);
      end
      begin
        longint start = fft_cycle;

        // registers hold the first PRS while the second arrives
        await_fft_cycle(start + 2 * BINS + 600);
        check_correlator(0);
        await_fft_cycle(start + 3 * BINS + 400);
        check_correlator(1);

        // shift in use in mid symbol
        for (int symbol = 0; symbol < 5; symbol++) begin
          await_fft_cycle(start + (3 + symbol) * BINS + 1200);
          check_register(DOPPLER_ADDRESS, 32'(expected[symbol * SYMBOL_WORDS][18:16]), 32'h0000_0007);
        end
      end
    join
    hold_capture_mode(200);
    await_symbols(6000);
    check_register(SYMCOUNT_ADDRESS, 32'd4, 32'h0000_00FF);
    check_register(DROPS_ADDRESS, 32'd0, 32'h0000_FFFF);

    scan_sequence();
    check_register(ID_ADDRESS, ID_VALUE);
    check_register(STATUS_ADDRESS, 32'd0);
  endtask

  task automatic isolated_run();
    load_case("clean", "clean_m0");
    power_on_reset();
    sink_mode = SINK_RANDOM;
    expect_symbols(0, 1, 1'b1);
    send_null();
    send_symbol(0, 0);
    send_symbol(5, 0, 0, 2'd3);
    send_symbol(1, 0);
    fft_idle(1);
    await_symbols(3000);
    expect_symbols(0, 2, 2'b10);
    send_symbol(2, 0);
    fft_idle(1);
    await_symbols(3000);
    if (symbols_seen != 2)
      fail($sformatf("%0d symbols delivered, expected 2", symbols_seen));
  endtask

  // CUT SYMBOL

  function automatic int bin_of_slot(input int slot, input int shift);
    int carrier = slot < 768 ? slot + 1 : slot - 1536;
    return (carrier + shift) & (BINS - 1);
  endfunction

  // Pulses rst_fft_n at its minimum length right after slot's word of the given symbol (0 is the first
  // sent) is written into the FIFO. The word of a bin sampled at one clk_fft edge is written at the
  // second edge after it, so the reset falls before the next word is written.
  task automatic cut_after_slot(input int symbol, input int slot, input int shift);
    int starts = 0;
    int number = bin_of_slot(slot, shift);
    do begin
      @(posedge clk_fft);
      if (fft_valid && fft_sym_start && fft_bin == 11'd0)
        starts++;
    end while (!(starts == symbol + 1 && fft_valid && fft_bin == 11'(number)));
    repeat (2) @(posedge clk_fft);
    #1;
    pulse_reset("fft");
  endtask

  // The third symbol, a data symbol, is cut short after slot cut_slot. It must give no beats but keep
  // its count, the data symbol after it must be discarded without a count, and the two data symbols
  // after the next PRS must match the model.
  task automatic cut_symbol_run();
    string name;
    case (offset)
      0: name = "m0";
      -4: name = "minus4";
      4: name = "plus4";
      default: fail($sformatf("no cut case at offset %0d", offset));
    endcase
    if (cut_slot != 699 && cut_slot != 700)
      fail($sformatf("no cut case after slot %0d", cut_slot));
    load_case("clean", $sformatf("cut%0d_%s", cut_slot, name));
    power_on_reset();
    if (offset != 0)
      write_register(OFFSET_ADDRESS, 32'(4'(offset)));
    sink_mode = SINK_RANDOM;
    expect_case(0, 4);
    fork
      begin
        for (int index = 0; index <= 3; index++)
          send_symbol(index, offset);
        send_symbol(0, offset);
        awaiting_prs = 1'b0;
        send_symbol(1, offset);
        send_symbol(2, offset);
        fft_idle(10);
      end
      begin
        cut_after_slot(2, cut_slot, offset);
        wait (delivered[0]);
        awaiting_prs = 1'b1;
      end
    join
    await_symbols(6000);
    check_correlator(1);
    check_register(SYMCOUNT_ADDRESS, 32'd3, 32'h0000_00FF);
    check_register(DROPS_ADDRESS, 32'(dropped_in_case(4)), 32'h0000_FFFF);
  endtask

  // CONFIGURATION ACROSS A CLK_FFT RESET

  task automatic await_config_idle();
    logic [31:0] data;
    int polls = 0;
    do begin
      read_register(STATUS_ADDRESS, data);
      polls++;
    end while (data[3] && polls < 12);
    if (data[3])
      fail("STATUS.CFG_BUSY still high 12 reads after rst_fft_n");
  endtask

  // A write after CFG_BUSY has fallen must not be held
  task automatic write_unheld(input logic [11:0] address, input logic [31:0] data);
    int edges;
    @(posedge clk_cfg);
    #1;
    present_write(address, data, 4'hF);
    await_write_accept(edges);
    if (edges > write_latency)
      fail($sformatf("write to %03h accepted after %0d edges with CFG_BUSY low, expected %0d", address, edges, write_latency));
    await_response_write(0);
  endtask

  // Two writes to GAIN return the request toggle to 0 before rst_fft_n alone, then OFFSET and GAIN do
  // the same. The scaled symbols after each reset must match the model at the register values.
  task automatic config_reset_run();
    load_case("clean", "config_reset");
    power_on_reset();
    sink_mode = SINK_RANDOM;

    write_register(GAIN_ADDRESS, 32'h0000_3050);
    write_register(GAIN_ADDRESS, 32'h0000_5838);
    repeat (20) @(posedge clk_cfg);
    check_register(STATUS_ADDRESS, 32'd0, 32'h0000_0008);
    pulse_reset("fft");
    await_config_idle();
    check_register(GAIN_ADDRESS, 32'h5838, 32'h0000_FFFF);
    expect_case(0, 2);
    for (int index = 0; index <= 2; index++)
      send_symbol(index, 0);
    fft_idle(10);
    await_symbols(6000);
    check_correlator(0);

    write_unheld(OFFSET_ADDRESS, 32'h0000_0002);
    write_register(GAIN_ADDRESS, 32'h0000_4A3C);
    repeat (20) @(posedge clk_cfg);
    pulse_reset("fft");
    await_config_idle();
    write_unheld(LLRSCALE_ADDRESS, 32'd24);
    expect_case(0, 4, 2);
    for (int index = 0; index <= 2; index++)
      send_symbol(index, 2);
    fft_idle(10);
    await_symbols(6000);
    check_correlator(1);

    // A PRS right after the release must already see the register gain and offset. Two writes
    // bring the request toggle back to where it stood, so only the copy in reset can give them.
    write_register(GAIN_ADDRESS, 32'h0000_3050);
    write_register(GAIN_ADDRESS, 32'h0000_3C44);
    repeat (20) @(posedge clk_cfg);
    check_register(STATUS_ADDRESS, 32'd0, 32'h0000_0008);
    expect_case(0, 6, 4);
    pulse_reset("fft");
    repeat (4) @(posedge clk_fft);
    for (int index = 0; index <= 2; index++)
      send_symbol(index, 2);
    fft_idle(10);
    await_symbols(6000);
    check_correlator(2);
    await_config_idle();
    check_register(DROPS_ADDRESS, 32'd0, 32'h0000_FFFF);
  endtask

  // rst_fft_n meets a write to GAIN at a sweep of delays from its presentation, over the acceptance,
  // the request toggle, the clk_fft copy and the acknowledge. Each PRS after a reset is checked
  // against the model's correlation at the gain just written, whose two values alternate.
  localparam int CONFIG_SWEEP_STEPS = 20;
  localparam realtime CONFIG_SWEEP_STEP = 6.1;

  task automatic config_sweep_run();
    load_case("clean", "config_sweep");
    power_on_reset();
    sink_mode = SINK_RANDOM;
    write_register(OFFSET_ADDRESS, 32'h0000_0002);
    for (int step = 0; step < CONFIG_SWEEP_STEPS; step++) begin
      logic [31:0] gain = step % 2 == 0 ? 32'h0000_5838 : 32'h0000_3A46;
      int edges;
      await_config_idle();
      @(posedge clk_cfg);
      #1;
      present_write(GAIN_ADDRESS, gain, 4'hF);
      fork
        begin
          await_write_accept(edges);
          await_response_write(0);
        end
        begin
          #(CONFIG_SWEEP_STEP * step);
          pulse_reset("fft");
        end
      join
      await_config_idle();
      check_register(GAIN_ADDRESS, gain, 32'h0000_FFFF);
      send_symbol(0, 2);
      fft_idle(100);
      check_correlator(step % 2);
    end
    write_unheld(LLRSCALE_ADDRESS, 32'd24);
    expect_case(0, 2);
    send_symbol(1, 2);
    send_symbol(2, 2);
    fft_idle(10);
    await_symbols(6000);
  endtask

  // A WRITE THAT MEETS A CLK_FFT RESET

  localparam int CONFIG_HOLD_STEPS = 28;
  localparam realtime CONFIG_HOLD_STEP = 2.9;

  // Every GAIN or OFFSET write and every resend after a clk_fft reset flips the request toggle,
  // so their count since rst_cfg_n decides whether CFG_BUSY rises with the reset's arrival or an
  // edge later. Writes are counted at the ports, and a resend at the release of a clk_fft reset
  // that began while rst_cfg_n was high.
  int config_sends = 0;
  bit config_accept_next = 1'b0;
  bit fft_reset_alone = 1'b0;

  always @(negedge clk_cfg)
    config_accept_next = s_axi_awvalid && s_axi_awready && s_axi_wvalid && s_axi_wready
                         && (s_axi_awaddr[11:2] == GAIN_ADDRESS[11:2] || s_axi_awaddr[11:2] == OFFSET_ADDRESS[11:2]);

  always @(posedge clk_cfg)
    if (config_accept_next)
      config_sends++;

  always @(negedge rst_fft_n)
    fft_reset_alone = rst_cfg_n;

  always @(posedge rst_fft_n)
    if (fft_reset_alone)
      config_sends++;

  always @(negedge rst_cfg_n)
    config_sends = 0;

  // rst_fft_n falls at a sweep of times from 4 clk_cfg cycles before to 1 cycle after a write to
  // GAIN is presented. Each time is met twice, after an even and after an odd count of writes and
  // resends, and an OFFSET write between steps sets the count. STATUS is read from the write's
  // presentation until its acceptance. A read accepted at the same edge as the write returns
  // STATUS as it stood in the cycle of the write's acceptance, and CFG_BUSY must read 0 there.
  // The first read is presented with the write, so every write that is not held is judged.
  // A write accepted after the reset's arrival must also wait past the release of rst_fft_n,
  // because the resend cannot be acknowledged while clk_fft is in reset. One accepted at the
  // arrival edge or before it is not held.
  task automatic config_hold_run();
    int held [2] = '{0, 0};
    int judged [2] = '{0, 0};   // held writes that met a read at their acceptance
    power_on_reset();
    sink_mode = SINK_RANDOM;
    for (int step = 0; step < 2 * CONFIG_HOLD_STEPS; step++) begin
      int          parity = step % 2;
      string       count = parity == 1 ? "odd" : "even";
      logic [31:0] gain = step % 4 < 2 ? 32'h0000_5838 : 32'h0000_3A46;
      realtime     lead = 66.0 - CONFIG_HOLD_STEP * (step / 2);   // ns from rst_fft_n falling to the presentation
      realtime     write_at = -1.0;
      realtime     arrival_at;   // second clk_cfg edge after rst_fft_n falls
      realtime     release_at;
      realtime     read_at [$];
      logic [31:0] read_status [$];
      int          sends;
      int          write_edges;
      int          arrival_edges;   // from the arrival to the write's acceptance
      await_config_idle();
      if (config_sends % 2 != parity) begin
        write_register(OFFSET_ADDRESS, 32'(step % 5));
        await_config_idle();
      end
      @(posedge clk_cfg);
      fork
        begin
          repeat (4) @(posedge clk_cfg);
          #1;
          sends = config_sends;
          present_write(GAIN_ADDRESS, gain, 4'hF);
          fork
            begin
              await_write_accept(write_edges);
              write_at = $realtime - 1.0;
              await_response_write(0);
            end
            do begin
              logic [31:0] status;
              int          read_edges;
              present_read(STATUS_ADDRESS);
              await_read_accept(read_edges);
              read_at.push_back($realtime - 1.0);
              await_response_read(0, status);
              read_status.push_back(status);
            end while (write_at < 0.0);
          join
        end
        begin
          #(4.0 * 4.0 * dsp_half + 1.0 - lead);
          fork
            pulse_reset("fft");
            begin
              repeat (2) @(posedge clk_cfg);
              arrival_at = $realtime;
            end
          join
          release_at = $realtime;
        end
      join

      if (sends % 2 != parity)
        fail($sformatf("config_hold: step %0d met the reset after %0d writes and resends, expected an %s count",
                       step, sends, count));
      if (write_at != read_at[0])
        held[parity]++;
      arrival_edges = $rtoi($floor((write_at - arrival_at) / (4.0 * dsp_half) + 0.5));
      if (arrival_edges > 0 && write_at < release_at)
        fail($sformatf("GAIN write accepted at clk_cfg edge %0d after the arrival of rst_fft_n and before its release, so before the resend was acknowledged, after an %s count of writes and resends, rst_fft_n fell %0.1f ns before it was presented",
                       arrival_edges, count, lead));
      foreach (read_at[index])
        if (read_at[index] == write_at) begin
          if (index > 0)
            judged[parity]++;
          if (read_status[index][3])
            fail($sformatf("GAIN write accepted in a cycle in which CFG_BUSY reads 1, after an %s count of writes and resends, rst_fft_n fell %0.1f ns before it was presented, STATUS %08h, expected CFG_BUSY 0",
                           count, lead, read_status[index]));
        end
      await_config_idle();
      check_register(GAIN_ADDRESS, gain, 32'h0000_FFFF);
    end

    for (int parity = 0; parity < 2; parity++) begin
      string count = parity == 1 ? "odd" : "even";
      if (held[parity] == 0 || held[parity] == CONFIG_HOLD_STEPS)
        fail($sformatf("%0d of %0d GAIN writes after an %s count held, so the sweep missed the arrival of rst_fft_n",
                       held[parity], CONFIG_HOLD_STEPS, count));
      $display("dab_demod_tb: after an %s count of writes and resends, %0d of %0d GAIN writes held by rst_fft_n, %0d of them judged at acceptance",
               count, held[parity], CONFIG_HOLD_STEPS, judged[parity]);
    end
  endtask

  // DATA SYMBOLS BEFORE LOCK

  // rst_dsp_n in mid-frame. Until the next PRS starts, every data word is discarded before the
  // datapath, so no SRAM may be enabled at all. The watch must count accesses again after the PRS.
  // rst_dsp_n in mid-frame: the data symbols before the next PRS give no beats, and the design's
  // own assertion that no data carrier enters before a PRS watches the datapath meanwhile.
  task automatic unlocked_run();
    load_case("clean", "clean_m0");
    power_on_reset();
    sink_mode = SINK_RANDOM;
    expect_symbols(0, 1, 1'b1);
    send_symbol(0, 0);
    send_symbol(1, 0);
    fork
      for (int index = 2; index <= 4; index++)
        send_symbol(index, 0);
      begin
        wait (delivered[0]);
        await_fft_cycle(fft_cycle + 300);
        pulse_reset("dsp");
        awaiting_prs = 1'b1;
      end
    join
    await_symbols(10);

    expect_symbols(0, 2, 2'b11);
    send_symbol(0, 0);
    awaiting_prs = 1'b0;
    send_symbol(1, 0);
    send_symbol(2, 0);
    fft_idle(10);
    await_symbols(6000);
    check_register(SYMCOUNT_ADDRESS, 32'd1, 32'h0000_00FF);
    check_register(DROPS_ADDRESS, 32'd0, 32'h0000_FFFF);
  endtask

  // rst_dsp_n falls just before a PRS and rises about 300 bins into it, so the PRS loses its first
  // bins in reset. Its bin 0 came in reset, so the rest of it starts no symbol: the data symbols after
  // it give no beats and take no count, LOCKED stays low, and the first data symbol after the next
  // PRS has count 0.
  task automatic reset_dsp_prs_run();
    logic [31:0] data;
    load_case("clean", "clean_m0");
    power_on_reset();
    sink_mode = SINK_ALWAYS;
    expect_symbols(0, 1, 1'b1);
    send_symbol(0, 0);
    send_symbol(1, 0);
    fft_idle(10);
    await_symbols(3000);

    fork
      begin
        send_symbol(0, 0);
        send_symbol(4, 0);
        send_symbol(5, 0);
      end
      begin
        pulse_reset("dsp", 183);
        awaiting_prs = 1'b1;
        repeat (20) @(posedge clk_cfg);
        read_register(STATUS_ADDRESS, data);
        if (data[2])
          fail($sformatf("STATUS %08h after a PRS whose first bins came in rst_dsp_n, expected LOCKED low", data));
      end
    join

    expect_symbols(0, 3, 3'b111);
    send_symbol(0, 0);
    awaiting_prs = 1'b0;
    for (int index = 1; index <= 3; index++)
      send_symbol(index, 0);
    fft_idle(10);
    await_symbols(6000);
    read_register(STATUS_ADDRESS, data);
    if (!data[2])
      fail($sformatf("STATUS %08h after a whole PRS, expected LOCKED high", data));
    check_register(SYMCOUNT_ADDRESS, 32'd2, 32'h0000_00FF);
    check_register(DROPS_ADDRESS, 32'd0, 32'h0000_FFFF);
  endtask

  // DROPPED BINS AFTER A CLEAR

  localparam int BURST_STEPS = 24;
  int overflow_clear_edge = 13;   // first clk_cfg edge after the release of rst_dsp_n at which a clear holds

  // rst_dsp_n alone in the kept bins of a symbol drops every bin until the FIFO's write side sees the
  // release. A drop behind an open report is carried by the next one, so FIFO_OVERFLOW can be set
  // again after a clear. The reset is lengthened by one clk_fft cycle a step, which moves the end of
  // the burst over a whole report. A clear accepted at overflow_clear_edge must still read 0 once
  // every report has arrived.
  task automatic overflow_burst_run();
    int late = 0;
    void'($value$plusargs("overflow_clear_edge=%d", overflow_clear_edge));
    load_case("clean", "clean_m0");
    power_on_reset();
    write_register(LLRSCALE_ADDRESS, 32'd24);
    sink_mode = SINK_ALWAYS;
    fork
      begin
        for (int index = 0; index <= 5; index++)
          send_symbol(index, 0);
        send_symbol(0, 0);
        send_symbol(1, 0);
      end
      for (int step = 0; step < BURST_STEPS; step++) begin
        logic [31:0] data;
        int          edges;
        do
          @(posedge clk_fft);
        while (!(fft_valid && (fft_bin inside {[11'd20:11'd700], [11'd1300:11'd1980]})));
        #1;
        rst_dsp_n = 1'b0;
        #(8 * 4.0 * dsp_half + step * FFT_PERIOD);
        rst_dsp_n = 1'b1;
        repeat (overflow_clear_edge - write_latency) @(posedge clk_cfg);
        #1;
        present_write(STATUS_ADDRESS, 32'h0000_0001, 4'hF);
        await_write_accept(edges);
        await_response_write(0);
        if (edges != write_latency)
          fail($sformatf("clear after burst %0d accepted %0d edges after its presentation, expected %0d", step, edges, write_latency));
        repeat (40) @(posedge clk_cfg);
        read_register(STATUS_ADDRESS, data);
        if (data[0]) begin
          late++;
          fail($sformatf("FIFO_OVERFLOW set again after a clear at clk_cfg edge %0d after the release of rst_dsp_n (burst %0d), STATUS %08h, expected bit 0 clear",
                         overflow_clear_edge, step, data));
        end
      end
    join
    $display("dab_demod_tb: %0d bursts of dropped bins, %0d set FIFO_OVERFLOW again after the clear", BURST_STEPS, late);
  endtask

  task automatic regs_reset_values();
    check_register(ID_ADDRESS, ID_VALUE);
    check_register(GAIN_ADDRESS, 32'h0000_4040);
    check_register(OFFSET_ADDRESS, 32'd0);
    check_register(LLRSCALE_ADDRESS, 32'h18);
    check_register(STATUS_ADDRESS, 32'd0);
    check_register(DROPS_ADDRESS, 32'd0);
    check_register(DOPPLER_ADDRESS, 32'd2);
    check_register(SYMCOUNT_ADDRESS, 32'd0);
    check_register(PRSPEAK_ADDRESS, 32'd0);
    for (int m = 0; m < 9; m++)
      check_register(PRSCORR_ADDRESS + 12'(4 * m), 32'd0);
  endtask

  task automatic regs_access_rules();
    logic [31:0] data;
    int edges;

    // unmapped and aliased addresses
    logic [11:0] unmapped [6] = '{12'h024, 12'h03C, 12'h064, 12'h100, 12'h800, 12'hFFC};
    foreach (unmapped[i])
      check_register(unmapped[i], 32'd0);
    check_register(12'h003, ID_VALUE);
    check_register(12'h00E, 32'h18);

    // read-write fields and byte strobes
    write_register(LLRSCALE_ADDRESS, 32'hFFFF_FFFF);
    check_register(LLRSCALE_ADDRESS, 32'h1F, 32'h0000_001F);
    write_register(LLRSCALE_ADDRESS, 32'h0000_0015, 4'b0000);
    check_register(LLRSCALE_ADDRESS, 32'h1F, 32'h0000_001F);
    write_register(LLRSCALE_ADDRESS, 32'h0000_000A, 4'b0001);
    check_register(LLRSCALE_ADDRESS, 32'h0A, 32'h0000_001F);
    write_register(GAIN_ADDRESS, 32'h1234_5678);
    check_register(GAIN_ADDRESS, 32'h5678, 32'h0000_FFFF);
    write_register(GAIN_ADDRESS, 32'h0000_AB99, 4'b0010);
    check_register(GAIN_ADDRESS, 32'hAB78, 32'h0000_FFFF);
    write_register(OFFSET_ADDRESS, 32'h0000_000F);
    check_register(OFFSET_ADDRESS, 32'hF, 32'h0000_000F);

    // read-only registers ignore writes, unmapped writes change nothing
    write_register(ID_ADDRESS, 32'hFFFF_FFFF);
    write_register(DOPPLER_ADDRESS, 32'hFFFF_FFFF);
    write_register(SYMCOUNT_ADDRESS, 32'hFFFF_FFFF);
    write_register(PRSPEAK_ADDRESS, 32'hFFFF_FFFF);
    write_register(PRSCORR_ADDRESS, 32'hFFFF_FFFF);
    write_register(PRSCORR_ADDRESS + 12'd32, 32'hFFFF_FFFF);
    write_register(STATUS_ADDRESS, 32'hFFFF_FFFC);
    write_register(12'h024, 32'hFFFF_FFFF);
    write_register(12'hFFC, 32'hFFFF_FFFF);
    check_register(ID_ADDRESS, ID_VALUE);
    check_register(DOPPLER_ADDRESS, 32'd2);
    check_register(SYMCOUNT_ADDRESS, 32'd0);
    check_register(PRSPEAK_ADDRESS, 32'd0);
    check_register(PRSCORR_ADDRESS, 32'd0);
    check_register(PRSCORR_ADDRESS + 12'd32, 32'd0);
    check_register(STATUS_ADDRESS, 32'd0, 32'h0000_0017);
    check_register(12'h024, 32'd0);
    check_register(GAIN_ADDRESS, 32'hAB78, 32'h0000_FFFF);
    check_register(OFFSET_ADDRESS, 32'hF, 32'h0000_000F);
    check_register(LLRSCALE_ADDRESS, 32'h0A, 32'h0000_001F);

    // read and write of one register accepted in one cycle: the read returns the old value
    @(posedge clk_cfg);
    #1;
    present_write(LLRSCALE_ADDRESS, 32'h0000_0011, 4'hF);
    present_read(LLRSCALE_ADDRESS);
    begin
      int write_edges;
      int read_edges;
      fork
        begin
          await_write_accept(write_edges);
          await_response_write(1);
        end
        begin
          await_read_accept(read_edges);
          await_response_read(2, data);
        end
      join
      if (write_edges != read_edges)
        fail($sformatf("read and write presented together accepted at edges %0d and %0d", read_edges, write_edges));
    end
    if (data[4:0] !== 5'h0A)
      fail($sformatf("read in the cycle of a write returns %02h, expected the old value 0a", data[4:0]));
    check_register(LLRSCALE_ADDRESS, 32'h11, 32'h0000_001F);

    // no new write while BVALID waits for BREADY, no new read while RVALID waits for RREADY
    @(posedge clk_cfg);
    #1;
    present_write(LLRSCALE_ADDRESS, 32'h0000_0012, 4'hF);
    await_write_accept(edges);
    present_write(LLRSCALE_ADDRESS, 32'h0000_0013, 4'hF);
    s_axi_bready = 1'b0;
    repeat (4) begin
      @(posedge clk_cfg);
      if (s_axi_awready || s_axi_wready)
        fail("write accepted while BVALID waits for BREADY");
      if (!s_axi_bvalid)
        fail("BVALID dropped before BREADY");
    end
    #1;
    s_axi_bready = 1'b1;
    @(posedge clk_cfg);
    #1;
    s_axi_bready = 1'b0;
    await_write_accept(edges);
    await_response_write(0);
    @(posedge clk_cfg);
    #1;
    present_read(ID_ADDRESS);
    await_read_accept(edges);
    present_read(LLRSCALE_ADDRESS);
    repeat (4) begin
      @(posedge clk_cfg);
      if (s_axi_arready)
        fail("read accepted while RVALID waits for RREADY");
      if (!s_axi_rvalid || s_axi_rdata !== ID_VALUE)
        fail("RVALID or RDATA changed before RREADY");
    end
    #1;
    s_axi_rready = 1'b1;
    @(posedge clk_cfg);
    #1;
    s_axi_rready = 1'b0;
    await_read_accept(edges);
    await_response_read(0, data);
    if (data[4:0] !== 5'h13)
      fail($sformatf("LLRSCALE reads %02h, expected 13", data[4:0]));
  endtask

  // A write presented together with a read of STATUS, with the edges to the write's acceptance
  task automatic write_reading_status(input logic [11:0] address, input logic [31:0] data, output int write_edges,
                                      output logic [31:0] status);
    present_write(address, data, 4'hF);
    present_read(STATUS_ADDRESS);
    fork
      begin
        await_write_accept(write_edges);
        await_response_write(0);
      end
      begin
        int read_edges;
        await_read_accept(read_edges);
        await_response_read(0, status);
      end
    join
  endtask

  // A write to GAIN or OFFSET right after another is held until the clk_fft acknowledge
  task automatic regs_held_writes();
    int first_edges;
    int second_edges;
    int other_edges;
    logic [31:0] status;
    bit busy_seen = 1'b0;

    // BREADY is already high, so the second write is presented in the cycle after the first is accepted
    @(posedge clk_cfg);
    #1;
    present_write(GAIN_ADDRESS, 32'h0000_3131, 4'hF);
    await_write_accept(first_edges);
    s_axi_bready = 1'b1;
    @(posedge clk_cfg);
    if (!s_axi_bvalid || s_axi_bresp != 2'b00)
      fail("no OKAY response in the cycle after the write to GAIN");
    #1;
    s_axi_bready = 1'b0;
    write_reading_status(OFFSET_ADDRESS, 32'h0000_0002, second_edges, status);
    busy_seen = status[3];
    if (second_edges <= write_latency)
      fail("write to OFFSET right after GAIN was not held for the acknowledge");
    if (second_edges > write_latency + 16)
      fail($sformatf("write to OFFSET held for %0d cycles", second_edges));
    if (!busy_seen)
      fail("STATUS.CFG_BUSY low while a write waits for the acknowledge");

    // A write to another register is not held while CFG_BUSY reads 1
    repeat (30) @(posedge clk_cfg);
    #1;
    present_write(GAIN_ADDRESS, 32'h0000_3131, 4'hF);
    await_write_accept(first_edges);
    s_axi_bready = 1'b1;
    @(posedge clk_cfg);
    #1;
    s_axi_bready = 1'b0;
    write_reading_status(LLRSCALE_ADDRESS, 32'd24, other_edges, status);
    if (!status[3])
      fail("STATUS.CFG_BUSY low at the write to LLRSCALE after GAIN, so the write was not tried while busy");
    else if (other_edges != write_latency)
      fail($sformatf("write to LLRSCALE accepted after %0d edges while CFG_BUSY reads 1, expected %0d", other_edges, write_latency));
    repeat (30) @(posedge clk_cfg);
    check_register(STATUS_ADDRESS, 32'd0, 32'h0000_0008);
    check_register(GAIN_ADDRESS, 32'h3131, 32'h0000_FFFF);
    check_register(OFFSET_ADDRESS, 32'h2, 32'h0000_000F);
  endtask

  task automatic regs_run();
    logic [31:0] data;
    load_case("clean", "regs");
    power_on_reset();
    regs_reset_values();
    regs_access_rules();
    regs_held_writes();

    // traffic at offset +4 with the block still at 0, then a gain and offset written in mid-symbol
    write_register(GAIN_ADDRESS, 32'h0000_C048);
    write_register(OFFSET_ADDRESS, 32'h0000_0000);
    write_register(LLRSCALE_ADDRESS, 32'd23);
    sink_mode = SINK_RANDOM;
    expect_symbols(0, 4, 4'b1111);
    fork
      begin
        send_symbol(0, 4);
        send_symbol(1, 4);
        send_symbol(2, 4);
        send_symbol(0, 4);
        send_symbol(1, 4);
        send_symbol(2, 4);
        fft_idle(10);
      end
      begin
        longint start = fft_cycle;
        await_fft_cycle(start + BINS + 400);
        check_correlator(0);
        await_fft_cycle(start + BINS + 1000);
        write_register(GAIN_ADDRESS, 32'h0000_4050);
        write_register(OFFSET_ADDRESS, 32'h0000_0007);
        await_fft_cycle(start + 4 * BINS + 400);
        check_correlator(1);
      end
    join
    await_symbols(6000);
    check_register(OFFSET_ADDRESS, 32'h7, 32'h0000_000F);

    // FIFO overflow: clk_dsp slowed to a third for one data symbol
    dsp_half = dsp_half * 3.0;
    send_symbol(3, 4);
    fft_idle(10);
    dsp_half = dsp_half / 3.0;
    repeat (3000) @(posedge clk_dsp);
    read_register(STATUS_ADDRESS, data);
    if (!data[0])
      fail("STATUS.FIFO_OVERFLOW low after bins were dropped");
    write_register(STATUS_ADDRESS, 32'h0000_0001);
    read_register(STATUS_ADDRESS, data);
    if (data[0])
      fail("STATUS.FIFO_OVERFLOW not cleared by a write of 1");
    check_register(DROPS_ADDRESS, 32'd1, 32'h0000_FFFF);
    read_register(SYMCOUNT_ADDRESS, data);
    expect_symbols(int'(data[7:0]) - 1, 4, 4'b1100);
    send_symbol(0, 4);
    send_symbol(1, 4);
    send_symbol(2, 4);
    fft_idle(10);
    await_symbols(6000);
  endtask

  // RUNS OF SEVERAL CASES
  // The sign-off takes at most twelve runs, so related cases share a run, one after another, each
  // from its own power-on reset. A case's plusargs still select it alone.

  // Lets the last case's traffic end and clears the stimulus and monitor flags it may have left.
  task automatic next_case();
    fft_idle(50);
    repeat (200) @(posedge clk_dsp);
    random_framing = 1'b0;
    awaiting_prs = 1'b0;
    beats_forbidden = 1'b0;
  endtask

  task automatic frames_run();
    foreach (frame_offsets[index]) begin
      offset = frame_offsets[index];
      $display("dab_demod_tb: frame at offset %0d", offset);
      frame_run();
      next_case();
    end
  endtask

  task automatic cut_symbols_run();
    foreach (cut_slots[slot_index])
      foreach (frame_offsets[offset_index]) begin
        cut_slot = cut_slots[slot_index];
        offset = frame_offsets[offset_index];
        $display("dab_demod_tb: cut after slot %0d at offset %0d", cut_slot, offset);
        cut_symbol_run();
        next_case();
      end
  endtask

  // MAIN

  initial begin
    longint limit_ns;
    void'($value$plusargs("test=%s", test));
    one_offset = $value$plusargs("offset=%d", offset);
    one_slot = $value$plusargs("slot=%d", cut_slot);
    $display("dab_demod_tb: test %s, offset %0d, SMOOTH_TAPS %0d", test, offset, taps);
    case (test)
      "frame": limit_ns = one_offset ? 300_000 : 900_000;
      "regs": limit_ns = 400_000;
      "reset_fft": limit_ns = 500_000;
      "reset_dsp": limit_ns = 1_200_000;
      "reset_dsp_prs": limit_ns = 400_000;
      "cut_symbol": limit_ns = one_offset && one_slot ? 300_000 : 1_800_000;
      "sink_stall": limit_ns = 1_400_000;
      "config": limit_ns = 1_200_000;
      "config_sweep": limit_ns = 700_000;
      "clear_race": limit_ns = 1_200_000;
      default: limit_ns = 300_000;
    endcase
    fork
      begin
        #(real'(limit_ns));
        fail($sformatf("watchdog: test %s still running after %0d ns", test, limit_ns));
        $display("BENCH FAIL");
        $finish;
      end
    join_none

    case (test)
      "frame": if (one_offset) frame_run(); else frames_run();
      "workload": workload_run();
      "reset_fft": reset_fft_run();
      "reset_dsp": begin
        reset_dsp_run();
        next_case();
        unlocked_run();
        next_case();
        overflow_burst_run();
        next_case();
        reset_dsp_prs_run();
      end
      "reset_cfg": reset_cfg_run();
      "reset_all": reset_all_run();
      "sink_stall": begin
        sink_stall_run();
        next_case();
        clear_race_run();
      end
      "regs": regs_run();
      "isolated": isolated_run();
      "weak": weak_run();
      "cut_symbol": if (one_offset && one_slot) cut_symbol_run(); else cut_symbols_run();
      "config": begin
        config_reset_run();
        next_case();
        config_sweep_run();
        next_case();
        config_hold_run();
      end
      "config_reset": config_reset_run();
      "config_sweep": config_sweep_run();
      "config_hold": config_hold_run();
      "clear_race": clear_race_run();
      "unlocked": unlocked_run();
      "reset_dsp_prs": reset_dsp_prs_run();
      "overflow_burst": overflow_burst_run();
      default: fail($sformatf("unknown test %s", test));
    endcase

    repeat (20) @(posedge clk_dsp);
    $display("dab_demod_tb: test %s finished with %0d errors", test, errors);
    if (errors == 0)
      $display("BENCH PASS");
    else
      $display("BENCH FAIL");
    $finish;
  end

endmodule
