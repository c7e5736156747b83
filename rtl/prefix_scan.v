module prefix_scan #(
  parameter WIDTH = 128
) (
  input  [WIDTH-1:0] generate_in,
  input  [WIDTH-1:0] propagate_in,
  output [WIDTH-1:0] carry_out
);

  // kogge-stone network, Parallel Prefix Adder (chapter 4), section 4.3.2

  function integer levels_for;
    input integer width;
    integer span;
    begin
      levels_for = 0;
      span = 1;
      while (span < width) begin
        span = span * 2;
        levels_for = levels_for + 1;
      end
    end
  endfunction

  localparam LEVELS = levels_for(WIDTH);

  reg [WIDTH-1:0] group_generate;
  reg [WIDTH-1:0] group_propagate;
  integer level;

  // each pass doubles the span, so carries enter from below as zeros
  always @* begin
    group_generate = generate_in;
    group_propagate = propagate_in;
    for (level = 0; level < LEVELS; level = level + 1) begin
      group_generate = group_generate | (group_propagate & (group_generate << (1 << level)));
      group_propagate = group_propagate & (group_propagate << (1 << level));
    end
  end

  assign carry_out = group_generate;

endmodule
