diff --git a/checks/reset4_tb.sv b/checks/reset4_tb.sv
index f6a61b1..14e7f24 100644
--- a/checks/reset4_tb.sv
+++ b/checks/reset4_tb.sv
@@ -95,6 +95,7 @@ module reset4_tb;
   int   words_off_mid_scale = 0;
   int   apb_samples = 0;
   int   unknown_apb = 0;
+  int   wrong_apb = 0;
 
   // Outputs are sampled in the middle of the low phase, away from every edge.
   always @(negedge dac_clk)
@@ -124,18 +125,21 @@ module reset4_tb;
       end
     end
 
-  // APB READ
+  // APB TRANSFERS
   // Setup phase at one falling edge, access phase from the next until a rising edge sees
   // pready. The outputs are judged in every cycle of the access phase.
-  task automatic apb_read(input logic [11:0] address);
-    int waits;
+  task automatic apb_transfer(input logic write, input logic [11:0] address, input logic [31:0] data,
+                              output logic [31:0] rdata, output logic error);
+    string kind;
+    int    waits;
 
+    kind = write ? "write" : "read";
     @(negedge apb_clk);
     apb_psel = 1'b1;
     apb_penable = 1'b0;
-    apb_pwrite = 1'b0;
+    apb_pwrite = write;
     apb_paddr = address;
-    apb_pwdata = '0;
+    apb_pwdata = write ? data : '0;
     @(negedge apb_clk);
     apb_penable = 1'b1;
     waits = 0;
@@ -144,29 +148,51 @@ module reset4_tb;
       apb_samples++;
       if ($isunknown({apb_pready, apb_pslverr, apb_prdata})) begin
         unknown_apb++;
-        $display("time %0t: read %h gives pready %b pslverr %b prdata %h", $time, address,
+        $display("time %0t: %s %h gives pready %b pslverr %b prdata %h", $time, kind, address,
                  apb_pready, apb_pslverr, apb_prdata);
       end
       @(posedge apb_clk);
       if (apb_pready === 1'b1) break;
       if (++waits > 20) begin
         unknown_apb++;
-        $display("time %0t: read %h still waits after 20 cycles", $time, address);
+        $display("time %0t: %s %h still waits after 20 cycles", $time, kind, address);
         break;
       end
     end
-    $display("read %h: prdata %h pslverr %b after %0d wait states", address, apb_prdata, apb_pslverr, waits);
+    rdata = apb_prdata;
+    error = apb_pslverr;
+    $display("%s %h: prdata %h pslverr %b after %0d wait states", kind, address, apb_prdata, apb_pslverr, waits);
     @(negedge apb_clk);
     apb_psel = 1'b0;
     apb_penable = 1'b0;
   endtask
 
+  task automatic apb_read(input logic [11:0] address);
+    logic [31:0] rdata;
+    logic        error;
+
+    apb_transfer(1'b0, address, '0, rdata, error);
+  endtask
+
+  task automatic judge_response(input string what, input bit as_expected);
+    if (!as_expected) begin
+      wrong_apb++;
+      $display("%s: wrong response", what);
+    end
+  endtask
+
   // SEQUENCE
   // Reads of each kind of register, then an unmapped and a misaligned address.
   logic [11:0] read_addresses[] = '{12'h000, 12'h004, 12'h008, 12'h010, 12'h01c, 12'h020, 12'h070,
                                      12'h080, 12'h0fc, 12'h002};
+  localparam logic [11:0] LOCK_ADDR = 12'h00c;
+  localparam logic [11:0] CHAN1_ADDR = 12'h014;
+  localparam logic [31:0] CHAN1_VALUE = 32'h0000_0301;  // mix, delay 3
 
   initial begin
+    logic [31:0] rdata;
+    logic        error;
+
     random_inputs = 1'b0;
     if ($test$plusargs("inputs=random")) random_inputs = 1'b1;
     void'($value$plusargs("seed=%d", seed));
@@ -190,12 +216,22 @@ module reset4_tb;
 
     foreach (read_addresses[i]) apb_read(read_addresses[i]);
 
+    // LOCK reads 0 after reset, so a staged write is taken
+    apb_transfer(1'b0, LOCK_ADDR, '0, rdata, error);
+    judge_response("read of LOCK", error === 1'b0 && rdata === 32'd0);
+    apb_transfer(1'b1, CHAN1_ADDR, CHAN1_VALUE, rdata, error);
+    judge_response("write of CHAN1", error === 1'b0);
+    apb_transfer(1'b0, CHAN1_ADDR, '0, rdata, error);
+    judge_response("read of CHAN1", error === 1'b0 && rdata === CHAN1_VALUE);
+
     wait (dac_samples >= DAC_CYCLES_AFTER);
     $display("dac cycles %0d: unknown code_out bits %0d, words not mid-scale %0d", dac_samples,
              unknown_code_bits, words_off_mid_scale);
-    $display("APB samples %0d: unknown pready, pslverr or prdata %0d", apb_samples, unknown_apb);
-    if (unknown_code_bits || words_off_mid_scale || unknown_apb || dac_samples == 0 || apb_samples == 0) begin
-      $error("outputs unknown or codes not mid-scale after reset");
+    $display("APB samples %0d: unknown pready, pslverr or prdata %0d, wrong responses %0d", apb_samples,
+             unknown_apb, wrong_apb);
+    if (unknown_code_bits || words_off_mid_scale || unknown_apb || wrong_apb || dac_samples == 0 ||
+        apb_samples == 0) begin
+      $error("outputs unknown, codes not mid-scale or a wrong APB response after reset");
       $display("RESET4 FAIL");
     end else begin
       $display("RESET4 PASS");
