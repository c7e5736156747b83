module sack_window #(
  parameter WINDOW_DEPTH = 128
) (
  input  [61:0]               context_in,
  input  [WINDOW_DEPTH-1:0]   bitmap_in,
  input  [WINDOW_DEPTH-1:0]   base_thermometer,
  input  [WINDOW_DEPTH-1:0]   next_thermometer,
  input  [191:0]              records_in,
  input  [3:0]                event_kind,
  input  [9:0]                event_qp,
  input  [15:0]               event_wr_id,
  input  [7:0]                event_count,
  input  [23:0]               event_psn,
  input  [23:0]               event_first,
  input  [23:0]               event_end,
  input  [23:0]               event_psn_lap,
  input  [23:0]               event_end_lap,
  input  [WINDOW_DEPTH-1:0]   psn_one_hot,
  input  [WINDOW_DEPTH-1:0]   end_one_hot,
  input  [WINDOW_DEPTH-1:0]   psn_thermometer,
  input  [WINDOW_DEPTH-1:0]   first_thermometer,
  input  [WINDOW_DEPTH-1:0]   end_thermometer,
  input  [WINDOW_DEPTH-1:0]   first_to_end,
  input  [WINDOW_DEPTH-1:0]   psn_to_first,
  input                       range_ordered,
  input                       first_at_or_before_psn,
  input                       psn_before_end,
  input  [3:0]                retry_limit,
  output [61:0]               context_out,
  output [WINDOW_DEPTH-1:0]   bitmap_out,
  output [WINDOW_DEPTH-1:0]   base_thermometer_out,
  output [WINDOW_DEPTH-1:0]   next_thermometer_out,
  output [191:0]              records_out,
  output [2:0]                write_enable,
  output                      grant_valid,
  output [63:0]               grant_data,
  output                      cpl_valid,
  output reg [1:0]            cpl_status,
  output [2:0]                cpl_count,
  output [3:0]                cpl_slot,
  output                      run_valid,
  output [23:0]               run_start,
  output                      post_fatal,
  output                      arm_valid,
  output                      timeout_hit
);

  localparam LOG_DEPTH = (WINDOW_DEPTH == 64) ? 6 : 7;
  localparam W = WINDOW_DEPTH;

  function [WINDOW_DEPTH-1:0] circular_range;
    input [WINDOW_DEPTH-1:0] from_thermometer;
    input [WINDOW_DEPTH-1:0] to_thermometer;
    input                    same_lap;
    begin
      if (same_lap)
        circular_range = from_thermometer & ~to_thermometer;
      else
        circular_range = from_thermometer | ~to_thermometer;
    end
  endfunction

  // context fields
  wire [1:0]  state = context_in[1:0];
  wire [23:0] base = context_in[25:2];
  wire [23:0] next_psn = context_in[49:26];
  wire [3:0]  retry = context_in[53:50];
  wire        progress = context_in[54];
  wire        mark = context_in[55];
  wire [1:0]  head = context_in[57:56];
  wire [2:0]  count = context_in[60:58];
  wire        timer_pending = context_in[61];

  wire is_open = (state == 2'd1);
  wire is_closed = (state == 2'd0);
  wire is_error = (state == 2'd2);

  // event kinds
  wire kind_send = (event_kind == 4'd0);
  wire kind_open = (event_kind == 4'd1);
  wire kind_close = (event_kind == 4'd2);
  wire kind_nak = (event_kind == 4'd5);
  wire kind_sack = (event_kind == 4'd6);
  wire kind_fatal_nak = (event_kind == 4'd7);
  wire kind_timer = (event_kind == 4'd8);
  wire kind_resume = (event_kind == 4'd9);
  wire kind_fatal = (event_kind == 4'd10);
  wire kind_acknowledge = (event_kind[3:2] == 2'b01);

  wire apply_ack = kind_acknowledge & is_open;
  wire apply_range = kind_sack & is_open & range_ordered;

  // serial compares against the window
  wire        psn_not_below_base;
  wire        psn_is_base;
  wire        psn_not_above_next;
  wire        psn_below_next;
  wire        psn_is_next;
  wire        first_after_base;
  wire        first_below_next;
  wire        end_after_base;
  wire        end_below_next;
  wire [23:0] window_span;
  wire        window_empty;

  serial_compare u_base_psn (
    .first(base),
    .second(event_psn),
    .difference(),
    .precedes(),
    .precedes_or_equal(psn_not_below_base),
    .equal(psn_is_base)
  );

  serial_compare u_psn_next (
    .first(event_psn),
    .second(next_psn),
    .difference(),
    .precedes(psn_below_next),
    .precedes_or_equal(psn_not_above_next),
    .equal(psn_is_next)
  );

  serial_compare u_base_first (
    .first(base),
    .second(event_first),
    .difference(),
    .precedes(first_after_base),
    .precedes_or_equal(),
    .equal()
  );

  serial_compare u_first_next (
    .first(event_first),
    .second(next_psn),
    .difference(),
    .precedes(first_below_next),
    .precedes_or_equal(),
    .equal()
  );

  serial_compare u_base_end (
    .first(base),
    .second(event_end),
    .difference(),
    .precedes(end_after_base),
    .precedes_or_equal(),
    .equal()
  );

  serial_compare u_end_next (
    .first(event_end),
    .second(next_psn),
    .difference(),
    .precedes(end_below_next),
    .precedes_or_equal(),
    .equal()
  );

  serial_compare u_base_next (
    .first(base),
    .second(next_psn),
    .difference(window_span),
    .precedes(),
    .precedes_or_equal(),
    .equal(window_empty)
  );

  wire psn_same_lap = (event_psn[23:LOG_DEPTH] == base[23:LOG_DEPTH]);
  wire end_same_lap = (event_end[23:LOG_DEPTH] == base[23:LOG_DEPTH]);
  wire next_same_lap = (next_psn[23:LOG_DEPTH] == base[23:LOG_DEPTH]);
  wire first_next_same_lap = (event_first[23:LOG_DEPTH] == next_psn[23:LOG_DEPTH]);
  wire psn_next_same_lap = (event_psn[23:LOG_DEPTH] == next_psn[23:LOG_DEPTH]);
  wire end_next_same_lap = (event_end[23:LOG_DEPTH] == next_psn[23:LOG_DEPTH]);

  // range masks
  wire [W-1:0] window_mask = circular_range(base_thermometer, next_thermometer, next_same_lap);
  wire [W-1:0] base_to_psn = circular_range(base_thermometer, psn_thermometer, psn_same_lap);
  wire [W-1:0] base_to_end = circular_range(base_thermometer, end_thermometer, end_same_lap);
  wire [W-1:0] first_to_next = circular_range(first_thermometer, next_thermometer, first_next_same_lap);

  // sack range clipped to the window
  wire psn_valid = psn_not_below_base & psn_not_above_next;
  wire range_from_base = ~first_after_base;
  wire range_from_first = first_after_base & first_below_next;
  wire range_to_next = ~end_below_next;

  // serial order does not carry across half the PSN space, so a range with F at or before base and L+1 at or
  // after next can still miss the whole window, and it applies only when it reaches the window from both ends
  wire range_applies = apply_range & first_below_next & end_after_base & ~window_empty;
  wire [W-1:0] range_clipped = range_from_base ? (range_to_next ? window_mask : base_to_end) : (range_to_next ? first_to_next : first_to_end);
  wire [W-1:0] sack_mask = range_applies ? range_clipped : {W{1'b0}};

  // trailing-ones runs over the stored bitmap, one from P and one from L+1
  wire [W-1:0]         psn_run;
  wire                 psn_run_wrapped;
  wire [LOG_DEPTH-1:0] psn_run_stop;
  wire [W-1:0]         end_run;
  wire                 end_run_wrapped;
  wire [LOG_DEPTH-1:0] end_run_stop;

  trailing_ones_scan #(
    .WIDTH(W),
    .LOG_WIDTH(LOG_DEPTH)
  ) u_psn_run (
    .start_one_hot(psn_one_hot),
    .start_thermometer(psn_thermometer),
    .bitmap(bitmap_in),
    .run_mask(psn_run),
    .wrapped(psn_run_wrapped),
    .stop_position(psn_run_stop)
  );

  trailing_ones_scan #(
    .WIDTH(W),
    .LOG_WIDTH(LOG_DEPTH)
  ) u_end_run (
    .start_one_hot(end_one_hot),
    .start_thermometer(end_thermometer),
    .bitmap(bitmap_in),
    .run_mask(end_run),
    .wrapped(end_run_wrapped),
    .stop_position(end_run_stop)
  );

  // choice of new base
  // a run from an invalid P stays at base because the bit at base is never set
  wire range_covers_start = range_from_base | (range_from_first & psn_valid & first_at_or_before_psn);
  wire range_after_start = range_to_next ? (psn_valid ? psn_below_next : ~window_empty) : (~psn_valid | psn_before_end);
  wire psn_run_reaches_first = ~|(psn_to_first & ~bitmap_in);
  wire range_reached = range_from_first & psn_valid & ~first_at_or_before_psn & psn_run_reaches_first;
  wire run_through_range = range_applies & ((range_covers_start & range_after_start) | range_reached);

  wire advance_to_next = run_through_range & range_to_next;
  wire advance_from_end = run_through_range & ~range_to_next;
  wire advance_from_psn = ~run_through_range & psn_valid;
  wire base_advanced = apply_ack & (advance_to_next | advance_from_end | (advance_from_psn & ~psn_is_base));

  wire [23:0] psn_run_base = {psn_run_wrapped ? event_psn_lap[23:LOG_DEPTH] : event_psn[23:LOG_DEPTH], psn_run_stop};
  wire [23:0] end_run_base = {end_run_wrapped ? event_end_lap[23:LOG_DEPTH] : event_end[23:LOG_DEPTH], end_run_stop};

  // thermometer of the new base for each choice
  // the cleared bits run from the old base to the new one, and across bit W-1 when they include it, which an
  // and-reduction tells ahead of the scan
  wire [W-1:0] psn_passed = base_to_psn | psn_run;
  wire [W-1:0] end_passed = base_to_end | end_run;
  wire         psn_passed_top = base_to_psn[W-1] | &(bitmap_in | ~psn_thermometer);
  wire         end_passed_top = base_to_end[W-1] | &(bitmap_in | ~end_thermometer);
  wire [W-1:0] psn_base_thermometer = psn_passed_top ? (base_thermometer | ~psn_passed) : (base_thermometer & ~psn_passed);
  wire [W-1:0] end_base_thermometer = end_passed_top ? (base_thermometer | ~end_passed) : (base_thermometer & ~end_passed);

  reg [23:0]  acked_base;
  reg [W-1:0] passed;
  reg [W-1:0] acked_thermometer;

  always @* begin
    if (advance_to_next) begin
      acked_base = next_psn;
      passed = {W{1'b1}};
      acked_thermometer = next_thermometer;
    end
    else if (advance_from_end) begin
      acked_base = end_run_base;
      passed = end_passed;
      acked_thermometer = end_base_thermometer;
    end
    else if (advance_from_psn) begin
      acked_base = psn_run_base;
      passed = psn_passed;
      acked_thermometer = psn_base_thermometer;
    end
    else begin
      acked_base = base;
      passed = {W{1'b0}};
      acked_thermometer = base_thermometer;
    end
  end

  wire [W-1:0] acked_bitmap = (bitmap_in | sack_mask) & ~passed;

  // what is left after the advance, worked out for each choice of new base
  wire [W-1:0] bitmap_above = {bitmap_in[0], bitmap_in[W-1:1]};
  wire [W-1:0] hole_edge = ~bitmap_in & bitmap_above;

  // both lap cases are reduced and the lap compare picks one after, so it drives no 128-bit select
  wire [W-1:0] psn_next_inside = psn_thermometer & ~next_thermometer;
  wire [W-1:0] psn_next_around = psn_thermometer | ~next_thermometer;
  wire [W-1:0] end_next_inside = end_thermometer & ~next_thermometer;
  wire [W-1:0] end_next_around = end_thermometer | ~next_thermometer;

  wire hole_after_psn = psn_next_same_lap ? |(psn_next_inside & ~bitmap_in) : |(psn_next_around & ~bitmap_in);
  wire set_after_psn_hole = psn_next_same_lap ? |(psn_next_inside & hole_edge) : |(psn_next_around & hole_edge);
  wire set_after_end_hole = end_next_same_lap ? |(end_next_inside & hole_edge) : |(end_next_around & hole_edge);
  wire bitmap_any = |bitmap_in;

  // a nak has no range, so its new base is a run from P or the old base
  wire hole_left = psn_valid ? hole_after_psn : ~window_empty;

  reg acked_beyond_hole;

  always @* begin
    if (advance_to_next)
      acked_beyond_hole = 1'b0;
    else if (advance_from_end)
      acked_beyond_hole = set_after_end_hole;
    else if (advance_from_psn)
      acked_beyond_hole = set_after_psn_hole | (range_applies & range_after_start);
    else
      acked_beyond_hole = bitmap_any | range_applies;
  end

  // work requests retired, per record slot and for each choice of new base
  wire [3:0] retire_by_psn;
  wire [3:0] retire_by_end;
  wire [3:0] slot_outstanding;
  wire [7:0] psn_offset = event_psn[7:0] - base[7:0];
  wire [7:0] end_offset = event_end[7:0] - base[7:0];
  wire [7:0] next_offset = next_psn[7:0] - base[7:0];

  genvar slot;
  generate
    for (slot = 0; slot < 4; slot = slot + 1) begin : retire_check
      localparam [1:0] SLOT = slot;
      wire [1:0]   age = SLOT - head;
      wire         newest = ({1'b0, age} == count - 3'd1);
      wire [23:0]  following_first = records_in[48*((slot+1)%4)+16 +: 24];
      wire [7:0]   following_offset = following_first[7:0] - base[7:0];
      wire [W-1:0] following_thermometer;

      position_decode #(
        .WIDTH(W),
        .LOG_WIDTH(LOG_DEPTH)
      ) u_following_first (
        .position(following_first[LOG_DEPTH-1:0]),
        .thermometer(following_thermometer),
        .one_hot()
      );

      // the record end is chosen after decoding to keep head and count off the decoder path
      wire [23:0]  request_end = newest ? next_psn : following_first;
      wire [7:0]   request_offset = newest ? next_offset : following_offset;
      wire [W-1:0] request_end_thermometer = newest ? next_thermometer : following_thermometer;

      // both ends lie in the window here, so the lap follows from the low bits
      wire [W-1:0] psn_to_request = circular_range(psn_thermometer, request_end_thermometer, request_end[LOG_DEPTH-1:0] > event_psn[LOG_DEPTH-1:0]);
      wire [W-1:0] end_to_request = circular_range(end_thermometer, request_end_thermometer, request_end[LOG_DEPTH-1:0] > event_end[LOG_DEPTH-1:0]);

      assign slot_outstanding[slot] = ({1'b0, age} < count);
      assign retire_by_psn[slot] = (request_offset <= psn_offset) | ~|(psn_to_request & ~bitmap_in);
      assign retire_by_end[slot] = (request_offset <= end_offset) | ~|(end_to_request & ~bitmap_in);
    end
  endgenerate

  wire [3:0] psn_retires = slot_outstanding & retire_by_psn;
  wire [3:0] end_retires = slot_outstanding & retire_by_end;
  wire [2:0] psn_retired = psn_retires[0] + psn_retires[1] + psn_retires[2] + psn_retires[3];
  wire [2:0] end_retired = end_retires[0] + end_retires[1] + end_retires[2] + end_retires[3];

  reg [2:0] retired;

  always @* begin
    if (~apply_ack)
      retired = 3'd0;
    else if (advance_to_next)
      retired = count;
    else if (advance_from_end)
      retired = end_retired;
    else if (advance_from_psn)
      retired = psn_retired;
    else
      retired = 3'd0;
  end

  // head, count and newest retired record for each choice
  wire [1:0]  psn_head = head + psn_retired[1:0];
  wire [1:0]  end_head = head + end_retired[1:0];
  wire [1:0]  next_head = head + count[1:0];
  wire [2:0]  psn_count = count - psn_retired;
  wire [2:0]  end_count = count - end_retired;
  wire [1:0]  next_last = next_head - 2'd1;

  // retirement runs oldest first, so the newest retired record is the flagged one whose successor is not
  wire [3:0] psn_newest_slot;
  wire [3:0] end_newest_slot;
  wire [3:0] next_last_slot = 4'b0001 << next_last;

  generate
    for (slot = 0; slot < 4; slot = slot + 1) begin : newest_retired
      localparam [1:0] FOLLOWING = (slot + 1) % 4;
      wire following_oldest = (head == FOLLOWING);

      assign psn_newest_slot[slot] = psn_retires[slot] & (~psn_retires[FOLLOWING] | following_oldest);
      assign end_newest_slot[slot] = end_retires[slot] & (~end_retires[FOLLOWING] | following_oldest);
    end
  endgenerate

  reg [1:0] acked_head;
  reg [2:0] acked_count;
  reg [3:0] acked_slot;

  always @* begin
    if (advance_to_next) begin
      acked_head = next_head;
      acked_count = 3'd0;
      acked_slot = next_last_slot;
    end
    else if (advance_from_end) begin
      acked_head = end_head;
      acked_count = end_count;
      acked_slot = end_newest_slot;
    end
    else if (advance_from_psn) begin
      acked_head = psn_head;
      acked_count = psn_count;
      acked_slot = psn_newest_slot;
    end
    else begin
      acked_head = head;
      acked_count = count;
      acked_slot = next_last_slot;
    end
  end

  // send admission
  wire [8:0] window_after_send = window_span[7:0] + event_count;
  wire       window_room = (event_count != 8'd0) & (window_after_send <= W);
  wire       records_full = (count == 3'd4);
  wire       send_granted = kind_send & is_open & ~records_full & window_room;
  wire       close_granted = kind_close & ~is_closed;

  // only a send decodes in the loop, on a path well short of the scans
  wire [LOG_DEPTH-1:0] sent_next_position = next_psn[LOG_DEPTH-1:0] + event_count[LOG_DEPTH-1:0];
  wire [W-1:0]         sent_next_thermometer;

  position_decode #(
    .WIDTH(W),
    .LOG_WIDTH(LOG_DEPTH)
  ) u_sent_next_position (
    .position(sent_next_position),
    .thermometer(sent_next_thermometer),
    .one_hot()
  );

  // timer
  wire [4:0] retry_raised = retry + 5'd1;
  wire       timer_active = kind_timer & is_open & ~window_empty;
  wire       timer_expired = timer_active & ~progress;
  wire       retry_exhausted = timer_expired & (retry_raised > {1'b0, retry_limit});
  wire       timer_retransmit = timer_expired & ~retry_exhausted;

  // a fatal continuation carries the next PSN of the FATAL_NAK that posted it, so one left over from an
  // earlier incarnation of the QP is ignored
  wire fatal_apply = kind_fatal & is_error & (count != 3'd0) & psn_is_next;
  wire flush_all = kind_open | close_granted;
  wire drop_all = close_granted | fatal_apply | retry_exhausted;

  // retransmit run
  wire resume_run = kind_resume & is_open & psn_not_below_base & psn_below_next;
  wire nak_run = kind_nak & is_open & hole_left;
  wire mark_after_advance = mark & ~base_advanced;
  wire sack_run = kind_sack & is_open & ~mark_after_advance & acked_beyond_hole;

  assign run_valid = nak_run | sack_run | timer_retransmit | resume_run;

  // new context
  reg [1:0]  state_out;
  reg [23:0] base_out;
  reg [23:0] next_out;
  reg [3:0]  retry_out;
  reg        progress_out;
  reg        mark_out;
  reg        pending_out;
  reg [1:0]  head_out;
  reg [2:0]  count_out;
  reg [W-1:0] bitmap_result;
  reg [W-1:0] base_thermometer_result;
  reg [W-1:0] next_thermometer_result;

  always @* begin
    state_out = state;
    base_out = base;
    next_out = next_psn;
    retry_out = retry;
    progress_out = progress;
    mark_out = mark;
    pending_out = timer_pending;
    head_out = head;
    count_out = count;
    bitmap_result = bitmap_in;
    base_thermometer_result = base_thermometer;
    next_thermometer_result = next_thermometer;

    if (apply_ack) begin
      base_out = acked_base;
      base_thermometer_result = acked_thermometer;
      head_out = acked_head;
      count_out = acked_count;
      bitmap_result = acked_bitmap;
      if (base_advanced) begin
        retry_out = 4'd0;
        progress_out = 1'b1;
        mark_out = 1'b0;
      end
      if (kind_fatal_nak)
        state_out = 2'd2;
    end
    else if (kind_open) begin
      state_out = 2'd1;
      base_out = event_psn;
      next_out = event_psn;
      base_thermometer_result = psn_thermometer;
      next_thermometer_result = psn_thermometer;
      retry_out = 4'd0;
      progress_out = 1'b0;
      mark_out = 1'b0;
      head_out = 2'd0;
      count_out = 3'd0;
      bitmap_result = {W{1'b0}};
    end
    else if (drop_all) begin
      state_out = close_granted ? 2'd0 : 2'd2;
      base_out = next_psn;
      base_thermometer_result = next_thermometer;
      count_out = 3'd0;
      bitmap_result = {W{1'b0}};
    end
    else if (send_granted) begin
      next_out = next_psn + event_count;
      next_thermometer_result = sent_next_thermometer;
      count_out = count + 3'd1;
      // a send to an idle QP arms the timer, unless a deadline of the QP's is still to fire: that deadline's
      // timer event then finds progress set and only re-arms
      if (window_empty)
        progress_out = timer_pending;
    end

    if (kind_timer) begin
      progress_out = 1'b0;
      pending_out = 1'b0;
    end

    if (arm_valid)
      pending_out = 1'b1;

    if (timer_expired)
      retry_out = retry_raised[3:0];

    if (run_valid)
      mark_out = 1'b1;
  end

  assign context_out = {pending_out, count_out, head_out, mark_out, progress_out, retry_out, next_out, base_out, state_out};
  assign bitmap_out = bitmap_result;
  assign base_thermometer_out = base_thermometer_result;
  assign next_thermometer_out = next_thermometer_result;

  // new work request record
  wire [1:0] new_slot = head + count[1:0];

  generate
    for (slot = 0; slot < 4; slot = slot + 1) begin : record_slot
      assign records_out[48*slot +: 48] = (send_granted && new_slot == slot) ? {event_count, next_psn, event_wr_id} : records_in[48*slot +: 48];
    end
  endgenerate

  assign write_enable = {send_granted, kind_open | drop_all | apply_ack, 1'b1};

  // grant
  reg [1:0] grant_status;

  always @* begin
    if (kind_send) begin
      if (~is_open)
        grant_status = 2'd3;
      else if (records_full)
        grant_status = 2'd2;
      else if (~window_room)
        grant_status = 2'd1;
      else
        grant_status = 2'd0;
    end
    else if (kind_open | close_granted)
      grant_status = 2'd0;
    else
      grant_status = 2'd3;
  end

  wire [23:0] grant_psn = kind_open ? event_psn : (is_closed ? 24'd0 : next_psn);

  assign grant_valid = (event_kind[3:2] == 2'b00);
  assign grant_data = {2'b00, event_kind[1:0], event_count, grant_psn, event_wr_id, event_qp, grant_status};

  // completion
  reg retire_done;

  always @* begin
    if (~apply_ack)
      retire_done = 1'b0;
    else if (advance_to_next)
      retire_done = (count != 3'd0);
    else if (advance_from_end)
      retire_done = |end_retires;
    else if (advance_from_psn)
      retire_done = |psn_retires;
    else
      retire_done = 1'b0;
  end
  wire flush_done = (flush_all | fatal_apply | retry_exhausted) & (count != 3'd0);
  assign cpl_count = retire_done ? retired : count;
  assign cpl_slot = retire_done ? acked_slot : next_last_slot;

  always @* begin
    if (flush_all)
      cpl_status = 2'd3;
    else if (fatal_apply)
      cpl_status = 2'd2;
    else if (retry_exhausted)
      cpl_status = 2'd1;
    else
      cpl_status = 2'd0;
  end

  assign cpl_valid = retire_done | flush_done;

  // regeneration posts the fatal continuation with this PSN, and no outstanding WR holds next PSN
  assign run_start = (kind_nak | kind_sack) ? acked_base : (kind_resume ? event_psn : (kind_fatal_nak ? next_psn : base));
  assign post_fatal = kind_fatal_nak & is_open;
  assign arm_valid = (send_granted & window_empty & ~timer_pending) | (timer_active & ~retry_exhausted);
  assign timeout_hit = timer_expired;

endmodule
