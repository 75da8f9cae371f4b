// Equalizer, encoder and glitch compensation for four phases of one channel.
module denc_tile #(
  parameter TAPS = 9
) (
  input  wire                        dac_clk,
  input  wire                        dac_rst_n,
  input  wire [16*(TAPS+3)-1:0]      feed_window,       // 4 + 2*HALO samples
  input  wire [15*(TAPS+1)-1:0]      cfg_coef,          // three sets of HALO+1 coefficients
  input  wire [7:0]                  cfg_weight_rise,
  input  wire [7:0]                  cfg_weight_fall,
  input  wire                        cfg_odd,
  input  wire                        ctl_mute,
  input  wire [1:0]                  ctl_mode,
  input  wire                        ctl_hold,
  input  wire                        scan_en,
  input  wire [3:0]                  scan_in,
  output wire [3:0]                  scan_out,
  output wire [307:0]                code_out,
  output wire [62:0]                 xe_code_out,
  output wire [62:0]                 xw_code_out,
  input  wire [62:0]                 xe_code_in,
  input  wire [62:0]                 xw_code_in
);

  localparam HALO = (TAPS-1)/2;
  localparam TERMS = HALO+1;
  localparam [13:0] MID_VALUE = 14'h2000;                // y = 0 in offset binary

  genvar j;
  genvar p;

  // SCAN
  // The chains are stitched after placement, so the outputs are tied low here.

  assign scan_out = 4'b0000;

  // RESET AND HOLD FLAGS

  wire reset = ~dac_rst_n;

  reg [18:6] hold_q;                                    // one flag per stage, with its word

  always @(posedge dac_clk) begin
    if (reset | ctl_mute) begin
      hold_q <= {13{1'b1}};
    end
    else begin
      hold_q[6] <= ctl_hold;
      hold_q[18:7] <= hold_q[17:6] | {12{ctl_hold}};
    end
  end

  wire code_hold = reset | ctl_mute | ctl_hold | hold_q[18];
  reg code_hold_last;

  always @(posedge dac_clk) begin
    code_hold_last <= code_hold;
  end

  // MODE
  // The mode changes only at a restart, which holds every word in flight, so the tile reads it
  // from a register of its own and the port has a single load.

  reg [1:0] mode_q;
  wire nrz = mode_q == 2'd0;
  wire mix = mode_q == 2'd1;

  always @(posedge dac_clk) begin
    mode_q <= ctl_mode;
  end

  // CLOCK GATES
  // The code register gate also opens when its mid-scale select changes. While muted that is
  // only the first muted edge, after which the register holds mid-scale with its clock stopped.

  wire datapath_enable = ~ctl_mute | reset;
  wire upper_lanes_enable = (~ctl_mute & nrz) | reset;
  wire code_enable = ~ctl_mute | reset | (code_hold ^ code_hold_last);
  wire datapath_clk;
  wire upper_lanes_clk;
  wire code_clk;

  cg_cell u_gate_datapath (
    .clk     (dac_clk),
    .en      (datapath_enable),
    .test_en (scan_en),
    .gclk    (datapath_clk)
  );

  cg_cell u_gate_upper_lanes (
    .clk     (dac_clk),
    .en      (upper_lanes_enable),
    .test_en (scan_en),
    .gclk    (upper_lanes_clk)
  );

  cg_cell u_gate_code (
    .clk     (dac_clk),
    .en      (code_enable),
    .test_en (scan_en),
    .gclk    (code_clk)
  );

  // TILE INPUT REGISTER
  // Coefficients and weights are registered here as well. They change only with a restart,
  // which holds every word in flight, so the extra cycle is never seen at the outputs. Each lane
  // has its own copy of the coefficients, which its multipliers read.

  reg [16*(TAPS+3)-1:0] window_q;
  reg [40*TERMS-1:0]    coefficient_q;
  reg                   upper_lanes_active;
  reg [7:0]             weight_rise_q;
  reg [7:0]             weight_fall_q;

  wire [10*TERMS-1:0] coefficient_set = mode_q[1] ? cfg_coef[20*TERMS +: 10*TERMS]
                                      : mode_q[0] ? cfg_coef[10*TERMS +: 10*TERMS]
                                      : cfg_coef[0 +: 10*TERMS];

  always @(posedge datapath_clk) begin
    window_q <= feed_window;
    upper_lanes_active <= nrz;
    weight_rise_q <= cfg_weight_rise;
    weight_fall_q <= cfg_weight_fall;
  end

  generate
    for (j = 0; j < 4; j = j+1) begin : coefficient_copy
      always @(posedge datapath_clk) begin
        coefficient_q[10*TERMS*j +: 10*TERMS] <= coefficient_set;
      end
    end
  endgenerate

  // EQUALIZER LANES
  // Lanes 2 and 3 run on their own gate and see zero operands in the half-rate modes.

  wire [18:0] lane_result [0:3];

  generate
    for (j = 0; j < 4; j = j+1) begin : lane
      if (j < 2) begin : lower
        tile_lane #(
          .TAPS (TAPS)
        ) u_lane (
          .clk            (datapath_clk),
          .samples        (window_q[16*j +: 16*TAPS]),
          .coefficients   (coefficient_q[10*TERMS*j +: 10*TERMS]),
          .operand_enable (1'b1),
          .result         (lane_result[j])
        );
      end
      else begin : upper
        tile_lane #(
          .TAPS (TAPS)
        ) u_lane (
          .clk            (upper_lanes_clk),
          .samples        (window_q[16*j +: 16*TAPS]),
          .coefficients   (coefficient_q[10*TERMS*j +: 10*TERMS]),
          .operand_enable (upper_lanes_active),
          .result         (lane_result[j])
        );
      end
    end
  endgenerate

  // SATURATE

  wire [13:0] saturated [0:3];
  wire [13:0] negated [0:1];

  generate
    for (j = 0; j < 4; j = j+1) begin : saturate
      wire [18:0] result = lane_result[j];
      wire above = ~result[18] & (result[17:13] != 5'b00000);
      wire below = result[18] & (result[17:13] != 5'b11111);

      assign saturated[j] = above ? 14'h1fff
                          : below ? 14'h2000
                          : result[13:0];
    end

    // The negation of -8192 saturates to 8191.
    for (j = 0; j < 2; j = j+1) begin : negate
      assign negated[j] = (saturated[j] == 14'h2000) ? 14'h1fff : 14'd0 - saturated[j];
    end
  endgenerate

  // MODE STAGE

  wire [13:0] phase [0:3];

  assign phase[0] = saturated[0];
  assign phase[1] = nrz ? saturated[1] : mix ? negated[0] : saturated[0];
  assign phase[2] = nrz ? saturated[2] : saturated[1];
  assign phase[3] = nrz ? saturated[3] : mix ? negated[1] : saturated[1];

  reg [4*14-1:0] offset_q;                              // offset binary, y + 8192

  generate
    for (p = 0; p < 4; p = p+1) begin : offset
      always @(posedge datapath_clk) begin
        offset_q[14*p +: 14] <= {~phase[p][13], phase[p][12:0]};
      end
    end
  endgenerate

  // ENCODER REGISTER
  // A held word is replaced by y = 0 ahead of the decode, so the hold fans out to the six-bit
  // levels and not to the unary bits.

  wire encoder_hold = hold_q[12] | ctl_hold;
  wire [4*14-1:0] encoder_value_next = encoder_hold ? {4{MID_VALUE}} : offset_q;
  wire [4*63-1:0] encoder_unary_next;
  reg  [4*63-1:0] encoder_unary_q;
  reg  [4*14-1:0] encoder_value_q;

  generate
    for (p = 0; p < 4; p = p+1) begin : encode
      tile_unary u_unary (
        .level (encoder_value_next[14*p+8 +: 6]),
        .unary (encoder_unary_next[63*p +: 63])
      );
    end
  endgenerate

  always @(posedge datapath_clk) begin
    encoder_unary_q <= encoder_unary_next;
    encoder_value_q <= encoder_value_next;
  end

  // PARTNER EXCHANGE
  // The even tile takes the odd partner's phase 3 of the previous word from a plain register,
  // because that path crosses both tiles. The odd tile uses the even partner's code in the
  // same cycle.

  reg [62:0] partner_q;

  always @(posedge datapath_clk) begin
    partner_q <= xe_code_in;
  end

  assign xe_code_out = encoder_unary_q[3*63 +: 63];
  assign xw_code_out = encoder_unary_q[3*63 +: 63];

  wire [62:0] partner_code = cfg_odd ? xw_code_in : partner_q;

  // GLITCH COMPENSATION

  wire [13:0] glitch_value [0:3];
  wire [5:0]  correction [0:3];

  generate
    for (p = 0; p < 4; p = p+1) begin : glitch
      wire [62:0] previous;

      if (p == 0) begin : first
        assign previous = partner_code;
      end
      else begin : later
        assign previous = encoder_unary_q[63*(p-1) +: 63];
      end

      tile_glitch u_glitch (
        .clk         (datapath_clk),
        .code        (encoder_unary_q[63*p +: 63]),
        .previous    (previous),
        .value       (encoder_value_q[14*p +: 14]),
        .weight_rise (weight_rise_q),
        .weight_fall (weight_fall_q),
        .value_out   (glitch_value[p]),
        .correction  (correction[p])
      );
    end
  endgenerate

  // CODE REGISTER
  // The hold selects between the decoded word and the mid-scale code at the register's inputs,
  // after the decode, so that the reset and control ports reach the register through one gate
  // and the hold's buffer tree.

  wire [62:0]  mid_unary;
  wire [307:0] code_next;
  reg  [307:0] code_q;

  tile_unary u_mid_unary (
    .level (MID_VALUE[13:8]),
    .unary (mid_unary)
  );

  generate
    for (p = 0; p < 4; p = p+1) begin : code_word
      wire [62:0] unary;

      tile_unary u_unary (
        .level (glitch_value[p][13:8]),
        .unary (unary)
      );

      assign code_next[77*p +: 77] = code_hold ? {6'd0, mid_unary, MID_VALUE[7:0]}
                                   : {correction[p], unary, glitch_value[p][7:0]};
    end
  endgenerate

  always @(posedge code_clk) begin
    code_q <= code_next;
  end

  assign code_out = code_q;

endmodule
