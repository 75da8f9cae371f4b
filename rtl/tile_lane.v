// One equalizer lane from the pre-add to the rounded sum.
module tile_lane #(
  parameter TAPS = 9
) (
  input  wire                        clk,
  input  wire [16*TAPS-1:0]          samples,          // x[-HALO] first, x[0] in the middle
  input  wire [10*((TAPS+1)/2)-1:0]  coefficients,     // c0 first
  input  wire                        operand_enable,
  output reg  [18:0]                 result            // floor((acc + 512) / 1024)
);

  localparam HALO = (TAPS-1)/2;
  localparam TERMS = HALO+1;
  localparam PAIRS = (TERMS+1)/2;
  localparam ACC_WIDTH = 29;                           // exact for TAPS up to 15
  localparam [ACC_WIDTH-1:0] ROUNDING = 512;

  genvar k;

  // PRE-ADD OF SYMMETRIC TAPS
  // Idle lanes are isolated here, one stage ahead of the multipliers, so that the enable adds
  // no gate to the product paths.

  reg [15:0]        center_q;
  reg [17*HALO-1:0] pre_add_q;

  always @(posedge clk) begin
    center_q <= samples[16*HALO +: 16] & {16{operand_enable}};
  end

  generate
    for (k = 1; k <= HALO; k = k+1) begin : pre_add
      wire signed [16:0] early = {samples[16*(HALO-k)+15], samples[16*(HALO-k) +: 16]};
      wire signed [16:0] late = {samples[16*(HALO+k)+15], samples[16*(HALO+k) +: 16]};
      wire signed [16:0] sum = early + late;

      always @(posedge clk) begin
        pre_add_q[17*(k-1) +: 17] <= sum & {17{operand_enable}};
      end
    end
  endgenerate

  wire [17*TERMS-1:0] operands = {pre_add_q, center_q[15], center_q};

  // PARTIAL PRODUCTS
  // Each coefficient is split into unsigned parts of four and three bits and a signed top part
  // of three bits, so that no multiplier has more than four partial products.

  reg [21*TERMS-1:0] low_q;
  reg [20*TERMS-1:0] middle_q;
  reg [20*TERMS-1:0] high_q;

  generate
    for (k = 0; k < TERMS; k = k+1) begin : part_product
      wire signed [16:0] operand = operands[17*k +: 17];
      wire [9:0] coefficient = coefficients[10*k +: 10];
      wire signed [4:0] coefficient_low = {1'b0, coefficient[3:0]};
      wire signed [3:0] coefficient_middle = {1'b0, coefficient[6:4]};
      wire signed [2:0] coefficient_high = coefficient[9:7];
      wire signed [20:0] product_low = operand * coefficient_low;
      wire signed [19:0] product_middle = operand * coefficient_middle;
      wire signed [19:0] product_high = operand * coefficient_high;

      always @(posedge clk) begin
        low_q[21*k +: 21] <= product_low;
        middle_q[20*k +: 20] <= product_middle;
        high_q[20*k +: 20] <= product_high;
      end
    end
  endgenerate

  // PRODUCTS

  reg [27*TERMS-1:0] product_q;

  generate
    for (k = 0; k < TERMS; k = k+1) begin : full_product
      wire signed [26:0] shifted_high = {high_q[20*k +: 20], 7'd0};
      wire signed [26:0] shifted_middle = {{3{middle_q[20*k+19]}}, middle_q[20*k +: 20], 4'd0};
      wire signed [26:0] extended_low = {{6{low_q[21*k+20]}}, low_q[21*k +: 21]};

      always @(posedge clk) begin
        product_q[27*k +: 27] <= shifted_high + shifted_middle + extended_low;
      end
    end
  endgenerate

  // PAIR SUMS
  // The rounding constant joins the last pair, whose second term is zero for an odd count.

  reg [ACC_WIDTH*PAIRS-1:0] pair_q;

  generate
    for (k = 0; k < PAIRS; k = k+1) begin : pair
      wire signed [ACC_WIDTH-1:0] first = {{(ACC_WIDTH-27){product_q[27*(2*k)+26]}}, product_q[27*(2*k) +: 27]};
      wire signed [ACC_WIDTH-1:0] second;
      wire signed [ACC_WIDTH-1:0] constant = (k == PAIRS-1) ? ROUNDING : {ACC_WIDTH{1'b0}};

      if (2*k+1 < TERMS) begin : full
        assign second = {{(ACC_WIDTH-27){product_q[27*(2*k+1)+26]}}, product_q[27*(2*k+1) +: 27]};
      end
      else begin : single
        assign second = {ACC_WIDTH{1'b0}};
      end

      always @(posedge clk) begin
        pair_q[ACC_WIDTH*k +: ACC_WIDTH] <= first + second + constant;
      end
    end
  endgenerate

  // SUM AND ROUND

  wire signed [ACC_WIDTH-1:0] partial [0:PAIRS];

  assign partial[0] = {ACC_WIDTH{1'b0}};

  generate
    for (k = 0; k < PAIRS; k = k+1) begin : accumulate
      assign partial[k+1] = partial[k] + pair_q[ACC_WIDTH*k +: ACC_WIDTH];
    end
  endgenerate

  wire signed [ACC_WIDTH-1:0] rounded = partial[PAIRS];

  always @(posedge clk) begin
    result <= rounded[ACC_WIDTH-1:10];
  end

endmodule
