`timescale 1ns / 1ps

module telde_rtx_tb;

  import telde_rtx_model_pkg::*;
  import telde_rtx_scoreboard_pkg::*;

  localparam int SWEEP_CYCLES = 256;
  localparam int SWEEP_SLACK = 12;
  localparam int RESET_GRACE = 4;
  localparam int RING_GRACE = 4;
  localparam int SCAN_SWEEP = 128;
  localparam real RESET_MINIMUM_NS = 40.0;
  localparam int MARKER_QP = 1003;
  localparam int CALM_ORDERS = 32;
  localparam int QUIET_EDGES = 4;

  // traffic generators
  localparam int MODE_RANDOM = 1;
  localparam int MODE_SPREAD = 2;
  localparam int MODE_REPEAT = 3;
  localparam int MODE_PAIR = 4;
  localparam int MODE_ALIGNED = 5;
  localparam int MODE_BANK_RUN = 6;
  localparam int MODE_MIXED = 7;
  localparam int MODE_FILLER = 8;
  localparam int MODE_ANSWER = 9;

  typedef struct {
    logic [127:0] word;
    int gap;
  } stimulus_t;

  typedef struct {
    logic [31:0] header;
    logic [31:0] data;
    longint cycle;
  } ring_packet_t;

  `include "telde_rtx_ports.vh"

  telde_rtx_scoreboard board;

  string test_name;
  string run_name;
  string run_list;
  int seed;
  real period_ns;
  real ring_phase_ns;
  longint edge_count;
  longint ring_edge_count;
  longint cycle_limit;
  longint test_start_edge;
  int failures;
  int trace_qp;

  // clocks

  initial begin
    period_ns = 1.2048;
    void'($value$plusargs("period_ns=%f", period_ns));
    clk = 0;
    forever #(period_ns / 2.0) clk = ~clk;
  end

  initial begin
    seed = 1;
    void'($value$plusargs("seed=%d", seed));
    ring_phase_ns = 0.37 + 0.731 * (seed % 13);
    ring_clk = 0;
    #(ring_phase_ns);
    forever #5.0 ring_clk = ~ring_clk;
  end

  always @(posedge clk) edge_count <= edge_count + 1;
  always @(posedge ring_clk) ring_edge_count <= ring_edge_count + 1;

  function automatic void fail(string text);
    failures++;
    $display("BENCH FAIL: %0t ns: %s", $realtime, text);
  endfunction

  function automatic bit chance(int percent);
    return $urandom_range(0, 99) < percent;
  endfunction

  // core domain state of the bench

  bit core_live;
  bit core_held;
  longint reset_fall_edge;
  longint reset_rise_edge;
  longint send_ready_edge;
  longint ack_ready_edge;
  configuration_t configuration;

  stimulus_t send_items[$];
  stimulus_t ack_items[$];
  bit send_presenting;
  bit ack_presenting;
  logic [63:0] send_current;
  logic [127:0] ack_current;
  int send_gap;
  int ack_gap;
  int send_percent;
  int ack_percent;
  bit sources_hold;
  int grant_percent;
  int cpl_percent;
  int rtx_percent;
  bit outputs_stalled;
  int traffic_mode;
  int send_index;
  int ack_index;
  int wr_counter;
  logic [9:0] last_send_qp;

  // counts and probes
  longint send_handshakes;
  longint ack_handshakes;
  longint last_send_edge;
  longint last_ack_edge;
  longint first_grant_edge;
  longint first_rtx_edge;
  bit probe_grant;
  bit probe_rtx;
  longint cpl_seen;
  longint rtx_seen;
  longint grant_seen;
  longint idle_cycles;
  longint cpl_watch_count;
  int grant_quiet;
  int cpl_quiet;
  int rtx_quiet;
  longint marker_grant_edge;
  longint marker_rtx_edge;
  // 1 while a source is to end its stream with a marker, 2 once it has
  int send_marker;
  int ack_marker;
  logic [127:0] answers[$];

  // outputs expected by hand in directed cases, on top of the model
  logic [63:0] explicit_grants[$];
  logic [31:0] explicit_completions[$];
  logic [63:0] explicit_retransmits[$];

  // values at the last falling edge, which the next rising edge samples
  logic held_send_valid;
  logic held_send_ready;
  logic [63:0] held_send_data;
  logic held_ack_valid;
  logic held_ack_ready;
  logic [127:0] held_ack_data;
  logic held_grant_valid;
  logic held_grant_ready;
  logic [63:0] held_grant_data;
  logic held_cpl_valid;
  logic held_cpl_ready;
  logic [31:0] held_cpl_data;
  logic held_rtx_valid;
  logic held_rtx_ready;
  logic [63:0] held_rtx_data;

  function automatic void check_explicit_grant(logic [63:0] word);
    foreach (explicit_grants[i])
      if (explicit_grants[i][27:2] == word[27:2]) begin
        if (explicit_grants[i] != word)
          fail($sformatf("directed case: seen %s, expected %s", grant_text(word), grant_text(explicit_grants[i])));
        explicit_grants.delete(i);
        return;
      end
  endfunction

  function automatic void check_explicit_completion(logic [31:0] word);
    foreach (explicit_completions[i])
      if (explicit_completions[i][25:0] == word[25:0]) begin
        if (explicit_completions[i] != word)
          fail($sformatf("directed case: seen %s, expected %s", cpl_text(word), cpl_text(explicit_completions[i])));
        explicit_completions.delete(i);
        return;
      end
  endfunction

  function automatic void check_explicit_retransmit(logic [63:0] word);
    foreach (explicit_retransmits[i])
      if (explicit_retransmits[i][9:0] == word[9:0]) begin
        if (explicit_retransmits[i] != word)
          fail($sformatf("directed case: seen %s, expected %s", rtx_text(word), rtx_text(explicit_retransmits[i])));
        explicit_retransmits.delete(i);
        return;
      end
  endfunction

  function automatic void check_output(string name, logic held_valid, logic held_ready, logic [127:0] held_data, logic valid,
                                       logic [127:0] data);
    if ($isunknown(valid)) fail($sformatf("%s valid is unknown", name));
    if (held_valid && !held_ready && !valid) fail($sformatf("%s valid fell without a handshake", name));
    if (held_valid && !held_ready && valid && data != held_data)
      fail($sformatf("%s data changed while waiting: %h to %h", name, held_data, data));
  endfunction

  // core clock step: handshakes of the edge just passed, checks, then the next inputs

  always @(negedge clk) begin
    logic [63:0] grant_before;
    logic [31:0] cpl_before;
    logic [63:0] rtx_before;
    logic [3:0] valid_before;
    logic [1:0] ready_before;

    if (core_live) begin
      if (held_send_valid && held_send_ready) begin
        if (held_send_data[11:2] == trace_qp) $display("trace %0d: %s", edge_count, send_text(held_send_data));
        board.add_send(held_send_data, edge_count);
        send_presenting = 0;
        send_handshakes++;
        last_send_edge = edge_count;
        last_send_qp = held_send_data[11:2];
      end
      if (held_ack_valid && held_ack_ready) begin
        if (held_ack_data[11:2] == trace_qp) $display("trace %0d: %s", edge_count, ack_text(held_ack_data));
        board.add_ack(held_ack_data, edge_count);
        ack_presenting = 0;
        ack_handshakes++;
        last_ack_edge = edge_count;
      end
      board.step(edge_count);
      if (held_grant_valid && held_grant_ready) begin
        if (held_grant_data[11:2] == trace_qp) $display("trace %0d: %s", edge_count, grant_text(held_grant_data));
        board.observe_grant(held_grant_data, edge_count);
        if (held_grant_data[11:2] == MARKER_QP && marker_grant_edge < 0) marker_grant_edge = edge_count;
        check_explicit_grant(held_grant_data);
        if (traffic_mode == MODE_ANSWER && held_grant_data[1:0] == GRANTED && held_grant_data[11:2] >= 400 &&
            held_grant_data[11:2] < 416)
          answers.push_back(ack_word(KIND_ACK, held_grant_data[11:2], held_grant_data[51:28] + 24'd1, 0, 0));
        grant_seen++;
      end
      if (held_cpl_valid && held_cpl_ready) begin
        if (held_cpl_data[9:0] == trace_qp) $display("trace %0d: %s", edge_count, cpl_text(held_cpl_data));
        board.observe_completion(held_cpl_data, edge_count);
        check_explicit_completion(held_cpl_data);
        cpl_seen++;
        if (held_cpl_data[9:0] >= 400 && held_cpl_data[9:0] < 416) cpl_watch_count++;
      end
      if (held_rtx_valid && held_rtx_ready) begin
        if (held_rtx_data[9:0] == trace_qp) $display("trace %0d: %s", edge_count, rtx_text(held_rtx_data));
        board.observe_retransmit(held_rtx_data, edge_count);
        if (held_rtx_data[9:0] == MARKER_QP && marker_rtx_edge < 0) marker_rtx_edge = edge_count;
        check_explicit_retransmit(held_rtx_data);
        rtx_seen++;
      end

      // outputs held at a port are known before they are taken
      if (held_grant_valid && !held_grant_ready) board.present_grant(held_grant_data);
      if (held_cpl_valid && !held_cpl_ready) board.present_completion(held_cpl_data);
      if (held_rtx_valid && !held_rtx_ready) board.present_retransmit(held_rtx_data);

      // empty output ports bound how late the events behind owed outputs can be
      grant_quiet = held_grant_valid ? 0 : grant_quiet + 1;
      cpl_quiet = held_cpl_valid ? 0 : cpl_quiet + 1;
      rtx_quiet = held_rtx_valid ? 0 : rtx_quiet + 1;
      if (edge_count % QUIET_EDGES == 0) begin
        if (grant_quiet >= QUIET_EDGES) board.port_idle(0, edge_count);
        if (cpl_quiet >= QUIET_EDGES) board.port_idle(1, edge_count);
        if (rtx_quiet >= QUIET_EDGES) board.port_idle(2, edge_count);
      end
    end else begin
      grant_quiet = 0;
      cpl_quiet = 0;
      rtx_quiet = 0;
      send_presenting = 0;
      ack_presenting = 0;
    end

    // output protocol
    if (core_live) begin
      check_output("grant", held_grant_valid, held_grant_ready, {64'd0, held_grant_data}, grant_valid, {64'd0, grant_data});
      check_output("cpl", held_cpl_valid, held_cpl_ready, {96'd0, held_cpl_data}, cpl_valid, {96'd0, cpl_data});
      check_output("rtx", held_rtx_valid, held_rtx_ready, {64'd0, held_rtx_data}, rtx_valid, {64'd0, rtx_data});
      if ($isunknown({send_req_ready, ack_ready})) fail("an input ready is unknown");
    end

    // reset and init sweep
    if (!rst_n && edge_count >= reset_fall_edge + RESET_GRACE) begin
      if (grant_valid || cpl_valid || rtx_valid) fail("an output is valid while rst_n is low");
      if (send_req_ready || ack_ready) fail("an input is ready while rst_n is low");
    end
    if (rst_n && send_ready_edge < 0 && send_req_ready) send_ready_edge = edge_count;
    if (rst_n && ack_ready_edge < 0 && ack_ready) ack_ready_edge = edge_count;
    if (rst_n && edge_count > reset_rise_edge && edge_count - reset_rise_edge < SWEEP_CYCLES &&
        (send_req_ready || ack_ready))
      fail($sformatf("an input is ready %0d cycles after rst_n rose, before the init sweep ends",
                     edge_count - reset_rise_edge));

    // probes
    if (probe_grant && grant_valid) begin
      first_grant_edge = edge_count;
      probe_grant = 0;
    end
    if (probe_rtx && rtx_valid) begin
      first_rtx_edge = edge_count;
      probe_rtx = 0;
    end

    // next inputs
    drive_sources();
    if (grant_valid || cpl_valid || rtx_valid || send_presenting || ack_presenting || send_items.size() != 0 ||
        ack_items.size() != 0)
      idle_cycles = 0;
    else idle_cycles++;
    grant_ready = !outputs_stalled && chance(grant_percent);
    cpl_ready = !outputs_stalled && chance(cpl_percent);
    rtx_ready = !outputs_stalled && chance(rtx_percent);

    // no output may follow an input within the cycle
    grant_before = grant_data;
    cpl_before = cpl_data;
    rtx_before = rtx_data;
    valid_before = {grant_valid, cpl_valid, rtx_valid, 1'b0};
    ready_before = {send_req_ready, ack_ready};
    #(period_ns / 10.0);
    if (core_live && rst_n &&
        (valid_before != {grant_valid, cpl_valid, rtx_valid, 1'b0} || ready_before != {send_req_ready, ack_ready} ||
         grant_before != grant_data || cpl_before != cpl_data || rtx_before != rtx_data))
      fail("an output changed between clock edges after an input changed");

    held_send_valid = send_req_valid;
    held_send_ready = send_req_ready;
    held_send_data = send_req_data;
    held_ack_valid = ack_valid;
    held_ack_ready = ack_ready;
    held_ack_data = ack_data;
    held_grant_valid = grant_valid;
    held_grant_ready = grant_ready;
    held_grant_data = grant_data;
    held_cpl_valid = cpl_valid;
    held_cpl_ready = cpl_ready;
    held_cpl_data = cpl_data;
    held_rtx_valid = rtx_valid;
    held_rtx_ready = rtx_ready;
    held_rtx_data = rtx_data;

    if (edge_count - test_start_edge > cycle_limit) begin
      fail($sformatf("watchdog: %0d cycles", edge_count));
      finish_run();
    end
  end

  // sources

  task automatic drive_sources();
    if (!send_presenting && core_live && !core_held && !sources_hold) begin
      if (send_items.size() != 0) begin
        if (send_gap < send_items[0].gap) send_gap++;
        else begin
          stimulus_t item;
          item = send_items.pop_front();
          send_current = item.word[63:0];
          send_presenting = 1;
          send_gap = 0;
        end
      end else if (traffic_mode != 0 && send_marker != 2 && chance(send_percent) && random_ready()) begin
        send_current = generate_send();
        send_presenting = 1;
      end
    end
    if (!ack_presenting && core_live && !core_held && !sources_hold) begin
      if (ack_items.size() != 0) begin
        if (ack_gap < ack_items[0].gap) ack_gap++;
        else begin
          stimulus_t item;
          item = ack_items.pop_front();
          ack_current = item.word;
          ack_presenting = 1;
          ack_gap = 0;
        end
      end else if (traffic_mode != 0 && ack_marker != 2 && chance(ack_percent) &&
                   (traffic_mode != MODE_ANSWER || answers.size() != 0) && random_ready()) begin
        ack_current = generate_ack();
        ack_presenting = 1;
      end
    end
    send_req_valid = send_presenting;
    send_req_data = send_presenting ? send_current : {$urandom, $urandom};
    ack_valid = ack_presenting;
    ack_data = ack_presenting ? ack_current : {$urandom, $urandom, $urandom, $urandom};
  endtask


  int random_pool[$];
  int random_choice;

  // Random traffic passes over a QP while the scoreboard holds many possible event orders for it, and comes back
  // once the QP's outputs have told them apart. Otherwise the orders multiply past what the scoreboard can follow.
  function automatic bit random_ready();
    if (traffic_mode != MODE_RANDOM) return 1;
    for (int attempt = 0; attempt < 8; attempt++) begin
      random_choice = random_pool[$urandom_range(0, random_pool.size() - 1)];
      if (board.world_count(10'(random_choice)) <= CALM_ORDERS) return 1;
    end
    return 0;
  endfunction

  function automatic logic [23:0] random_psn();
    case ($urandom_range(0, 3))
      0: return 24'hFF_FFFF - 24'($urandom_range(0, 200));
      1: return 24'($urandom_range(0, 1000));
      default: return 24'($urandom);
    endcase
  endfunction

  function automatic logic [7:0] random_count();
    int roll;
    roll = $urandom_range(0, 99);
    if (roll < 70) return 8'($urandom_range(1, 8));
    if (roll < 90) return 8'($urandom_range(9, 48));
    if (roll < 98) return 8'($urandom_range(49, WINDOW + 4));
    return 8'($urandom_range(0, 255));
  endfunction

  function automatic logic [63:0] random_send(logic [9:0] qp);
    qp_context_t qp_context;
    int roll;
    qp_context = board.context_of(qp);
    roll = $urandom_range(0, 99);
    wr_counter++;
    if (qp_context.state != QP_OPEN && roll < 70) return send_word(OP_OPEN, qp, 16'(wr_counter), 8'($urandom), random_psn());
    if (roll < 3) return send_word(OP_OPEN, qp, 16'(wr_counter), 0, random_psn());
    if (roll < 5) return send_word(OP_CLOSE, qp, 16'(wr_counter), 0, 24'($urandom));
    if (roll < 6) return send_word(OP_RESERVED, qp, 16'(wr_counter), random_count(), 24'($urandom));
    return send_word(OP_SEND, qp, 16'(wr_counter), random_count(), 24'($urandom));
  endfunction

  function automatic logic [127:0] random_ack(logic [9:0] qp);
    qp_context_t qp_context;
    logic [23:0] span;
    logic [23:0] cumulative;
    logic [23:0] first;
    logic [23:0] last;
    logic [1:0] kind;
    int roll;
    qp_context = board.context_of(qp);
    span = qp_context.next - qp_context.base;
    roll = $urandom_range(0, 99);
    if (roll < 40) kind = KIND_ACK;
    else if (roll < 62) kind = KIND_NAK;
    else if (roll < 97) kind = KIND_SACK;
    else kind = KIND_FATAL;
    roll = $urandom_range(0, 99);
    if (roll < 45) cumulative = qp_context.base + 24'($urandom_range(0, int'(span)));
    else if (roll < 70) cumulative = qp_context.base;
    else if (roll < 80) cumulative = qp_context.next;
    else if (roll < 85) cumulative = qp_context.base - 24'($urandom_range(1, 300));
    else if (roll < 90) cumulative = qp_context.next + 24'($urandom_range(1, 300));
    else cumulative = 24'($urandom);
    roll = $urandom_range(0, 99);
    first = qp_context.base + 24'($urandom_range(0, int'(span) + 2)) - 24'd1;
    last = first + 24'($urandom_range(0, 6));
    if (roll < 10) begin
      first = last + 24'd3;
    end else if (roll < 20) begin
      first = qp_context.base - 24'($urandom_range(0, 20));
      last = qp_context.next + 24'($urandom_range(0, 20));
    end else if (roll < 25) begin
      first = 24'($urandom);
      last = first + 24'($urandom_range(0, 100));
    end
    return ack_word(kind, qp, cumulative, first, last);
  endfunction

  // Throughput streams keep to banks 0 to 2 and leave bank 3 to the markers that end a phase. A marker then
  // never waits on the bank rule, and the last cycles of a phase are not lost to it.
  function automatic logic [9:0] spread_qp(int index);
    return 10'(4 * ((index / 3) % 16) + index % 3);
  endfunction

  function automatic logic [63:0] generate_send();
    logic [9:0] qp;
    wr_counter++;
    if (send_marker == 1) begin
      send_marker = 2;
      return send_word(OP_SEND, MARKER_QP, 16'(wr_counter), 1, 0);
    end
    case (traffic_mode)
      MODE_RANDOM: return random_send(10'(random_choice));
      MODE_MIXED: return random_send(10'($urandom_range(0, 127)));
      MODE_SPREAD, MODE_PAIR, MODE_ALIGNED: qp = spread_qp(send_index);
      MODE_REPEAT: qp = spread_qp(send_index / 3);
      MODE_FILLER: qp = 10'(192 + send_index % 64);
      MODE_ANSWER: qp = 10'(400 + send_index % 16);
      default: qp = 10'(4 * (send_index % 16));
    endcase
    send_index++;
    return send_word(OP_SEND, qp, 16'(wr_counter), 8'(1 + send_index % 4), 0);
  endfunction

  function automatic logic [127:0] generate_ack();
    logic [9:0] qp;
    qp_context_t qp_context;
    if (traffic_mode == MODE_ANSWER) return answers.pop_front();
    if (ack_marker == 1) begin
      ack_marker = 2;
      return ack_word(KIND_NAK, MARKER_QP, board.context_of(10'(MARKER_QP)).base, 0, 0);
    end
    case (traffic_mode)
      MODE_RANDOM: return random_ack(10'(random_choice));
      MODE_MIXED: return random_ack(10'($urandom_range(0, 127)));
      MODE_SPREAD: qp = spread_qp(ack_index + 25);
      MODE_REPEAT: qp = spread_qp(ack_index / 3 + 17);
      MODE_PAIR: qp = last_send_qp;
      MODE_ALIGNED: qp = 10'd64 + spread_qp(ack_index);
      default: qp = 10'(64 + 4 * (ack_index % 16));
    endcase
    ack_index++;
    qp_context = board.context_of(qp);
    if (ack_index % 2 == 0) return ack_word(KIND_SACK, qp, qp_context.base, qp_context.base + 24'd1, qp_context.base + 24'd1);
    return ack_word(KIND_ACK, qp, qp_context.next, 0, 0);
  endfunction

  // directed stimulus

  task automatic send(logic [1:0] opcode, int qp, int wr_id, int count, int psn = 0, int gap = 0);
    stimulus_t item;
    item.word = {64'd0, send_word(opcode, 10'(qp), 16'(wr_id), 8'(count), 24'(psn))};
    item.gap = gap;
    send_items.push_back(item);
  endtask

  task automatic ack(logic [1:0] kind, int qp, int cumulative, int first = 0, int last = 0, int gap = 0);
    stimulus_t item;
    item.word = ack_word(kind, 10'(qp), 24'(cumulative), 24'(first), 24'(last));
    item.gap = gap;
    ack_items.push_back(item);
  endtask

  task automatic open_qp(int qp, int psn);
    wr_counter++;
    send(OP_OPEN, qp, wr_counter, 0, psn);
  endtask

  task automatic expect_grant(logic [1:0] status, int qp, int wr_id, int psn, int count, logic [1:0] opcode);
    explicit_grants.push_back(grant_word(status, 10'(qp), 16'(wr_id), 24'(psn), 8'(count), opcode));
  endtask

  task automatic expect_cpl(int qp, int wr_id, int retired, logic [1:0] status);
    explicit_completions.push_back(cpl_word(10'(qp), 16'(wr_id), 3'(retired), status));
  endtask

  task automatic expect_rtx(int qp, int wr_id, int psn, int offset, int length);
    explicit_retransmits.push_back(rtx_word(10'(qp), 16'(wr_id), 24'(psn), 7'(offset), 7'(length - 1)));
  endtask

  task automatic cycles(int count);
    repeat (count) @(negedge clk);
  endtask

  task automatic sources_drained();
    while (send_items.size() != 0 || ack_items.size() != 0 || send_presenting || ack_presenting) @(negedge clk);
  endtask

  // Wait until every port is quiet, then require every prediction to have been seen.
  task automatic settle(int quiet = 64);
    longint start;
    traffic_mode = 0;
    outputs_stalled = 0;
    grant_percent = 100;
    cpl_percent = 100;
    rtx_percent = 100;
    start = edge_count;
    sources_drained();
    while (idle_cycles < quiet || (board.outputs_due() && idle_cycles < 1024)) @(negedge clk);
    board.final_check(edge_count);
    if (explicit_grants.size() != 0) fail($sformatf("directed case: %s never seen", grant_text(explicit_grants[0])));
    if (explicit_completions.size() != 0)
      fail($sformatf("directed case: %s never seen", cpl_text(explicit_completions[0])));
    if (explicit_retransmits.size() != 0)
      fail($sformatf("directed case: %s never seen", rtx_text(explicit_retransmits[0])));
    explicit_grants.delete();
    explicit_completions.delete();
    explicit_retransmits.delete();
    check_board();
  endtask

  task automatic check_board();
    if (board.errors != 0) begin
      failures += board.errors;
      board.errors = 0;
      finish_run();
    end
    if (failures != 0) finish_run();
  endtask

  // acknowledge everything outstanding, so no timer has anything to resend
  task automatic acknowledge_all(int first_qp = 0, int last_qp = QP_COUNT - 1);
    for (int qp = first_qp; qp <= last_qp; qp++) begin
      qp_context_t qp_context;
      qp_context = board.context_of(10'(qp));
      if (qp_context.state == QP_OPEN && qp_context.base != qp_context.next) ack(KIND_ACK, qp, int'(qp_context.next));
    end
    settle();
  endtask

  // ring domain

  bit ring_live;
  bit node_numbered;
  logic [7:0] node_number;
  logic [32:0] ring_transmit[$];
  ring_packet_t ring_forward[$];
  bit ring_forward_enum[$];
  ring_packet_t ring_responses[$];
  bit ring_in_packet;
  logic [31:0] ring_in_header;
  bit ring_out_packet;
  logic [31:0] ring_out_header;
  longint ring_reset_fall;
  longint core_reset_ring_edge;
  longint last_response_edge;
  int ring_unexpected;

  always @(negedge ring_clk) begin
    // output flits, in whole packets
    if (ring_live) begin
      if ($isunknown(ring_out_valid)) fail("ring_out_valid is unknown");
      if (ring_out_packet) begin
        if (!ring_out_valid) fail($sformatf("ring packet %h has no data flit", ring_out_header));
        else ring_output_packet(ring_out_header, ring_out_data);
        ring_out_packet = 0;
      end else if (ring_out_valid) begin
        ring_out_header = ring_out_data;
        ring_out_packet = 1;
      end
    end else begin
      ring_out_packet = 0;
      if (!ring_rst_n && ring_edge_count >= ring_reset_fall + RING_GRACE && ring_out_valid)
        fail("ring_out_valid is high while ring_rst_n is low");
    end

    // input flits
    if (ring_transmit.size() != 0 && ring_rst_n) begin
      logic [32:0] flit;
      flit = ring_transmit.pop_front();
      ring_in_valid = flit[32];
      ring_in_data = flit[31:0];
    end else begin
      ring_in_valid = 0;
      ring_in_data = $urandom;
    end
  end

  function automatic void ring_output_packet(logic [31:0] header, logic [31:0] data);
    ring_packet_t packet;
    packet.header = header;
    packet.data = data;
    packet.cycle = ring_edge_count;
    if (ring_forward.size() != 0 && ring_forward[0].header == header && ring_forward[0].data == data) begin
      if (ring_forward_enum[0]) begin
        node_numbered = 1;
        node_number = header[27:20] - 8'd1;
      end
      void'(ring_forward.pop_front());
      void'(ring_forward_enum.pop_front());
      return;
    end
    if (node_numbered && header[27:20] == node_number && (header[31:28] == RING_READ_RESP || header[31:28] == RING_WRITE_RESP))
    begin
      if (header[17:8] != 0) fail($sformatf("ring response %h has nonzero reserved bits", header));
      ring_responses.push_back(packet);
      return;
    end
    ring_unexpected++;
    fail($sformatf("unexpected ring packet %h %h (node %0d numbered %0d, next forward %s)", header, data, node_number,
                   node_numbered, ring_forward.size() != 0 ? $sformatf("%h %h", ring_forward[0].header, ring_forward[0].data)
                   : "none"));
  endfunction

  // forward: 0 taken by the node, 1 passed on unchanged, 2 an enumeration passed on with the next number
  task automatic ring_send(logic [31:0] header, logic [31:0] data, int forward);
    ring_packet_t packet;
    ring_transmit.push_back({1'b1, header});
    ring_transmit.push_back({1'b1, data});
    packet.header = header;
    packet.data = data;
    packet.cycle = 0;
    if (forward == 2) packet.header[27:20] = header[27:20] + 8'd1;
    if (forward != 0) begin
      ring_forward.push_back(packet);
      ring_forward_enum.push_back(forward == 2);
    end
  endtask

  task automatic ring_idle(int count);
    repeat (count) ring_transmit.push_back({1'b0, 32'($urandom)});
  endtask

  task automatic ring_wait_sent();
    while (ring_transmit.size() != 0) @(negedge ring_clk);
  endtask

  task automatic ring_wait_forwarded(int limit = 40);
    repeat (limit) begin
      if (ring_forward.size() == 0) return;
      @(negedge ring_clk);
    end
    fail($sformatf("ring packet %h %h never forwarded", ring_forward[0].header, ring_forward[0].data));
  endtask

  task automatic enumerate(logic [7:0] number);
    ring_send(ring_header(RING_ENUM, number, 0, 0), 32'($urandom), 2);
    ring_wait_sent();
    ring_wait_forwarded();
    if (!node_numbered || node_number != number) fail($sformatf("node did not take number %0d", number));
  endtask

  task automatic ring_response(logic [3:0] kind, logic [7:0] address, output logic [1:0] status, output logic [31:0] data,
                               output bit found, input int limit = 400);
    found = 0;
    repeat (limit) begin
      foreach (ring_responses[i])
        if (ring_responses[i].header[31:28] == kind && ring_responses[i].header[7:0] == address) begin
          status = ring_responses[i].header[19:18];
          data = ring_responses[i].data;
          last_response_edge = ring_responses[i].cycle;
          ring_responses.delete(i);
          found = 1;
          return;
        end
      @(negedge ring_clk);
    end
  endtask

  // one register access, retried while the node answers BUSY
  task automatic ring_access(bit write, logic [7:0] address, logic [31:0] data, output logic [1:0] status,
                             output logic [31:0] value);
    bit found;
    for (int attempt = 0; attempt < 20; attempt++) begin
      ring_send(ring_header(write ? RING_WRITE : RING_READ, node_number, 0, address), write ? data : 32'($urandom), 0);
      ring_wait_sent();
      ring_response(write ? RING_WRITE_RESP : RING_READ_RESP, address, status, value, found);
      if (!found) begin
        fail($sformatf("no ring response to %s of address %h", write ? "write" : "read", address));
        return;
      end
      if (status != RING_BUSY) return;
      if (value != 0) fail($sformatf("BUSY response carries data %h", value));
      repeat (4) @(negedge ring_clk);
    end
    fail($sformatf("ring access to %h still BUSY after 20 attempts", address));
  endtask

  task automatic register_read(logic [7:0] address, output logic [31:0] value);
    logic [1:0] status;
    ring_access(0, address, 0, status, value);
    if (status != RING_OK) fail($sformatf("read of %h ended with status %0d", address, status));
  endtask

  task automatic register_write(logic [7:0] address, logic [31:0] data);
    logic [1:0] status;
    logic [31:0] echo;
    ring_access(1, address, data, status, echo);
    if (status != RING_OK) fail($sformatf("write of %h ended with status %0d", address, status));
    if (echo != data) fail($sformatf("write of %h echoed %h, not %h", address, echo, data));
    config_write(configuration, address, data);
    board.configure(configuration);
  endtask

  task automatic register_expect(logic [7:0] address, logic [31:0] expected);
    logic [31:0] value;
    register_read(address, value);
    if (value !== expected) fail($sformatf("register %h reads %h, expected %h", address, value, expected));
  endtask

  // counters against what the bench saw
  task automatic check_counters();
    logic [31:0] value;
    longint low;
    longint high;
    register_expect(REG_GRANTS, 32'(board.grants_granted));
    register_expect(REG_REJECTS, 32'(board.grants_rejected));
    register_expect(REG_ACK_EVENTS, 32'(board.ack_events));
    register_expect(REG_RTX_COMMANDS, 32'(board.retransmit_commands));
    register_expect(REG_COMPLETIONS, 32'(board.completion_count));
    board.timeout_range(low, high);
    register_read(REG_TIMEOUTS, value);
    if (value < low || value > high) fail($sformatf("register %h reads %0d timeouts, expected %0d to %0d", REG_TIMEOUTS, value, low, high));
  endtask

  task automatic check_configuration();
    register_expect(REG_ID, ID_VALUE);
    register_expect(REG_CONTROL, config_register(configuration, REG_CONTROL));
    register_expect(REG_TIMEOUT, config_register(configuration, REG_TIMEOUT));
    register_expect(REG_TICK_DIV, config_register(configuration, REG_TICK_DIV));
    register_expect(REG_RETRY_LIMIT, config_register(configuration, REG_RETRY_LIMIT));
  endtask

  // timers off for exact phases: a deadline about 10^9 cycles away
  task automatic timers_off();
    register_write(REG_TICK_DIV, 32'hFFFF);
    register_write(REG_TIMEOUT, 32'd16000);
  endtask

  // resets

  task automatic reset_bench_core();
    board.reset();
    configuration = CONFIG_RESET;
    send_items.delete();
    ack_items.delete();
    explicit_grants.delete();
    explicit_completions.delete();
    explicit_retransmits.delete();
    send_presenting = 0;
    ack_presenting = 0;
  endtask

  task automatic assert_core_reset();
    traffic_mode = 0;
    core_reset_ring_edge = ring_edge_count;
    core_live = 0;
    rst_n = 0;
    reset_fall_edge = edge_count;
  endtask

  task automatic release_core_reset();
    rst_n = 1;
    reset_bench_core();
    reset_rise_edge = edge_count;
    send_ready_edge = -1;
    ack_ready_edge = -1;
    core_live = 1;
  endtask

  task automatic assert_ring_reset();
    ring_live = 0;
    ring_rst_n = 0;
    ring_reset_fall = ring_edge_count;
  endtask

  task automatic release_ring_reset();
    ring_rst_n = 1;
    node_numbered = 0;
    ring_forward.delete();
    ring_forward_enum.delete();
    ring_responses.delete();
    ring_transmit.delete();
    ring_live = 1;
  endtask

  // readies must rise when the init sweep ends
  task automatic wait_sweep(bit report = 0);
    longint start;
    start = edge_count;
    while ((send_ready_edge < 0 || ack_ready_edge < 0) && edge_count - start < SWEEP_CYCLES + 200) @(negedge clk);
    if (send_ready_edge < 0 || ack_ready_edge < 0) begin
      fail("readies never rose after rst_n");
      return;
    end
    if (send_ready_edge - reset_rise_edge > SWEEP_CYCLES + SWEEP_SLACK ||
        ack_ready_edge - reset_rise_edge > SWEEP_CYCLES + SWEEP_SLACK)
      fail($sformatf("init sweep too long: send_req_ready after %0d, ack_ready after %0d cycles",
                     send_ready_edge - reset_rise_edge, ack_ready_edge - reset_rise_edge));
    if (report)
      $display("init sweep: send_req_ready rose %0d cycles and ack_ready %0d cycles after rst_n", send_ready_edge -
               reset_rise_edge, ack_ready_edge - reset_rise_edge);
  endtask

  task automatic power_on();
    rst_n = 0;
    ring_rst_n = 0;
    core_live = 0;
    ring_live = 0;
    reset_fall_edge = edge_count;
    ring_reset_fall = ring_edge_count;
    #(RESET_MINIMUM_NS + 20.0);
    @(negedge clk);
    release_ring_reset();
    release_core_reset();
    wait_sweep(1);
  endtask

  // the calling process stops here, because $finish only ends the run at the end of the time step
  task automatic finish_run();
    $display("%s: %0d cycles, %0d sends, %0d ACK events, %0d grants, %0d completions, %0d retransmit commands", run_name,
             edge_count, send_handshakes, ack_handshakes, grant_seen, cpl_seen, rtx_seen);
    $display("scoreboard: at most %0d possible processing orders of one QP", board.peak_worlds);
    if (failures != 0 || board.errors != 0) $display("BENCH FAIL: %0d failures in %s", failures + board.errors, run_name);
    else $display("BENCH PASS");
    $finish;
    forever @(negedge clk);
  endtask

  // tests are included below
  `include "telde_rtx_tests.svh"

  function automatic bit next_test();
    int comma;
    if (run_list.len() == 0) return 0;
    comma = run_list.len();
    for (int i = run_list.len() - 1; i >= 0; i--) if (run_list[i] == ",") comma = i;
    test_name = run_list.substr(0, comma - 1);
    run_list = comma < run_list.len() ? run_list.substr(comma + 1, run_list.len() - 1) : "";
    return 1;
  endfunction

  task automatic run_test();
    case (test_name)
      "workload": test_workload();
      "random": test_random();
      "protocol": test_protocol();
      "reject": test_reject();
      "wrap": test_wrap();
      "hazard": test_hazard();
      "queue": test_queue();
      "timer": test_timer();
      "timer_hold": test_timer_hold();
      "timer_rearm": test_timer_rearm();
      "ring": test_ring();
      "reset_core": test_reset_core();
      "reset_ring": test_reset_ring();
      "reset_both": test_reset_both();
      default: fail($sformatf("unknown test %s", test_name));
    endcase
  endtask

  initial begin
    board = new;
    edge_count = 0;
    ring_edge_count = 0;
    test_start_edge = 0;
    failures = 0;
    cycle_limit = 200000;
    send_percent = 100;
    ack_percent = 100;
    grant_percent = 100;
    cpl_percent = 100;
    rtx_percent = 100;
    traffic_mode = 0;
    sources_hold = 0;
    core_held = 0;
    outputs_stalled = 0;
    wr_counter = 0;
    send_marker = 0;
    ack_marker = 0;
    reset_rise_edge = 0;
    send_ready_edge = -1;
    ack_ready_edge = -1;
    node_number = 0;
    node_numbered = 0;
    configuration = CONFIG_RESET;
    scan_en = 0;
    test_mode = 0;
    scan_in = 0;
    send_req_valid = 0;
    ack_valid = 0;
    send_req_data = 0;
    ack_data = 0;
    grant_ready = 0;
    cpl_ready = 0;
    rtx_ready = 0;
    ring_in_valid = 0;
    ring_in_data = 0;
    held_send_valid = 0;
    held_ack_valid = 0;
    held_grant_valid = 0;
    held_cpl_valid = 0;
    held_rtx_valid = 0;
    if (!$value$plusargs("test=%s", run_name)) run_name = "workload";
    run_list = run_name;
    trace_qp = -1;
    void'($value$plusargs("trace_qp=%d", trace_qp));
    void'($urandom(seed));

    // a run may list several tests, separated by commas, each from its own power-on
    while (next_test()) begin
      power_on();
      test_start_edge = edge_count;
      run_test();
      settle();
    end
    finish_run();
  end

  initial begin
    #(2.0e6);
    fail("watchdog: 2 ms of simulated time");
    finish_run();
  end

endmodule
