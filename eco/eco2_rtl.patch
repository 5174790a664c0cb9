--- a/rtl/acq_cfg_link.sv
+++ b/rtl/acq_cfg_link.sv
@@ -27,17 +27,22 @@
   always_ff @(posedge clk or negedge rst_n) begin
     if (!rst_n) begin
       cfg_valid <= 1'b0;
-      cfg_addr <= 8'd0;
-      cfg_data <= 32'd0;
     end else if (word_load) begin
       cfg_valid <= 1'b1;
-      cfg_addr <= word_addr;
-      cfg_data <= word_data;
     end else if (cfg_ready) begin
       cfg_valid <= 1'b0;
     end
   end
 
+  // The word has no reset, so a reset that reaches cfg_valid after the
+  // receiver's edge can never show it a partly cleared word.
+  always_ff @(posedge clk) begin
+    if (word_load) begin
+      cfg_addr <= word_addr;
+      cfg_data <= word_data;
+    end
+  end
+
   // Quiet is reported one cycle after both outputs were seen low under port_quiet,
   // because neither can rise again while port_quiet stays high.
   always_ff @(posedge clk or negedge rst_n) begin
--- a/rtl/acq_ring_if.sv
+++ b/rtl/acq_ring_if.sv
@@ -108,6 +108,7 @@
   logic        quiet_rearm;
   logic        mailbox_settled;
   logic        mbx_done;
+  logic        overlap_rst_n;
 
   // synchronizers
   acq_sync #(
@@ -215,11 +216,14 @@
     end
   end
 
-  // The word position runs on the clock-select reset, not the ring reset, so a
-  // packet that began during a ring reset is recognised and dropped whole
-  // instead of its data words being taken for a new header.
-  always_ff @(posedge clk or negedge select_rst_n) begin
-    if (!select_rst_n) begin
+  // The word position and the clock select are reset only while the ring
+  // reset and the clock-select reset are asserted together, as at power-up.
+  // The position then follows the packet framing through either reset alone,
+  // and the select survives both.
+  assign overlap_rst_n = rst_n | select_rst_n;
+
+  always_ff @(posedge clk or negedge overlap_rst_n) begin
+    if (!overlap_rst_n) begin
       position_reg <= 2'd0;
     end else if (!ring_in_valid || position_reg == 2'd2) begin
       position_reg <= 2'd0;
@@ -285,23 +289,32 @@
   // in reset counts as quiet
   assign quiet_rearm = (quiet_low_count_reg == SETTLE_DONE) && (!quiet_ack_ring || !core_up_ring);
 
-  always_ff @(posedge clk or negedge select_rst_n) begin
-    if (!select_rst_n) begin
+  // While the clock-select reset holds both legs closed, the live select
+  // follows CLK_SEL, so the block restarts on the clock that CLK_SEL names.
+  always_ff @(posedge clk or negedge overlap_rst_n) begin
+    if (!overlap_rst_n) begin
       sel_reg <= 1'b0;
       sel_live_reg <= 1'b0;
-      req_w_reg <= 1'b0;
-      req_n_reg <= 1'b0;
-      quiet_req_reg <= 1'b1;
-      quiet_low_count_reg <= SETTLE_DONE;
     end else begin
       if (write_commit && !packet_error_reg && packet_addr_reg == RING_REG_CLK_SEL) begin
         sel_reg <= write_value[0];
       end
 
-      if (sel_reg != sel_live_reg && switch_done && quiet_req_reg && quiet_ack_ring) begin
+      if (!select_rst_n) begin
+        sel_live_reg <= sel_reg;
+      end else if (sel_reg != sel_live_reg && switch_done && quiet_req_reg && quiet_ack_ring) begin
         sel_live_reg <= sel_reg;
       end
+    end
+  end
 
+  always_ff @(posedge clk or negedge select_rst_n) begin
+    if (!select_rst_n) begin
+      req_w_reg <= 1'b0;
+      req_n_reg <= 1'b0;
+      quiet_req_reg <= 1'b1;
+      quiet_low_count_reg <= SETTLE_DONE;
+    end else begin
       req_w_reg <= !sel_live_reg && !enable_n_ring;
       req_n_reg <= sel_live_reg && !enable_w_ring;
 
@@ -324,15 +337,25 @@
   assign sel_live = sel_live_reg;
   assign quiet_req = quiet_req_reg;
 
-  // host registers
+  // The clock-select reset sets the port hold, so the ports stay quiet after
+  // it until the host clears the hold.
   always_ff @(posedge clk or negedge rst_n) begin
     if (!rst_n) begin
       hold_reg <= 1'b0;
+    end else if (!select_rst_n) begin
+      hold_reg <= 1'b1;
+    end else if (write_commit && !packet_error_reg && packet_addr_reg == RING_REG_PORT_HOLD) begin
+      hold_reg <= write_value[0];
+    end
+  end
+
+  // host registers
+  always_ff @(posedge clk or negedge rst_n) begin
+    if (!rst_n) begin
       core_addr_reg <= 8'd0;
       core_wdata_reg <= 32'd0;
     end else if (write_commit && !packet_error_reg) begin
       case (packet_addr_reg)
-        RING_REG_PORT_HOLD: hold_reg <= write_value[0];
         RING_REG_CORE_ADDR: core_addr_reg <= write_value[7:0];
         RING_REG_CORE_WDATA: core_wdata_reg <= write_value;
         default: ;
@@ -349,9 +372,6 @@
       error_reg <= 1'b0;
       req_reg <= 1'b0;
       aborted_reg <= 1'b0;
-      mbx_write_reg <= 1'b0;
-      mbx_addr_reg <= 8'd0;
-      mbx_wdata_reg <= 32'd0;
       core_rdata_reg <= 32'd0;
       timer_reg <= 10'd0;
     end else begin
@@ -360,9 +380,6 @@
         error_reg <= 1'b0;
         req_reg <= 1'b1;
         aborted_reg <= 1'b0;
-        mbx_write_reg <= write_value[0];
-        mbx_addr_reg <= core_addr_reg;
-        mbx_wdata_reg <= core_wdata_reg;
         timer_reg <= 10'd0;
       end else if (write_commit && packet_cmd_fail_reg) begin
         error_reg <= 1'b1;
@@ -386,6 +403,17 @@
     end
   end
 
+  // The command has no reset, because the core may still be sampling it
+  // behind its request synchronizer when a ring reset arrives. It changes
+  // only when a new command is accepted.
+  always_ff @(posedge clk) begin
+    if (write_commit && packet_cmd_start_reg) begin
+      mbx_write_reg <= write_value[0];
+      mbx_addr_reg <= core_addr_reg;
+      mbx_wdata_reg <= core_wdata_reg;
+    end
+  end
+
   // the settle count runs while the core acknowledge is low
   always_ff @(posedge clk or negedge rst_n) begin
     if (!rst_n) begin
--- a/rtl/acq_sweep.sv
+++ b/rtl/acq_sweep.sv
@@ -126,7 +126,6 @@
       retune_pending <= 1'b0;
       dwell_step <= 8'd0;
       lane_active <= '0;
-      nco_word <= 24'd0;
       nco_load <= 1'b0;
       dwell_begin <= 1'b0;
       sweep_done <= 1'b0;
@@ -147,7 +146,6 @@
         dwell_step <= 8'd0;
         lane_active <= '1;
       end else if (launch) begin
-        nco_word <= selected_word;
         nco_load <= 1'b1;
         retune_pending <= 1'b0;
         if (state == RETUNE && final_dwell) begin
@@ -186,6 +184,14 @@
     end
   end
 
+  // The word has no reset, so a reset that reaches nco_load after the
+  // receiver's edge can never show it a partly cleared word.
+  always_ff @(posedge clk) begin
+    if (launch && !carrier_abort && !sweep_start) begin
+      nco_word <= selected_word;
+    end
+  end
+
   // step words of the current dwell
   always_ff @(posedge clk) begin
     if (sweep_start) begin
