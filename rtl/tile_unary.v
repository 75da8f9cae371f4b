// Thermometer decode of a six-bit level into 63 unary bits.
module tile_unary (
  input  wire [5:0]  level,
  output wire [62:0] unary
);

  genvar k;

  generate
    for (k = 0; k < 63; k = k+1) begin : bit_select
      localparam [5:0] THRESHOLD = k;

      assign unary[k] = level > THRESHOLD;
    end
  endgenerate

endmodule
