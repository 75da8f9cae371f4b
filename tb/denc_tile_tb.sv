`timescale 1ns/1ps

module denc_tile_tb;

  // SIZES
  localparam int TAPS = 9;
  localparam int HALO = (TAPS - 1) / 2;
  localparam int TERMS = HALO + 1;
  localparam int WINDOW = 4 + 2 * HALO;
  localparam int WORD_BITS = 77;
  localparam int START_CYCLES = 12;           // reset at the start, long enough to flush the tile
  localparam int WATCHDOG_MARGIN = 1000;
  localparam logic [WORD_BITS-1:0] MID_SCALE = {6'd0, 31'd0, {32{1'b1}}, 8'd0};
  localparam logic [13:0] MID_VALUE = 14'h2000;

  // DEVICE UNDER TEST
  logic                    dac_clk         = 1'b0;
  logic                    dac_rst_n       = 1'b0;
  logic [16*WINDOW-1:0]    feed_window     = '0;
  logic [30*TERMS-1:0]     cfg_coef        = '0;
  logic [7:0]              cfg_weight_rise = '0;
  logic [7:0]              cfg_weight_fall = '0;
  logic                    cfg_odd         = 1'b0;
  logic                    ctl_mute        = 1'b1;
  logic [1:0]              ctl_mode        = '0;
  logic                    ctl_hold        = 1'b1;
  logic                    scan_en         = 1'b0;
  logic [3:0]              scan_in         = '0;
  wire  [3:0]              scan_out;
  wire  [4*WORD_BITS-1:0]  code_out;
  wire  [62:0]             xe_code_out;
  wire  [62:0]             xw_code_out;
  logic [62:0]             xe_code_in      = '0;
  logic [62:0]             xw_code_in      = '0;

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
  string test_name;
  real   period = 1.0;
  int    cycles = 3000;
  int    max_errors = 8;
  int    code_errors = 0;
  int    exchange_errors = 0;
  int    edges_checked = 0;
  int    live_words = 0;                      // phase words compared that were not mid-scale
  int    held_edges = 0;                      // edges with a flagged word and ctl_hold low
  int    lone_resets = 0;                     // reset edges with ctl_mute and ctl_hold low
  int    foreign_lanes = 0;                   // unflagged words with lane 2 and 3 results of others

  // PSEUDO-RANDOM SOURCE
  // A plain xorshift, so every simulator draws the same stimulus from the same seed.
  logic [31:0] random_state = 32'h2545_f491;

  function automatic logic [31:0] random_word();
    random_state ^= random_state << 13;
    random_state ^= random_state >> 17;
    random_state ^= random_state << 5;
    return random_state;
  endfunction

  function automatic int random_below(input int limit);
    return int'(random_word() % limit);
  endfunction

  function automatic bit chance(input int per_mille);
    return random_below(1000) < per_mille;
  endfunction

  // TEST PROFILES
  // Each event rate is per mille and cycle.
  int  reset_rate;
  int  lone_reset_share;                      // per mille of resets with ctl_mute low
  int  mute_rate;
  int  hold_rate;
  int  hold_length;
  int  restart_rate;
  int  restart_length;
  int  unmute_restart_share;
  int  mode_rate;                             // mode changes with no hold
  bit  full_scale;

  task automatic set_profile(output bit known);
    known = 1'b1;
    reset_rate = 0;
    lone_reset_share = 0;
    mute_rate = 0;
    hold_rate = 0;
    hold_length = 12;
    restart_rate = 4;
    restart_length = 16;
    unmute_restart_share = 500;
    mode_rate = 0;
    full_scale = 1'b0;
    case (test_name)
      "traffic": ;
      "holds": begin
        hold_rate = 60;
      end
      "mutes": begin
        mute_rate = 20;
        hold_rate = 5;
        mode_rate = 20;
      end
      "resets": begin
        reset_rate = 15;
        lone_reset_share = 600;
        mute_rate = 5;
        hold_rate = 5;
      end
      "saturation": begin
        full_scale = 1'b1;
        hold_rate = 20;
        restart_rate = 10;
      end
      default: known = 1'b0;
    endcase
  endtask

  // CONFIGURATION
  // The configuration changes only on an edge followed by one that holds, mutes or resets the
  // tile, as the top's restart does. Every word partly computed with the old set is then held.
  function automatic logic [9:0] draw_coefficient(input int k);
    if (full_scale) return chance(500) ? 10'h1ff : 10'h200;
    if (k == 0) return 10'(160 + random_below(192));
    return 10'(random_below(161) - 80);
  endfunction

  task automatic draw_configuration();
    for (int m = 0; m < 3; m++)
      for (int k = 0; k < TERMS; k++)
        cfg_coef[10*(TERMS*m+k) +: 10] = draw_coefficient(k);
    ctl_mode = 2'(random_below(3));
    if (full_scale) begin
      cfg_weight_rise = chance(500) ? 8'hff : 8'(random_below(256));
      cfg_weight_fall = chance(500) ? 8'hff : 8'(random_below(256));
    end else begin
      cfg_weight_rise = 8'(random_below(256));
      cfg_weight_fall = 8'(random_below(256));
    end
  endtask

  // SAMPLES AND PARTNER CODES
  logic signed [15:0] walk = '0;

  function automatic logic [62:0] thermometer(input logic [5:0] level);
    return 63'((64'd1 << level) - 64'd1);
  endfunction

  function automatic logic [15:0] draw_sample();
    logic [31:0] bits;

    if (full_scale) return chance(500) ? 16'h7fff : 16'h8000;
    bits = random_word();
    case (random_below(4))
      0: return bits[15:0];
      1: return 16'(random_below(2049) - 1024);
      default: begin
        walk = walk + 16'(random_below(4097) - 2048);
        return walk;
      end
    endcase
  endfunction

  function automatic logic [62:0] draw_partner();
    if (full_scale) return chance(500) ? 63'd0 : {63{1'b1}};
    case (random_below(3))
      0: return thermometer(6'd32);
      1: return chance(500) ? 63'd0 : {63{1'b1}};
      default: return thermometer(6'(random_below(64)));
    endcase
  endfunction

  // STIMULUS
  int  reset_left = 0;
  bit  reset_muted = 1'b0;
  int  mute_left = 0;
  int  hold_left = 0;
  int  restart_left = 0;
  bit  restart_due = 1'b0;                    // the configuration changed at the last edge

  task automatic drive_inputs(input int k);
    bit quiet_next;

    for (int i = 0; i < WINDOW; i++) feed_window[16*i +: 16] = draw_sample();
    xe_code_in = draw_partner();
    xw_code_in = draw_partner();

    if (k < START_CYCLES) begin
      dac_rst_n = 1'b0;
      ctl_mute = 1'b1;
      ctl_hold = 1'b1;
      if (k == 0) draw_configuration();
      return;
    end

    if (restart_due) begin
      restart_left = 1 + random_below(restart_length);
      restart_due = 1'b0;
    end
    if (reset_left == 0 && chance(reset_rate)) begin
      reset_left = 1 + random_below(6);
      reset_muted = !chance(lone_reset_share);
    end
    if (mute_left == 0 && chance(mute_rate)) mute_left = 1 + random_below(30);
    if (hold_left == 0 && chance(hold_rate)) hold_left = 1 + random_below(hold_length);

    dac_rst_n = reset_left == 0;
    ctl_mute = mute_left > 0 || (reset_left > 0 && reset_muted);
    ctl_hold = hold_left > 0 || restart_left > 0;

    // A change under a mute or reset that lasts one more edge needs no restart of its own.
    quiet_next = mute_left > 1 || reset_left > 1;
    if (chance(restart_rate) || (quiet_next && chance(100))) begin
      draw_configuration();
      restart_due = !quiet_next || chance(300);
    end

    // A mode change with no hold, which the top never drives. Lanes 2 and 3 then resume with
    // the results that their gate kept since the tile last ran in NRZ.
    if (mode_rate > 0 && chance(mode_rate)) ctl_mode = 2'(random_below(3));

    if (reset_left > 0) reset_left--;
    if (hold_left > 0) hold_left--;
    if (restart_left > 0) restart_left--;
    if (mute_left > 0) begin
      mute_left--;
      if (mute_left == 0 && chance(unmute_restart_share)) restart_due = 1'b1;
    end
  endtask

  // REFERENCE MODEL
  // One call per edge, with the inputs that the edge samples. A word's lanes multiply with the
  // coefficient register of the tile, loaded on the edge before, and its phases are formed at
  // the mode stage with the mode of that edge. Lanes 2 and 3 move only on the edges that their
  // own gate passes, so after a stop they resume with the results of older words.
  typedef struct packed {
    int                   tag;                // entry edge, -1 for operands held at zero
    logic [16*WINDOW-1:0] window;
    logic [2*14-1:0]      result;             // lanes 2 and 3
  } upper_t;

  typedef struct packed {
    int                   tag;
    logic [16*WINDOW-1:0] window;
    logic [2*14-1:0]      result;             // lanes 0 and 1, from stage 8 on
    logic [7:0]           weight_rise;
    logic [7:0]           weight_fall;
  } lanes_t;

  typedef struct packed {
    logic [4*14-1:0] value;                   // offset binary of phases 0 to 3
    logic [7:0]      weight_rise;
    logic [7:0]      weight_fall;
  } word_t;

  typedef struct packed {
    logic [4*14-1:0] value;
    logic [4*6-1:0]  correction;
  } result_t;

  lanes_t  stage [6:10];
  upper_t  upper [7:10];
  bit      upper_active = 1'b0;               // NRZ at the last datapath edge
  logic [10*TERMS-1:0] coefficient_model = '0;
  word_t   mode_stage;
  word_t   encoder;
  result_t counted [13:15];
  logic [62:0] partner_model = '0;
  logic [15:6] hold_model = '1;
  logic [4*WORD_BITS-1:0] code_model = {4{MID_SCALE}};

  function automatic logic signed [13:0] equalize(input logic [16*WINDOW-1:0] window,
                                                  input int lane, input logic [10*TERMS-1:0] set);
    longint accumulator;
    longint rounded;
    longint coefficient;
    longint early;
    longint late;

    accumulator = 512;
    for (int k = 0; k <= HALO; k++) begin
      coefficient = longint'($signed(set[10*k +: 10]));
      early = longint'($signed(window[16*(lane+HALO-k) +: 16]));
      late = longint'($signed(window[16*(lane+HALO+k) +: 16]));
      accumulator += (k == 0) ? coefficient * early : coefficient * (early + late);
    end
    rounded = accumulator >>> 10;
    if (rounded > 8191) rounded = 8191;
    if (rounded < -8192) rounded = -8192;
    return 14'(rounded);
  endfunction

  function automatic logic signed [13:0] negate(input logic signed [13:0] y);
    return (y == -14'sd8192) ? 14'sd8191 : -y;
  endfunction

  function automatic lanes_t sample_word(input int k);
    lanes_t word;

    word.tag = k;
    word.window = feed_window;
    word.result = '0;
    word.weight_rise = cfg_weight_rise;
    word.weight_fall = cfg_weight_fall;
    return word;
  endfunction

  function automatic logic [2*14-1:0] equalize_pair(input logic [16*WINDOW-1:0] window,
                                                    input int first_lane);
    return {equalize(window, first_lane + 1, coefficient_model),
            equalize(window, first_lane, coefficient_model)};
  endfunction

  function automatic word_t map_phases(input lanes_t lower, input upper_t upper_result);
    word_t word;
    logic signed [13:0] y [4];
    logic signed [13:0] phase [4];

    y[0] = lower.result[0 +: 14];
    y[1] = lower.result[14 +: 14];
    y[2] = upper_result.result[0 +: 14];
    y[3] = upper_result.result[14 +: 14];

    // Element by element, because one simulator drops a function call inside a pattern.
    phase[0] = y[0];
    case (ctl_mode)
      2'd0: begin
        phase[1] = y[1];
        phase[2] = y[2];
        phase[3] = y[3];
      end
      2'd1: begin
        phase[1] = negate(y[0]);
        phase[2] = y[1];
        phase[3] = negate(y[1]);
      end
      default: begin
        phase[1] = y[0];
        phase[2] = y[1];
        phase[3] = y[1];
      end
    endcase
    for (int p = 0; p < 4; p++) word.value[14*p +: 14] = phase[p] + 14'sd8192;
    word.weight_rise = lower.weight_rise;
    word.weight_fall = lower.weight_fall;
    return word;
  endfunction

  function automatic logic [5:0] correct(input logic [62:0] code, input logic [62:0] previous,
                                         input logic [7:0] weight_rise, input logic [7:0] weight_fall);
    int rise = $countones(code & ~previous);
    int fall = $countones(previous & ~code);
    int sum = int'(weight_rise) * rise - int'(weight_fall) * fall + 8;
    int scaled = sum >>> 4;

    if (scaled > 31) scaled = 31;
    if (scaled < -32) scaled = -32;
    return 6'(scaled);
  endfunction

  task automatic model_edge(input int k);
    bit          reset;
    bit          running;
    bit          upper_running;
    result_t     result;
    upper_t      upper_next [7:10];
    logic [62:0] previous;
    logic [13:0] value;

    reset = !dac_rst_n;
    running = !ctl_mute || reset;
    upper_running = (!ctl_mute && ctl_mode == 2'd0) || reset;

    // Code register
    if (reset || ctl_mute || ctl_hold || hold_model[15]) begin
      code_model = {4{MID_SCALE}};
    end else begin
      for (int p = 0; p < 4; p++) begin
        value = counted[15].value[14*p +: 14];
        code_model[WORD_BITS*p +: WORD_BITS] = {counted[15].correction[6*p +: 6],
                                                thermometer(value[13:8]), value[7:0]};
      end
    end

    // Datapath, whose clock stops while muted
    if (running) begin
      counted[15] = counted[14];
      counted[14] = counted[13];
      for (int p = 0; p < 4; p++) begin
        previous = (p > 0) ? thermometer(encoder.value[14*(p-1)+8 +: 6])
                 : cfg_odd ? xw_code_in : partner_model;
        result.value[14*p +: 14] = encoder.value[14*p +: 14];
        result.correction[6*p +: 6] = correct(thermometer(encoder.value[14*p+8 +: 6]), previous,
                                              encoder.weight_rise, encoder.weight_fall);
      end
      counted[13] = result;
      partner_model = xe_code_in;
      encoder = mode_stage;
      if (hold_model[11] || ctl_hold) encoder.value = {4{MID_VALUE}};
      if (!hold_model[10] && !ctl_hold && ctl_mode == 2'd0 && upper[10].tag != stage[10].tag)
        foreign_lanes++;
      mode_stage = map_phases(stage[10], upper[10]);
    end

    // Lanes 2 and 3, with their operands held at zero unless the last datapath edge was NRZ
    if (upper_running) begin
      upper_next[10] = upper[9];
      upper_next[9] = upper[8];
      upper_next[8] = upper[7];
      if (upper_active) upper_next[8].result = equalize_pair(upper[7].window, 2);
      else upper_next[8] = '{tag: -1, window: '0, result: '0};
      upper_next[7] = '{tag: stage[6].tag, window: stage[6].window, result: '0};
      upper = upper_next;
    end

    if (running) begin
      stage[10] = stage[9];
      stage[9] = stage[8];
      stage[8] = stage[7];
      stage[8].result = equalize_pair(stage[7].window, 0);
      stage[7] = stage[6];
      stage[6] = sample_word(k);
      upper_active = ctl_mode == 2'd0;
      coefficient_model = cfg_coef[10*TERMS*ctl_mode +: 10*TERMS];
    end

    // Hold flags
    if (reset || ctl_mute) hold_model = '1;
    else hold_model = {hold_model[14:6] | {9{ctl_hold}}, ctl_hold};
  endtask

  // CHECKS
  task automatic stop_run(input string reason);
    $display("%s", reason);
    $display("BENCH FAIL");
    $finish;
    // Some simulators run the calling process on after $finish, so it waits here.
    #1;
  endtask

  task automatic check_outputs(input int k);
    logic [WORD_BITS-1:0] expected;
    logic [WORD_BITS-1:0] actual;
    logic [62:0]          exchange;

    edges_checked++;
    for (int p = 0; p < 4; p++) begin
      expected = code_model[WORD_BITS*p +: WORD_BITS];
      actual = code_out[WORD_BITS*p +: WORD_BITS];
      if (actual !== expected) begin
        code_errors++;
        $display("MISMATCH edge %0d phase %0d: expected %h actual %h", k, p, expected, actual);
        $display("  corr %h/%h level %0d/%0d binary %h/%h", expected[76:71], actual[76:71],
                 $countones(expected[70:8]), $countones(actual[70:8]), expected[7:0], actual[7:0]);
      end else if (expected != MID_SCALE) begin
        live_words++;
      end
    end

    exchange = thermometer(encoder.value[3*14+8 +: 6]);
    if (xe_code_out !== exchange || xw_code_out !== exchange) begin
      exchange_errors++;
      $display("MISMATCH edge %0d exchange: expected %h actual east %h west %h", k, exchange,
               xe_code_out, xw_code_out);
    end
  endtask

  // Counts of the cases that only a bench of the tile alone can drive, sampled before the edge.
  task automatic count_cases();
    if (dac_rst_n && !ctl_mute && !ctl_hold && hold_model[15]) held_edges++;
    if (!dac_rst_n && !ctl_mute && !ctl_hold && !hold_model[15]) lone_resets++;
  endtask

  task automatic wait_until(input real time_ns);
    if (time_ns > $realtime) #(time_ns - $realtime);
  endtask

  // MAIN SEQUENCE
  // Inputs change at kP, the clock rises at (k+0.5)P and the outputs of edge k are compared at
  // (k+1)P.
  initial begin : main
    bit    known;
    int    seed;
    int    odd;

    if (!$value$plusargs("test=%s", test_name)) stop_run("no +test=NAME given");
    if (!$value$plusargs("odd=%d", odd)) odd = 0;
    if (!$value$plusargs("seed=%d", seed)) seed = 1;
    if (!$value$plusargs("cycles=%d", cycles)) cycles = 3000;
    if (!$value$plusargs("max_errors=%d", max_errors)) max_errors = 8;
    if (!$value$plusargs("period_ns=%f", period)) period = 1.0;
    if (period <= 0.0) stop_run("+period_ns must be positive");
    set_profile(known);
    if (!known) stop_run({"unknown test ", test_name});
    if (cycles <= START_CYCLES) stop_run("+cycles must exceed the start reset");

    cfg_odd = odd != 0;
    random_state = 32'h2545_f491 ^ (32'(seed) * 32'h9e37_79b9) ^ 32'(odd);
    for (int i = 0; i < test_name.len(); i++)
      random_state = (random_state << 5) ^ (random_state >> 27) ^ 32'(test_name[i]);
    if (random_state == 0) random_state = 1;
    $display("test %s odd %0d seed %0d: %0d cycles, period %0.3f ns", test_name, odd, seed, cycles, period);

    for (int k = 0; k <= cycles; k++) begin
      wait_until(k * period);
      if (k > START_CYCLES) check_outputs(k - 1);
      if (code_errors + exchange_errors >= max_errors)
        stop_run($sformatf("stopped after %0d errors", code_errors + exchange_errors));
      if (k == cycles) break;

      dac_clk = 1'b0;
      drive_inputs(k);
      count_cases();
      model_edge(k);
      wait_until((k + 0.5) * period);
      dac_clk = 1'b1;
    end

    $display("edges compared %0d, live words %0d, edges held by the flags alone %0d, lone reset edges %0d",
             edges_checked, live_words, held_edges, lone_resets);
    $display("unflagged words with lane 2 and 3 results of another word %0d", foreign_lanes);
    $display("code word mismatches %0d, exchange mismatches %0d", code_errors, exchange_errors);
    if (live_words == 0) begin
      $display("no live code word was compared");
      $display("BENCH FAIL");
    end else if (mode_rate > 0 && foreign_lanes == 0) begin
      $display("no mode change reached a word in the tile");
      $display("BENCH FAIL");
    end else if (code_errors + exchange_errors == 0) begin
      $display("BENCH PASS");
    end else begin
      $display("BENCH FAIL");
    end
    $finish;
  end

  // WATCHDOG
  initial begin : watchdog
    #1;
    #((cycles + WATCHDOG_MARGIN) * period);
    stop_run("watchdog: the run did not end");
  end

endmodule
