diff -ru a/rtl/acq_ring_node.sv b/rtl/acq_ring_node.sv
--- a/rtl/acq_ring_node.sv
+++ b/rtl/acq_ring_node.sv
@@ -49,6 +49,7 @@
   localparam logic [9:0] ADDRESS_BANK_STATUS    = 10'h011;
   localparam logic [9:0] ADDRESS_BANK_DATA0     = 10'h012;
   localparam logic [9:0] ADDRESS_BANK_DATA1     = 10'h013;
+  localparam logic [9:0] ADDRESS_CONFIG_LOCK    = 10'h014;
 
   localparam logic [15:0] BLOCK_ID = 16'h5241;
 
@@ -175,6 +176,24 @@
   logic [15:0] threshold_setting;
   logic [31:0] header_setting;
   logic [3:0]  subarray_mask;
+  logic        config_lock;
+  logic        settings_write;
+  logic        settings_refuse;
+
+  // CONFIG_LOCK: a write with bit 0 set locks the six settings registers
+  // until the ring reset. A locked write leaves the register as it is and
+  // sets refused in STATUS.
+  assign settings_write  = access_write & (access_address >= ADDRESS_DWELL)
+                         & (access_address <= ADDRESS_SUBARRAY_MASK);
+  assign settings_refuse = settings_write & config_lock;
+
+  always_ff @(posedge ring_clk or negedge ring_rst_n) begin
+    if (!ring_rst_n) begin
+      config_lock <= 1'b0;
+    end else if (access_write && access_address == ADDRESS_CONFIG_LOCK && mid_data[0]) begin
+      config_lock <= 1'b1;
+    end
+  end
 
   always_ff @(posedge ring_clk or negedge ring_rst_n) begin
     if (!ring_rst_n) begin
@@ -183,7 +202,7 @@
       threshold_setting <= 16'd16384;
       header_setting    <= 32'd0;
       subarray_mask     <= 4'hF;
-    end else if (access_write) begin
+    end else if (access_write && !config_lock) begin
       case (access_address)
         ADDRESS_DWELL:         dwell_setting         <= mid_data[10:2];
         ADDRESS_SETTLE:        settle_setting        <= mid_data[7:0];
@@ -376,7 +395,7 @@
   always_ff @(posedge ring_clk or negedge ring_rst_n) begin
     if (!ring_rst_n) begin
       status_refused <= 1'b0;
-    end else if (control_refuse || command_withdraw || bank_refuse) begin
+    end else if (control_refuse || command_withdraw || bank_refuse || settings_refuse) begin
       status_refused <= 1'b1;
     end else if (control_accept || bank_accept) begin
       status_refused <= 1'b0;
@@ -522,6 +541,7 @@
       ADDRESS_BANK_STATUS:    read_value = {13'd0, bank_pending, bank_error, bank_valid};
       ADDRESS_BANK_DATA0:     read_value = bank_word[15:0];
       ADDRESS_BANK_DATA1:     read_value = bank_word[31:16];
+      ADDRESS_CONFIG_LOCK:    read_value = {15'd0, config_lock};
       default:                read_value = 16'd0;
     endcase
   end
