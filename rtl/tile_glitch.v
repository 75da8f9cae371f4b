// Transition counts and correction of one phase against its preceding code.
module tile_glitch (
  input  wire        clk,
  input  wire [62:0] code,
  input  wire [62:0] previous,
  input  wire [13:0] value,
  input  wire [7:0]  weight_rise,
  input  wire [7:0]  weight_fall,
  output reg  [13:0] value_out,
  output reg  [5:0]  correction
);

  genvar g;

  // FIRST ADDER LEVEL
  // Only the AND terms and one full-adder level sit in front of this register, because the odd
  // tile's previous code arrives from the partner tile late in the cycle.

  wire [62:0] rise_bits = code & ~previous;
  wire [62:0] fall_bits = previous & ~code;
  wire [44:0] rise_level;
  wire [44:0] fall_level;

  generate
    for (g = 0; g < 9; g = g+1) begin : level
      wire [6:0] rise = rise_bits[7*g +: 7];
      wire [6:0] fall = fall_bits[7*g +: 7];

      assign rise_level[5*g +: 5] = {(rise[3] & rise[4]) | (rise[5] & (rise[3] ^ rise[4])),
                                     rise[3] ^ rise[4] ^ rise[5],
                                     (rise[0] & rise[1]) | (rise[2] & (rise[0] ^ rise[1])),
                                     rise[0] ^ rise[1] ^ rise[2],
                                     rise[6]};
      assign fall_level[5*g +: 5] = {(fall[3] & fall[4]) | (fall[5] & (fall[3] ^ fall[4])),
                                     fall[3] ^ fall[4] ^ fall[5],
                                     (fall[0] & fall[1]) | (fall[2] & (fall[0] ^ fall[1])),
                                     fall[0] ^ fall[1] ^ fall[2],
                                     fall[6]};
    end
  endgenerate

  reg [44:0] rise_level_q;
  reg [44:0] fall_level_q;
  reg [13:0] value_level_q;

  always @(posedge clk) begin
    rise_level_q <= rise_level;
    fall_level_q <= fall_level;
    value_level_q <= value;
  end

  // GROUP COUNTS

  wire [26:0] rise_groups;
  wire [26:0] fall_groups;

  generate
    for (g = 0; g < 9; g = g+1) begin : group
      tile_count7 u_rise (
        .first_level (rise_level_q[5*g +: 5]),
        .count       (rise_groups[3*g +: 3])
      );

      tile_count7 u_fall (
        .first_level (fall_level_q[5*g +: 5]),
        .count       (fall_groups[3*g +: 3])
      );
    end
  endgenerate

  reg [26:0] rise_groups_q;
  reg [26:0] fall_groups_q;
  reg [13:0] value_group_q;

  always @(posedge clk) begin
    rise_groups_q <= rise_groups;
    fall_groups_q <= fall_groups;
    value_group_q <= value_level_q;
  end

  // COUNTS

  wire [5:0] rise_partial [0:9];
  wire [5:0] fall_partial [0:9];

  assign rise_partial[0] = 6'd0;
  assign fall_partial[0] = 6'd0;

  generate
    for (g = 0; g < 9; g = g+1) begin : total
      assign rise_partial[g+1] = rise_partial[g] + {3'd0, rise_groups_q[3*g +: 3]};
      assign fall_partial[g+1] = fall_partial[g] + {3'd0, fall_groups_q[3*g +: 3]};
    end
  endgenerate

  reg [5:0]  rise_q;
  reg [5:0]  fall_q;
  reg [13:0] value_count_q;

  always @(posedge clk) begin
    rise_q <= rise_partial[9];
    fall_q <= fall_partial[9];
    value_count_q <= value_group_q;
  end

  // WEIGHTED COUNTS

  reg [13:0] rise_weighted_q;
  reg [13:0] fall_weighted_q;
  reg [13:0] value_weighted_q;

  always @(posedge clk) begin
    rise_weighted_q <= weight_rise * rise_q;
    fall_weighted_q <= weight_fall * fall_q;
    value_weighted_q <= value_count_q;
  end

  // CORRECTION

  wire signed [15:0] difference = {2'b00, rise_weighted_q} - {2'b00, fall_weighted_q} + 16'sd8;
  wire signed [11:0] scaled = difference[15:4];
  wire above = ~scaled[11] & (scaled[10:5] != 6'b000000);
  wire below = scaled[11] & (scaled[10:5] != 6'b111111);

  always @(posedge clk) begin
    value_out <= value_weighted_q;
    if (above) begin
      correction <= 6'b011111;
    end
    else if (below) begin
      correction <= 6'b100000;
    end
    else begin
      correction <= scaled[5:0];
    end
  end

endmodule
