// Population count of seven bits, completed from the sums and carries of its first level.
module tile_count7 (
  input  wire [4:0] first_level,                       // {carry 2, sum 2, carry 1, sum 1, bit 6}
  output wire [2:0] count
);

  wire last_bit = first_level[0];
  wire first_sum = first_level[1];
  wire first_carry = first_level[2];
  wire second_sum = first_level[3];
  wire second_carry = first_level[4];

  // SECOND LEVEL

  wire third_sum = first_sum ^ second_sum ^ last_bit;
  wire third_carry = (first_sum & second_sum) | (last_bit & (first_sum ^ second_sum));

  // THIRD LEVEL

  wire fourth_sum = first_carry ^ second_carry ^ third_carry;
  wire fourth_carry = (first_carry & second_carry) | (third_carry & (first_carry ^ second_carry));

  assign count = {fourth_carry, fourth_sum, third_sum};

endmodule
