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
  localparam ACC_WIDTH = 29;                           // exact for TAPS up to 15
  localparam [ACC_WIDTH-1:0] ROUNDING = 512;

  genvar k;

  // PRE-ADD OF SYMMETRIC TAPS

  reg [15:0]        center_q;
  reg [17*HALO-1:0] pre_add_q;

  always @(posedge clk) begin
    center_q <= samples[16*HALO +: 16];
  end

  generate
    for (k = 1; k <= HALO; k = k+1) begin : pre_add
      wire signed [16:0] early = {samples[16*(HALO-k)+15], samples[16*(HALO-k) +: 16]};
      wire signed [16:0] late = {samples[16*(HALO+k)+15], samples[16*(HALO+k) +: 16]};

      always @(posedge clk) begin
        pre_add_q[17*(k-1) +: 17] <= early + late;
      end
    end
  endgenerate

  wire [17*TERMS-1:0] operands = {pre_add_q, center_q[15], center_q};

  // HALF PRODUCTS
  // Each coefficient is split into an unsigned low part of five bits and a signed high part, so
  // every multiplier has five partial products and fits a cycle.

  reg [22*TERMS-1:0] low_q;
  reg [22*TERMS-1:0] high_q;

  generate
    for (k = 0; k < TERMS; k = k+1) begin : half_product
      wire signed [16:0] operand = operands[17*k +: 17] & {17{operand_enable}};
      wire [9:0] coefficient = coefficients[10*k +: 10] & {10{operand_enable}};
      wire signed [5:0] coefficient_low = {1'b0, coefficient[4:0]};
      wire signed [4:0] coefficient_high = coefficient[9:5];
      wire signed [21:0] product_low = operand * coefficient_low;
      wire signed [21:0] product_high = operand * coefficient_high;

      always @(posedge clk) begin
        low_q[22*k +: 22] <= product_low;
        high_q[22*k +: 22] <= product_high;
      end
    end
  endgenerate

  // PRODUCTS

  reg [27*TERMS-1:0] product_q;

  generate
    for (k = 0; k < TERMS; k = k+1) begin : full_product
      wire signed [26:0] shifted_high = {high_q[22*k +: 22], 5'd0};
      wire signed [26:0] extended_low = {{5{low_q[22*k+21]}}, low_q[22*k +: 22]};

      always @(posedge clk) begin
        product_q[27*k +: 27] <= shifted_high + extended_low;
      end
    end
  endgenerate

  // SUM AND ROUND

  wire signed [ACC_WIDTH-1:0] partial [0:TERMS];

  assign partial[0] = ROUNDING;

  generate
    for (k = 0; k < TERMS; k = k+1) begin : accumulate
      wire signed [ACC_WIDTH-1:0] term = {{(ACC_WIDTH-27){product_q[27*k+26]}}, product_q[27*k +: 27]};

      assign partial[k+1] = partial[k] + term;
    end
  endgenerate

  wire signed [ACC_WIDTH-1:0] rounded = partial[TERMS];

  always @(posedge clk) begin
    result <= rounded[ACC_WIDTH-1:10];
  end

endmodule
