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

  // PARTIAL COUNTS
  // Only the AND terms and the group counts sit in front of this register, because the odd
  // tile's previous code arrives from the partner tile late in the cycle.

  wire [62:0] rise_bits = code & ~previous;
  wire [62:0] fall_bits = previous & ~code;
  wire [26:0] rise_groups;
  wire [26:0] fall_groups;

  generate
    for (g = 0; g < 9; g = g+1) begin : group
      tile_count7 u_rise (
        .bits  (rise_bits[7*g +: 7]),
        .count (rise_groups[3*g +: 3])
      );

      tile_count7 u_fall (
        .bits  (fall_bits[7*g +: 7]),
        .count (fall_groups[3*g +: 3])
      );
    end
  endgenerate

  reg [26:0] rise_groups_q;
  reg [26:0] fall_groups_q;
  reg [13:0] value_partial_q;

  always @(posedge clk) begin
    rise_groups_q <= rise_groups;
    fall_groups_q <= fall_groups;
    value_partial_q <= value;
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
    value_count_q <= value_partial_q;
  end

  // WEIGHTING

  wire [13:0] rise_weighted = weight_rise * rise_q;
  wire [13:0] fall_weighted = weight_fall * fall_q;
  wire signed [15:0] difference = {2'b00, rise_weighted} - {2'b00, fall_weighted} + 16'sd8;
  wire signed [11:0] scaled = difference[15:4];
  wire above = ~scaled[11] & (scaled[10:5] != 6'b000000);
  wire below = scaled[11] & (scaled[10:5] != 6'b111111);

  always @(posedge clk) begin
    value_out <= value_count_q;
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
