diff --git a/tb/denc_tb.sv b/tb/denc_tb.sv
index e1ca9d4..5983b2e 100644
--- a/tb/denc_tb.sv
+++ b/tb/denc_tb.sv
@@ -16,7 +16,7 @@ module denc_tb;
     logic [1:0]           resets;             // bit 0 dac_rst_n, bit 1 apb_rst_n
     logic [3:0]           valid;
     logic [511:0]         data;
-    logic [2:0]           flags;              // check, sustained window, latency marker
+    logic [3:0]           flags;              // check, sustained window, latency marker, watched
     logic [CODE_BITS-1:0] code;
   } dac_line_t;
 
@@ -148,6 +148,24 @@ module denc_tb;
     mute_enforced    <= mute_q_model;
   end
 
+  // WEIGHTS AS WRITTEN BY THE BENCH
+  // The bench follows its own accepted writes, so that a watched window knows from the
+  // register map alone which channels a commit must restart. A CHAN or COEF write, an APB
+  // reset or a dac reset makes the next commit more than a change of weights.
+  logic [3:0][15:0] weight_staged = '0;
+  logic [3:0][15:0] weight_loaded = '0;
+  logic             other_staged = 1'b1;
+  logic [3:0]       restart_expected = '0;
+  logic             commit_weights_only = 1'b0;
+
+  // WATCHED WINDOWS
+  logic             watching = 1'b0;
+  int               window_commits = 0;
+  int               windows_checked = 0;
+  int               gap_edges[4];
+  int               gap_runs[4];
+  logic [3:0]       was_mid = '0;
+
   // CASE FILES
   function automatic int split_fields(input string line, output string fields[$]);
     int  start;
@@ -216,7 +234,7 @@ module denc_tb;
           $fclose(file);
           return;
         end
-      if (value[0] > 3 || value[3] > 7) begin
+      if (value[0] > 3 || value[3] > 15) begin
         $display("%s line %0d: undefined bits set in R or F", path, number);
         $fclose(file);
         return;
@@ -224,7 +242,7 @@ module denc_tb;
       entry.resets = value[0][1:0];
       entry.valid  = value[1][3:0];
       entry.data   = value[2][511:0];
-      entry.flags  = value[3][2:0];
+      entry.flags  = value[3][3:0];
       entry.code   = value[4];
       dac_case.push_back(entry);
     end
@@ -302,6 +320,11 @@ module denc_tb;
     $display("lines compared %0d, APB checks %0d, code word mismatches %0d, APB mismatches %0d, rule errors %0d",
              lines_checked, apb_checked, code_errors, apb_errors, rule_errors);
     errors = total_errors();
+    if (windows_checked > 0) $display("watched windows %0d", windows_checked);
+    if (test_name == "weights" && windows_checked == 0) begin
+      $display("no watched window (F bit 3), restarts by weight not checked");
+      errors++;
+    end
     if (test_name == "workload") begin
       if (window_lines == 0) begin
         $display("no line of the sustained window (F bit 1), codes_per_cycle not measured");
@@ -410,6 +433,81 @@ module denc_tb;
     end
   endtask
 
+  task automatic note_transfer();
+    int channel;
+
+    if (apb_reset_model) begin
+      weight_staged = '0;
+      other_staged = 1'b1;
+    end
+    if (!(apb_psel && apb_penable && apb_pwrite && apb_pready === 1'b1 && apb_pslverr === 1'b0)) return;
+    if (apb_paddr >= 12'h080 && apb_paddr <= 12'h08c && apb_paddr[1:0] == 2'b00) begin
+      channel = (apb_paddr - 12'h080) / 4;
+      weight_staged[channel] = apb_pwdata[15:0];
+    end else if (apb_paddr >= 12'h010 && apb_paddr < 12'h080) begin
+      other_staged = 1'b1;
+    end else if (apb_paddr == 12'h004 && apb_pwdata[0]) begin
+      for (int c = 0; c < 4; c++) restart_expected[c] = weight_staged[c] != weight_loaded[c];
+      commit_weights_only = !other_staged;
+      weight_loaded = weight_staged;
+      other_staged = 1'b0;
+      if (watching) window_commits++;
+    end
+  endtask
+
+  // In a watched window every channel runs unmuted. Exactly one commit lands in it, and it
+  // changes weights alone, so the channels whose weights it changed pass once through
+  // mid-scale and every other channel drives computed codes at every edge.
+  task automatic close_window();
+    watching = 1'b0;
+    windows_checked++;
+    if (window_commits != 1 || !commit_weights_only) begin
+      rule_errors++;
+      $error("watched window %0d holds %0d commits, weights alone %b", windows_checked, window_commits,
+             commit_weights_only);
+    end
+    for (int c = 0; c < 4; c++)
+      if (restart_expected[c] && gap_runs[c] != 1) begin
+        rule_errors++;
+        $error("watched window %0d: channel %0d has new weights but %0d mid-scale runs", windows_checked, c,
+               gap_runs[c]);
+      end else if (!restart_expected[c] && gap_edges[c] != 0) begin
+        rule_errors++;
+        $error("watched window %0d: channel %0d keeps its weights but drives mid-scale at %0d edges",
+               windows_checked, c, gap_edges[c]);
+      end
+  endtask
+
+  task automatic watch_gaps(input int k);
+    logic mid;
+
+    if (!dac_case[k].flags[3]) begin
+      if (watching) close_window();
+      return;
+    end
+    if (!watching) begin
+      watching = 1'b1;
+      window_commits = 0;
+      was_mid = '0;
+      for (int c = 0; c < 4; c++) begin
+        gap_edges[c] = 0;
+        gap_runs[c] = 0;
+      end
+    end
+    if (mute_enforced != 4'h0) begin
+      rule_errors++;
+      $error("edge %0d: a channel is muted in a watched window", k);
+    end
+    for (int c = 0; c < 4; c++) begin
+      mid = 1'b1;
+      for (int p = 0; p < 8; p++)
+        if (code_out[WORD_BITS*(8*c+p) +: WORD_BITS] !== MID_SCALE) mid = 1'b0;
+      if (mid) gap_edges[c]++;
+      if (mid && !was_mid[c]) gap_runs[c]++;
+      was_mid[c] = mid;
+    end
+  endtask
+
   // DRIVERS
   task automatic wait_until(input real time_ns);
     if (time_ns > $realtime) #(time_ns - $realtime);
@@ -476,12 +574,18 @@ module denc_tb;
       if (k >= 1 && k <= dac_case.size()) begin
         check_code(k - 1);
         check_rules(k - 1);
+        watch_gaps(k - 1);
+      end
+      if (dac_reset_model) begin
+        weight_loaded = '0;
+        other_staged = 1'b1;
       end
       if (k % APB_RATIO == 4) begin
         if (k / APB_RATIO < apb_case.size()) check_apb(k / APB_RATIO);
         check_ready(k / APB_RATIO);
         mute_write_done  = apb_psel && apb_penable && apb_pwrite && apb_pready === 1'b1 && apb_paddr == 12'h000;
         mute_write_value = apb_pwdata[3:0];
+        note_transfer();
       end
       if (total_errors() >= max_errors)
         stop_run($sformatf("stopped after %0d errors", total_errors()));
@@ -499,6 +603,7 @@ module denc_tb;
       dac_clk = 1'b1;
     end
 
+    if (watching) close_window();
     finish_run();
   end
 
diff --git a/tb/run_bench.sh b/tb/run_bench.sh
index 6b1b030..ef9388b 100755
--- a/tb/run_bench.sh
+++ b/tb/run_bench.sh
@@ -7,7 +7,8 @@ threads=${THREADS:-1}
 period=${PERIOD_NS:-1.0}
 tests=("$@")
 if [ ${#tests[@]} -eq 0 ]; then
-  tests=(workload partial idle modes delays mute dac_reset apb_reset apb_errors saturation)
+  tests=(workload partial idle modes delays mute dac_reset apb_reset apb_errors saturation
+         workload_weights weights)
 fi
 mkdir -p "$build"
 
