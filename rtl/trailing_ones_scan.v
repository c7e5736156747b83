module trailing_ones_scan #(
  parameter WIDTH = 128,
  parameter LOG_WIDTH = 7
) (
  input  [WIDTH-1:0]     start_one_hot,
  input  [WIDTH-1:0]     start_thermometer,
  input  [WIDTH-1:0]     bitmap,
  output [WIDTH-1:0]     run_mask,
  output                 wrapped,
  output [LOG_WIDTH-1:0] stop_position
);

  wire [WIDTH-1:0] straight_run;
  wire [WIDTH-1:0] leading_ones;

  // run from the start up to bit WIDTH-1
  prefix_scan #(
    .WIDTH(WIDTH)
  ) u_straight (
    .generate_in(start_one_hot & bitmap),
    .propagate_in(bitmap),
    .carry_out(straight_run)
  );

  // continuation from bit 0 after a wrap
  prefix_scan #(
    .WIDTH(WIDTH)
  ) u_leading (
    .generate_in({{(WIDTH-1){1'b0}}, bitmap[0]}),
    .propagate_in(bitmap),
    .carry_out(leading_ones)
  );

  assign run_mask = straight_run | ({WIDTH{straight_run[WIDTH-1]}} & leading_ones);

  // first clear bit at or after the start
  // the search runs beside the scan over two laps, and its top index bit is the lap carry
  wire [LOG_WIDTH:0] stop_index;

  first_one_index #(
    .WIDTH(2*WIDTH),
    .LOG_WIDTH(LOG_WIDTH+1)
  ) u_stop (
    .value({~bitmap, ~bitmap & start_thermometer}),
    .index(stop_index),
    .found()
  );

  assign wrapped = stop_index[LOG_WIDTH];
  assign stop_position = stop_index[LOG_WIDTH-1:0];

endmodule
