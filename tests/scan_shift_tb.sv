`timescale 1ns / 1ps

module scan_shift_tb;

  localparam realtime DSP_HALF = 8.33333 / 2.0;
  localparam realtime FFT_PERIOD = 10.17253;
  localparam realtime SCAN_PERIOD = 40.0;
  localparam int CHAINS = 8;
  localparam int MARGIN = 64;                 // shifts past the longest chain
  localparam int MARKER_AT = 16;              // stream position of the marker
  localparam logic [0:6] MARKER = 7'b0111110;

  logic        clk_fft = 1'b0;
  logic        clk_dsp = 1'b0;
  logic        clk_cfg = 1'b0;
  logic        scan_clk = 1'b0;
  logic        rst_fft_n = 1'b0;
  logic        rst_dsp_n = 1'b0;
  logic        rst_cfg_n = 1'b0;
  logic        test_mode = 1'b1;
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
  int    length [CHAINS];
  logic  inverted [CHAINS];
  string domain [CHAINS];
  logic  observed [CHAINS][$];                // scan_out before each shift

  // FUNCTIONAL CLOCKS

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

  task automatic fail(input string message);
    errors++;
    $display("[%0t] ERROR %s", $time, message);
    $error("%s", message);
  endtask

  // STREAM
  // Every chain gets 0011 repeated, in a phase of its own, with one run of
  // five ones as the marker.

  function automatic logic stream_bit(input int chain, input int position);
    if (position >= MARKER_AT && position < MARKER_AT + $bits(MARKER))
      return MARKER[position - MARKER_AT];
    return ((position + chain) % 4) >= 2;
  endfunction

  // The delay from scan_in to scan_out in shifts, measured on the marker, or -1.
  function automatic int marker_arrival(input int chain);
    for (int shift = $bits(MARKER) - 1; shift < observed[chain].size(); shift++) begin
      bit found = 1'b1;
      for (int i = 0; i < $bits(MARKER); i++)
        if (observed[chain][shift - $bits(MARKER) + 1 + i] !== (MARKER[i] ^ inverted[chain]))
          found = 1'b0;
      if (found)
        return shift - (MARKER_AT + $bits(MARKER) - 1);
    end
    return -1;
  endfunction

  // CHAIN TABLE

  task automatic read_chains(input string path);
    int file;
    int index;
    int registers;
    int polarity;
    string clock;
    int count = 0;
    file = $fopen(path, "r");
    if (file == 0) begin
      fail($sformatf("cannot open %s", path));
      return;
    end
    while ($fscanf(file, "%d %d %d %s", index, registers, polarity, clock) == 4) begin
      if (index < 0 || index >= CHAINS) begin
        fail($sformatf("%s names chain %0d", path, index));
        continue;
      end
      length[index] = registers;
      inverted[index] = polarity[0];
      domain[index] = clock;
      count++;
    end
    $fclose(file);
    if (count != CHAINS)
      fail($sformatf("%s lists %0d chains, expected %0d", path, count, CHAINS));
  endtask

  // SHIFT

  initial begin
    automatic string chains_path = "build/scan/chains.txt";
    automatic int shifts = 0;
    void'($value$plusargs("chains=%s", chains_path));
    read_chains(chains_path);
    foreach (length[chain])
      shifts = length[chain] > shifts ? length[chain] : shifts;
    shifts += MARGIN;

    // The resets are pulsed once in test mode, because the clock controllers
    // would otherwise keep an unknown state and never pass scan_clk.
    #(200.0);
    rst_fft_n = 1'b1;
    rst_dsp_n = 1'b1;
    rst_cfg_n = 1'b1;
    #(200.0);
    scan_en = 1'b1;
    #(200.0);

    for (int shift = 0; shift <= shifts; shift++) begin
      for (int chain = 0; chain < CHAINS; chain++)
        observed[chain].push_back(scan_out[chain]);
      if (shift == shifts)
        break;
      for (int chain = 0; chain < CHAINS; chain++)
        scan_in[chain] = stream_bit(chain, shift);
      #(SCAN_PERIOD / 4.0);
      scan_clk = 1'b1;
      #(SCAN_PERIOD / 2.0);
      scan_clk = 1'b0;
      #(SCAN_PERIOD / 4.0);
    end

    // CHECKS
    // From the shift that equals a chain's length on, its scan_out must repeat
    // the stream exactly, and the marker must arrive at that shift.

    for (int chain = 0; chain < CHAINS; chain++) begin
      automatic int arrival = marker_arrival(chain);
      automatic int compared = 0;
      automatic int wrong = 0;
      automatic int first_wrong = -1;
      for (int shift = length[chain]; shift <= shifts; shift++) begin
        automatic logic expected = stream_bit(chain, shift - length[chain]) ^ inverted[chain];
        compared++;
        if (observed[chain][shift] !== expected) begin
          wrong++;
          if (first_wrong < 0)
            first_wrong = shift;
        end
      end
      if (arrival < 0)
        fail($sformatf("chain %0d: no marker at scan_out in %0d shifts", chain, shifts));
      else if (arrival != length[chain])
        fail($sformatf("chain %0d: marker after %0d shifts, the chain has %0d registers", chain, arrival, length[chain]));
      if (wrong != 0)
        fail($sformatf("chain %0d: %0d of %0d bits wrong, the first after %0d shifts (%b, expected %b)", chain, wrong,
                       compared, first_wrong, observed[chain][first_wrong],
                       stream_bit(chain, first_wrong - length[chain]) ^ inverted[chain]));
      $display("chain %0d %s: %0d registers, %s, %0d bits compared, %0d wrong, %s", chain, domain[chain],
               length[chain], arrival < 0 ? "no marker" : $sformatf("marker after %0d shifts", arrival), compared, wrong,
               arrival == length[chain] && wrong == 0 ? "pass" : "FAIL");
    end

    // Outside shift the gate before each port holds scan_out low.
    scan_en = 1'b0;
    #(SCAN_PERIOD);
    if (scan_out !== 8'd0)
      fail($sformatf("scan_out is %b with scan_en low", scan_out));

    $display("scan_shift_tb: %0d shifts into %0d chains, %0d errors", shifts, CHAINS, errors);
    if (errors == 0)
      $display("SCAN PASS");
    else
      $display("SCAN FAIL");
    $finish;
  end

  initial begin
    #(200_000.0);
    fail("watchdog");
    $display("SCAN FAIL");
    $finish;
  end

endmodule
