module window_invariant #(
  parameter WINDOW_DEPTH = 128,
  parameter SPAN_BOUND = 1,
  parameter BITMAP_BOUND = 1,
  parameter EVENT_CASE = 0
) (
  input  [61:0]             context_in,
  input  [WINDOW_DEPTH-1:0] bitmap_in,
  input  [191:0]            records_in,
  input  [3:0]              event_kind,
  input  [9:0]              event_qp,
  input  [15:0]             event_wr_id,
  input  [7:0]              event_count,
  input  [23:0]             event_psn,
  input  [23:0]             event_first,
  input  [23:0]             event_last,
  input  [3:0]              retry_limit
);

  localparam W = WINDOW_DEPTH;
  localparam LOG_DEPTH = (WINDOW_DEPTH == 64) ? 6 : 7;
  localparam CASE_INDEX = (EVENT_CASE > 0) ? EVENT_CASE - 1 : 0;

  // operand thermometers as the C stage decodes them
  wire [W-1:0] base_thermometer;
  wire [W-1:0] next_thermometer;

  position_decode #(
    .WIDTH(W),
    .LOG_WIDTH(LOG_DEPTH)
  ) u_base_position (
    .position(context_in[2 +: LOG_DEPTH]),
    .thermometer(base_thermometer),
    .one_hot()
  );

  position_decode #(
    .WIDTH(W),
    .LOG_WIDTH(LOG_DEPTH)
  ) u_next_position (
    .position(context_in[26 +: LOG_DEPTH]),
    .thermometer(next_thermometer),
    .one_hot()
  );

  // event terms as the R stage forms them
  wire [23:0]  event_end = event_last + 24'd1;
  wire [23:0]  event_psn_lap = event_psn + W;
  wire [23:0]  event_end_lap = event_end + W;
  wire [W-1:0] psn_thermometer;
  wire [W-1:0] first_thermometer;
  wire [W-1:0] end_thermometer;
  wire         last_before_first;
  wire         first_at_or_before_psn;
  wire         psn_before_end;
  wire         first_end_same_lap = (event_first[23:LOG_DEPTH] == event_end[23:LOG_DEPTH]);
  wire         psn_first_same_lap = (event_psn[23:LOG_DEPTH] == event_first[23:LOG_DEPTH]);

  position_decode #(
    .WIDTH(W),
    .LOG_WIDTH(LOG_DEPTH)
  ) u_psn_position (
    .position(event_psn[LOG_DEPTH-1:0]),
    .thermometer(psn_thermometer),
    .one_hot()
  );

  position_decode #(
    .WIDTH(W),
    .LOG_WIDTH(LOG_DEPTH)
  ) u_first_position (
    .position(event_first[LOG_DEPTH-1:0]),
    .thermometer(first_thermometer),
    .one_hot()
  );

  position_decode #(
    .WIDTH(W),
    .LOG_WIDTH(LOG_DEPTH)
  ) u_end_position (
    .position(event_end[LOG_DEPTH-1:0]),
    .thermometer(end_thermometer),
    .one_hot()
  );

  wire [W-1:0] first_to_end = first_end_same_lap ? (first_thermometer & ~end_thermometer) : (first_thermometer | ~end_thermometer);
  wire [W-1:0] psn_to_first = psn_first_same_lap ? (psn_thermometer & ~first_thermometer) : (psn_thermometer | ~first_thermometer);

  serial_compare u_last_first (
    .first(event_last),
    .second(event_first),
    .difference(),
    .precedes(last_before_first),
    .precedes_or_equal(),
    .equal()
  );

  serial_compare u_first_psn (
    .first(event_first),
    .second(event_psn),
    .difference(),
    .precedes(),
    .precedes_or_equal(first_at_or_before_psn),
    .equal()
  );

  serial_compare u_psn_end (
    .first(event_psn),
    .second(event_end),
    .difference(),
    .precedes(psn_before_end),
    .precedes_or_equal(),
    .equal()
  );

  wire [W-1:0] psn_one_hot = psn_thermometer & ~{psn_thermometer[W-2:0], 1'b0};
  wire [W-1:0] end_one_hot = end_thermometer & ~{end_thermometer[W-2:0], 1'b0};

  // execute stage
  wire [61:0]  context_out;
  wire [W-1:0] bitmap_out;
  wire [W-1:0] base_thermometer_out;
  wire [W-1:0] next_thermometer_out;
  wire [2:0]   write_enable;
  wire [63:0]  grant_data;

  sack_window #(
    .WINDOW_DEPTH(W)
  ) u_update (
    .context_in(context_in),
    .bitmap_in(bitmap_in),
    .base_thermometer(base_thermometer),
    .next_thermometer(next_thermometer),
    .records_in(records_in),
    .event_kind(event_kind),
    .event_qp(event_qp),
    .event_wr_id(event_wr_id),
    .event_count(event_count),
    .event_psn(event_psn),
    .event_first(event_first),
    .event_end(event_end),
    .event_psn_lap(event_psn_lap),
    .event_end_lap(event_end_lap),
    .psn_one_hot(psn_one_hot),
    .end_one_hot(end_one_hot),
    .psn_thermometer(psn_thermometer),
    .first_thermometer(first_thermometer),
    .end_thermometer(end_thermometer),
    .first_to_end(first_to_end),
    .psn_to_first(psn_to_first),
    .range_ordered(~last_before_first),
    .first_at_or_before_psn(first_at_or_before_psn),
    .psn_before_end(psn_before_end),
    .retry_limit(retry_limit),
    .context_out(context_out),
    .bitmap_out(bitmap_out),
    .base_thermometer_out(base_thermometer_out),
    .next_thermometer_out(next_thermometer_out),
    .records_out(),
    .write_enable(write_enable),
    .grant_valid(),
    .grant_data(grant_data),
    .cpl_valid(),
    .cpl_status(),
    .cpl_count(),
    .cpl_slot(),
    .run_valid(),
    .run_start(),
    .post_fatal(),
    .arm_valid(),
    .timeout_hit()
  );

  // window positions of the word read and the word written
  wire [23:0] base_in = context_in[25:2];
  wire [23:0] next_in = context_in[49:26];
  wire [23:0] span_in = next_in - base_in;
  wire [23:0] base_out = context_out[25:2];
  wire [23:0] next_out = context_out[49:26];
  wire [23:0] span_out = next_out - base_out;
  wire [W-1:0] window_in;
  wire [W-1:0] window_out;
  wire [W-1:0] base_in_one_hot;
  wire [W-1:0] base_out_one_hot;

  genvar position;
  generate
    for (position = 0; position < W; position = position + 1) begin : window_position
      wire [LOG_DEPTH-1:0] offset_in = position - base_in[LOG_DEPTH-1:0];
      wire [LOG_DEPTH-1:0] offset_out = position - base_out[LOG_DEPTH-1:0];

      assign window_in[position] = ({17'd0, offset_in} < span_in);
      assign window_out[position] = ({17'd0, offset_out} < span_out);
      assign base_in_one_hot[position] = (offset_in == 0);
      assign base_out_one_hot[position] = (offset_out == 0);
    end
  endgenerate

  wire [W-1:0] expected_base_thermometer;
  wire [W-1:0] expected_next_thermometer;

  position_decode #(
    .WIDTH(W),
    .LOG_WIDTH(LOG_DEPTH)
  ) u_base_out_position (
    .position(base_out[LOG_DEPTH-1:0]),
    .thermometer(expected_base_thermometer),
    .one_hot()
  );

  position_decode #(
    .WIDTH(W),
    .LOG_WIDTH(LOG_DEPTH)
  ) u_next_out_position (
    .position(next_out[LOG_DEPTH-1:0]),
    .thermometer(expected_next_thermometer),
    .one_hot()
  );

  // proof cases, split by the new base that the update chooses and by the shape of an applied range
  wire acknowledge = (event_kind[3:2] == 2'b01) & (context_in[1:0] == 2'd1);
  wire to_next = acknowledge & u_update.advance_to_next;
  wire from_end = acknowledge & u_update.advance_from_end;
  wire from_psn = acknowledge & u_update.advance_from_psn & ~u_update.range_applies;
  wire from_psn_with_range = acknowledge & u_update.advance_from_psn & u_update.range_applies;
  wire base_kept = acknowledge & ~u_update.advance_to_next & ~u_update.advance_from_end & ~u_update.advance_from_psn;
  wire [1:0] range_shape = {u_update.range_from_base, u_update.range_to_next};
  wire [8:0] event_cases = {base_kept,
                            from_psn_with_range & (range_shape == 2'd3),
                            from_psn_with_range & (range_shape == 2'd2),
                            from_psn_with_range & (range_shape == 2'd1),
                            from_psn_with_range & (range_shape == 2'd0),
                            from_psn, from_end, to_next, ~acknowledge};

  wire send_granted = (event_kind == 4'd0) & (grant_data[1:0] == 2'd0);

  always @* begin
    if (SPAN_BOUND)
      assume (span_in <= W);
    if (BITMAP_BOUND)
      assume ((bitmap_in & ~(window_in & ~base_in_one_hot)) == 0);

    if (EVENT_CASE == 0)
      assert ((event_cases != 0) && ((event_cases & (event_cases - 9'd1)) == 0));
    else
      assume (event_cases[CASE_INDEX]);

    if (EVENT_CASE != 0) begin
      assert (span_out <= W);

      // the bitmap claim is left out where the bitmap is free
      if (BITMAP_BOUND)
        assert ((bitmap_out & ~(window_out & ~base_out_one_hot)) == 0);
      assert (base_thermometer_out == expected_base_thermometer);
      assert (next_thermometer_out == expected_next_thermometer);
      assert (write_enable[0]);
      assert (write_enable[1] | (bitmap_out == bitmap_in));
    end

    cover (send_granted & (span_out == W));
    cover (from_end & (event_kind == 4'd6) & (bitmap_out != 0));
    cover (from_psn_with_range & (base_out != base_in) & (bitmap_out != 0));
    cover (to_next & (span_in == W));
    cover ((event_kind == 4'd8) & (context_out[1:0] == 2'd2));
  end

endmodule
