--- a/rtl/top_register_file.v
+++ b/rtl/top_register_file.v
@@ -1,4 +1,5 @@
-// APB register file with the staged configuration and the APB side of the commit handshake.
+// APB register file with the staged configuration, the configuration lock and the APB side of the
+// commit handshake.
 module top_register_file #(
   parameter COEF_COUNT = 4
 ) (
@@ -29,6 +30,7 @@
   localparam [11:0] ADDRESS_MUTE   = 12'h000;
   localparam [11:0] ADDRESS_COMMIT = 12'h004;
   localparam [11:0] ADDRESS_STATUS = 12'h008;
+  localparam [11:0] ADDRESS_LOCK   = 12'h00C;
   localparam [11:0] ADDRESS_CHAN   = 12'h010;
   localparam [11:0] ADDRESS_COEF   = 12'h020;
   localparam [11:0] ADDRESS_WEIGHT = 12'h080;
@@ -78,6 +80,7 @@
   wire       select_mute = apb_paddr == ADDRESS_MUTE;
   wire       select_commit = apb_paddr == ADDRESS_COMMIT;
   wire       select_status = apb_paddr == ADDRESS_STATUS;
+  wire       select_lock = apb_paddr == ADDRESS_LOCK;
   wire [3:0] select_weight;
   wire [3:0] select_chan;
   wire [3*COEF_COUNT-1:0] select_coef;
@@ -93,10 +96,13 @@
   endgenerate
 
   wire select_staged = (|select_chan) | (|select_coef) | (|select_weight);
-  wire mapped = select_mute | select_commit | select_status | select_staged;
+  wire mapped = select_mute | select_commit | select_status | select_lock | select_staged;
 
   // ERRORS
-  wire write_refused = select_status | ((select_staged | select_commit) & pending) | ((|select_chan) & apb_pwdata[1:0] == 2'd3);
+  // While LOCK is set, a write to a staged register is refused; COMMIT, MUTE and LOCK stay open.
+  reg  lock;
+  wire write_refused = select_status | ((select_staged | select_commit) & pending) | (select_staged & lock)
+                     | ((|select_chan) & apb_pwdata[1:0] == 2'd3);
   wire error = !mapped | (apb_pwrite & write_refused);
   wire complete = apb_psel & apb_penable & !apb_reset;
   wire write = complete & apb_pwrite & !error;
@@ -144,6 +150,21 @@
 
   assign mute = mute_bits;
 
+  // LOCK
+  // Set by a write with bit 0 set, cleared only by the APB reset.
+  wire lock_clk;
+
+  cg_cell u_lock_gate (
+    .clk     (apb_clk),
+    .en      (apb_reset | (write & select_lock & apb_pwdata[0])),
+    .test_en (scan_en),
+    .gclk    (lock_clk)
+  );
+
+  always @(posedge lock_clk) begin
+    lock <= !apb_reset;
+  end
+
   // CHANNEL REGISTERS
   generate
     for (channel = 0; channel < 4; channel = channel + 1) begin : chan
@@ -240,6 +261,8 @@
       read_data = {31'd0, pending};
     if (select_status)
       read_data = {29'd0, loaded_sync, stale, pending};
+    if (select_lock)
+      read_data = {31'd0, lock};
     for (slot = 0; slot < 4; slot = slot + 1) begin
       if (select_weight[slot])
         read_data = {16'd0, staged_weight_fall[8*slot +: 8], staged_weight_rise[8*slot +: 8]};
