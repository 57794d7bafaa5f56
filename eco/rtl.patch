diff --git a/rtl/axi_regs.sv b/rtl/axi_regs.sv
index c961502..0385c60 100644
--- a/rtl/axi_regs.sv
+++ b/rtl/axi_regs.sv
@@ -80,6 +80,7 @@ module axi_regs (
   logic              resend_flip;
   logic              config_write;
   logic              config_busy;
+  logic              config_hold;
   logic              overflow_event;
   logic              report_event;
 
@@ -107,7 +108,7 @@ module axi_regs (
       write_ready <= 1'b0;
       s_axi_bvalid <= 1'b0;
     end else begin
-      write_ready <= s_axi_awvalid && s_axi_wvalid && !write_ready && !s_axi_bvalid && !(write_to_config && config_busy);
+      write_ready <= s_axi_awvalid && s_axi_wvalid && !write_ready && !s_axi_bvalid && !(write_to_config && config_hold);
       if (write_fire) begin
         s_axi_bvalid <= 1'b1;
       end else if (s_axi_bready) begin
@@ -253,6 +254,10 @@ module axi_regs (
   // sent again once that side is back.
   assign outstanding = config_request != acknowledge_seen;
   assign config_busy = outstanding || resend;
+
+  // A write is also held in the cycle in which fft_up has fallen, because
+  // resend, and with it CFG_BUSY, rises only at the next edge.
+  assign config_hold = config_busy || (fft_up_last && !fft_up);
   assign config_write = write_fire && write_to_config;
   assign resend_flip = resend && fft_up && !outstanding && !write_ready;
 
diff --git a/rtl/out_stage.sv b/rtl/out_stage.sv
index b1a8bd3..015126d 100644
--- a/rtl/out_stage.sv
+++ b/rtl/out_stage.sv
@@ -137,10 +137,27 @@ module out_stage (
     end
   end
 
+  // The clearing strobes are clk_cfg registers, so each is high for two cycles here. Only the first cycle
+  // clears, so that an event in the second one is kept.
+  logic clear_seen;
+  logic overrun_clear_first;
+  logic drops_clear_first;
+
+  always_ff @(posedge clk or negedge reset_n) begin
+    if (!reset_n) begin
+      clear_seen <= 1'b0;
+    end else begin
+      clear_seen <= overrun_clear || drops_clear;
+    end
+  end
+
+  assign overrun_clear_first = overrun_clear && !clear_seen;
+  assign drops_clear_first = drops_clear && !clear_seen;
+
   always_ff @(posedge clk or negedge reset_n) begin
     if (!reset_n) begin
       drop_count <= 16'd0;
-    end else if (drops_clear) begin
+    end else if (drops_clear_first) begin
       drop_count <= {14'd0, drops};
     end else if (drop_sum[16]) begin
       drop_count <= 16'hffff;
@@ -154,7 +171,7 @@ module out_stage (
       sb_overrun <= 1'b0;
     end else if (symbol_start && !bank_free) begin
       sb_overrun <= 1'b1;
-    end else if (overrun_clear) begin
+    end else if (overrun_clear_first) begin
       sb_overrun <= 1'b0;
     end
   end
