diff --git a/tb/dab_demod_tb.sv b/tb/dab_demod_tb.sv
index 54dcc36..28d04e9 100644
--- a/tb/dab_demod_tb.sv
+++ b/tb/dab_demod_tb.sv
@@ -977,6 +977,120 @@ module dab_demod_tb;
     check_register(DROPS_ADDRESS, 32'd0, 32'h0000_FFFF);
   endtask
 
+  // CLEARS THAT MEET A DROP
+
+  localparam int CLEAR_DELAYS [4] = '{9, 10, 11, 12};   // clk_cfg edges from bin 0 to the write
+
+  int clear_hits [2] = '{0, 0};   // trials of STATUS and DROPS whose drop met the clear's first clk_dsp cycle
+
+  realtime cfg_edge = 0.0;
+
+  always @(posedge clk_cfg)
+    cfg_edge = $realtime;
+
+  // Idles until bin 0 of the next symbol would be sampled in the given fifth of the clk_cfg period,
+  // clear of its edges. Bin 0 is driven at the next clk_fft edge and sampled at the one after.
+  task automatic idle_to_phase(input int fifth);
+    realtime period = 4.0 * dsp_half;
+    realtime phase;
+    do begin
+      fft_idle(1);
+      phase = $realtime - 1.0 + 2.0 * FFT_PERIOD - cfg_edge;
+      while (phase >= period)
+        phase -= period;
+    end while (phase < (fifth + 0.05) * period / 5.0 || phase > (fifth + 0.95) * period / 5.0);
+  endtask
+
+  // With both banks full, a data symbol is dropped at its first carrier, about 25 clk_dsp cycles
+  // after its bin 0. A write to STATUS (bit 1) or DROPS is accepted delay edges after bin 0, and a
+  // read of the same register at the next edge, which ends the clear strobe. That read returns the
+  // register as the strobe's first clk_dsp edge left it, so it shows the drop only when the drop
+  // came in that first cycle, and the drop must then still show after the strobe. The drop is not
+  // visible at the ports, so the phase of bin 0 moves it against the clk_cfg grid instead.
+  task automatic clear_trial(input bit drops_register, input int delay, input int fifth, input int index,
+                             inout logic [7:0] count);
+    string       name = drops_register ? "DROPS" : "SB_OVERRUN";
+    logic [11:0] address = drops_register ? DROPS_ADDRESS : STATUS_ADDRESS;
+    logic [31:0] count_after;
+    logic [31:0] strobe_end;
+    logic [31:0] after;
+    int          write_edges;
+    int          read_edges;
+    bit          shown;
+    bit          kept;
+
+    fork
+      begin
+        idle_to_phase(fifth);
+        send_symbol(index, 0);
+      end
+      begin
+        @(posedge clk_fft iff (fft_valid && fft_sym_start));
+        repeat (delay) @(posedge clk_cfg);
+        #1;
+        fork
+          begin
+            present_write(address, drops_register ? 32'h0000_FFFF : 32'h0000_0002, 4'hF);
+            await_write_accept(write_edges);
+            await_response_write(0);
+          end
+          begin
+            @(posedge clk_cfg);
+            #1;
+            present_read(address);
+            await_read_accept(read_edges);
+            await_response_read(0, strobe_end);
+          end
+        join
+        read_register(address, after);
+        read_register(SYMCOUNT_ADDRESS, count_after);
+      end
+    join
+
+    if (write_edges != write_latency || read_edges != read_latency)
+      fail($sformatf("%s clear: write and read accepted at edges %0d and %0d, expected %0d and %0d",
+                     name, write_edges, read_edges, write_latency, read_latency));
+    if (count_after[7:0] !== count + 8'd1)
+      fail($sformatf("%s clear: SYMCOUNT went from %0d to %0d over a trial of one symbol", name, count, count_after[7:0]));
+    count = count_after[7:0];
+    shown = drops_register ? strobe_end[15:0] != 16'd0 : strobe_end[1];
+    kept = drops_register ? after[15:0] == 16'd1 : after[1];
+    if (drops_register && (strobe_end[15:0] > 16'd1 || after[15:0] > 16'd1))
+      fail($sformatf("DROPS clear: DROP_COUNT reads %0d at the end of the strobe and %0d after it, expected 0 or 1",
+                     strobe_end[15:0], after[15:0]));
+    if (shown) begin
+      clear_hits[drops_register]++;
+      if (!kept)
+        fail($sformatf("%s clear: drop at offset 0 (write %0d clk_cfg edges after bin 0, phase %0d of 5) reads %0d after the clear, expected 1",
+                       name, delay, fifth, drops_register ? after[15:0] : after[1]));
+    end
+  endtask
+
+  task automatic clear_race_run();
+    logic [31:0] data;
+    logic [7:0]  count;
+    int          trial = 0;
+    load_case("clean", "clean_m0");
+    power_on_reset();
+    sink_mode = SINK_STALL;
+    for (int index = 0; index <= 2; index++)
+      send_symbol(index, 0);
+    read_register(SYMCOUNT_ADDRESS, data);
+    count = data[7:0];
+
+    foreach (CLEAR_DELAYS[delay_index])
+      for (int fifth = 0; fifth < 5; fifth++)
+        for (int register_index = 0; register_index < 2; register_index++) begin
+          clear_trial(register_index == 1, CLEAR_DELAYS[delay_index], fifth, 1 + trial % 5, count);
+          trial++;
+        end
+    if (clear_hits[0] == 0 || clear_hits[1] == 0)
+      fail($sformatf("no drop met the first clk_dsp cycle of a clear (%0d of STATUS, %0d of DROPS)",
+                     clear_hits[0], clear_hits[1]));
+    $display("dab_demod_tb: %0d clear trials, the drop met the first clk_dsp cycle in %0d of STATUS and %0d of DROPS",
+             trial, clear_hits[0], clear_hits[1]);
+  endtask
+
   // Weak noisy channel with a small LLR shift, after two PRSs back to back
   task automatic weak_run();
     load_case("weak", "weak");
@@ -1221,6 +1335,65 @@ module dab_demod_tb;
     await_symbols(6000);
   endtask
 
+  // A WRITE THAT MEETS A CLK_FFT RESET
+
+  localparam int CONFIG_HOLD_STEPS = 28;
+  localparam realtime CONFIG_HOLD_STEP = 2.9;
+
+  // rst_fft_n falls at a sweep of times from 4 clk_cfg cycles before to 1 cycle after a write to
+  // GAIN is presented, together with a read of STATUS. Where both are accepted at one edge, the read
+  // returns STATUS as it stood in the cycle of the write's acceptance, and CFG_BUSY must read 0
+  // there. Each step has one write and one resend, so the request toggle is at 0 at every reset.
+  // +odd_request adds one write first, which leaves the toggle at 1 at every reset instead.
+  task automatic config_hold_run();
+    int held = 0;
+    power_on_reset();
+    sink_mode = SINK_RANDOM;
+    if ($test$plusargs("odd_request"))
+      write_register(GAIN_ADDRESS, 32'h0000_4444);
+    for (int step = 0; step < CONFIG_HOLD_STEPS; step++) begin
+      logic [31:0] gain = step % 2 == 0 ? 32'h0000_5838 : 32'h0000_3A46;
+      logic [31:0] status;
+      realtime     lead = 66.0 - CONFIG_HOLD_STEP * step;   // ns from rst_fft_n falling to the presentation
+      int          write_edges;
+      int          read_edges;
+      await_config_idle();
+      @(posedge clk_cfg);
+      fork
+        begin
+          repeat (4) @(posedge clk_cfg);
+          #1;
+          present_write(GAIN_ADDRESS, gain, 4'hF);
+          present_read(STATUS_ADDRESS);
+          fork
+            begin
+              await_write_accept(write_edges);
+              await_response_write(0);
+            end
+            begin
+              await_read_accept(read_edges);
+              await_response_read(0, status);
+            end
+          join
+        end
+        begin
+          #(4.0 * 4.0 * dsp_half + 1.0 - lead);
+          pulse_reset("fft");
+        end
+      join
+      if (write_edges != read_edges)
+        held++;
+      else if (status[3])
+        fail($sformatf("GAIN write accepted in a cycle in which CFG_BUSY reads 1, rst_fft_n fell %0.1f ns before it was presented, STATUS %08h, expected CFG_BUSY 0",
+                       lead, status));
+      await_config_idle();
+      check_register(GAIN_ADDRESS, gain, 32'h0000_FFFF);
+    end
+    if (held == 0 || held == CONFIG_HOLD_STEPS)
+      fail($sformatf("%0d of %0d GAIN writes held, so the sweep missed the arrival of rst_fft_n", held, CONFIG_HOLD_STEPS));
+    $display("dab_demod_tb: %0d of %0d GAIN writes held by rst_fft_n", held, CONFIG_HOLD_STEPS);
+  endtask
+
   // DATA SYMBOLS BEFORE LOCK
 
   // rst_dsp_n in mid-frame. Until the next PRS starts, every data word is discarded before the
@@ -1257,6 +1430,59 @@ module dab_demod_tb;
     check_register(DROPS_ADDRESS, 32'd0, 32'h0000_FFFF);
   endtask
 
+  // DROPPED BINS AFTER A CLEAR
+
+  localparam int BURST_STEPS = 24;
+  int overflow_clear_edge = 13;   // first clk_cfg edge after the release of rst_dsp_n at which a clear holds
+
+  // rst_dsp_n alone in the kept bins of a symbol drops every bin until the FIFO's write side sees the
+  // release. A drop behind an open report is carried by the next one, so FIFO_OVERFLOW can be set
+  // again after a clear. The reset is lengthened by one clk_fft cycle a step, which moves the end of
+  // the burst over a whole report. A clear accepted at overflow_clear_edge must still read 0 once
+  // every report has arrived.
+  task automatic overflow_burst_run();
+    int late = 0;
+    void'($value$plusargs("overflow_clear_edge=%d", overflow_clear_edge));
+    load_case("clean", "clean_m0");
+    power_on_reset();
+    write_register(LLRSCALE_ADDRESS, 32'd24);
+    sink_mode = SINK_ALWAYS;
+    fork
+      begin
+        for (int index = 0; index <= 5; index++)
+          send_symbol(index, 0);
+        send_symbol(0, 0);
+        send_symbol(1, 0);
+      end
+      for (int step = 0; step < BURST_STEPS; step++) begin
+        logic [31:0] data;
+        int          edges;
+        do
+          @(posedge clk_fft);
+        while (!(fft_valid && (fft_bin inside {[11'd20:11'd700], [11'd1300:11'd1980]})));
+        #1;
+        rst_dsp_n = 1'b0;
+        #(8 * 4.0 * dsp_half + step * FFT_PERIOD);
+        rst_dsp_n = 1'b1;
+        repeat (overflow_clear_edge - write_latency) @(posedge clk_cfg);
+        #1;
+        present_write(STATUS_ADDRESS, 32'h0000_0001, 4'hF);
+        await_write_accept(edges);
+        await_response_write(0);
+        if (edges != write_latency)
+          fail($sformatf("clear after burst %0d accepted %0d edges after its presentation, expected %0d", step, edges, write_latency));
+        repeat (40) @(posedge clk_cfg);
+        read_register(STATUS_ADDRESS, data);
+        if (data[0]) begin
+          late++;
+          fail($sformatf("FIFO_OVERFLOW set again after a clear at clk_cfg edge %0d after the release of rst_dsp_n (burst %0d), STATUS %08h, expected bit 0 clear",
+                         overflow_clear_edge, step, data));
+        end
+      end
+    join
+    $display("dab_demod_tb: %0d bursts of dropped bins, %0d set FIFO_OVERFLOW again after the clear", BURST_STEPS, late);
+  endtask
+
   task automatic regs_reset_values();
     check_register(ID_ADDRESS, ID_VALUE);
     check_register(GAIN_ADDRESS, 32'h0000_4040);
@@ -1537,8 +1763,9 @@ module dab_demod_tb;
       "frame": limit_ns = one_offset ? 300_000 : 900_000;
       "regs": limit_ns = 400_000;
       "reset_fft": limit_ns = 500_000;
-      "reset_dsp": limit_ns = 600_000;
+      "reset_dsp": limit_ns = 800_000;
       "cut_symbol": limit_ns = one_offset && one_slot ? 300_000 : 1_800_000;
+      "sink_stall": limit_ns = 1_400_000;
       "config": limit_ns = 1_200_000;
       "config_sweep": limit_ns = 700_000;
       default: limit_ns = 300_000;
@@ -1560,10 +1787,16 @@ module dab_demod_tb;
         reset_dsp_run();
         next_case();
         unlocked_run();
+        next_case();
+        overflow_burst_run();
       end
       "reset_cfg": reset_cfg_run();
       "reset_all": reset_all_run();
-      "sink_stall": sink_stall_run();
+      "sink_stall": begin
+        sink_stall_run();
+        next_case();
+        clear_race_run();
+      end
       "regs": regs_run();
       "isolated": isolated_run();
       "weak": weak_run();
@@ -1572,10 +1805,15 @@ module dab_demod_tb;
         config_reset_run();
         next_case();
         config_sweep_run();
+        next_case();
+        config_hold_run();
       end
       "config_reset": config_reset_run();
       "config_sweep": config_sweep_run();
+      "config_hold": config_hold_run();
+      "clear_race": clear_race_run();
       "unlocked": unlocked_run();
+      "overflow_burst": overflow_burst_run();
       default: fail($sformatf("unknown test %s", test));
     endcase
 
