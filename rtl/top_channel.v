// Channel slice: mute, restart and hold control, shadow configuration and the feeder.
module top_channel #(
  parameter HALO = 3
) (
  input  wire                        dac_clk,
  input  wire                        scan_en,
  input  wire                        dac_reset_d,
  input  wire                        commit_load,
  input  wire                        cfg_keep,
  input  wire                        mute_async,

  input  wire [1:0]                  staged_mode,
  input  wire [6:0]                  staged_delay,
  input  wire [30*(HALO+1)-1:0]      staged_coef,
  input  wire [7:0]                  staged_weight_rise,
  input  wire [7:0]                  staged_weight_fall,

  input  wire [127:0]                sample_data,
  input  wire                        sample_valid,

  output wire [16*(4+2*HALO)-1:0]    window_even,
  output wire [16*(4+2*HALO)-1:0]    window_odd,
  output reg  [30*(HALO+1)-1:0]      cfg_coef,
  output reg  [7:0]                  cfg_weight_rise,
  output reg  [7:0]                  cfg_weight_fall,
  output reg  [1:0]                  ctl_mute,         // even tile first
  output reg  [3:0]                  ctl_mode,
  output reg  [1:0]                  ctl_hold,
  output reg  [1:0]                  tile_rst_n
);

  localparam COEF_BITS = 30 * (HALO + 1);

  // RESET
  // Each slice keeps its own copy of dac_reset, so the reset net of the
  // feeder stays local. All copies load from the same dac_reset_d.
  reg dac_reset;

  always @(posedge dac_clk) begin
    dac_reset <= dac_reset_d;
  end

  always @(posedge dac_clk) begin
    tile_rst_n <= {2{!dac_reset}};
  end

  // LOAD
  // A reset that finds a commit in progress or just ended keeps the set (cfg_keep), so that the
  // channel resumes with it after the reset.
  reg  load;
  reg  cfg_valid;
  wire clear = dac_reset & !cfg_keep;

  always @(posedge dac_clk) begin
    if (dac_reset)
      load <= 1'b0;
    else
      load <= commit_load;
  end

  always @(posedge dac_clk) begin
    if (clear)
      cfg_valid <= 1'b0;
    else
      cfg_valid <= load | cfg_valid;
  end

  // SHADOW CONFIGURATION
  wire       shadow_clk;
  reg  [1:0] mode;
  reg  [6:0] delay;

  cg_cell u_shadow_gate (
    .clk     (dac_clk),
    .en      (clear | load),
    .test_en (scan_en),
    .gclk    (shadow_clk)
  );

  genvar set;
  wire [COEF_BITS-1:0] default_coef;

  generate
    for (set = 0; set < 3; set = set + 1) begin : coef_default
      assign default_coef[10*(HALO+1)*set +: 10*(HALO+1)] = {{10*HALO{1'b0}}, 10'd256};
    end
  endgenerate

  always @(posedge shadow_clk) begin
    if (clear) begin
      mode <= 2'd0;
      delay <= 7'd0;
      cfg_coef <= default_coef;
      cfg_weight_rise <= 8'd0;
      cfg_weight_fall <= 8'd0;
      ctl_mode <= 4'd0;
    end else begin
      mode <= staged_mode;
      ctl_mode <= {2{staged_mode}};
      delay <= staged_delay;
      cfg_coef <= staged_coef;
      cfg_weight_rise <= staged_weight_rise;
      cfg_weight_fall <= staged_weight_fall;
    end
  end

  wire change = {staged_mode, staged_delay, staged_coef, staged_weight_rise, staged_weight_fall}
             != {mode, delay, cfg_coef, cfg_weight_rise, cfg_weight_fall};

  // MUTE AND RESTART
  // Each tile takes mute, mode and hold from a copy of its own with the same next state, placed
  // at its pins, so that a mute reaches both tiles' gates in the next cycle.
  wire mute_sync;
  reg  mute_q;
  reg  restart_q;

  sync_2ff u_mute_sync (
    .clk (dac_clk),
    .d   (mute_async),
    .q   (mute_sync)
  );

  wire mute_next = dac_reset | mute_sync | !cfg_valid;

  always @(posedge dac_clk) begin
    mute_q <= mute_next;
    ctl_mute <= {2{mute_next}};
    restart_q <= !mute_next & (mute_q | (load & change));
  end

  // FEEDER
  wire current_live;

  top_feeder #(
    .HALO (HALO)
  ) u_feeder (
    .dac_clk      (dac_clk),
    .scan_en      (scan_en),
    .enable       (!mute_q | dac_reset),
    .clear        (restart_q | dac_reset),
    .mode         (mode),
    .delay        (delay),
    .sample_data  (sample_data),
    .sample_valid (sample_valid),
    .window_even  (window_even),
    .window_odd   (window_odd),
    .current_live (current_live)
  );

  // HOLD
  always @(posedge dac_clk) begin
    ctl_hold <= {2{dac_reset | mute_q | restart_q | !current_live}};
  end

endmodule
