module position_decode #(
  parameter WIDTH = 128,
  parameter LOG_WIDTH = 7
) (
  input      [LOG_WIDTH-1:0] position,
  output reg [WIDTH-1:0]     thermometer,
  output reg [WIDTH-1:0]     one_hot
);

  integer index;

  always @* begin
    for (index = 0; index < WIDTH; index = index + 1) begin
      thermometer[index] = (index >= position);
      one_hot[index] = (index == position);
    end
  end

endmodule
