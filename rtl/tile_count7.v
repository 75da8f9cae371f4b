// Population count of seven bits in three full-adder levels.
module tile_count7 (
  input  wire [6:0] bits,
  output wire [2:0] count
);

  // FIRST LEVEL

  wire first_sum = bits[0] ^ bits[1] ^ bits[2];
  wire first_carry = (bits[0] & bits[1]) | (bits[2] & (bits[0] ^ bits[1]));
  wire second_sum = bits[3] ^ bits[4] ^ bits[5];
  wire second_carry = (bits[3] & bits[4]) | (bits[5] & (bits[3] ^ bits[4]));

  // SECOND LEVEL

  wire third_sum = first_sum ^ second_sum ^ bits[6];
  wire third_carry = (first_sum & second_sum) | (bits[6] & (first_sum ^ second_sum));

  // THIRD LEVEL

  wire fourth_sum = first_carry ^ second_carry ^ third_carry;
  wire fourth_carry = (first_carry & second_carry) | (third_carry & (first_carry ^ second_carry));

  assign count = {fourth_carry, fourth_sum, third_sum};

endmodule
