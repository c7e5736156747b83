// sustained throughput, latency probes and the power workload

// The phase starts from an idle engine, and a marker on its own QP ends each source's stream with no gap. The
// issue cycle of the first send and of each marker follows from the port latencies, so the cycles counted are
// those from the first issue to the last, and events still queued in the ACK FIFO count in their own cycles.
task automatic measure_phase(int mode, int length, int send_latency, int ack_latency, inout longint events,
                             inout longint measured);
  longint start_events;
  longint start_sends;
  longint first_issue;
  longint last_issue;
  longint phase_events;
  settle();
  start_events = send_handshakes + ack_handshakes;
  start_sends = send_handshakes;
  send_index = 0;
  ack_index = 0;
  ack_percent = 0;
  marker_grant_edge = -1;
  marker_rtx_edge = -1;
  traffic_mode = mode;
  while (send_handshakes == start_sends) @(negedge clk);
  first_issue = last_send_edge + 1;
  ack_percent = 100;
  cycles(length);
  send_marker = 1;
  ack_marker = 1;
  while (send_marker != 2 || ack_marker != 2) @(negedge clk);
  sources_drained();
  traffic_mode = 0;
  send_marker = 0;
  ack_marker = 0;
  phase_events = send_handshakes + ack_handshakes - start_events;
  while (marker_grant_edge < 0 || marker_rtx_edge < 0) @(negedge clk);
  last_issue = marker_grant_edge - send_latency;
  if (marker_rtx_edge - ack_latency + 1 > last_issue) last_issue = marker_rtx_edge - ack_latency + 1;
  events += phase_events;
  measured += last_issue - first_issue + 1;
  $display("phase %0d: %0d events, %0d of them sends, issued in %0d cycles", mode, phase_events,
           send_handshakes - start_sends, last_issue - first_issue + 1);
endtask

task automatic probe_send_to_grant(int qp, inout int worst);
  settle();
  probe_grant = 1;
  wr_counter++;
  send(OP_SEND, qp, wr_counter, 4);
  while (probe_grant) @(negedge clk);
  if (first_grant_edge - last_send_edge > worst) worst = int'(first_grant_edge - last_send_edge);
  settle();
endtask

task automatic probe_ack_to_rtx(int qp, inout int worst);
  qp_context_t qp_context;
  settle();
  qp_context = board.context_of(10'(qp));
  probe_rtx = 1;
  ack(KIND_NAK, qp, int'(qp_context.base));
  while (probe_rtx) @(negedge clk);
  if (first_rtx_edge - last_ack_edge > worst) worst = int'(first_rtx_edge - last_ack_edge);
  settle();
endtask

task automatic test_workload();
  int send_to_grant;
  int ack_to_rtx;
  longint events;
  longint measured;
  cycle_limit = 60000;
  enumerate(8'd1);

  // the scan keeps running, but nothing expires within the run
  register_write(REG_TIMEOUT, 32'd16000);
  for (int qp = 0; qp < 128; qp++) open_qp(qp, 4096 * qp + 77);
  settle();

  // uncontended latency
  send_to_grant = 0;
  ack_to_rtx = 0;
  for (int qp = 5; qp < 9; qp++) probe_send_to_grant(qp, send_to_grant);
  for (int qp = 5; qp < 9; qp++) probe_ack_to_rtx(qp, ack_to_rtx);
  acknowledge_all(0, 127);

  // sustained, both sources always valid, every output ready
  open_qp(MARKER_QP, 0);
  send(OP_SEND, MARKER_QP, 1, 1);
  events = 0;
  measured = 0;
  send_percent = 100;
  measure_phase(MODE_SPREAD, 600, send_to_grant, ack_to_rtx, events, measured);
  measure_phase(MODE_REPEAT, 600, send_to_grant, ack_to_rtx, events, measured);
  measure_phase(MODE_PAIR, 600, send_to_grant, ack_to_rtx, events, measured);
  // model counterexample arbiter_round_robin: aligned streams must keep one event a cycle
  measure_phase(MODE_ALIGNED, 600, send_to_grant, ack_to_rtx, events, measured);
  settle();
  acknowledge_all(0, 127);
  $display("FIGURE event_rate_permille %0d", 1000 * events / measured);

  events = 0;
  measured = 0;
  measure_phase(MODE_BANK_RUN, 400, send_to_grant, ack_to_rtx, events, measured);
  settle();
  $display("FIGURE bank_run_rate_permille %0d", 1000 * events / measured);

  // mixed traffic for activity, not measured
  send_percent = 80;
  ack_percent = 80;
  traffic_mode = MODE_MIXED;
  cycles(1200);
  settle();
  acknowledge_all(0, 127);
  check_counters();

  $display("FIGURE send_to_grant_cycles %0d", send_to_grant);
  $display("FIGURE ack_to_rtx_cycles %0d", ack_to_rtx);
endtask

// random traffic and backpressure, every output checked against the model

task automatic test_random();
  cycle_limit = 40000;
  enumerate(8'd9);

  // timeouts of about 200 cycles expire among the traffic and its backpressure
  register_write(REG_RETRY_LIMIT, 3);
  register_write(REG_TICK_DIV, 1);
  register_write(REG_TIMEOUT, 100);
  random_pool.delete();
  for (int qp = 0; qp < 12; qp++) random_pool.push_back(qp);
  for (int qp = 0; qp < 8; qp++) random_pool.push_back(256 * (qp % 4) + 64 + qp);
  for (int qp = 1016; qp < 1024; qp++) random_pool.push_back(qp);
  traffic_mode = MODE_RANDOM;
  for (int block = 0; block < 32; block++) begin
    int percents[4] = '{15, 50, 85, 100};
    send_percent = percents[$urandom_range(0, 3)];
    ack_percent = percents[$urandom_range(0, 3)];
    grant_percent = percents[$urandom_range(0, 3)];
    cpl_percent = percents[$urandom_range(0, 3)];
    rtx_percent = percents[$urandom_range(0, 3)];
    if (block % 6 == 5) begin
      outputs_stalled = 1;
      cycles($urandom_range(40, 160));
      outputs_stalled = 0;
    end
    cycles(220);
    check_board();
  end

  // nothing left for a timer to resend while the counters are read
  acknowledge_all();
  timers_off();
  settle();
  check_counters();
endtask

// protocol cases, each also predicted by hand

task automatic test_protocol();
  cycle_limit = 30000;
  enumerate(8'd2);
  timers_off();

  // DR-5: WR A acknowledged and done, WR B completed fatal by the continuation
  open_qp(3, 100);
  send(OP_SEND, 3, 16'hA, 8);
  send(OP_SEND, 3, 16'hB, 8);
  expect_grant(GRANTED, 3, 16'hA, 100, 8, OP_SEND);
  expect_grant(GRANTED, 3, 16'hB, 108, 8, OP_SEND);
  settle();
  expect_cpl(3, 16'hA, 1, CPL_DONE);
  expect_cpl(3, 16'hB, 1, CPL_FATAL);
  ack(KIND_FATAL, 3, 110);
  settle();
  send(OP_SEND, 3, 16'hC, 1);
  expect_grant(NOT_OPEN, 3, 16'hC, 116, 1, OP_SEND);
  settle();

  // model counterexample protocol_fatal: an OPEN 4 to 7 cycles behind a FATAL_NAK must not be failed by its continuation
  for (int delay = 4; delay <= 7; delay++) begin
    int qp;
    qp = 40 + delay;
    open_qp(qp, 200);
    send(OP_SEND, qp, 400 + delay, 3);
    settle();
    sources_hold = 1;
    ack(KIND_FATAL, qp, 200);
    send(OP_OPEN, qp, 410 + delay, 0, 900, delay);
    send(OP_SEND, qp, 420 + delay, 2);
    expect_grant(GRANTED, qp, 410 + delay, 900, 0, OP_OPEN);
    expect_grant(GRANTED, qp, 420 + delay, 900, 2, OP_SEND);
    cycles(1);
    sources_hold = 0;
    settle();
    acknowledge_all(qp, qp);
  end

  // SACK above a hole, without and then with the mark
  open_qp(7, 0);
  send(OP_SEND, 7, 71, 4);
  send(OP_SEND, 7, 72, 4);
  send(OP_SEND, 7, 73, 4);
  settle();
  ack(KIND_SACK, 7, 0, 5, 6);
  expect_rtx(7, 71, 0, 0, 4);
  expect_rtx(7, 72, 4, 0, 1);
  settle();
  ack(KIND_SACK, 7, 0, 8, 8);
  settle();
  ack(KIND_ACK, 7, 5);
  expect_cpl(7, 71, 1, CPL_DONE);
  settle();
  ack(KIND_SACK, 7, 7, 10, 10);
  expect_rtx(7, 72, 7, 3, 1);
  settle();
  ack(KIND_NAK, 7, 9);
  expect_cpl(7, 72, 1, CPL_DONE);
  expect_rtx(7, 73, 9, 1, 1);
  settle();
  ack(KIND_ACK, 7, 12);
  expect_cpl(7, 73, 1, CPL_DONE);
  settle();

  // runs crossing WR boundaries
  open_qp(11, 5000);
  send(OP_SEND, 11, 111, 2);
  send(OP_SEND, 11, 112, 3);
  send(OP_SEND, 11, 113, 4);
  settle();
  ack(KIND_NAK, 11, 5000);
  expect_rtx(11, 111, 5000, 0, 2);
  expect_rtx(11, 112, 5002, 0, 3);
  expect_rtx(11, 113, 5005, 0, 4);
  settle();
  ack(KIND_ACK, 11, 5009);
  expect_cpl(11, 113, 3, CPL_DONE);
  send(OP_SEND, 11, 114, 10);
  send(OP_SEND, 11, 115, 5);
  settle();
  ack(KIND_NAK, 11, 5013);
  expect_rtx(11, 114, 5013, 4, 6);
  expect_rtx(11, 115, 5019, 0, 5);
  settle();

  // a cumulative PSN outside the window is ignored, the rest of the event applies
  ack(KIND_NAK, 11, 4000);
  expect_rtx(11, 114, 5013, 4, 6);
  expect_rtx(11, 115, 5019, 0, 5);
  settle();
  ack(KIND_SACK, 11, 5030, 5015, 5016);
  settle();
  ack(KIND_NAK, 11, 5014);
  expect_rtx(11, 114, 5014, 5, 1);
  settle();
  ack(KIND_ACK, 11, 5024);
  expect_cpl(11, 115, 2, CPL_DONE);
  settle();

  // SACK with an empty or outside range starts nothing
  send(OP_SEND, 11, 116, 6);
  settle();
  ack(KIND_SACK, 11, 5024, 5027, 5025);
  ack(KIND_SACK, 11, 5024, 5040, 5050);
  settle();
  ack(KIND_SACK, 11, 5024, 5020, 5025);
  settle();
  ack(KIND_ACK, 11, 5030);
  expect_cpl(11, 116, 1, CPL_DONE);
  settle();

  // timeout, then the retry limit
  register_write(REG_RETRY_LIMIT, 1);
  register_write(REG_TICK_DIV, 1);
  register_write(REG_TIMEOUT, 20);
  open_qp(13, 77);
  send(OP_SEND, 13, 131, 3);
  expect_rtx(13, 131, 77, 0, 3);
  expect_cpl(13, 131, 1, CPL_RETRY_LIMIT);
  wait_explicit(4000);
  settle();
  send(OP_SEND, 13, 132, 3);
  expect_grant(NOT_OPEN, 13, 132, 80, 3, OP_SEND);
  settle();
endtask

task automatic wait_explicit(int limit);
  longint start;
  start = edge_count;
  while ((explicit_grants.size() != 0 || explicit_completions.size() != 0 || explicit_retransmits.size() != 0) &&
         edge_count - start < limit)
    @(negedge clk);
endtask

// rejected sends and flushed WRs

task automatic test_reject();
  cycle_limit = 30000;
  enumerate(8'd4);
  timers_off();

  // QP not open, reserved opcode
  send(OP_SEND, 20, 201, 3);
  expect_grant(NOT_OPEN, 20, 201, 0, 3, OP_SEND);
  send(OP_RESERVED, 20, 202, 1, 55);
  expect_grant(NOT_OPEN, 20, 202, 0, 1, OP_RESERVED);
  send(OP_CLOSE, 20, 203, 0);
  expect_grant(NOT_OPEN, 20, 203, 0, 0, OP_CLOSE);
  ack(KIND_NAK, 20, 0);
  ack(KIND_FATAL, 20, 0);
  settle();

  // window full
  open_qp(20, 300);
  send(OP_SEND, 20, 204, WINDOW);
  send(OP_SEND, 20, 205, 1);
  expect_grant(GRANTED, 20, 204, 300, WINDOW, OP_SEND);
  expect_grant(WINDOW_FULL, 20, 205, 300 + WINDOW, 1, OP_SEND);
  settle();
  ack(KIND_ACK, 20, 300 + WINDOW);
  expect_cpl(20, 204, 1, CPL_DONE);
  send(OP_SEND, 20, 206, 0);
  send(OP_SEND, 20, 207, WINDOW + 1);
  send(OP_SEND, 20, 208, 255);
  send(OP_SEND, 20, 209, WINDOW - 10);
  send(OP_SEND, 20, 210, 11);
  send(OP_SEND, 20, 211, 10);
  expect_grant(WINDOW_FULL, 20, 206, 300 + WINDOW, 0, OP_SEND);
  expect_grant(WINDOW_FULL, 20, 207, 300 + WINDOW, WINDOW + 1, OP_SEND);
  expect_grant(WINDOW_FULL, 20, 208, 300 + WINDOW, 255, OP_SEND);
  expect_grant(GRANTED, 20, 209, 300 + WINDOW, WINDOW - 10, OP_SEND);
  expect_grant(WINDOW_FULL, 20, 210, 300 + 2 * WINDOW - 10, 11, OP_SEND);
  expect_grant(GRANTED, 20, 211, 300 + 2 * WINDOW - 10, 10, OP_SEND);
  settle();
  acknowledge_all(20, 20);

  // WR slots full, then OPEN and CLOSE flush the outstanding WRs
  for (int i = 0; i < 5; i++) send(OP_SEND, 20, 220 + i, 2);
  expect_grant(WR_FULL, 20, 224, 300 + 2 * WINDOW + 8, 2, OP_SEND);
  send(OP_RESERVED, 20, 225, 2);
  expect_grant(NOT_OPEN, 20, 225, 300 + 2 * WINDOW + 8, 2, OP_RESERVED);
  settle();
  send(OP_OPEN, 20, 226, 0, 9000);
  expect_grant(GRANTED, 20, 226, 9000, 0, OP_OPEN);
  expect_cpl(20, 223, 4, CPL_FLUSHED);
  settle();
  send(OP_SEND, 20, 227, 5);
  send(OP_SEND, 20, 228, 5);
  send(OP_CLOSE, 20, 229, 0);
  expect_grant(GRANTED, 20, 229, 9010, 0, OP_CLOSE);
  expect_cpl(20, 228, 2, CPL_FLUSHED);
  settle();
  send(OP_CLOSE, 20, 230, 0);
  expect_grant(NOT_OPEN, 20, 230, 0, 0, OP_CLOSE);
  ack(KIND_NAK, 20, 9010);
  settle();

  // a send right behind the CLOSE of its QP
  open_qp(21, 50);
  send(OP_SEND, 21, 231, 4);
  settle();
  send(OP_CLOSE, 21, 232, 0);
  send(OP_SEND, 21, 233, 4);
  expect_cpl(21, 231, 1, CPL_FLUSHED);
  expect_grant(GRANTED, 21, 232, 54, 0, OP_CLOSE);
  expect_grant(NOT_OPEN, 21, 233, 0, 4, OP_SEND);
  settle();

  // CLOSE and an ACK for the same QP in the same cycle: either order
  open_qp(22, 70);
  send(OP_SEND, 22, 234, 4);
  settle();
  sources_hold = 1;
  send(OP_CLOSE, 22, 235, 0);
  ack(KIND_NAK, 22, 72);
  cycles(2);
  sources_hold = 0;
  settle();

  // ERROR state
  open_qp(23, 500);
  send(OP_SEND, 23, 236, 4);
  settle();
  ack(KIND_FATAL, 23, 500);
  expect_cpl(23, 236, 1, CPL_FATAL);
  settle();
  send(OP_SEND, 23, 237, 1);
  expect_grant(NOT_OPEN, 23, 237, 504, 1, OP_SEND);
  ack(KIND_NAK, 23, 504);
  send(OP_CLOSE, 23, 238, 0);
  expect_grant(GRANTED, 23, 238, 504, 0, OP_CLOSE);
  settle();
  open_qp(23, 600);
  send(OP_SEND, 23, 239, 1);
  expect_grant(GRANTED, 23, 239, 600, 1, OP_SEND);
  settle();
  acknowledge_all();
  check_counters();
endtask

// PSN wrap and the circular bitmap

task automatic test_wrap();
  int first;
  cycle_limit = 30000;
  enumerate(8'd5);
  timers_off();

  open_qp(30, 24'hFF_FFFA);
  send(OP_SEND, 30, 301, 10);
  send(OP_SEND, 30, 302, 4);
  expect_grant(GRANTED, 30, 301, 24'hFF_FFFA, 10, OP_SEND);
  expect_grant(GRANTED, 30, 302, 4, 4, OP_SEND);
  settle();
  ack(KIND_SACK, 30, 24'hFF_FFFA, 24'hFF_FFFE, 1);
  expect_rtx(30, 301, 24'hFF_FFFA, 0, 4);
  settle();
  ack(KIND_ACK, 30, 24'hFF_FFF0);
  ack(KIND_ACK, 30, 24'hFF_FFFE);
  settle();
  ack(KIND_NAK, 30, 3);
  expect_rtx(30, 301, 3, 9, 1);
  expect_rtx(30, 302, 4, 0, 4);
  settle();
  ack(KIND_ACK, 30, 8);
  expect_cpl(30, 302, 2, CPL_DONE);
  settle();

  // model counterexample protocol_depth3: PSNs 0xFFFFFE and 0 must not share a bitmap bit
  open_qp(33, 24'hFF_FFFE);
  send(OP_SEND, 33, 331, 2);
  send(OP_SEND, 33, 332, 1);
  settle();
  ack(KIND_SACK, 33, 24'hFF_FFFE, 0, 0);
  expect_rtx(33, 331, 24'hFF_FFFE, 0, 2);
  settle();
  ack(KIND_ACK, 33, 1);
  expect_cpl(33, 332, 2, CPL_DONE);
  settle();

  // a full window across the wrap, half of it on each side
  first = 'h100_0000 - WINDOW / 2;
  open_qp(34, first);
  send(OP_SEND, 34, 341, WINDOW);
  send(OP_SEND, 34, 342, 1);
  expect_grant(GRANTED, 34, 341, first, WINDOW, OP_SEND);
  expect_grant(WINDOW_FULL, 34, 342, first + WINDOW, 1, OP_SEND);
  settle();
  ack(KIND_SACK, 34, first, 24'hFF_FFFF, 24'hFF_FFFF);
  expect_rtx(34, 341, first, 0, WINDOW / 2 - 1);
  ack(KIND_NAK, 34, 0);
  expect_rtx(34, 341, 0, WINDOW / 2, WINDOW / 2);
  settle();
  ack(KIND_ACK, 34, first + WINDOW);
  expect_cpl(34, 341, 1, CPL_DONE);
  settle();

  // base W-2, next W+12: ACK W+2 and ACK W+6 in consecutive cycles cross bitmap bit W-1
  open_qp(31, WINDOW - 2);
  send(OP_SEND, 31, 311, 2);
  send(OP_SEND, 31, 312, 4);
  send(OP_SEND, 31, 313, 8);
  settle();
  ack(KIND_ACK, 31, WINDOW + 2);
  ack(KIND_ACK, 31, WINDOW + 6);
  expect_cpl(31, 311, 1, CPL_DONE);
  expect_cpl(31, 312, 1, CPL_DONE);
  settle();
  ack(KIND_NAK, 31, WINDOW + 6);
  expect_rtx(31, 313, WINDOW + 6, 2, 6);
  settle();
  ack(KIND_ACK, 31, WINDOW + 12);
  expect_cpl(31, 313, 1, CPL_DONE);
  settle();

  // the same crossing made by the trailing-ones scan over SACKed bits
  open_qp(35, 120);
  send(OP_SEND, 35, 351, 14);
  send(OP_SEND, 35, 352, 7);
  settle();
  ack(KIND_SACK, 35, 120, 126, 129);
  expect_rtx(35, 351, 120, 0, 6);
  settle();
  ack(KIND_ACK, 35, 126);
  ack(KIND_ACK, 35, 135);
  expect_cpl(35, 351, 1, CPL_DONE);
  settle();
  ack(KIND_SACK, 35, 135, 137, 255);
  expect_rtx(35, 352, 135, 1, 2);
  settle();
  ack(KIND_ACK, 35, 137);
  expect_cpl(35, 352, 1, CPL_DONE);
  settle();

  // bits left set at the top of the bitmap must be cleared as the window moves past them
  first = 'h100_0000 - 2 * WINDOW;
  open_qp(39, first);
  for (int i = 0; i < 4; i++) send(OP_SEND, 39, 390 + i, WINDOW / 4);
  settle();
  ack(KIND_SACK, 39, first, first + WINDOW - 2, first + WINDOW + 1);
  expect_rtx(39, 390, first, 0, WINDOW / 4);
  expect_rtx(39, 391, first + WINDOW / 4, 0, WINDOW / 4);
  expect_rtx(39, 392, first + WINDOW / 2, 0, WINDOW / 4);
  expect_rtx(39, 393, first + 3 * WINDOW / 4, 0, WINDOW / 4 - 2);
  settle();
  ack(KIND_NAK, 39, first + 3 * WINDOW / 4);
  expect_cpl(39, 392, 3, CPL_DONE);
  expect_rtx(39, 393, first + 3 * WINDOW / 4, 0, WINDOW / 4 - 2);
  settle();
  ack(KIND_ACK, 39, first + WINDOW - 2);
  expect_cpl(39, 393, 1, CPL_DONE);
  settle();
  send(OP_SEND, 39, 394, WINDOW);
  send(OP_SEND, 39, 395, 1);
  expect_grant(GRANTED, 39, 394, first + WINDOW, WINDOW, OP_SEND);
  expect_grant(WINDOW_FULL, 39, 395, first + 2 * WINDOW, 1, OP_SEND);
  settle();
  ack(KIND_NAK, 39, first + WINDOW);
  expect_rtx(39, 394, first + WINDOW, 0, WINDOW);
  settle();
  acknowledge_all();

  // base stops at every bitmap position, once straight from P and once after a run of SACKed bits across bit W-1,
  // and a NAK whose P is behind the window shows the new base. A stop at W-2 after the wrap would need a window
  // of W+1 packets.
  open_qp(41, 24'h80_0000);
  send(OP_SEND, 41, 410, WINDOW);
  settle();
  for (int step = 1; step <= WINDOW; step++) begin
    ack(KIND_ACK, 41, 24'h80_0000 + step);
    ack(KIND_NAK, 41, 24'h80_0000);
  end
  expect_cpl(41, 410, 1, CPL_DONE);
  settle();
  for (int stop = 0; stop < WINDOW - 2; stop++) begin
    int base;
    base = 24'h80_0000 + WINDOW * (stop + 1) + WINDOW - 2;
    open_qp(41, base);
    send(OP_SEND, 41, 411, WINDOW);
    ack(KIND_SACK, 41, base, base + 1, base + 1 + stop, 8);
    ack(KIND_ACK, 41, base + 1);
    ack(KIND_NAK, 41, base);
    expect_rtx(41, 411, base, 0, 1);
    expect_rtx(41, 411, base + 2 + stop, 2 + stop, WINDOW - 2 - stop);
    ack(KIND_ACK, 41, base + WINDOW);
    expect_cpl(41, 411, 1, CPL_DONE);
    settle(8);
  end

  half_space_sack();
endtask

// SACK ranges with an end about half the PSN space from the window
task automatic half_space_sack();
  open_qp(42, 24'h40);
  send(OP_SEND, 42, 420, 8);
  settle();
  ack(KIND_SACK, 42, 24'h40, 24'h80_0046, 24'h80_0047);
  ack(KIND_SACK, 42, 24'h40, 24'h80_0047, 24'h80_0047);
  ack(KIND_SACK, 42, 24'h40, 24'h80_0040, 24'h80_0047);
  settle();
  ack(KIND_ACK, 42, 24'h48);
  expect_cpl(42, 420, 1, CPL_DONE);
  settle();

  // F from base + 2^23 + 1 to next + 2^23 is not before next, and one past that is before base
  open_qp(43, 24'h40);
  send(OP_SEND, 43, 430, 8);
  settle();
  ack(KIND_SACK, 43, 24'h40, 24'h80_0048, 24'h47);
  ack(KIND_SACK, 43, 24'h40, 24'h80_0043, 24'h42);
  settle();
  ack(KIND_NAK, 43, 24'h40);
  expect_rtx(43, 430, 24'h40, 0, 8);
  settle();
  ack(KIND_SACK, 43, 24'h40, 24'h80_0049, 24'h47);
  expect_cpl(43, 430, 1, CPL_DONE);
  settle();

  // L + 1 at base + 2^23 or just past it is not after base, and one below it is
  open_qp(44, 24'h40);
  send(OP_SEND, 44, 440, 8);
  settle();
  ack(KIND_SACK, 44, 24'h40, 24'h41, 24'h80_0040);
  ack(KIND_SACK, 44, 24'h40, 24'h41, 24'h80_003F);
  settle();
  ack(KIND_SACK, 44, 24'h40, 24'h41, 24'h80_003E);
  expect_rtx(44, 440, 24'h40, 0, 1);
  settle();
  ack(KIND_ACK, 44, 24'h41);
  expect_cpl(44, 440, 1, CPL_DONE);
  settle();

  // ends exactly half the PSN space apart, so L is not before F and the range covers the window
  open_qp(45, 24'h40);
  send(OP_SEND, 45, 450, 8);
  settle();
  ack(KIND_SACK, 45, 24'h40, 24'h3E, 24'h80_003E);
  expect_cpl(45, 450, 1, CPL_DONE);
  settle();
endtask

// bank hazards of the qp_context pipeline

task automatic hazard_sends(int qps[$], int count = 1);
  foreach (qps[i]) begin
    wr_counter++;
    send(OP_SEND, qps[i], wr_counter, count);
  end
endtask

task automatic hazard_sacks(int qps[$]);
  foreach (qps[i]) begin
    qp_context_t qp_context;
    qp_context = board.context_of(10'(qps[i]));
    ack(KIND_SACK, qps[i], int'(qp_context.base), int'(qp_context.next - 1), int'(qp_context.next - 1));
  end
endtask

// every QP is read back from memory: a grant shows next, a NAK shows the WR records and the bitmap
task automatic hazard_read_back(int qps[$]);
  settle();
  foreach (qps[i]) begin
    qp_context_t qp_context;
    qp_context = board.context_of(10'(qps[i]));
    if (qp_context.base != qp_context.next) ack(KIND_NAK, qps[i], int'(qp_context.base));
  end
  hazard_sends(qps, 1);
  settle();
endtask

task automatic test_hazard();
  int group[$];
  longint send_to_grant;
  longint ack_to_cpl;
  cycle_limit = 60000;
  enumerate(8'd6);
  timers_off();
  for (int qp = 0; qp < 24; qp++) open_qp(qp, 1000 * qp);
  for (int qp = 32; qp < 32 + 8 * 6; qp++) open_qp(qp, 777 * qp);
  settle();

  // DR-1: one bank, five QPs back to back
  group = '{0, 4, 8, 12, 16};
  hazard_sends(group, 2);
  hazard_sends(group, 2);
  settle();
  hazard_sacks(group);
  hazard_read_back(group);

  // DR-1: a QP that returns while its word is in the write buffer
  group = '{0, 4, 1, 2, 0};
  hazard_sends(group, 3);
  hazard_sends(group, 3);
  hazard_read_back(group);
  group = '{0, 1, 4, 2, 0};
  hazard_sends(group, 3);
  hazard_sends(group, 3);
  hazard_read_back(group);
  group = '{0, 4, 1, 2, 0};
  hazard_sacks(group);
  hazard_read_back(group);

  // model counterexample pipeline_hold: QPs 4, 4, 4, 0, 0, 0, 4, 0 of bank 0 as sends and as ACKs
  group = '{4, 4, 4, 0, 0, 0, 4, 0};
  hazard_sends(group, 1);
  settle();
  hazard_sacks(group);
  hazard_read_back('{0, 4});

  // DR-2: send and ACK of QP x fill the write buffer, QPs x+1 and x+4 keep bank 0 busy, x is read later
  for (int offset = -2; offset <= 2; offset++) begin
    int x;
    qp_context_t qp_context;
    x = 32 + 8 * (offset + 2);
    hazard_sends('{x}, 6);
    settle();
    qp_context = board.context_of(10'(x));
    sources_hold = 1;
    wr_counter++;
    send(OP_SEND, x, wr_counter, 4, 0, offset < 0 ? -offset : 0);
    ack(KIND_SACK, x, int'(qp_context.base), int'(qp_context.base + 2), int'(qp_context.base + 3), offset > 0 ? offset : 0);
    hazard_sends('{x + 1, x + 4}, 2);
    cycles(1);
    sources_hold = 0;
    settle();
    cycles(40);
    hazard_read_back('{x});
    qp_context = board.context_of(10'(x));
    ack(KIND_NAK, x, int'(qp_context.next - 3));
    settle();
    hazard_read_back('{x, x + 1, x + 4});
  end
  acknowledge_all();

  // same QP at distances of one to four cycles, on each source and across them
  for (int distance = 1; distance <= 4; distance++) begin
    sources_hold = 1;
    for (int i = 0; i < 4; i++) begin
      wr_counter++;
      send(OP_SEND, 5, wr_counter, 1, 0, distance - 1);
      ack(KIND_ACK, 5, int'(board.context_of(10'd5).next) + i, 0, 0, distance - 1);
    end
    cycles(1);
    sources_hold = 0;
    settle();
    sources_hold = 1;
    for (int i = 0; i < 3; i++) begin
      qp_context_t qp_context;
      qp_context = board.context_of(10'd6);
      wr_counter++;
      send(OP_SEND, 6, wr_counter, 2, 0, i == 0 ? 0 : distance);
      ack(KIND_SACK, 6, int'(qp_context.base), int'(qp_context.next + 2 * i + 1), int'(qp_context.next + 2 * i + 1),
          i == 0 ? distance : distance);
    end
    cycles(1);
    sources_hold = 0;
    hazard_read_back('{5, 6});
    acknowledge_all(0, 23);
  end

  // send and ACK for one QP in consecutive cycles, both orders
  for (int offset = 0; offset < 2; offset++) begin
    qp_context_t qp_context;
    hazard_sends('{9}, 3);
    settle();
    qp_context = board.context_of(10'd9);
    sources_hold = 1;
    wr_counter++;
    send(OP_SEND, 9, wr_counter, 2, 0, offset);
    ack(KIND_NAK, 9, int'(qp_context.base + 1), 0, 0, 1 - offset);
    cycles(1);
    sources_hold = 0;
    settle();
    hazard_read_back('{9});
  end
  acknowledge_all();

  // base thermometer taken from memory while the X register holds another QP
  // QP 61 sits at base 100, so its thermometer differs from that of QP 62 in bits 64 to 99, and a mix of the two
  // would leave SACKed bits 75 and 76 set below the new base
  open_qp(61, 100);
  open_qp(62, 64);
  send(OP_SEND, 62, 620, 32);
  settle();
  ack(KIND_SACK, 62, 64, 75, 76);
  expect_rtx(62, 620, 64, 0, 11);
  settle();
  sources_hold = 1;
  ack(KIND_ACK, 61, 100);
  ack(KIND_ACK, 62, 80);
  cycles(1);
  sources_hold = 0;
  settle();
  ack(KIND_SACK, 62, 80, 90, 85);
  ack(KIND_SACK, 62, 80, 90, 91, 8);
  expect_rtx(62, 620, 80, 16, 10);
  settle();
  ack(KIND_ACK, 62, 96);
  expect_cpl(62, 620, 1, CPL_DONE);
  settle();
  // a bit left behind below base would show as PSN 203 or 204 acknowledged in the next lap
  send(OP_SEND, 62, 621, WINDOW);
  settle();
  ack(KIND_NAK, 62, 96);
  expect_rtx(62, 621, 96, 0, WINDOW);
  settle();
  ack(KIND_ACK, 62, 96 + WINDOW);
  expect_cpl(62, 621, 1, CPL_DONE);
  settle();

  // RV-4: the ACK that frees WR slots and the send behind it reach X in consecutive cycles, first with handshakes
  // two cycles apart, then with the ACK held in the ACK FIFO so that the order is the handshakes'
  lone_latencies(13, send_to_grant, ack_to_cpl);
  for (int retire = 1; retire <= 4; retire += 3) begin
    freed_slot_send(13, retire, 0, send_to_grant - ack_to_cpl + 2);
    freed_slot_send(13, retire, 16, send_to_grant - ack_to_cpl + 2);
  end

  // the turn rotates: sends and NAKs both waiting, with no bank or order conflict, issue alternately
  hazard_alternate(12);
  acknowledge_all();

  timer_after_ack(803, 801, 802);
  timers_off();
  settle();
endtask

// A timer event for qp issued three cycles after an ACK for qp, with events for two QPs of other banks between
// them, must take its context from the ACK's result and not from a bank read. The timer event is the last issue of
// this window, so it is seen only by a later output: a stale context puts back the WR that the ACK retired, and the
// next round's ACK retires it twice or the re-armed timer resends it. A lone timeout first gives the cycle in which
// the row's timer events issue, and the ACK is then moved across that cycle one round at a time.
task automatic timer_after_ack(int qp, int first_filler, int second_filler);
  longint issue;
  longint start;
  longint send_edge;
  int next_psn;
  register_write(REG_RETRY_LIMIT, 15);
  register_write(REG_TICK_DIV, 0);
  register_write(REG_TIMEOUT, 64);
  open_qp(qp, 5000);
  open_qp(first_filler, 0);
  open_qp(second_filler, 0);
  settle();

  // a lone timeout, whose command leaves 6 cycles after its issue
  wr_counter++;
  send(OP_SEND, qp, wr_counter, 1);
  expect_rtx(qp, wr_counter, 5000, 0, 1);
  issue = -1;
  start = edge_count;
  while (issue < 0 && edge_count - start < 1000) begin
    @(negedge clk);
    if (held_rtx_valid && held_rtx_ready && held_rtx_data[9:0] == qp) issue = edge_count - 6;
  end
  if (issue < 0) begin
    fail($sformatf("QP %0d: no timeout within 1000 cycles", qp));
    return;
  end
  ack(KIND_ACK, qp, 5001);
  expect_cpl(qp, wr_counter, 1, CPL_DONE);
  settle();
  next_psn = 5001;

  // Each send arms halfway between two visits of the row, so its deadline is taken at the next visit and fires
  // at the one after, 196 cycles after the send. The ACK reaches I1 two cycles after its handshake.
  for (int offset = -12; offset <= 8; offset++) begin
    while ((edge_count - issue) % SCAN_SWEEP != 60) @(negedge clk);
    send_edge = edge_count;
    wr_counter++;
    send(OP_SEND, qp, wr_counter, 1);
    expect_grant(GRANTED, qp, wr_counter, next_psn, 1, OP_SEND);
    expect_cpl(qp, wr_counter, 1, CPL_DONE);
    while (edge_count < send_edge + 196 - 5 + offset - 1) @(negedge clk);
    ack(KIND_ACK, qp, next_psn + 1);
    ack(KIND_ACK, first_filler, 0);
    ack(KIND_ACK, second_filler, 0);
    next_psn++;
    settle();
  end
endtask

// Uncontended cycles from a send to its grant and from an ACK to its completion, each event alone on qp
task automatic lone_latencies(int qp, output longint send_to_grant, output longint ack_to_cpl);
  longint start;
  acknowledge_all(qp, qp);
  wr_counter++;
  send(OP_SEND, qp, wr_counter, 1);
  start = -1;
  send_to_grant = -1;
  while (send_to_grant < 0) begin
    @(negedge clk);
    if (held_send_valid && held_send_ready) start = edge_count;
    if (held_grant_valid && held_grant_ready && start >= 0) send_to_grant = edge_count - start;
  end
  settle();
  ack(KIND_ACK, qp, int'(board.context_of(10'(qp)).next));
  start = -1;
  ack_to_cpl = -1;
  while (ack_to_cpl < 0) begin
    @(negedge clk);
    if (held_ack_valid && held_ack_ready) start = edge_count;
    if (held_cpl_valid && held_cpl_ready && start >= 0) ack_to_cpl = edge_count - start;
  end
  settle();
endtask

// QP qp gets four WRs of two packets, then an ACK retires the first retire of them and a send follows for the same
// QP. With backlog 0 the send is accepted two cycles after the ACK, so the ACK issues from the port registers and
// the send in the next cycle. Otherwise backlog ACKs for QP 18 and sends for the closed QP 27 go first and both
// sources issue by turns, so the ACK waits in the ACK FIFO. The send is then accepted more than three cycles after
// the ACK, which fixes their order, and waits for it by the order rule. When the two events reach X in consecutive
// cycles, the completion and the grant leave skew cycles apart, skew following from the latencies of lone events.
task automatic freed_slot_send(int qp, int retire, int backlog, longint skew);
  qp_context_t qp_context;
  int wr_ids[4];
  int send_id;
  longint ack_edge;
  longint send_edge;
  longint cpl_edge;
  longint grant_edge;
  acknowledge_all(qp, qp);
  for (int i = 0; i < 4; i++) begin
    wr_counter++;
    wr_ids[i] = wr_counter;
    send(OP_SEND, qp, wr_counter, 2);
  end
  settle();
  qp_context = board.context_of(10'(qp));
  if (qp_context.count != 4) fail($sformatf("QP %0d holds %0d WRs, not 4", qp, qp_context.count));

  sources_hold = 1;
  for (int i = 0; i < backlog; i++) begin
    ack(KIND_ACK, 18, int'(board.context_of(10'd18).base));
    wr_counter++;
    send(OP_SEND, 27, wr_counter, 1);
  end
  ack(KIND_ACK, qp, int'(qp_context.base) + 2 * retire);
  wr_counter++;
  send_id = wr_counter;
  if (backlog == 0) send(OP_SEND, qp, send_id, 3, 0, 2);
  expect_cpl(qp, wr_ids[retire - 1], retire, CPL_DONE);
  expect_grant(GRANTED, qp, send_id, int'(qp_context.next), 3, OP_SEND);
  cycles(1);
  sources_hold = 0;

  ack_edge = -1;
  send_edge = -1;
  cpl_edge = -1;
  grant_edge = -1;
  while (cpl_edge < 0 || grant_edge < 0) begin
    @(negedge clk);
    if (held_ack_valid && held_ack_ready && held_ack_data[11:2] == qp) ack_edge = edge_count;
    if (held_send_valid && held_send_ready && held_send_data[11:2] == qp) send_edge = edge_count;
    if (held_cpl_valid && held_cpl_ready && held_cpl_data[9:0] == qp) cpl_edge = edge_count;
    if (held_grant_valid && held_grant_ready && held_grant_data[11:2] == qp) grant_edge = edge_count;

    // the send goes ahead of the sends still queued, once its order is fixed
    if (backlog != 0 && ack_edge >= 0 && edge_count == ack_edge + REORDER_CYCLES) begin
      stimulus_t item;
      item.word = {64'd0, send_word(OP_SEND, 10'(qp), 16'(send_id), 8'd3, 24'd0)};
      item.gap = 0;
      send_items.push_front(item);
    end
    if (ack_edge >= 0 && edge_count - ack_edge > 400) break;
  end
  if (backlog == 0 && send_edge - ack_edge != 2)
    fail($sformatf("RV-4 case: send accepted %0d cycles after the ACK, not 2", send_edge - ack_edge));
  if (backlog != 0 && send_edge - ack_edge <= REORDER_CYCLES)
    fail($sformatf("RV-4 case: send accepted %0d cycles after the ACK, which leaves their order free", send_edge - ack_edge));
  if (grant_edge - cpl_edge != skew)
    fail($sformatf("RV-4 case, %0d WRs retired, backlog %0d: completion at %0d and grant at %0d, not %0d apart, so the ACK and the send did not reach X in consecutive cycles",
                   retire, backlog, cpl_edge, grant_edge, skew));
  settle();
endtask

task automatic hazard_alternate(int count);
  longint grant_edges[$];
  longint rtx_edges[$];
  longint grants_before;
  longint rtx_before;
  wr_counter++;
  send(OP_SEND, 77, wr_counter, 4);
  settle();
  sources_hold = 1;
  for (int i = 0; i < count; i++) begin
    wr_counter++;
    send(OP_SEND, 70, wr_counter, 1);
    ack(KIND_NAK, 77, int'(board.context_of(10'd77).base));
  end
  cycles(1);
  sources_hold = 0;
  grants_before = grant_seen;
  rtx_before = rtx_seen;
  while (grant_seen - grants_before < count || rtx_seen - rtx_before < count) begin
    @(negedge clk);
    if (held_grant_valid && held_grant_ready) grant_edges.push_back(edge_count);
    if (held_rtx_valid && held_rtx_ready) rtx_edges.push_back(edge_count);
  end
  for (int i = 2; i < count - 1; i++) begin
    if (grant_edges[i] - grant_edges[i - 1] != 2)
      fail($sformatf("grants %0d and %0d of sends alternating with NAKs are %0d cycles apart, expected 2", i - 1, i,
                     grant_edges[i] - grant_edges[i - 1]));
    if (rtx_edges[i] - rtx_edges[i - 1] != 2)
      fail($sformatf("retransmits %0d and %0d of NAKs alternating with sends are %0d cycles apart, expected 2", i - 1, i,
                     rtx_edges[i] - rtx_edges[i - 1]));
  end
  if (rtx_edges[count - 1] > grant_edges[count - 1] + 6 || grant_edges[count - 1] > rtx_edges[count - 1])
    fail($sformatf("last grant at %0d and last retransmit at %0d: the two streams did not interleave",
                   grant_edges[count - 1], rtx_edges[count - 1]));
  settle();
endtask

// queues under backpressure

task automatic wait_state(int first_qp, int last_qp, logic [1:0] state, int limit);
  longint start;
  bit reached;
  start = edge_count;
  reached = 0;
  while (!reached && edge_count - start < limit) begin
    @(negedge clk);
    reached = 1;
    for (int qp = first_qp; qp <= last_qp; qp++) if (board.context_of(10'(qp)).state != state) reached = 0;
  end
  if (!reached) fail($sformatf("QPs %0d to %0d not in state %0d after %0d cycles", first_qp, last_qp, state, limit));
endtask

task automatic test_queue();
  longint accepted;
  longint drained;
  longint watched;
  cycle_limit = 90000;
  enumerate(8'd7);
  timers_off();

  // DR-3: a NAK for each of 64 QPs with four WRs lost from the first packet, sends held valid, rtx_ready low in long stretches
  for (int qp = 128; qp < 256; qp++) open_qp(qp, 3 * qp);
  settle();
  for (int qp = 128; qp < 192; qp++)
    for (int i = 0; i < 4; i++) begin
      wr_counter++;
      send(OP_SEND, qp, wr_counter, 3);
    end
  settle();
  for (int qp = 128; qp < 192; qp++) ack(KIND_NAK, qp, 3 * qp);
  send_percent = 100;
  ack_percent = 0;
  traffic_mode = MODE_FILLER;
  while (ack_items.size() != 0 || ack_presenting) begin
    rtx_percent = 0;
    cycles(300);
    rtx_percent = 100;
    cycles(40);
  end
  rtx_percent = 100;
  cycles(200);
  settle();
  acknowledge_all(128, 255);

  // a burst of timer expiries while rtx_ready is low must not stop ACK processing (model counterexample
  // pipeline_queue)
  register_write(REG_RETRY_LIMIT, 1);
  register_write(REG_TICK_DIV, 0);
  register_write(REG_TIMEOUT, 100);
  for (int qp = 300; qp < 332; qp++) open_qp(qp, qp);
  for (int qp = 400; qp < 416; qp++) open_qp(qp, 0);
  settle();
  for (int qp = 300; qp < 332; qp++) begin
    wr_counter++;
    send(OP_SEND, qp, wr_counter, 2);
  end
  sources_drained();
  rtx_percent = 0;
  answers.delete();
  send_percent = 100;
  ack_percent = 100;
  traffic_mode = MODE_ANSWER;
  cycles(400);
  watched = cpl_watch_count;
  cycles(500);
  watched = cpl_watch_count - watched;
  $display("timer burst: %0d completions of ACK traffic while rtx_ready was low", watched);
  if (watched < 20) fail($sformatf("only %0d ACK completions in 500 cycles behind a blocked timer burst", watched));
  rtx_percent = 100;
  traffic_mode = 0;
  sources_drained();
  acknowledge_all(400, 415);
  wait_state(300, 331, QP_ERROR, 3000);
  settle();
  timers_off();

  // DR-11: fill the ACK FIFO behind stalled outputs, then drain it
  for (int qp = 128; qp < 176; qp++)
    for (int i = 0; i < 3; i++) begin
      wr_counter++;
      send(OP_SEND, qp, wr_counter, 2);
    end
  settle();
  outputs_stalled = 1;
  accepted = ack_handshakes;
  for (int i = 1; i <= 3; i++) for (int qp = 128; qp < 176; qp++) ack(KIND_ACK, qp, int'(board.context_of(10'(qp)).base) + 2 * i);
  cycles(400);
  accepted = ack_handshakes - accepted;
  $display("ACK FIFO: %0d ACK events accepted with every output stalled", accepted);
  if (accepted < 64) fail($sformatf("only %0d ACK events accepted behind stalled outputs", accepted));
  if (accepted >= 144) fail("ack_ready never fell behind stalled outputs");
  outputs_stalled = 0;
  settle();

  // DR-11: fill the retransmit FIFO, then drain it
  for (int qp = 128; qp < 176; qp++)
    for (int i = 0; i < 3; i++) begin
      wr_counter++;
      send(OP_SEND, qp, wr_counter, 2);
    end
  settle();
  rtx_percent = 0;
  for (int i = 0; i < 2; i++) for (int qp = 128; qp < 176; qp++) ack(KIND_SACK, qp, int'(board.context_of(10'(qp)).base),
                                                                 int'(board.context_of(10'(qp)).base) + 1 + 2 * i,
                                                                 int'(board.context_of(10'(qp)).base) + 1 + 2 * i);
  for (int qp = 128; qp < 176; qp++) ack(KIND_NAK, qp, int'(board.context_of(10'(qp)).base));
  cycles(500);
  drained = rtx_seen;
  rtx_percent = 100;
  while (rtx_valid) @(negedge clk);
  cycles(1);
  drained = rtx_seen - drained;
  $display("retransmit FIFO: %0d commands drained back to back", drained);
  if (drained < 64) fail($sformatf("only %0d retransmit commands queued behind rtx_ready", drained));
  settle();
  acknowledge_all();
endtask

// timer scan

function automatic longint timeout_cycles();
  return longint'(configuration.timeout + 1) * longint'(configuration.tick_divider + 1);
endfunction

// wait for the next directed timer output, no later than one or two timeouts and the scan sweeps
task automatic await_timer(int timeouts, inout longint reference);
  longint limit;
  int pending;
  pending = explicit_retransmits.size() + explicit_completions.size();
  limit = timeouts * timeout_cycles() + (timeouts + 1) * SCAN_SWEEP + 64;
  while (explicit_retransmits.size() + explicit_completions.size() == pending && edge_count - reference < limit)
    @(negedge clk);
  if (explicit_retransmits.size() + explicit_completions.size() == pending)
    fail($sformatf("no timeout within %0d cycles", limit));
  $display("timeout after %0d cycles (bound %0d to %0d)", edge_count - reference, board.timer_lower_cycles, limit);
  reference = edge_count;
endtask

task automatic test_timer();
  longint reference;
  cycle_limit = 60000;
  enumerate(8'd8);
  register_write(REG_RETRY_LIMIT, 2);
  register_write(REG_TICK_DIV, 3);
  register_write(REG_TIMEOUT, 40);
  check_configuration();

  // DR-4: an idle QP over several timeout periods counts no retry and resends nothing
  open_qp(7, 1000);
  settle();
  send(OP_SEND, 7, 71, 1);
  ack(KIND_ACK, 7, 1001, 0, 0, 20);
  expect_cpl(7, 71, 1, CPL_DONE);
  settle();
  cycles(6 * int'(2 * timeout_cycles() + 2 * SCAN_SWEEP));

  // a real loss then counts from zero: two runs, and the third timeout ends at the limit
  send(OP_SEND, 7, 72, 2);
  sources_drained();
  reference = last_send_edge;
  expect_rtx(7, 72, 1001, 0, 2);
  await_timer(1, reference);
  expect_rtx(7, 72, 1001, 0, 2);
  await_timer(1, reference);
  expect_cpl(7, 72, 1, CPL_RETRY_LIMIT);
  await_timer(1, reference);
  settle();

  // DR-4: a QP that recovers from more timeouts than the retry limit stays open
  open_qp(11, 2000);
  send(OP_SEND, 11, 111, 12);
  sources_drained();
  reference = last_send_edge;
  for (int i = 0; i < 5; i++) begin
    expect_rtx(11, 111, 2000 + 2 * i, 2 * i, 12 - 2 * i);
    await_timer(i == 0 ? 1 : 2, reference);
    ack(KIND_ACK, 11, 2002 + 2 * i);
  end
  sources_drained();
  settle();
  ack(KIND_ACK, 11, 2012);
  expect_cpl(11, 111, 1, CPL_DONE);
  settle();
  if (board.context_of(10'd11).state != QP_OPEN) fail("QP 11 left OPEN after recovered timeouts");

  // a timeout on a QP with a SACKed packet: the run stops at it, and the counter counts every timeout
  open_qp(12, 3000);
  send(OP_SEND, 12, 121, 6);
  ack(KIND_SACK, 12, 3000, 3003, 3003, 5);
  expect_rtx(12, 121, 3000, 0, 3);
  sources_drained();
  reference = last_ack_edge;
  settle();
  expect_rtx(12, 121, 3000, 0, 3);
  await_timer(1, reference);
  ack(KIND_ACK, 12, 3006);
  expect_cpl(12, 121, 1, CPL_DONE);
  settle();

  // retry limit 15 takes effect although the count field holds only 4 bits
  register_write(REG_RETRY_LIMIT, 15);
  open_qp(14, 4000);
  send(OP_SEND, 14, 141, 2);
  sources_drained();
  reference = last_send_edge;
  for (int i = 0; i < 15; i++) begin
    expect_rtx(14, 141, 4000, 0, 2);
    await_timer(1, reference);
  end
  expect_cpl(14, 141, 1, CPL_RETRY_LIMIT);
  await_timer(1, reference);
  settle();

  // one QP in each deadline row arms and expires
  for (int row = 0; row < 64; row++) begin
    open_qp(16 * row + row % 16, 100 * row);
    send(OP_SEND, 16 * row + row % 16, 600 + row, 1);
    expect_rtx(16 * row + row % 16, 600 + row, 100 * row, 0, 1);
  end
  wait_explicit(int'(2 * timeout_cycles()) + 4 * SCAN_SWEEP + 400);
  for (int row = 0; row < 64; row++) ack(KIND_ACK, 16 * row + row % 16, 100 * row + 1);
  settle();

  // entry 3 of sixteen rows, armed one tick apart so the deadlines cover every value of their low four bits.
  // A tick is made longer than a sweep, so each row is visited at every value of now. An early expiry is
  // seen by the scoreboard and one two or more ticks late by the wait below.
  register_write(REG_TICK_DIV, 159);
  register_write(REG_TIMEOUT, 20);
  check_configuration();
  for (int row = 40; row < 56; row++) open_qp(16 * row + 3, 50 * row);
  settle();
  for (int row = 40; row < 56; row++) begin
    send(OP_SEND, 16 * row + 3, 800 + row, 1, 0, row == 40 ? 0 : 160);
    expect_rtx(16 * row + 3, 800 + row, 50 * row, 0, 1);
  end
  sources_drained();
  reference = last_send_edge;
  wait_explicit(int'(timeout_cycles()) + 2 * SCAN_SWEEP + 64);
  if (explicit_retransmits.size() != 0)
    fail($sformatf("%0d entry-3 timeouts missing %0d cycles after the last send", explicit_retransmits.size(),
                   edge_count - reference));
  for (int row = 40; row < 56; row++) ack(KIND_ACK, 16 * row + 3, 50 * row + 1);
  settle();
  check_counters();
endtask

// stale deadlines

// cycle of each watched QP's last progress, for timer actions that come too soon
longint progress_edge[int];

function automatic longint timeout_lower_cycles();
  return longint'(configuration.timeout) * longint'(configuration.tick_divider + 1);
endfunction

// Every ACK of a watched QP covers all it has outstanding, and every send finds it idle, so each handshake is
// progress. A timer run or a RETRY_LIMIT completion of a watched QP comes while it holds a packet, which it never
// holds for the timeout, so none is allowed.
task automatic watch_timer_actions();
  int qp;
  if (held_ack_valid && held_ack_ready && progress_edge.exists(int'(held_ack_data[11:2])))
    progress_edge[int'(held_ack_data[11:2])] = edge_count;
  if (held_send_valid && held_send_ready && held_send_data[1:0] == OP_SEND && progress_edge.exists(int'(held_send_data[11:2])))
    progress_edge[int'(held_send_data[11:2])] = edge_count;
  qp = int'(held_rtx_data[9:0]);
  if (held_rtx_valid && held_rtx_ready && progress_edge.exists(qp))
    fail($sformatf("QP %0d: timer run of PSN %0d at cycle %0d, %0d cycles after its last progress (timeout %0d cycles)", qp,
                   held_rtx_data[49:26], edge_count, edge_count - progress_edge[qp], timeout_lower_cycles()));
  qp = int'(held_cpl_data[9:0]);
  if (held_cpl_valid && held_cpl_ready && held_cpl_data[30:29] == CPL_RETRY_LIMIT && progress_edge.exists(qp))
    fail($sformatf("QP %0d: RETRY_LIMIT completion at cycle %0d, %0d cycles after its last progress (timeout %0d cycles)", qp,
                   edge_count, edge_count - progress_edge[qp], timeout_lower_cycles()));
endtask

task automatic watch_until(longint last);
  while (edge_count < last) begin
    @(negedge clk);
    watch_timer_actions();
  end
endtask

// a watched QP that is still OPEN grants a send and completes it
task automatic still_open(int qp);
  int next_psn;
  next_psn = int'(board.context_of(10'(qp)).next);
  wr_counter++;
  send(OP_SEND, qp, wr_counter, 1);
  expect_grant(GRANTED, qp, wr_counter, next_psn, 1, OP_SEND);
  ack(KIND_ACK, qp, next_psn + 1, 0, 0, 20);
  expect_cpl(qp, wr_counter, 1, CPL_DONE);
endtask

// The timer event queue fills while rtx_ready is low, so the scan stops with a row read and its visit waiting.
// That row must be judged against now as it stood at the read. The 106 fill QPs of rows 0 to 6 time out first, and
// their commands fill the 64 entries of the retransmit FIFO. The held row is not known from the ports, so each of
// rows 1 to 7 holds one QP whose deadline falls inside the hold. Each such QP is acknowledged and sent to again
// during the hold, before its old deadline, so no timer run of it is allowed until the packet is acknowledged after
// the hold.
task automatic test_timer_hold();
  int fill[$];
  int held[$];
  int wr_ids[int];
  longint start;
  cycle_limit = 30000;
  enumerate(8'd14);
  register_write(REG_RETRY_LIMIT, 15);
  register_write(REG_TICK_DIV, 0);
  register_write(REG_TIMEOUT, 1000);
  for (int row = 0; row < 8; row++)
    for (int entry = 0; entry < 16; entry++)
      if (row != 0 && entry == 12 + row % 4) held.push_back(16 * row + entry);
      else if (row != 7) fill.push_back(16 * row + entry);
  foreach (fill[i]) open_qp(fill[i], 3000 * fill[i]);
  foreach (held[i]) open_qp(held[i], 24'hA000 * held[i] + 7);
  settle();

  // arming
  start = edge_count;
  foreach (fill[i]) begin
    wr_counter++;
    send(OP_SEND, fill[i], wr_counter, 1);
  end
  foreach (held[i]) progress_edge[held[i]] = start;
  watch_until(start + 400);
  foreach (held[i]) begin
    wr_counter++;
    wr_ids[held[i]] = wr_counter;
    send(OP_SEND, held[i], wr_counter, 1);
  end
  watch_until(start + 900);
  rtx_percent = 0;

  // hold: every held QP is acknowledged, then sent to again
  watch_until(start + 1320);
  foreach (held[i]) begin
    ack(KIND_ACK, held[i], 24'hA000 * held[i] + 8);
    expect_cpl(held[i], wr_ids[held[i]], 1, CPL_DONE);
  end
  watch_until(start + 1340);
  foreach (held[i]) begin
    wr_counter++;
    wr_ids[held[i]] = wr_counter;
    send(OP_SEND, held[i], wr_counter, 1);
    expect_grant(GRANTED, held[i], wr_counter, 24'hA000 * held[i] + 8, 1, OP_SEND);
  end
  watch_until(start + 2100);
  rtx_percent = 100;

  // release: the second packets are acknowledged inside the timeout
  watch_until(start + 2200);
  foreach (held[i]) begin
    ack(KIND_ACK, held[i], 24'hA000 * held[i] + 9);
    expect_cpl(held[i], wr_ids[held[i]], 1, CPL_DONE);
  end
  watch_until(start + 2300);
  progress_edge.delete();
  foreach (held[i]) still_open(held[i]);
  acknowledge_all();
endtask

// With RETRY_LIMIT 0 a timer event that finds no progress ends the QP. A QP acknowledged inside the timeout and
// sent to again must not meet the timer event of its first arming with progress clear, whether the send comes just
// before that event or just after its row was read, and whether an OPEN comes between. One lone timeout gives the
// issue phase of the scan, and each QP then sends in the middle of its row's sweep, so its first deadline fires
// 1092 cycles later, and sends again a few cycles before that.
longint scan_origin;

// one timeout of qp gives the cycle, modulo a sweep, in which row 0's timer events issue
task automatic scan_phase(int qp, int psn);
  longint start;
  open_qp(qp, psn);
  settle();
  wr_counter++;
  send(OP_SEND, qp, wr_counter, 1);
  expect_rtx(qp, wr_counter, psn, 0, 1);
  scan_origin = -1;
  start = edge_count;
  while (scan_origin < 0 && edge_count - start < 2 * timeout_cycles() + 4 * SCAN_SWEEP) begin
    @(negedge clk);
    if (held_rtx_valid && held_rtx_ready && held_rtx_data[9:0] == qp) scan_origin = edge_count - 6 - 2 * (qp / 16);
  end
  if (scan_origin < 0) fail($sformatf("QP %0d: no timeout within %0d cycles", qp, edge_count - start));
  ack(KIND_ACK, qp, psn + 1);
  expect_cpl(qp, wr_counter, 1, CPL_DONE);
  settle();
endtask

// the first cycle from which on qp's row is offset cycles into its sweep
function automatic longint row_cycle(longint from, int qp, int offset);
  longint late;
  late = (from - scan_origin - 2 * (qp / 16) - offset) % SCAN_SWEEP;
  if (late < 0) late += SCAN_SWEEP;
  return late == 0 ? from : from + SCAN_SWEEP - late;
endfunction

task automatic test_timer_rearm();
  int offsets[5] = '{1, 6, 9, 12, 17};
  int qps[$];
  int ahead[$];
  bit reopen[$];
  longint first_send[$];
  int first_psn[$];
  int second_psn[$];
  int wr_ids[$];
  longint start;
  longint finish;
  cycle_limit = 30000;
  enumerate(8'd15);
  register_write(REG_RETRY_LIMIT, 15);
  register_write(REG_TICK_DIV, 0);
  register_write(REG_TIMEOUT, 1000);
  scan_phase(0, 24'h3A11);
  register_write(REG_RETRY_LIMIT, 0);

  // five sends per variant around the event, one row 24 cycles from the next so that none waits for another
  for (int i = 0; i < 10; i++) begin
    int row;
    int qp;
    row = 1 + 12 * (i % 5) + i / 5;
    qp = 16 * row + i / 5;
    qps.push_back(qp);
    ahead.push_back(offsets[i % 5]);
    reopen.push_back(i >= 5);
    first_psn.push_back(24'hB68000 + 37 * qp);
    second_psn.push_back(i >= 5 ? 24'hDE4000 + 53 * qp : 24'hB68000 + 37 * qp + 1);
  end
  foreach (qps[i]) open_qp(qps[i], first_psn[i]);
  settle();

  start = edge_count + 8;
  foreach (qps[i]) begin
    first_send.push_back(row_cycle(start + SCAN_SWEEP * (i / 5), qps[i], 60));
    progress_edge[qps[i]] = start;
    wr_ids.push_back(0);
  end
  finish = 0;
  foreach (qps[i]) if (first_send[i] + 1092 + 600 > finish) finish = first_send[i] + 1092 + 600;
  while (edge_count < finish) begin
    foreach (qps[i]) begin
      longint second_send;
      second_send = first_send[i] + 1092 - ahead[i];
      if (edge_count == first_send[i]) begin
        wr_counter++;
        wr_ids[i] = wr_counter;
        send(OP_SEND, qps[i], wr_counter, 1);
      end
      if (edge_count == first_send[i] + 600) begin
        ack(KIND_ACK, qps[i], first_psn[i] + 1);
        expect_cpl(qps[i], wr_ids[i], 1, CPL_DONE);
      end
      if (reopen[i] && edge_count == second_send - 12) open_qp(qps[i], second_psn[i]);
      if (edge_count == second_send) begin
        wr_counter++;
        wr_ids[i] = wr_counter;
        send(OP_SEND, qps[i], wr_counter, 1);
        expect_grant(GRANTED, qps[i], wr_counter, second_psn[i], 1, OP_SEND);
      end
      if (edge_count == second_send + 100) begin
        ack(KIND_ACK, qps[i], second_psn[i] + 1);
        expect_cpl(qps[i], wr_ids[i], 1, CPL_DONE);
      end
    end
    @(negedge clk);
    watch_timer_actions();
  end
  progress_edge.delete();
  foreach (qps[i]) still_open(qps[i]);
endtask

// register ring

task automatic test_ring();
  logic [7:0] unmapped[8] = '{8'h05, 8'h06, 8'h07, 8'h0E, 8'h0F, 8'h10, 8'h80, 8'hFF};
  logic [7:0] writable[4] = '{REG_CONTROL, REG_TIMEOUT, REG_TICK_DIV, REG_RETRY_LIMIT};
  logic [7:0] read_only[7] = '{REG_ID, REG_GRANTS, REG_REJECTS, REG_ACK_EVENTS, REG_RTX_COMMANDS, REG_TIMEOUTS,
                               REG_COMPLETIONS};
  logic [1:0] status;
  logic [31:0] value;
  bit found;
  cycle_limit = 80000;

  // an unnumbered node passes every packet on
  ring_send(ring_header(RING_READ, 0, 0, REG_ID), 32'h1111, 1);
  ring_send(ring_header(RING_WRITE, 3, 0, REG_TIMEOUT), 32'h2222, 1);
  ring_send(ring_header(RING_READ_RESP, 3, 0, REG_ID), 32'h3333, 1);
  ring_send(ring_header(4'hA, 1, 2'd3, 8'h44), 32'h4444, 1);
  ring_wait_sent();
  ring_wait_forwarded();

  // enumeration, repeated
  enumerate(8'h21);
  enumerate(8'h21);
  enumerate(8'h03);
  ring_send(ring_header(RING_READ, 4, 0, REG_ID), 32'h5555, 1);
  ring_send(ring_header(RING_WRITE, 2, 0, REG_CONTROL), 32'h6666, 1);
  ring_send(ring_header(RING_WRITE_RESP, 3, 0, REG_CONTROL), 32'h7777, 1);
  ring_send(ring_header(RING_ENUM, 8'hFF, 0, 0), 32'h8888, 2);
  ring_wait_sent();
  ring_wait_forwarded();
  enumerate(8'h03);

  // reset values, then every writable register
  check_configuration();
  check_counters();
  foreach (writable[i]) begin
    register_write(writable[i], 32'hFFFF_FFFF);
    register_expect(writable[i], register_mask(writable[i]));
    register_write(writable[i], 32'h0);
    register_expect(writable[i], 32'h0);
    register_write(writable[i], 32'h5A5A_A5A5);
    register_expect(writable[i], 32'h5A5A_A5A5 & register_mask(writable[i]));
  end
  register_write(REG_CONTROL, 1);
  register_write(REG_TIMEOUT, 16000);
  register_write(REG_TICK_DIV, 32'hFFFF);
  register_write(REG_RETRY_LIMIT, 7);
  check_configuration();

  // unmapped addresses and read-only registers end with ERROR
  foreach (unmapped[i]) begin
    ring_access(0, unmapped[i], 0, status, value);
    if (status != RING_ERROR || value != 0) fail($sformatf("read of unmapped %h: status %0d data %h", unmapped[i], status, value));
    ring_access(1, unmapped[i], 32'hDEAD_0000 + unmapped[i], status, value);
    if (status != RING_ERROR || value != 32'hDEAD_0000 + unmapped[i])
      fail($sformatf("write of unmapped %h: status %0d data %h", unmapped[i], status, value));
  end
  foreach (read_only[i]) begin
    ring_access(1, read_only[i], 32'hBEEF_0000 + read_only[i], status, value);
    if (status != RING_ERROR || value != 32'hBEEF_0000 + read_only[i])
      fail($sformatf("write of read-only %h: status %0d data %h", read_only[i], status, value));
  end
  check_configuration();
  check_counters();

  // DR-7: an access behind a pending one is answered BUSY
  ring_send(ring_header(RING_READ, node_number, 0, REG_ID), 0, 0);
  ring_send(ring_header(RING_READ, node_number, 0, REG_TIMEOUT), 0, 0);
  ring_wait_sent();
  ring_response(RING_READ_RESP, REG_ID, status, value, found);
  if (!found || status != RING_OK || value != ID_VALUE) fail($sformatf("first of two reads: found %0d status %0d data %h", found, status, value));
  ring_response(RING_READ_RESP, REG_TIMEOUT, status, value, found);
  if (!found || status != RING_BUSY || value != 0) fail($sformatf("second of two reads: found %0d status %0d data %h", found, status, value));
  ring_send(ring_header(RING_WRITE, node_number, 0, REG_TIMEOUT), 15000, 0);
  ring_send(ring_header(RING_WRITE, node_number, 0, REG_RETRY_LIMIT), 3, 0);
  ring_send(ring_header(RING_READ, node_number, 0, REG_TICK_DIV), 0, 0);
  ring_wait_sent();
  ring_response(RING_WRITE_RESP, REG_TIMEOUT, status, value, found);
  if (!found || status != RING_OK || value != 15000) fail($sformatf("first of three accesses: found %0d status %0d data %h", found, status, value));
  config_write(configuration, REG_TIMEOUT, 15000);
  ring_response(RING_WRITE_RESP, REG_RETRY_LIMIT, status, value, found);
  if (!found || status != RING_BUSY) fail($sformatf("second of three accesses: found %0d status %0d", found, status));
  ring_response(RING_READ_RESP, REG_TICK_DIV, status, value, found, 60);
  if (found && !(status == RING_BUSY && value == 0) && !(status == RING_OK && value == 32'hFFFF))
    fail($sformatf("third of three accesses: status %0d data %h", status, value));
  if (!found) $display("third of three back-to-back accesses: dropped");
  else if (status == RING_BUSY) $display("third of three back-to-back accesses: BUSY");
  else $display("third of three back-to-back accesses: performed");
  board.configure(configuration);
  check_configuration();

  // a response is inserted among packets that pass through
  ring_send(ring_header(RING_READ, node_number, 0, REG_RETRY_LIMIT), 0, 0);
  ring_send(ring_header(RING_READ, 8'h40, 0, REG_ID), 32'h9999, 1);
  ring_send(ring_header(RING_WRITE, 8'h41, 0, REG_ID), 32'hAAAA, 1);
  ring_idle(1);
  ring_send(ring_header(RING_READ, 8'h42, 0, REG_ID), 32'hBBBB, 1);
  ring_wait_sent();
  ring_response(RING_READ_RESP, REG_RETRY_LIMIT, status, value, found);
  if (!found || status != RING_OK || value != 7) fail($sformatf("read among passing packets: found %0d status %0d data %h", found, status, value));
  ring_wait_forwarded();

  // a response held back by a passing packet, with the access at either parity of a gapless stream
  for (int parity = 0; parity < 4; parity++) begin
    for (int i = 0; i < 3; i++) ring_send(ring_header(RING_READ, 8'h50, 0, 8'(i)), 32'($urandom), 1);
    ring_send(ring_header(RING_READ, node_number, 0, REG_ID), 0, 0);
    ring_idle(parity % 2);
    for (int i = 0; i < 24 + parity; i++) ring_send(ring_header(RING_WRITE, 8'h51, 0, 8'(i)), 32'($urandom), 1);
    ring_wait_sent();
    ring_response(RING_READ_RESP, REG_ID, status, value, found);
    if (!found || status != RING_OK || value != ID_VALUE)
      fail($sformatf("read held back by passing packets: found %0d status %0d data %h", found, status, value));
    ring_wait_forwarded(80);
    ring_idle(4);
    ring_wait_sent();
  end

  // configuration writes while events use it
  for (int qp = 0; qp < 128; qp++) open_qp(qp, qp * 100);
  settle();
  send_percent = 70;
  ack_percent = 70;
  traffic_mode = MODE_MIXED;
  cycles(300);
  register_write(REG_RETRY_LIMIT, 4);
  register_write(REG_TIMEOUT, 15500);
  register_write(REG_CONTROL, 0);
  cycles(4);
  repeat (300) begin
    @(negedge clk);
    if (send_req_ready || ack_ready) fail("an input is ready while CONTROL.enable is 0");
  end
  register_write(REG_CONTROL, 1);
  cycles(300);
  settle();
  check_configuration();
  check_counters();
endtask

// resets of each domain

task automatic core_reset_pulse(real length_ns);
  assert_core_reset();
  #(length_ns);
  release_core_reset();
endtask

task automatic check_all_closed(int first_qp, int last_qp);
  for (int qp = first_qp; qp <= last_qp; qp++) begin
    wr_counter++;
    send(OP_SEND, qp, wr_counter, 1);
    expect_grant(NOT_OPEN, qp, wr_counter, 0, 1, OP_SEND);
  end
  settle();
endtask

task automatic random_traffic(int length);
  random_pool.delete();
  for (int qp = 0; qp < 24; qp++) random_pool.push_back(qp * 43 % 1024);
  traffic_mode = MODE_RANDOM;
  send_percent = 80;
  ack_percent = 80;
  grant_percent = 70;
  cpl_percent = 70;
  rtx_percent = 70;
  cycles(length);
endtask

// an access starts, and a reset comes a given number of ring cycles after its header
task automatic access_then_reset(bit write, logic [7:0] address, logic [31:0] data, int delay, bit core, bit ring);
  ring_send(ring_header(write ? RING_WRITE : RING_READ, node_number, 0, address), data, 0);
  @(negedge ring_clk);
  repeat (delay) @(posedge ring_clk);
  #(0.3 * (delay % 4));
  if (core) assert_core_reset();
  if (ring) assert_ring_reset();
  #(RESET_MINIMUM_NS);
  if (ring) release_ring_reset();
  if (core) release_core_reset();
endtask

task automatic test_reset_core();
  longint response_edge;
  logic [1:0] status;
  logic [31:0] value;
  bit found;
  cycle_limit = 120000;
  enumerate(8'd10);
  timers_off();

  // rst_n alone in mid traffic
  random_traffic(700);
  core_reset_pulse(RESET_MINIMUM_NS);
  wait_sweep(1);
  check_configuration();
  check_counters();
  check_all_closed(0, 40);

  // an access on every port in the first cycle after the reset
  timers_off();
  for (int qp = 0; qp < 4; qp++) open_qp(qp, 10);
  settle();
  assert_core_reset();
  #(RESET_MINIMUM_NS);
  @(negedge clk);
  release_core_reset();
  wr_counter++;
  send(OP_OPEN, 3, wr_counter, 0, 33);
  expect_grant(GRANTED, 3, wr_counter, 33, 0, OP_OPEN);
  ack(KIND_NAK, 3, 10);
  ring_access(0, REG_TIMEOUT, 0, status, value);
  if (!(status == RING_OK && value == 512) && status != RING_ERROR)
    fail($sformatf("read right after rst_n: status %0d data %h", status, value));
  wait_sweep();
  settle();
  check_counters();

  // rst_n in each ring cycle of a write and of a read
  for (int delay = 0; delay < 14; delay++) begin
    bit write;
    write = delay % 2 == 0;
    access_then_reset(write, write ? REG_TIMEOUT : REG_ID, 1000 + delay, delay, 1, 0);
    ring_response(write ? RING_WRITE_RESP : RING_READ_RESP, write ? REG_TIMEOUT : REG_ID, status, value, found, 100);
    response_edge = last_response_edge;
    if (!found) fail($sformatf("access lost with rst_n %0d ring cycles after its header", delay));
    else if (status == RING_OK && value != (write ? 1000 + delay : ID_VALUE))
      fail($sformatf("access OK with data %h, rst_n %0d ring cycles after its header", value, delay));
    else if (status == RING_OK && response_edge > core_reset_ring_edge + RING_GRACE)
      fail($sformatf("access answered OK %0d ring cycles after rst_n fell", response_edge - core_reset_ring_edge));
    else if (status != RING_OK && status != RING_ERROR) fail($sformatf("access ended with status %0d", status));
    wait_sweep();
    check_configuration();
    repeat (20) @(negedge ring_clk);
    if (ring_responses.size() != 0) fail($sformatf("unsolicited ring response %h", ring_responses[0].header));
  end
  timers_off();
  random_traffic(300);
  settle();
  check_counters();
endtask

task automatic test_reset_ring();
  logic [1:0] status;
  logic [31:0] value;
  bit found;
  cycle_limit = 120000;
  enumerate(8'd11);
  timers_off();
  register_write(REG_RETRY_LIMIT, 5);
  register_write(REG_TIMEOUT, 15000);

  // ring_rst_n alone in mid traffic: the core carries on untouched
  random_traffic(400);
  assert_ring_reset();
  #(RESET_MINIMUM_NS);
  release_ring_reset();
  cycles(100);
  ring_send(ring_header(RING_READ, 8'd11, 0, REG_ID), 32'h1234, 1);
  ring_wait_sent();
  ring_wait_forwarded();
  enumerate(8'd11);
  check_configuration();

  // an enumeration in the first ring cycle after the reset is taken whole or not at all
  assert_ring_reset();
  #(RESET_MINIMUM_NS);
  @(negedge ring_clk);
  release_ring_reset();
  ring_send(ring_header(RING_ENUM, 8'd12, 0, 0), 32'h5678, 2);
  repeat (20) @(negedge ring_clk);
  if (ring_forward.size() != 0) begin
    $display("enumeration in the first cycle after ring_rst_n: dropped");
    ring_forward.delete();
    ring_forward_enum.delete();
    ring_send(ring_header(RING_READ, 8'd12, 0, REG_ID), 32'h9ABC, 1);
    ring_wait_sent();
    ring_wait_forwarded();
    enumerate(8'd12);
  end else $display("enumeration in the first cycle after ring_rst_n: taken");
  check_configuration();

  // ring_rst_n in each ring cycle of a write: the write is done whole or not at all, and its response is lost
  for (int delay = 0; delay < 14; delay++) begin
    logic [31:0] old_timeout;
    old_timeout = config_register(configuration, REG_TIMEOUT);
    access_then_reset(1, REG_TIMEOUT, 14000 + delay, delay, 0, 1);
    repeat (20) @(negedge ring_clk);
    enumerate(8'd12);
    register_read(REG_TIMEOUT, value);
    if (value != old_timeout && value != 14000 + delay)
      fail($sformatf("TIMEOUT reads %h after ring reset during its write of %h", value, 14000 + delay));
    config_write(configuration, REG_TIMEOUT, value);
    board.configure(configuration);
    check_configuration();
  end
  settle();
  check_counters();
endtask

task automatic test_reset_both();
  logic [1:0] status;
  logic [31:0] value;
  cycle_limit = 120000;
  enumerate(8'd13);
  timers_off();

  // both resets together from a random state
  random_traffic(900);
  assert_core_reset();
  assert_ring_reset();
  #(RESET_MINIMUM_NS);
  release_ring_reset();
  release_core_reset();
  wait_sweep(1);
  repeat (4) @(negedge ring_clk);
  ring_send(ring_header(RING_READ, 8'd13, 0, REG_ID), 32'h1357, 1);
  ring_wait_sent();
  ring_wait_forwarded();
  enumerate(8'd13);
  check_configuration();
  check_counters();
  check_all_closed(0, 24);

  // both resets in each ring cycle of an access
  for (int delay = 0; delay < 14; delay++) begin
    access_then_reset(delay % 2 == 0, REG_TIMEOUT, 4000 + delay, delay, 1, 1);
    wait_sweep();
    repeat (20) @(negedge ring_clk);
    enumerate(8'd13);
    check_configuration();
  end

  // the engine works again
  timers_off();
  random_traffic(400);
  settle();
  acknowledge_all();
  check_counters();
endtask
