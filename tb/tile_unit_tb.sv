`timescale 1ns/1ps

module tile_unit_tb;

  // SIZES
  localparam int PHASES = 4;
  localparam int WORD_BITS = 77;
  localparam int LINE_BITS = 940;
  localparam int MAX_LINES = 2048;
  localparam int WATCHDOG_MARGIN = 200;       // cycles allowed beyond the vectors
  localparam int REPORTED = 8;                // mismatches printed in full

  // One line of tests/cases/tile_unit_NAME.hex, as model/tile_vectors.py packs it.
  typedef struct packed {
    logic [3:0]   marker;                     // 4'ha on every line
    logic [3:0]   checks;                     // bit 0 code_out, bit 1 xe/xw_code_out
    logic [3:0]   control;                    // dac_rst_n, ctl_mute, ctl_hold, cfg_odd
    logic [3:0]   mode;
    logic [7:0]   weight_rise;
    logic [7:0]   weight_fall;
    logic [191:0] window;
    logic [151:0] coef;
    logic [63:0]  xe_in;
    logic [63:0]  xw_in;
    logic [307:0] code;
    logic [63:0]  xe_out;
    logic [63:0]  xw_out;
  } line_t;

  // DEVICE UNDER TEST
  logic         dac_clk         = 1'b0;
  logic         dac_rst_n       = 1'b1;
  logic [191:0] feed_window     = '0;
  logic [149:0] cfg_coef        = '0;
  logic [7:0]   cfg_weight_rise = '0;
  logic [7:0]   cfg_weight_fall = '0;
  logic         cfg_odd         = 1'b0;
  logic         ctl_mute        = 1'b0;
  logic [1:0]   ctl_mode        = '0;
  logic         ctl_hold        = 1'b0;
  logic         scan_en         = 1'b0;
  logic [3:0]   scan_in         = '0;
  wire  [3:0]   scan_out;
  wire  [307:0] code_out;
  wire  [62:0]  xe_code_out;
  wire  [62:0]  xw_code_out;
  logic [62:0]  xe_code_in      = '0;
  logic [62:0]  xw_code_in      = '0;

  denc_tile dut (
    .dac_clk         (dac_clk),
    .dac_rst_n       (dac_rst_n),
    .feed_window     (feed_window),
    .cfg_coef        (cfg_coef),
    .cfg_weight_rise (cfg_weight_rise),
    .cfg_weight_fall (cfg_weight_fall),
    .cfg_odd         (cfg_odd),
    .ctl_mute        (ctl_mute),
    .ctl_mode        (ctl_mode),
    .ctl_hold        (ctl_hold),
    .scan_en         (scan_en),
    .scan_in         (scan_in),
    .scan_out        (scan_out),
    .code_out        (code_out),
    .xe_code_out     (xe_code_out),
    .xw_code_out     (xw_code_out),
    .xe_code_in      (xe_code_in),
    .xw_code_in      (xw_code_in)
  );

  // RUN STATE
  logic [LINE_BITS-1:0] vectors [0:MAX_LINES-1];
  string test_name;
  real   period = 1.0;
  int    lines = 0;
  int    max_errors = 20;
  int    code_errors = 0;
  int    exchange_errors = 0;
  int    code_checked = 0;
  int    exchange_checked = 0;

  // ENDING A RUN
  // A failure also raises $error, so that a simulator run alone exits with an error.
  task automatic stop_run(input string reason);
    $display("%s", reason);
    $display("BENCH FAIL");
    $error("%s", reason);
    $finish;
    #1;
  endtask

  function automatic int total_errors();
    return code_errors + exchange_errors;
  endfunction

  // COMPARES
  task automatic report_code(input int k, input int p, input logic [WORD_BITS-1:0] expected,
                             input logic [WORD_BITS-1:0] actual);
    code_errors++;
    if (total_errors() > REPORTED) return;
    $display("MISMATCH edge %0d phase %0d: expected %h actual %h", k, p, expected, actual);
    $display("  corr %h/%h level %0d/%0d binary %h/%h", expected[76:71], actual[76:71],
             $countones(expected[70:8]), $countones(actual[70:8]), expected[7:0], actual[7:0]);
  endtask

  task automatic report_exchange(input int k, input string name, input logic [62:0] expected,
                                 input logic [62:0] actual);
    exchange_errors++;
    if (total_errors() > REPORTED) return;
    $display("MISMATCH edge %0d %s: expected %h actual %h", k, name, expected, actual);
  endtask

  task automatic check_line(input int k);
    line_t line;

    line = line_t'(vectors[k]);
    if (line.checks[0]) begin
      code_checked++;
      if (code_out !== line.code)
        for (int p = 0; p < PHASES; p++)
          if (code_out[WORD_BITS*p +: WORD_BITS] !== line.code[WORD_BITS*p +: WORD_BITS])
            report_code(k, p, line.code[WORD_BITS*p +: WORD_BITS], code_out[WORD_BITS*p +: WORD_BITS]);
    end
    if (line.checks[1]) begin
      exchange_checked++;
      if (xe_code_out !== line.xe_out[62:0]) report_exchange(k, "xe_code_out", line.xe_out[62:0], xe_code_out);
      if (xw_code_out !== line.xw_out[62:0]) report_exchange(k, "xw_code_out", line.xw_out[62:0], xw_code_out);
    end
  endtask

  // DRIVERS
  task automatic wait_until(input real time_ns);
    if (time_ns > $realtime) #(time_ns - $realtime);
  endtask

  task automatic drive_line(input int k);
    line_t line;

    line = line_t'(vectors[k]);
    dac_rst_n       = line.control[0];
    ctl_mute        = line.control[1];
    ctl_hold        = line.control[2];
    cfg_odd         = line.control[3];
    ctl_mode        = line.mode[1:0];
    cfg_weight_rise = line.weight_rise;
    cfg_weight_fall = line.weight_fall;
    feed_window     = line.window;
    cfg_coef        = line.coef[149:0];
    xe_code_in      = line.xe_in[62:0];
    xw_code_in      = line.xw_in[62:0];
  endtask

  // MAIN SEQUENCE
  // Line k is driven at kP, dac_clk rises at (k+0.5)P and the outputs after that edge are
  // compared at (k+1)P, before line k+1 is driven.
  initial begin : main
    string path;

    if (!$value$plusargs("test=%s", test_name)) stop_run("no +test=NAME given");
    if (!$value$plusargs("max_errors=%d", max_errors)) max_errors = 20;
    if (!$value$plusargs("period_ns=%f", period)) period = 1.0;
    if (period <= 0.0) stop_run("+period_ns must be positive");

    path = {"tests/cases/tile_unit_", test_name, ".hex"};
    $readmemh(path, vectors);
    while (lines < MAX_LINES && vectors[lines][LINE_BITS-1 -: 4] === 4'ha) lines++;
    if (lines == 0) stop_run($sformatf("%s is missing or holds no vectors", path));
    if (lines == MAX_LINES) stop_run($sformatf("%s has more than %0d lines", path, MAX_LINES));
    $display("test %s: %0d lines, period %0.3f ns", test_name, lines, period);

    for (int k = 0; k <= lines; k++) begin
      wait_until(k * period);
      if (k >= 1) check_line(k - 1);
      if (total_errors() >= max_errors)
        stop_run($sformatf("stopped after %0d mismatches", total_errors()));
      if (k == lines) break;

      dac_clk = 1'b0;
      drive_line(k);
      wait_until((k + 0.5) * period);
      dac_clk = 1'b1;
    end

    $display("code_out compared on %0d lines, %0d mismatches; xe/xw_code_out on %0d lines, %0d mismatches",
             code_checked, code_errors, exchange_checked, exchange_errors);
    if (code_checked == 0 || exchange_checked == 0) stop_run("nothing was compared");
    if (total_errors() > 0) stop_run($sformatf("%0d mismatches", total_errors()));
    $display("BENCH PASS");
    $finish;
  end

  // WATCHDOG
  initial begin : watchdog
    wait (lines > 0);
    #((lines + WATCHDOG_MARGIN) * period);
    stop_run($sformatf("watchdog: no end after %0d cycles", lines + WATCHDOG_MARGIN));
  end

endmodule
