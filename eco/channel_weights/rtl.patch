diff -ru a/rtl/denc_top.v b/rtl/denc_top.v
--- a/rtl/denc_top.v
+++ b/rtl/denc_top.v
@@ -36,8 +36,8 @@
   wire [7:0]           staged_mode;
   wire [27:0]          staged_delay;
   wire [COEF_BITS-1:0] staged_coef;
-  wire [7:0]           staged_weight_rise;
-  wire [7:0]           staged_weight_fall;
+  wire [31:0]          staged_weight_rise;
+  wire [31:0]          staged_weight_fall;
 
   // All slices hold the same cfg_valid. Channel 0 is the one nearest the register file.
   top_register_file #(
@@ -103,8 +103,8 @@
         .staged_mode        (staged_mode[2*channel +: 2]),
         .staged_delay       (staged_delay[7*channel +: 7]),
         .staged_coef        (staged_coef),
-        .staged_weight_rise (staged_weight_rise),
-        .staged_weight_fall (staged_weight_fall),
+        .staged_weight_rise (staged_weight_rise[8*channel +: 8]),
+        .staged_weight_fall (staged_weight_fall[8*channel +: 8]),
         .sample_data        (smp_data[128*channel +: 128]),
         .sample_valid       (smp_valid[channel]),
         .window_even        (feed_window[WINDOW_BITS*(2*channel) +: WINDOW_BITS]),
diff -ru a/rtl/top_register_file.v b/rtl/top_register_file.v
--- a/rtl/top_register_file.v
+++ b/rtl/top_register_file.v
@@ -22,8 +22,8 @@
   output wire [7:0]                 staged_mode,
   output wire [27:0]                staged_delay,
   output wire [30*COEF_COUNT-1:0]   staged_coef,
-  output wire [7:0]                 staged_weight_rise,
-  output wire [7:0]                 staged_weight_fall
+  output wire [31:0]                staged_weight_rise,
+  output wire [31:0]                staged_weight_fall
 );
 
   localparam [11:0] ADDRESS_MUTE   = 12'h000;
@@ -78,20 +78,21 @@
   wire       select_mute = apb_paddr == ADDRESS_MUTE;
   wire       select_commit = apb_paddr == ADDRESS_COMMIT;
   wire       select_status = apb_paddr == ADDRESS_STATUS;
-  wire       select_weight = apb_paddr == ADDRESS_WEIGHT;
+  wire [3:0] select_weight;
   wire [3:0] select_chan;
   wire [3*COEF_COUNT-1:0] select_coef;
 
   generate
     for (channel = 0; channel < 4; channel = channel + 1) begin : chan_decode
       assign select_chan[channel] = apb_paddr == ADDRESS_CHAN + 4 * channel;
+      assign select_weight[channel] = apb_paddr == ADDRESS_WEIGHT + 4 * channel;
     end
     for (index = 0; index < 3 * COEF_COUNT; index = index + 1) begin : coef_decode
       assign select_coef[index] = apb_paddr == ADDRESS_COEF + 32 * (index / COEF_COUNT) + 4 * (index % COEF_COUNT);
     end
   endgenerate
 
-  wire select_staged = (|select_chan) | (|select_coef) | select_weight;
+  wire select_staged = (|select_chan) | (|select_coef) | (|select_weight);
   wire mapped = select_mute | select_commit | select_status | select_staged;
 
   // ERRORS
@@ -199,13 +200,15 @@
   endgenerate
 
   // WEIGHTS
+  // Channel 0 keeps the names of the single weight register of release 1.2, so that the
+  // change lands on the 1.2 layout as an ECO.
   wire       weight_clk;
   reg  [7:0] weight_rise;
   reg  [7:0] weight_fall;
 
   cg_cell u_weight_gate (
     .clk     (apb_clk),
-    .en      (apb_reset | (write & select_weight)),
+    .en      (apb_reset | (write & select_weight[0])),
     .test_en (scan_en),
     .gclk    (weight_clk)
   );
@@ -220,8 +223,36 @@
     end
   end
 
-  assign staged_weight_rise = weight_rise;
-  assign staged_weight_fall = weight_fall;
+  assign staged_weight_rise[7:0] = weight_rise;
+  assign staged_weight_fall[7:0] = weight_fall;
+
+  generate
+    for (channel = 1; channel < 4; channel = channel + 1) begin : chan_weight
+      wire       gated_clk;
+      reg  [7:0] rise;
+      reg  [7:0] fall;
+
+      cg_cell u_gate (
+        .clk     (apb_clk),
+        .en      (apb_reset | (write & select_weight[channel])),
+        .test_en (scan_en),
+        .gclk    (gated_clk)
+      );
+
+      always @(posedge gated_clk) begin
+        if (apb_reset) begin
+          rise <= 8'd0;
+          fall <= 8'd0;
+        end else begin
+          rise <= apb_pwdata[7:0];
+          fall <= apb_pwdata[15:8];
+        end
+      end
+
+      assign staged_weight_rise[8*channel +: 8] = rise;
+      assign staged_weight_fall[8*channel +: 8] = fall;
+    end
+  endgenerate
 
   // READ DATA
   reg [31:0] read_data;
@@ -235,9 +266,9 @@
       read_data = {31'd0, pending};
     if (select_status)
       read_data = {29'd0, loaded_sync, stale, pending};
-    if (select_weight)
-      read_data = {16'd0, weight_fall, weight_rise};
     for (slot = 0; slot < 4; slot = slot + 1) begin
+      if (select_weight[slot])
+        read_data = {16'd0, staged_weight_fall[8*slot +: 8], staged_weight_rise[8*slot +: 8]};
       if (select_chan[slot])
         read_data = {17'd0, staged_delay[7*slot +: 7], 6'd0, staged_mode[2*slot +: 2]};
     end
