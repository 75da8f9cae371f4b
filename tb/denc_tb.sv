`timescale 1ns/1ps

module denc_tb;

  // SIZES
  localparam int WORDS = 32;                  // code words per cycle
  localparam int WORD_BITS = 77;
  localparam int CODE_BITS = WORDS * WORD_BITS;
  localparam int APB_RATIO = 10;              // dac cycles per APB cycle
  localparam int WATCHDOG_MARGIN = 1000;      // dac cycles allowed beyond the case
  localparam logic [WORD_BITS-1:0] MID_SCALE = {6'd0, 31'd0, {32{1'b1}}, 8'd0};

  typedef logic [CODE_BITS-1:0] field_t;

  typedef struct packed {
    logic [1:0]           resets;             // bit 0 dac_rst_n, bit 1 apb_rst_n
    logic [3:0]           valid;
    logic [511:0]         data;
    logic [3:0]           flags;              // check, sustained window, latency marker, watched
    logic [CODE_BITS-1:0] code;
  } dac_line_t;

  typedef struct packed {
    logic        sel;
    logic        enable;
    logic        write;
    logic [11:0] addr;
    logic [31:0] wdata;
    logic [2:0]  checks;                      // pready, pslverr, prdata
    logic        ready;
    logic        error;
    logic [31:0] rdata;
  } apb_line_t;

  // DEVICE UNDER TEST
  // Resets start high so that a case beginning in reset gives a falling edge at time 0.
  logic                 dac_clk     = 1'b0;
  logic                 dac_rst_n   = 1'b1;
  logic [511:0]         smp_data    = '0;
  logic [3:0]           smp_valid   = '0;
  wire  [CODE_BITS-1:0] code_out;
  logic                 apb_clk     = 1'b0;
  logic                 apb_rst_n   = 1'b1;
  logic                 apb_psel    = 1'b0;
  logic                 apb_penable = 1'b0;
  logic                 apb_pwrite  = 1'b0;
  logic [11:0]          apb_paddr   = '0;
  logic [31:0]          apb_pwdata  = '0;
  wire  [31:0]          apb_prdata;
  wire                  apb_pready;
  wire                  apb_pslverr;
  logic                 scan_en     = 1'b0;
  logic [40:0]          scan_in     = '0;
  wire  [40:0]          scan_out;

  denc_top dut (
    .dac_clk     (dac_clk),
    .dac_rst_n   (dac_rst_n),
    .smp_data    (smp_data),
    .smp_valid   (smp_valid),
    .code_out    (code_out),
    .apb_clk     (apb_clk),
    .apb_rst_n   (apb_rst_n),
    .apb_psel    (apb_psel),
    .apb_penable (apb_penable),
    .apb_pwrite  (apb_pwrite),
    .apb_paddr   (apb_paddr),
    .apb_pwdata  (apb_pwdata),
    .apb_prdata  (apb_prdata),
    .apb_pready  (apb_pready),
    .apb_pslverr (apb_pslverr),
    .scan_en     (scan_en),
    .scan_in     (scan_in),
    .scan_out    (scan_out)
  );

  // RUN STATE
  dac_line_t dac_case[$];
  apb_line_t apb_case[$];
  string     test_name;
  real       period = 1.0;
  int        case_cycles = 0;
  int        max_errors = 8;

  int        code_errors = 0;
  int        apb_errors = 0;
  int        rule_errors = 0;
  int        lines_checked = 0;
  int        apb_checked = 0;

  int        window_lines = 0;
  int        window_words = 0;
  int        marker_edge = -1;
  int        latency = -1;

  // RESET TIMING SEEN FROM THE PORTS
  // These copy the design's reset synchronizers, so the checks below know when the internal
  // resets are asserted. Each starts released and acts only after a real reset.
  logic [1:0] dac_sync_model = 2'b11;
  logic       dac_reset_d_model = 1'b0;
  logic       dac_reset_model = 1'b0;
  logic       tile_reset_model = 1'b0;
  logic       codes_defined = 1'b0;           // code registers have loaded mid-scale once

  always @(posedge dac_clk or negedge dac_rst_n)
    if (!dac_rst_n) dac_sync_model <= 2'b00;
    else            dac_sync_model <= {dac_sync_model[0], 1'b1};

  always @(posedge dac_clk) begin
    dac_reset_d_model <= !dac_sync_model[1];
    dac_reset_model   <= dac_reset_d_model;
    tile_reset_model  <= dac_reset_model;
    if (tile_reset_model) codes_defined <= 1'b1;
  end

  logic [1:0] apb_sync_model = 2'b11;
  logic       apb_reset_d_model = 1'b0;
  logic       apb_reset_model = 1'b0;
  logic       apb_reset_seen = 1'b0;

  always @(posedge apb_clk or negedge apb_rst_n)
    if (!apb_rst_n) apb_sync_model <= 2'b00;
    else            apb_sync_model <= {apb_sync_model[0], 1'b1};

  always @(posedge apb_clk) begin
    apb_reset_d_model <= !apb_sync_model[1];
    apb_reset_model   <= apb_reset_d_model;
    if (apb_reset_model) apb_reset_seen <= 1'b1;
  end

  // MUTE AS WRITTEN BY THE BENCH
  logic       mute_write_done = 1'b0;         // MUTE write completes at the coming APB edge
  logic [3:0] mute_write_value = '0;
  logic [3:0] mute_written = '0;
  logic [3:0] mute_sync1_model = '0;
  logic [3:0] mute_sync2_model = '0;
  logic [3:0] mute_q_model = '0;
  logic [3:0] mute_enforced = '0;             // mute_q as sampled by the code registers

  always @(posedge apb_clk)
    if (apb_reset_model)      mute_written <= 4'hf;
    else if (mute_write_done) mute_written <= mute_write_value;

  always @(posedge dac_clk) begin
    mute_sync1_model <= mute_written;
    mute_sync2_model <= mute_sync1_model;
    mute_q_model     <= mute_sync2_model;
    mute_enforced    <= mute_q_model;
  end

  // WEIGHTS AS WRITTEN BY THE BENCH
  // The bench follows its own accepted writes, so that a watched window knows from the
  // register map alone which channels a commit must restart. A CHAN or COEF write, an APB
  // reset or a dac reset makes the next commit more than a change of weights.
  logic [3:0][15:0] weight_staged = '0;
  logic [3:0][15:0] weight_loaded = '0;
  logic             other_staged = 1'b1;
  logic [3:0]       restart_expected = '0;
  logic             commit_weights_only = 1'b0;

  // WATCHED WINDOWS
  logic             watching = 1'b0;
  int               window_commits = 0;
  int               windows_checked = 0;
  int               gap_edges[4];
  int               gap_runs[4];
  logic [3:0]       was_mid = '0;

  // CASE FILES
  function automatic int split_fields(input string line, output string fields[$]);
    int  start;
    byte character;

    fields.delete();
    start = -1;
    for (int i = 0; i <= line.len(); i++) begin
      character = (i < line.len()) ? line[i] : 8'h20;
      if (character == 8'h20 || character == 8'h09 || character == 8'h0a || character == 8'h0d) begin
        if (start >= 0) fields.push_back(line.substr(start, i - 1));
        start = -1;
      end else if (start < 0) begin
        start = i;
      end
    end
    return fields.size();
  endfunction

  // Digits are decoded one by one, which works alike in every simulator for the 616-digit
  // field and rejects a field of the wrong length instead of truncating it.
  function automatic bit parse_hex(input string text, input int digits, output field_t value);
    byte character;
    int  nibble;

    value = '0;
    if (text.len() != digits) return 1'b0;
    for (int i = 0; i < digits; i++) begin
      character = text[i];
      if (character >= "0" && character <= "9")      nibble = int'(character) - "0";
      else if (character >= "a" && character <= "f") nibble = int'(character) - "a" + 10;
      else if (character >= "A" && character <= "F") nibble = int'(character) - "A" + 10;
      else return 1'b0;
      value[4*(digits-1-i) +: 4] = nibble[3:0];
    end
    return 1'b1;
  endfunction

  task automatic load_dac(input string path, output bit ok);
    int        file;
    int        number;
    string     line;
    string     fields[$];
    field_t    value[5];
    dac_line_t entry;
    int        digits[5] = '{1, 1, 128, 1, 616};

    ok = 1'b0;
    file = $fopen(path, "r");
    if (file == 0) begin
      $display("cannot open %s", path);
      return;
    end
    number = 0;
    while ($fgets(line, file) > 0) begin
      number++;
      if (split_fields(line, fields) == 0) continue;
      if (fields.size() != 5) begin
        $display("%s line %0d: %0d fields, expected 5", path, number, fields.size());
        $fclose(file);
        return;
      end
      for (int i = 0; i < 5; i++)
        if (!parse_hex(fields[i], digits[i], value[i])) begin
          $display("%s line %0d: field %0d is not %0d hex digits", path, number, i + 1, digits[i]);
          $fclose(file);
          return;
        end
      if (value[0] > 3 || value[3] > 15) begin
        $display("%s line %0d: undefined bits set in R or F", path, number);
        $fclose(file);
        return;
      end
      entry.resets = value[0][1:0];
      entry.valid  = value[1][3:0];
      entry.data   = value[2][511:0];
      entry.flags  = value[3][3:0];
      entry.code   = value[4];
      dac_case.push_back(entry);
    end
    $fclose(file);
    if (dac_case.size() == 0) $display("%s holds no lines", path);
    else ok = 1'b1;
  endtask

  task automatic load_apb(input string path, output bit ok);
    int        file;
    int        number;
    string     line;
    string     fields[$];
    field_t    value[9];
    apb_line_t entry;
    int        digits[9] = '{1, 1, 1, 3, 8, 1, 1, 1, 8};

    ok = 1'b0;
    file = $fopen(path, "r");
    if (file == 0) begin
      $display("cannot open %s", path);
      return;
    end
    number = 0;
    while ($fgets(line, file) > 0) begin
      number++;
      if (split_fields(line, fields) == 0) continue;
      if (fields.size() != 9) begin
        $display("%s line %0d: %0d fields, expected 9", path, number, fields.size());
        $fclose(file);
        return;
      end
      for (int i = 0; i < 9; i++)
        if (!parse_hex(fields[i], digits[i], value[i])) begin
          $display("%s line %0d: field %0d is not %0d hex digits", path, number, i + 1, digits[i]);
          $fclose(file);
          return;
        end
      if (value[0] > 1 || value[1] > 1 || value[2] > 1 || value[5] > 7 || value[6] > 1 || value[7] > 1) begin
        $display("%s line %0d: undefined bits set in S, E, W, C, RDY or ERR", path, number);
        $fclose(file);
        return;
      end
      entry.sel    = value[0][0];
      entry.enable = value[1][0];
      entry.write  = value[2][0];
      entry.addr   = value[3][11:0];
      entry.wdata  = value[4][31:0];
      entry.checks = value[5][2:0];
      entry.ready  = value[6][0];
      entry.error  = value[7][0];
      entry.rdata  = value[8][31:0];
      apb_case.push_back(entry);
    end
    $fclose(file);
    ok = 1'b1;
  endtask

  // ENDING A RUN
  task automatic stop_run(input string reason);
    $display("%s", reason);
    $display("BENCH FAIL");
    $finish;
    // Some simulators run the calling process on after $finish, so it waits here.
    #1;
  endtask

  function automatic int total_errors();
    return code_errors + apb_errors + rule_errors;
  endfunction

  task automatic finish_run();
    int errors;

    $display("lines compared %0d, APB checks %0d, code word mismatches %0d, APB mismatches %0d, rule errors %0d",
             lines_checked, apb_checked, code_errors, apb_errors, rule_errors);
    errors = total_errors();
    if (windows_checked > 0) $display("watched windows %0d", windows_checked);
    if (test_name == "weights" && windows_checked == 0) begin
      $display("no watched window (F bit 3), restarts by weight not checked");
      errors++;
    end
    if (test_name == "workload") begin
      if (window_lines == 0) begin
        $display("no line of the sustained window (F bit 1), codes_per_cycle not measured");
        errors++;
      end else if (window_words % window_lines == 0) begin
        $display("FIGURE codes_per_cycle %0d", window_words / window_lines);
      end else begin
        $display("FIGURE codes_per_cycle %0.3f", real'(window_words) / window_lines);
      end
      if (latency < 0) begin
        $display("no latency marker (F bit 2) or no code after it, latency_cycles not measured");
        errors++;
      end else begin
        $display("FIGURE latency_cycles %0d", latency);
      end
    end
    if (errors == 0) $display("BENCH PASS");
    else             $display("BENCH FAIL");
    $finish;
  endtask

  // COMPARES AGAINST THE CASE
  task automatic report_word(input int k, input int w, input logic [WORD_BITS-1:0] expected,
                             input logic [WORD_BITS-1:0] actual);
    code_errors++;
    $display("MISMATCH edge %0d tile %0d phase %0d (channel %0d phase %0d): expected %h actual %h",
             k, w / 4, w % 4, w / 8, w % 8, expected, actual);
    $display("  corr %h/%h unary %h/%h (level %0d/%0d) binary %h/%h",
             expected[76:71], actual[76:71], expected[70:8], actual[70:8],
             $countones(expected[70:8]), $countones(actual[70:8]), expected[7:0], actual[7:0]);
  endtask

  task automatic check_code(input int k);
    dac_line_t line;
    int        wrong;

    line = dac_case[k];
    wrong = 0;
    if (line.flags[0]) begin
      lines_checked++;
      if (code_out !== line.code)
        for (int w = 0; w < WORDS; w++)
          if (code_out[WORD_BITS*w +: WORD_BITS] !== line.code[WORD_BITS*w +: WORD_BITS]) begin
            wrong++;
            report_word(k, w, line.code[WORD_BITS*w +: WORD_BITS], code_out[WORD_BITS*w +: WORD_BITS]);
          end
    end

    if (line.flags[1]) begin
      window_lines++;
      if (line.flags[0]) window_words += WORDS - wrong;
    end

    if (line.flags[2] && marker_edge < 0) marker_edge = k;
    if (marker_edge >= 0 && latency < 0)
      for (int w = 0; w < WORDS; w++)
        if (code_out[WORD_BITS*w +: WORD_BITS] !== MID_SCALE) latency = k - marker_edge + 1;
  endtask

  task automatic report_apb(input int j, input string name, input logic [31:0] expected,
                            input logic [31:0] actual);
    apb_line_t line;
    string     access;

    line = apb_case[j];
    access = line.write ? "write" : "read";
    apb_errors++;
    $display("MISMATCH APB edge %0d (%s addr %h psel %b penable %b): %s expected %h actual %h",
             j, access, line.addr, line.sel, line.enable, name, expected, actual);
  endtask

  task automatic check_apb(input int j);
    apb_line_t line;

    line = apb_case[j];
    if (line.checks != 3'b000) apb_checked++;
    if (line.checks[0] && apb_pready !== line.ready)  report_apb(j, "pready", 32'(line.ready), 32'(apb_pready));
    if (line.checks[1] && apb_pslverr !== line.error) report_apb(j, "pslverr", 32'(line.error), 32'(apb_pslverr));
    if (line.checks[2] && apb_prdata !== line.rdata)  report_apb(j, "prdata", line.rdata, apb_prdata);
  endtask

  // RULES FROM THE SPECIFICATION
  task automatic check_rules(input int k);
    logic [WORD_BITS-1:0] word;
    logic [62:0]          unary;

    if (!codes_defined) return;
    for (int w = 0; w < WORDS; w++) begin
      word = code_out[WORD_BITS*w +: WORD_BITS];
      unary = word[70:8];
      if ($isunknown(word) || (unary & (unary + 63'd1)) != 63'd0) begin
        rule_errors++;
        $error("edge %0d tile %0d phase %0d: %h is not a legal code word", k, w / 4, w % 4, word);
      end
      if (mute_enforced[w / 8] && word !== MID_SCALE) begin
        rule_errors++;
        $error("edge %0d tile %0d phase %0d: channel %0d is muted but drives %h", k, w / 4, w % 4, w / 8, word);
      end
    end
  endtask

  task automatic check_ready(input int j);
    if (apb_psel && apb_penable && apb_reset_seen && !apb_reset_model && apb_pready !== 1'b1) begin
      rule_errors++;
      $error("APB edge %0d: pready is %b in an access phase after the internal APB reset", j, apb_pready);
    end
  endtask

  task automatic note_transfer();
    int channel;

    if (apb_reset_model) begin
      weight_staged = '0;
      other_staged = 1'b1;
    end
    if (!(apb_psel && apb_penable && apb_pwrite && apb_pready === 1'b1 && apb_pslverr === 1'b0)) return;
    if (apb_paddr >= 12'h080 && apb_paddr <= 12'h08c && apb_paddr[1:0] == 2'b00) begin
      channel = (apb_paddr - 12'h080) / 4;
      weight_staged[channel] = apb_pwdata[15:0];
    end else if (apb_paddr >= 12'h010 && apb_paddr < 12'h080) begin
      other_staged = 1'b1;
    end else if (apb_paddr == 12'h004 && apb_pwdata[0]) begin
      for (int c = 0; c < 4; c++) restart_expected[c] = weight_staged[c] != weight_loaded[c];
      commit_weights_only = !other_staged;
      weight_loaded = weight_staged;
      other_staged = 1'b0;
      if (watching) window_commits++;
    end
  endtask

  // In a watched window every channel runs unmuted. Exactly one commit lands in it, and it
  // changes weights alone, so the channels whose weights it changed pass once through
  // mid-scale and every other channel drives computed codes at every edge.
  task automatic close_window();
    watching = 1'b0;
    windows_checked++;
    if (window_commits != 1 || !commit_weights_only) begin
      rule_errors++;
      $error("watched window %0d holds %0d commits, weights alone %b", windows_checked, window_commits,
             commit_weights_only);
    end
    for (int c = 0; c < 4; c++)
      if (restart_expected[c] && gap_runs[c] != 1) begin
        rule_errors++;
        $error("watched window %0d: channel %0d has new weights but %0d mid-scale runs", windows_checked, c,
               gap_runs[c]);
      end else if (!restart_expected[c] && gap_edges[c] != 0) begin
        rule_errors++;
        $error("watched window %0d: channel %0d keeps its weights but drives mid-scale at %0d edges",
               windows_checked, c, gap_edges[c]);
      end
  endtask

  task automatic watch_gaps(input int k);
    logic mid;

    if (!dac_case[k].flags[3]) begin
      if (watching) close_window();
      return;
    end
    if (!watching) begin
      watching = 1'b1;
      window_commits = 0;
      was_mid = '0;
      for (int c = 0; c < 4; c++) begin
        gap_edges[c] = 0;
        gap_runs[c] = 0;
      end
    end
    if (mute_enforced != 4'h0) begin
      rule_errors++;
      $error("edge %0d: a channel is muted in a watched window", k);
    end
    for (int c = 0; c < 4; c++) begin
      mid = 1'b1;
      for (int p = 0; p < 8; p++)
        if (code_out[WORD_BITS*(8*c+p) +: WORD_BITS] !== MID_SCALE) mid = 1'b0;
      if (mid) gap_edges[c]++;
      if (mid && !was_mid[c]) gap_runs[c]++;
      was_mid[c] = mid;
    end
  endtask

  // DRIVERS
  task automatic wait_until(input real time_ns);
    if (time_ns > $realtime) #(time_ns - $realtime);
  endtask

  task automatic drive_dac(input int k);
    dac_line_t line;

    line = dac_case[k];
    dac_rst_n = line.resets[0];
    apb_rst_n = line.resets[1];
    smp_valid = line.valid;
    smp_data  = line.data;
  endtask

  // An APB edge past the last line sees an idle bus.
  task automatic drive_apb(input int j);
    apb_line_t line;

    line = (j < apb_case.size()) ? apb_case[j] : '0;
    apb_psel    = line.sel;
    apb_penable = line.enable;
    apb_pwrite  = line.write;
    apb_paddr   = line.addr;
    apb_pwdata  = line.wdata;
  endtask

  // MAIN SEQUENCE
  // A reset field driven at the time of an APB edge, (10j+5)P, is seen by that edge.
  initial begin : main
    string case_dir;
    bit    dac_ok;
    bit    apb_ok;
    int    apb_needed;
    int    last_edge;

    if (!$value$plusargs("test=%s", test_name)) stop_run("no +test=NAME given");
    if (!$value$plusargs("cases=%s", case_dir)) case_dir = "tests/cases";
    if (!$value$plusargs("max_errors=%d", max_errors)) max_errors = 8;
    if (!$value$plusargs("period_ns=%f", period)) period = 1.0;
    if (period <= 0.0) stop_run("+period_ns must be positive");

    load_dac({case_dir, "/", test_name, ".dac"}, dac_ok);
    if (!dac_ok) stop_run("dac case file missing or malformed");
    load_apb({case_dir, "/", test_name, ".apb"}, apb_ok);
    if (!apb_ok) stop_run("APB case file missing or malformed");

    apb_needed = (dac_case.size() + APB_RATIO - 1) / APB_RATIO;
    if (apb_case.size() != apb_needed && apb_case.size() != dac_case.size() / APB_RATIO)
      stop_run($sformatf("%0d dac lines need %0d APB lines, the APB file has %0d",
                         dac_case.size(), apb_needed, apb_case.size()));
    $display("test %s: %0d dac lines, %0d APB lines, period %0.3f ns",
             test_name, dac_case.size(), apb_case.size(), period);

    // Run on until the last APB line has been checked, holding the last dac line.
    last_edge = dac_case.size();
    if (apb_case.size() > 0 && APB_RATIO * (apb_case.size() - 1) + 4 > last_edge)
      last_edge = APB_RATIO * (apb_case.size() - 1) + 4;
    case_cycles = last_edge;

    for (int k = 0; k <= last_edge; k++) begin
      wait_until(k * period);

      if (k >= 1 && k <= dac_case.size()) begin
        check_code(k - 1);
        check_rules(k - 1);
        watch_gaps(k - 1);
      end
      if (dac_reset_model) begin
        weight_loaded = '0;
        other_staged = 1'b1;
      end
      if (k % APB_RATIO == 4) begin
        if (k / APB_RATIO < apb_case.size()) check_apb(k / APB_RATIO);
        check_ready(k / APB_RATIO);
        mute_write_done  = apb_psel && apb_penable && apb_pwrite && apb_pready === 1'b1 && apb_paddr == 12'h000;
        mute_write_value = apb_pwdata[3:0];
        note_transfer();
      end
      if (total_errors() >= max_errors)
        stop_run($sformatf("stopped after %0d errors", total_errors()));
      if (k == last_edge) break;

      dac_clk = 1'b0;
      if (k % APB_RATIO == 0) begin
        apb_clk = 1'b0;
        drive_apb(k / APB_RATIO);
      end
      if (k < dac_case.size()) drive_dac(k);
      if (k % APB_RATIO == 5) apb_clk = 1'b1;

      wait_until((k + 0.5) * period);
      dac_clk = 1'b1;
    end

    if (watching) close_window();
    finish_run();
  end

  // WATCHDOG
  initial begin : watchdog
    wait (case_cycles > 0);
    #((case_cycles + WATCHDOG_MARGIN) * period);
    stop_run($sformatf("watchdog: no end after %0d dac cycles", case_cycles + WATCHDOG_MARGIN));
  end

endmodule
