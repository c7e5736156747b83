module serial_compare (
  input  [23:0] first,
  input  [23:0] second,
  output [23:0] difference,
  output        precedes,
  output        precedes_or_equal,
  output        equal
);

  wire [23:0] inverted_first = ~first;
  wire [23:0] half_sum = second ^ inverted_first;
  wire [23:0] bit_generate = second & inverted_first;
  wire [23:0] bit_propagate = second | inverted_first;
  wire [23:0] carry;

  // second + ~first + 1, with the carry in folded into bit 0
  prefix_scan #(
    .WIDTH(24)
  ) u_scan (
    .generate_in({bit_generate[23:1], bit_generate[0] | bit_propagate[0]}),
    .propagate_in(bit_propagate),
    .carry_out(carry)
  );

  assign difference = half_sum ^ {carry[22:0], 1'b1};
  assign equal = (first == second);
  assign precedes_or_equal = ~difference[23];
  assign precedes = precedes_or_equal & ~equal;

endmodule
