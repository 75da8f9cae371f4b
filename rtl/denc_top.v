// Top level of the DENC: register file, dac control, four channel slices and eight tiles.
module denc_top #(
  parameter TAPS = 9
) (
  input  wire          dac_clk,
  input  wire          dac_rst_n,
  input  wire [511:0]  smp_data,
  input  wire [3:0]    smp_valid,
  output wire [2463:0] code_out,

  input  wire          apb_clk,
  input  wire          apb_rst_n,
  input  wire          apb_psel,
  input  wire          apb_penable,
  input  wire          apb_pwrite,
  input  wire [11:0]   apb_paddr,
  input  wire [31:0]   apb_pwdata,
  output wire [31:0]   apb_prdata,
  output wire          apb_pready,
  output wire          apb_pslverr,

  input  wire          scan_en,
  input  wire [40:0]   scan_in,
  output wire [40:0]   scan_out
);

  localparam HALO = (TAPS - 1) / 2;
  localparam WINDOW_BITS = 16 * (4 + 2 * HALO);
  localparam COEF_BITS = 30 * (HALO + 1);

  // REGISTER FILE
  wire [3:0]           mute;
  wire                 commit_req;
  wire                 commit_ack;
  wire                 apb_reset;
  wire                 cfg_keep;
  wire                 cfg_loaded;
  wire [7:0]           staged_mode;
  wire [27:0]          staged_delay;
  wire [COEF_BITS-1:0] staged_coef;
  wire [31:0]          staged_weight_rise;
  wire [31:0]          staged_weight_fall;

  top_register_file #(
    .COEF_COUNT (HALO + 1)
  ) u_register_file (
    .apb_clk            (apb_clk),
    .apb_rst_n          (apb_rst_n),
    .apb_psel           (apb_psel),
    .apb_penable        (apb_penable),
    .apb_pwrite         (apb_pwrite),
    .apb_paddr          (apb_paddr),
    .apb_pwdata         (apb_pwdata),
    .apb_prdata         (apb_prdata),
    .apb_pready         (apb_pready),
    .apb_pslverr        (apb_pslverr),
    .scan_en            (scan_en),
    .apb_reset          (apb_reset),
    .mute               (mute),
    .commit_req         (commit_req),
    .commit_ack         (commit_ack),
    .cfg_loaded         (cfg_loaded),
    .staged_mode        (staged_mode),
    .staged_delay       (staged_delay),
    .staged_coef        (staged_coef),
    .staged_weight_rise (staged_weight_rise),
    .staged_weight_fall (staged_weight_fall)
  );

  // DAC CONTROL
  wire dac_reset_d;
  wire commit_load;

  top_dac_control u_dac_control (
    .dac_clk     (dac_clk),
    .dac_rst_n   (dac_rst_n),
    .apb_reset   (apb_reset),
    .commit_req  (commit_req),
    .dac_reset_d (dac_reset_d),
    .commit_load (commit_load),
    .commit_ack  (commit_ack),
    .cfg_keep    (cfg_keep),
    .cfg_loaded  (cfg_loaded)
  );

  // CHANNEL SLICES
  wire [8*WINDOW_BITS-1:0] feed_window;
  wire [4*COEF_BITS-1:0]   cfg_coef;
  wire [31:0]              cfg_weight_rise;
  wire [31:0]              cfg_weight_fall;
  wire [7:0]               ctl_mute;                 // one copy per tile
  wire [15:0]              ctl_mode;
  wire [7:0]               ctl_hold;
  wire [7:0]               tile_rst_n;

  genvar channel;

  generate
    for (channel = 0; channel < 4; channel = channel + 1) begin : chan
      top_channel #(
        .HALO (HALO)
      ) u_channel (
        .dac_clk            (dac_clk),
        .scan_en            (scan_en),
        .dac_reset_d        (dac_reset_d),
        .commit_load        (commit_load),
        .cfg_keep           (cfg_keep),
        .mute_async         (mute[channel]),
        .staged_mode        (staged_mode[2*channel +: 2]),
        .staged_delay       (staged_delay[7*channel +: 7]),
        .staged_coef        (staged_coef),
        .staged_weight_rise (staged_weight_rise[8*channel +: 8]),
        .staged_weight_fall (staged_weight_fall[8*channel +: 8]),
        .sample_data        (smp_data[128*channel +: 128]),
        .sample_valid       (smp_valid[channel]),
        .window_even        (feed_window[WINDOW_BITS*(2*channel) +: WINDOW_BITS]),
        .window_odd         (feed_window[WINDOW_BITS*(2*channel+1) +: WINDOW_BITS]),
        .cfg_coef           (cfg_coef[COEF_BITS*channel +: COEF_BITS]),
        .cfg_weight_rise    (cfg_weight_rise[8*channel +: 8]),
        .cfg_weight_fall    (cfg_weight_fall[8*channel +: 8]),
        .ctl_mute           (ctl_mute[2*channel +: 2]),
        .ctl_mode           (ctl_mode[4*channel +: 4]),
        .ctl_hold           (ctl_hold[2*channel +: 2]),
        .tile_rst_n         (tile_rst_n[2*channel +: 2])
      );
    end
  endgenerate

  // TILES
  wire [8*63-1:0] xe_code_out;
  wire [8*63-1:0] xw_code_out;
  wire [8*63-1:0] xe_code_in;
  wire [8*63-1:0] xw_code_in;

  genvar tile;

  generate
    for (tile = 0; tile < 8; tile = tile + 1) begin : tiles
      localparam CHANNEL = tile / 2;

      // The exchange inputs that face the neighbouring channel are tied low.
      if (tile % 2 == 0) begin : even
        assign xe_code_in[63*tile +: 63] = xw_code_out[63*(tile+1) +: 63];
        assign xw_code_in[63*tile +: 63] = 63'd0;
      end else begin : odd
        assign xe_code_in[63*tile +: 63] = 63'd0;
        assign xw_code_in[63*tile +: 63] = xe_code_out[63*(tile-1) +: 63];
      end

      denc_tile u_tile (
        .dac_clk         (dac_clk),
        .dac_rst_n       (tile_rst_n[tile]),
        .feed_window     (feed_window[WINDOW_BITS*tile +: WINDOW_BITS]),
        .cfg_coef        (cfg_coef[COEF_BITS*CHANNEL +: COEF_BITS]),
        .cfg_weight_rise (cfg_weight_rise[8*CHANNEL +: 8]),
        .cfg_weight_fall (cfg_weight_fall[8*CHANNEL +: 8]),
        .cfg_odd         (tile % 2 == 1),
        .ctl_mute        (ctl_mute[tile]),
        .ctl_mode        (ctl_mode[2*tile +: 2]),
        .ctl_hold        (ctl_hold[tile]),
        .scan_en         (scan_en),
        .scan_in         (scan_in[4*tile +: 4]),
        .scan_out        (scan_out[4*tile +: 4]),
        .code_out        (code_out[308*tile +: 308]),
        .xe_code_out     (xe_code_out[63*tile +: 63]),
        .xw_code_out     (xw_code_out[63*tile +: 63]),
        .xe_code_in      (xe_code_in[63*tile +: 63]),
        .xw_code_in      (xw_code_in[63*tile +: 63])
      );
    end
  endgenerate

  // The top's own chains are stitched after placement.
  assign scan_out[40:32] = 9'd0;

endmodule
