`timescale 1ns / 1ps

module intake_cases_tb;

  localparam real PERIOD_NS = 1.2048;
  localparam int RESET_CYCLES = 40;
  localparam int SWEEP_LIMIT = 400;
  localparam int SETTLE_LIMIT = 1000;
  localparam int CASE_LIMIT = 20000;

  // send to grant without contention
  localparam int GRANT_LIMIT = 7;

  // a send under contention that takes longer than this is counted as starved
  localparam int STARVATION_LIMIT = 16;

  // a requester waits at most this many cycles while it holds the turn
  localparam int PASS_OVER_LIMIT = 5;

  // the synchronizer of rst_n keeps the clk domain running for two edges after rst_n falls
  localparam int RESET_SYNC_EDGES = 2;

  localparam logic [1:0] OP_SEND = 2'd0;
  localparam logic [1:0] OP_OPEN = 2'd1;
  localparam logic [1:0] OP_CLOSE = 2'd2;
  localparam logic [1:0] KIND_ACK = 2'd0;
  localparam logic [1:0] KIND_NAK = 2'd1;
  localparam logic [1:0] GRANTED = 2'd0;
  localparam logic [1:0] WINDOW_FULL = 2'd1;
  localparam logic [1:0] NOT_OPEN = 2'd3;
  localparam logic [1:0] DONE = 2'd0;
  localparam logic [1:0] FLUSHED = 2'd3;

  typedef struct {
    logic [127:0] word;
    longint at;
  } stimulus_t;

  typedef struct {
    logic [127:0] word;
    longint edge_number;
    longint since;
  } transfer_t;

  // a port's handshake as seen before a rising edge
  typedef struct {
    logic valid;
    logic ready;
    logic [127:0] data;
  } handshake_t;

  `include "telde_rtx_ports.vh"

  initial drive_idle_inputs();

  // clocks

  initial forever #(PERIOD_NS / 2.0) clk = ~clk;

  initial begin
    #3.1;
    forever #5.0 ring_clk = ~ring_clk;
  end

  initial begin
    #100.0;
    ring_rst_n = 1'b1;
  end

  longint edge_count = 0;

  always @(posedge clk) edge_count <= edge_count + 1;

  // bench state

  string case_name;
  int failures;
  bit tracing;
  longint origin;
  stimulus_t send_queue[$];
  stimulus_t ack_queue[$];
  bit send_presenting;
  bit ack_presenting;
  transfer_t sends[$];
  transfer_t acks[$];
  transfer_t grants[$];
  transfer_t completions[$];
  transfer_t retransmits[$];
  longint grant_since;
  longint cpl_since;
  longint rtx_since;
  longint issue_edges[$];
  logic [13:0] issue_words[$];

  handshake_t held_send;
  handshake_t held_ack;
  handshake_t held_grant;
  handshake_t held_cpl;
  handshake_t held_rtx;

  function automatic void fail(string text);
    failures++;
    $display("intake_cases: FAIL %s: %s", case_name, text);
  endfunction

  function automatic void note(string text);
    $display("note %s: %s", case_name, text);
  endfunction

  // words

  function automatic logic [63:0] send_word(logic [1:0] opcode, int qp, int wr_id, int count, int psn);
    send_word = 64'd0;
    send_word[1:0] = opcode;
    send_word[11:2] = qp[9:0];
    send_word[27:12] = wr_id[15:0];
    send_word[35:28] = count[7:0];
    send_word[59:36] = psn[23:0];
  endfunction

  function automatic logic [127:0] ack_word(logic [1:0] kind, int qp, int psn);
    ack_word = 128'd0;
    ack_word[1:0] = kind;
    ack_word[11:2] = qp[9:0];
    ack_word[35:12] = psn[23:0];
  endfunction

  function automatic string opcode_name(logic [1:0] opcode);
    case (opcode)
      OP_SEND: return "SEND";
      OP_OPEN: return "OPEN";
      OP_CLOSE: return "CLOSE";
      default: return "BADOP";
    endcase
  endfunction

  function automatic string grant_status_name(logic [1:0] status);
    case (status)
      GRANTED: return "GRANTED";
      WINDOW_FULL: return "WINDOW_FULL";
      2'd2: return "WR_FULL";
      default: return "NOT_OPEN";
    endcase
  endfunction

  function automatic string cpl_status_name(logic [1:0] status);
    case (status)
      DONE: return "DONE";
      2'd1: return "RETRY_LIMIT";
      2'd2: return "FATAL";
      default: return "FLUSHED";
    endcase
  endfunction

  function automatic string kind_name(logic [3:0] kind);
    case (kind)
      4'd0: return "SEND";
      4'd1: return "OPEN";
      4'd2: return "CLOSE";
      4'd3: return "BADOP";
      4'd4: return "ACK";
      4'd5: return "NAK";
      4'd6: return "SACK";
      4'd7: return "FATAL_NAK";
      4'd8: return "TIMER";
      4'd9: return "CONT_RTX";
      default: return "CONT_FATAL";
    endcase
  endfunction

  function automatic string send_text(logic [63:0] word);
    return $sformatf("%s qp %0d wr 0x%0h count %0d psn %0d", opcode_name(word[1:0]), word[11:2], word[27:12], word[35:28],
                     word[59:36]);
  endfunction

  function automatic string ack_text(logic [127:0] word);
    return $sformatf("%s qp %0d P %0d", kind_name({2'b01, word[1:0]}), word[11:2], word[35:12]);
  endfunction

  function automatic string grant_text(logic [63:0] word);
    return $sformatf("%s %s qp %0d wr 0x%0h first psn %0d count %0d", grant_status_name(word[1:0]),
                     opcode_name(word[61:60]), word[11:2], word[27:12], word[51:28], word[59:52]);
  endfunction

  function automatic string cpl_text(logic [31:0] word);
    return $sformatf("%s qp %0d wr 0x%0h count %0d", cpl_status_name(word[30:29]), word[9:0], word[25:10], word[28:26]);
  endfunction

  function automatic string rtx_text(logic [63:0] word);
    return $sformatf("qp %0d wr 0x%0h psn %0d offset %0d length %0d", word[9:0], word[25:10], word[49:26], word[56:50],
                     word[63:57] + 1);
  endfunction

  function automatic void trace(string text);
    if (tracing) $display("trace %s %0d: %s", case_name, edge_count - origin, text);
  endfunction

  // one clock cycle: present queued inputs, pass the rising edge, record its transfers

  task automatic step();
    if (!send_presenting && send_queue.size() != 0 && send_queue[0].at <= edge_count + 1) begin
      send_req_data = send_queue[0].word[63:0];
      send_req_valid = 1'b1;
      send_presenting = 1;
      void'(send_queue.pop_front());
    end
    if (!ack_presenting && ack_queue.size() != 0 && ack_queue[0].at <= edge_count + 1) begin
      ack_data = ack_queue[0].word;
      ack_valid = 1'b1;
      ack_presenting = 1;
      void'(ack_queue.pop_front());
    end

    held_send = '{send_req_valid, send_req_ready, send_req_data};
    held_ack = '{ack_valid, ack_ready, ack_data};
    held_grant = '{grant_valid, grant_ready, grant_data};
    held_cpl = '{cpl_valid, cpl_ready, cpl_data};
    held_rtx = '{rtx_valid, rtx_ready, rtx_data};

    @(negedge clk);

    if (held_send.valid && held_send.ready) begin
      sends.push_back('{held_send.data, edge_count, edge_count});
      trace($sformatf("send accepted, %s", send_text(held_send.data[63:0])));
      send_presenting = 0;
      send_req_valid = 1'b0;
    end
    if (held_ack.valid && held_ack.ready) begin
      acks.push_back('{held_ack.data, edge_count, edge_count});
      trace($sformatf("ack accepted, %s", ack_text(held_ack.data)));
      ack_presenting = 0;
      ack_valid = 1'b0;
    end
    if (held_grant.valid && held_grant.ready) begin
      grants.push_back('{held_grant.data, edge_count, grant_since});
      trace($sformatf("grant taken (valid since %0d), %s", grant_since - origin, grant_text(held_grant.data[63:0])));
    end
    if (held_cpl.valid && held_cpl.ready) begin
      completions.push_back('{held_cpl.data, edge_count, cpl_since});
      trace($sformatf("completion taken (valid since %0d), %s", cpl_since - origin, cpl_text(held_cpl.data[31:0])));
    end
    if (held_rtx.valid && held_rtx.ready) begin
      retransmits.push_back('{held_rtx.data, edge_count, rtx_since});
      trace($sformatf("retransmit taken (valid since %0d), %s", rtx_since - origin, rtx_text(held_rtx.data[63:0])));
    end

    // first edge of each output word
    if (grant_valid && (!held_grant.valid || held_grant.ready)) grant_since = edge_count;
    if (cpl_valid && (!held_cpl.valid || held_cpl.ready)) cpl_since = edge_count;
    if (rtx_valid && (!held_rtx.valid || held_rtx.ready)) rtx_since = edge_count;

    // issue register, for the trace only
    if (dut.issue_valid === 1'b1) begin
      issue_edges.push_back(edge_count);
      issue_words.push_back({dut.issue_kind, dut.issue_qp});
      trace($sformatf("issue %s qp %0d", kind_name(dut.issue_kind), dut.issue_qp));
    end

    if (edge_count - origin > CASE_LIMIT) begin
      fail($sformatf("watchdog after %0d cycles", CASE_LIMIT));
      finish_case();
    end
  endtask

  task automatic run_cycles(int cycles);
    repeat (cycles) step();
  endtask

  task automatic send_at(logic [63:0] word, longint at);
    send_queue.push_back('{{64'd0, word}, at});
  endtask

  task automatic ack_at(logic [127:0] word, longint at);
    ack_queue.push_back('{word, at});
  endtask

  // steps until the inputs are taken and no output is pending for a while
  task automatic settle();
    int quiet;
    int cycles;
    quiet = 0;
    cycles = 0;
    while (quiet < 12) begin
      step();
      cycles++;
      if (send_presenting || ack_presenting || send_queue.size() != 0 || ack_queue.size() != 0 ||
          (grant_valid && grant_ready) || (cpl_valid && cpl_ready) || (rtx_valid && rtx_ready) || dut.issue_valid)
        quiet = 0;
      else quiet++;
      if (cycles > SETTLE_LIMIT) begin
        fail($sformatf("the block did not go idle within %0d cycles", SETTLE_LIMIT));
        finish_case();
      end
    end
  endtask

  task automatic drop_inputs();
    send_queue.delete();
    ack_queue.delete();
    send_presenting = 0;
    ack_presenting = 0;
    send_req_valid = 1'b0;
    ack_valid = 1'b0;
  endtask

  task automatic reset_core();
    drop_inputs();
    rst_n = 1'b0;
    run_cycles(RESET_CYCLES);
    rst_n = 1'b1;
    for (int cycle = 0; !(send_req_ready && ack_ready); cycle++) begin
      if (cycle > SWEEP_LIMIT) begin
        fail("the ports did not become ready after reset");
        finish_case();
      end
      step();
    end
  endtask

  // searches

  function automatic int find_send(logic [1:0] opcode, int qp, int wr_id);
    foreach (sends[i])
      if (sends[i].word[1:0] == opcode && sends[i].word[11:2] == qp[9:0] && sends[i].word[27:12] == wr_id[15:0]) return i;
    return -1;
  endfunction

  function automatic int count_grants(logic [1:0] opcode, int qp, int wr_id);
    int found;
    found = 0;
    foreach (grants[i])
      if (grants[i].word[61:60] == opcode && grants[i].word[11:2] == qp[9:0] && grants[i].word[27:12] == wr_id[15:0])
        found++;
    return found;
  endfunction

  function automatic int find_grant(logic [1:0] opcode, int qp, int wr_id);
    foreach (grants[i])
      if (grants[i].word[61:60] == opcode && grants[i].word[11:2] == qp[9:0] && grants[i].word[27:12] == wr_id[15:0])
        return i;
    return -1;
  endfunction

  // the grant of a send, checked for being given exactly once; returns its latency, or -1
  function automatic longint grant_latency(logic [1:0] opcode, int qp, int wr_id);
    int send_index;
    int grant_index;
    send_index = find_send(opcode, qp, wr_id);
    grant_index = find_grant(opcode, qp, wr_id);
    if (send_index < 0) begin
      fail($sformatf("%s qp %0d wr 0x%0h was never accepted", opcode_name(opcode), qp, wr_id));
      return -1;
    end
    if (grant_index < 0) return -1;
    if (count_grants(opcode, qp, wr_id) != 1)
      fail($sformatf("%0d grants for %s qp %0d wr 0x%0h", count_grants(opcode, qp, wr_id), opcode_name(opcode), qp, wr_id));
    return grants[grant_index].since - sends[send_index].edge_number;
  endfunction

  // setup steps, outputs ready

  task automatic request(logic [1:0] opcode, int qp, int wr_id, int count, int psn, logic [1:0] status);
    int index;
    send_at(send_word(opcode, qp, wr_id, count, psn), 0);
    settle();
    index = find_grant(opcode, qp, wr_id);
    if (index < 0) fail($sformatf("setup: no grant for %s qp %0d wr 0x%0h", opcode_name(opcode), qp, wr_id));
    else if (grants[index].word[1:0] != status)
      fail($sformatf("setup: %s, expected %s", grant_text(grants[index].word[63:0]), grant_status_name(status)));
  endtask

  // seven completions held with cpl_ready low use up every completion credit, so ACK events stop at the head
  task automatic hold_completions(int first_qp);
    int taken;
    taken = completions.size();
    for (int qp = first_qp; qp < first_qp + 7; qp++) request(OP_OPEN, qp, 16'h0700 + qp, 0, 0, GRANTED);
    for (int qp = first_qp; qp < first_qp + 7; qp++) request(OP_SEND, qp, 16'h0800 + qp, 1, 0, GRANTED);
    cpl_ready = 1'b0;
    for (int qp = first_qp; qp < first_qp + 7; qp++) send_at(send_word(OP_OPEN, qp, 16'h0900 + qp, 0, 0), 0);
    settle();
    if (completions.size() != taken || !cpl_valid) fail("setup: the completions are not held");
  endtask

  // QP 0 open at PSN 1000 with 128 packets in flight, and the completions held
  task automatic start_held_case(int wr_id);
    start_case();
    request(OP_OPEN, 0, 16'h0100, 0, 1000, GRANTED);
    request(OP_SEND, 0, wr_id, 128, 0, GRANTED);
    hold_completions(16);
  endtask

  // the one grant of a SEND for QP 0, which must follow the ACK that moves the window base to 1128
  function automatic void check_window_grant(int wr_id, string order);
    int index;
    if (count_grants(OP_SEND, 0, wr_id) != 1) fail("the SEND was not granted exactly once");
    else begin
      index = find_grant(OP_SEND, 0, wr_id);
      if (grants[index].word[1:0] != GRANTED || grants[index].word[51:28] != 24'd1128)
        fail($sformatf("%s, expected GRANTED first psn 1128%s", grant_text(grants[index].word[63:0]), order));
    end
  endfunction

  // an OPEN for each QP, with its WR id, after the reset
  task automatic start_open_case(int qps[$], int wr_ids[$]);
    start_case();
    foreach (qps[i]) request(OP_OPEN, qps[i], wr_ids[i], 0, 0, GRANTED);
  endtask

  task automatic start_case();
    reset_core();
    sends.delete();
    acks.delete();
    grants.delete();
    completions.delete();
    retransmits.delete();
    issue_edges.delete();
    issue_words.delete();
    grant_ready = 1'b1;
    cpl_ready = 1'b1;
    rtx_ready = 1'b1;
  endtask

  task automatic begin_trace();
    origin = edge_count;
    tracing = 1;
  endtask

  task automatic finish_case();
    if (failures == 0) $display("intake_cases: PASS %s", case_name);
    $finish;
  endtask

  // an ACK event accepted after a send for its QP, while the send waits for grant credit

  task automatic case_ack_after_send();
    longint close_edge;
    start_case();
    request(OP_OPEN, 5, 16'h0005, 0, 100, GRANTED);
    request(OP_SEND, 5, 16'h0011, 8, 0, GRANTED);

    // grant queue full of rejects
    grant_ready = 1'b0;
    for (int index = 0; index < 6; index++) send_at(send_word(OP_SEND, 9, 16'h0900 + index, 1, 0), 0);
    run_cycles(20);

    begin_trace();
    send_at(send_word(OP_CLOSE, 5, 16'h0055, 0, 0), 0);
    while (find_send(OP_CLOSE, 5, 16'h0055) < 0) step();
    close_edge = sends[find_send(OP_CLOSE, 5, 16'h0055)].edge_number;
    ack_at(ack_word(KIND_ACK, 5, 108), close_edge + 4);
    run_cycles(30);
    if (acks.size() != 1 || acks[0].edge_number != close_edge + 4)
      fail("the ACK event was not accepted 4 cycles after the CLOSE");
    grant_ready = 1'b1;
    settle();

    // handshake order: the CLOSE flushes WR 0x11 and the ACK finds the QP closed
    if (count_grants(OP_CLOSE, 5, 16'h0055) != 1) fail("the CLOSE was not granted exactly once");
    else if (grants[find_grant(OP_CLOSE, 5, 16'h0055)].word[1:0] != GRANTED) fail("the CLOSE was not granted");
    if (completions.size() != 1) fail($sformatf("%0d completions, expected one", completions.size()));
    foreach (completions[i])
      if (completions[i].word[31:0] != {1'b0, FLUSHED, 3'd1, 16'h0011, 10'd5})
        fail($sformatf("completion %s, expected FLUSHED qp 5 wr 0x11 count 1", cpl_text(completions[i].word[31:0])));
  endtask

  // a send to an order-table entry that a stream of ACK events keeps pending

  task automatic case_send_in_ack_stream();
    longint start;
    longint latency;
    int acks_after;
    start_open_case({0, 65, 130}, {16'h0100, 16'h0165, 16'h01A2});

    begin_trace();
    start = edge_count;
    for (int index = 0; index < 160; index++) ack_at(ack_word(KIND_ACK, (index % 2) ? 65 : 0, 0), start + 1 + index);
    send_at(send_word(OP_SEND, 0, 16'h00A0, 1, 0), start + 6);
    send_at(send_word(OP_SEND, 130, 16'h00A1, 1, 0), start + 60);
    run_cycles(250);

    for (int i = 0; i < 2; i++) begin
      int qp;
      int wr_id;
      qp = (i == 0) ? 0 : 130;
      wr_id = (i == 0) ? 16'h00A0 : 16'h00A1;
      latency = grant_latency(OP_SEND, qp, wr_id);
      if (latency < 0) fail($sformatf("the SEND for qp %0d got no grant", qp));
      else begin
        note($sformatf("SEND for qp %0d: grant %0d cycles after its handshake", qp, latency));
        if (latency > STARVATION_LIMIT)
          fail($sformatf("the SEND for qp %0d waited %0d cycles, over %0d", qp, latency, STARVATION_LIMIT));
        if (grants[find_grant(OP_SEND, qp, wr_id)].word[1:0] != GRANTED) fail($sformatf("the SEND for qp %0d was not granted", qp));
        acks_after = 0;
        foreach (acks[k]) if (acks[k].edge_number > grants[find_grant(OP_SEND, qp, wr_id)].since) acks_after++;
        if (acks_after == 0) fail($sformatf("the ACK stream had ended before the grant of qp %0d", qp));
      end
    end
    if (acks.size() != 160) fail($sformatf("%0d ACK events accepted, expected 160", acks.size()));
    note($sformatf("160 ACK events accepted in %0d cycles", acks[acks.size() - 1].edge_number - acks[0].edge_number + 1));
  endtask

  // a send whose order-table entry has an ACK pending that the bank rule holds

  task automatic case_entry_wait_bank_held();
    longint start;
    longint latency;
    start_open_case({0, 1, 65}, {16'h0100, 16'h0101, 16'h0165});

    // pending ACK in the entry, nothing else
    begin_trace();
    start = edge_count + 10;
    ack_at(ack_word(KIND_ACK, 65, 0), start - 1);
    send_at(send_word(OP_SEND, 0, 16'h00B0, 1, 0), start);
    run_cycles(30);
    latency = grant_latency(OP_SEND, 0, 16'h00B0);
    if (sends[find_send(OP_SEND, 0, 16'h00B0)].edge_number != start || acks[acks.size() - 1].edge_number != start - 1)
      fail("the plain case did not reach its handshake edges");
    note($sformatf("plain: ACK qp 65 at -1, SEND qp 0 at 0, grant after %0d cycles", latency));
    if (latency < 0 || latency > GRANT_LIMIT) fail($sformatf("plain: send to grant %0d cycles, limit %0d", latency, GRANT_LIMIT));
    settle();

    // the same ACK held one cycle by a bank 1 event issued just before
    begin_trace();
    start = edge_count + 10;
    ack_at(ack_word(KIND_ACK, 65, 0), start - 1);
    send_at(send_word(OP_SEND, 1, 16'h00B1, 1, 0), start - 1);
    send_at(send_word(OP_SEND, 0, 16'h00B2, 1, 0), start);
    run_cycles(30);
    latency = grant_latency(OP_SEND, 0, 16'h00B2);
    if (sends[find_send(OP_SEND, 0, 16'h00B2)].edge_number != start || acks[acks.size() - 1].edge_number != start - 1 ||
        sends[find_send(OP_SEND, 1, 16'h00B1)].edge_number != start - 1)
      fail("the bank-held case did not reach its handshake edges");
    note($sformatf("bank held: ACK qp 65 and SEND qp 1 at -1, SEND qp 0 at 0, grant after %0d cycles", latency));
    if (latency < 0 || latency > GRANT_LIMIT)
      fail($sformatf("bank held: send to grant %0d cycles, limit %0d", latency, GRANT_LIMIT));
    settle();
  endtask

  // the pending ACK of the entry is a NAK that waits for retransmit credit

  task automatic case_entry_wait_nak_stall();
    longint start;
    longint latency;
    start_open_case({0, 65}, {16'h0100, 16'h0165});
    request(OP_SEND, 65, 16'h00C5, 8, 0, GRANTED);

    // 64 retransmit commands use every retransmit credit, so the 65th NAK waits at the head
    rtx_ready = 1'b0;
    for (int index = 0; index < 65; index++) ack_at(ack_word(KIND_NAK, 65, 0), 0);
    run_cycles(100);
    if (acks.size() != 65) fail($sformatf("%0d NAK events accepted, expected 65", acks.size()));
    begin
      int naks_issued;
      naks_issued = 0;
      foreach (issue_words[i]) if (issue_words[i][13:10] == 4'd5) naks_issued++;
      if (naks_issued != 64) fail($sformatf("%0d NAK events issued before the send, expected 64", naks_issued));
    end

    begin_trace();
    start = edge_count + 2;
    send_at(send_word(OP_SEND, 0, 16'h00C0, 1, 0), start);
    run_cycles(60);
    latency = grant_latency(OP_SEND, 0, 16'h00C0);
    if (latency < 0) fail($sformatf("SEND qp 0 (bank 0, entry 0) has no grant %0d cycles after its handshake, limit %0d",
                                    edge_count - sends[find_send(OP_SEND, 0, 16'h00C0)].edge_number, GRANT_LIMIT));
    else if (latency > GRANT_LIMIT) fail($sformatf("send to grant %0d cycles, limit %0d", latency, GRANT_LIMIT));

    rtx_ready = 1'b1;
    settle();
    latency = grant_latency(OP_SEND, 0, 16'h00C0);
    note($sformatf("with rtx_ready raised 60 cycles after the send: send to grant %0d cycles, %0d retransmit commands",
                   latency, retransmits.size()));
  endtask

  // an order-table entry with as many ACK events as the ACK source holds

  task automatic case_entry_capacity();
    longint start;
    longint latency;
    int index;
    int accepted;
    start_held_case(16'h00D0);

    // 63 ACK events at base and a 64th that advances base to next
    begin_trace();
    for (index = 0; index < 63; index++) ack_at(ack_word(KIND_ACK, 0, 1000), 0);
    ack_at(ack_word(KIND_ACK, 0, 1128), 0);
    run_cycles(100);
    accepted = acks.size();
    note($sformatf("ACK events held by the source: %0d", accepted));
    if (accepted != 64) fail($sformatf("the ACK source held %0d events, expected 64", accepted));

    // window full unless the 64th ACK goes first
    start = edge_count + 2;
    send_at(send_word(OP_SEND, 0, 16'h00D1, 1, 0), start);
    run_cycles(20);
    if (find_grant(OP_SEND, 0, 16'h00D1) >= 0) fail("the SEND was granted while the ACK events ahead of it were held");
    cpl_ready = 1'b1;
    settle();
    check_window_grant(16'h00D1, " after the 64th ACK");
    index = -1;
    foreach (completions[i]) if (completions[i].word[9:0] == 10'd0) index = i;
    if (index < 0 || completions[index].word[31:0] != {1'b0, DONE, 3'd1, 16'h00D0, 10'd0})
      fail("no completion DONE qp 0 wr 0xd0 count 1");

    // sequence numbers past their wrap: entry 5 was last written long ago and must not hold a send
    tracing = 0;
    ack_at(ack_word(KIND_ACK, 5, 0), 0);
    for (index = 0; index < 300; index++) ack_at(ack_word(KIND_ACK, 1, 0), 0);
    settle();
    hold_completions(32);
    ack_at(ack_word(KIND_ACK, 1, 0), 0);
    run_cycles(10);
    begin_trace();
    start = edge_count + 2;
    send_at(send_word(OP_SEND, 5, 16'h00D5, 1, 0), start);
    run_cycles(20);
    latency = grant_latency(OP_SEND, 5, 16'h00D5);
    note($sformatf("after %0d ACK events, SEND qp 5 with an ACK of entry 1 pending: grant after %0d cycles", acks.size(),
                   latency));
    if (latency < 0 || latency > GRANT_LIMIT)
      fail($sformatf("SEND qp 5 send to grant %0d cycles, limit %0d", latency, GRANT_LIMIT));
    cpl_ready = 1'b1;
    settle();
  endtask

  // a send accepted in the cycle that takes the first of two ACK events of its entry

  task automatic case_flag_after_take();
    longint start;
    longint take_edge;
    int index;
    start_held_case(16'h00E0);

    // A1 at base, A2 advancing base by 8, both held by completion credit
    begin_trace();
    start = edge_count + 2;
    ack_at(ack_word(KIND_ACK, 0, 1000), start);
    ack_at(ack_word(KIND_ACK, 0, 1008), start + 1);
    run_cycles(10);

    // one completion taken at edge p returns one credit, A1 issues at p + 1 and the send is accepted there
    cpl_ready = 1'b1;
    step();
    cpl_ready = 1'b0;
    take_edge = edge_count + 1;
    send_at(send_word(OP_SEND, 0, 16'h00E1, 1, 0), take_edge);
    run_cycles(30);
    index = -1;
    foreach (issue_edges[i]) if (issue_edges[i] == take_edge && issue_words[i] == {4'd4, 10'd0}) index = i;
    if (index < 0) fail("A1 did not issue at the edge of the send's handshake");
    if (sends[find_send(OP_SEND, 0, 16'h00E1)].edge_number != take_edge) fail("the send was not accepted at A1's issue edge");
    cpl_ready = 1'b1;
    settle();
    check_window_grant(16'h00E1, " (A2 first)");
  endtask

  // rst_n in mid-traffic, then a send in the first cycle the port is ready

  task automatic case_reset_mid_traffic();
    longint start;
    longint fall_edge;
    longint rise_edge;
    longint latency;
    int grants_before;
    start_case();
    request(OP_OPEN, 3, 16'h0103, 0, 0, GRANTED);
    request(OP_SEND, 3, 16'h00F0, 4, 0, GRANTED);

    // grant stalled from edge 10, sends and ACK events after it
    begin_trace();
    grant_ready = 1'b0;
    start = edge_count;
    send_at(send_word(OP_SEND, 3, 16'h00F1, 1, 0), start + 5);
    send_at(send_word(OP_SEND, 3, 16'h00F2, 1, 0), start + 11);
    send_at(send_word(OP_SEND, 3, 16'h00F3, 1, 0), start + 12);
    ack_at(ack_word(KIND_ACK, 3, 2), start + 11);
    ack_at(ack_word(KIND_ACK, 3, 4), start + 12);

    // both ports offered a word in every cycle across the fall of rst_n
    for (int index = 0; index < 8; index++) begin
      send_at(send_word(OP_SEND, 3, 16'h0E00 + index, 1, 0), start + 13 + index);
      ack_at(ack_word(KIND_ACK, 3, 0), start + 13 + index);
    end
    while (edge_count < start + 12) step();
    if (!grant_valid) fail("no grant waiting when rst_n falls");
    grants_before = grants.size();

    // rst_n falls between edges 12 and 13
    rst_n = 1'b0;
    fall_edge = edge_count;
    for (int cycle = 0; cycle < RESET_CYCLES; cycle++) begin
      step();
      if (edge_count > fall_edge + RESET_SYNC_EDGES) begin
        if (grant_valid || cpl_valid || rtx_valid)
          fail($sformatf("an output valid is high at edge %0d after the fall of rst_n", edge_count - fall_edge));
        if (send_req_ready || ack_ready)
          fail($sformatf("an input ready is high at edge %0d after the fall of rst_n", edge_count - fall_edge));
      end else if (grant_valid)
        note($sformatf("grant_valid still high at edge %0d after the fall of rst_n", edge_count - fall_edge));
      if (dut.rst === 1'b1 && (send_req_ready || ack_ready))
        note($sformatf("core reset asserted and a ready high in the cycle after edge %0d from the fall of rst_n", edge_count - fall_edge));
    end
    grant_ready = 1'b1;

    // the third edge after the fall already resets the port registers, so a transfer there is taken in reset
    foreach (sends[i])
      if (sends[i].edge_number > fall_edge + RESET_SYNC_EDGES)
        fail($sformatf("a send was accepted at edge %0d after the fall of rst_n, with the core reset asserted",
                       sends[i].edge_number - fall_edge));
      else if (sends[i].edge_number > fall_edge) note($sformatf("send accepted at edge %0d after the fall of rst_n", sends[i].edge_number - fall_edge));
    foreach (acks[i])
      if (acks[i].edge_number > fall_edge + RESET_SYNC_EDGES)
        fail($sformatf("an ACK event was accepted at edge %0d after the fall of rst_n, with the core reset asserted",
                       acks[i].edge_number - fall_edge));
      else if (acks[i].edge_number > fall_edge) note($sformatf("ACK event accepted at edge %0d after the fall of rst_n", acks[i].edge_number - fall_edge));

    // an access in the first cycle after the sweep
    drop_inputs();
    rst_n = 1'b1;
    rise_edge = edge_count;
    send_at(send_word(OP_SEND, 3, 16'h00F4, 1, 0), 0);
    ack_at(ack_word(KIND_ACK, 3, 0), 0);
    for (int cycle = 0; find_send(OP_SEND, 3, 16'h00F4) < 0; cycle++) begin
      if (grant_valid || cpl_valid || rtx_valid) fail("an output valid is high during the init sweep");
      if (cycle > SWEEP_LIMIT) begin
        fail("the send port did not become ready after reset");
        finish_case();
      end
      step();
    end
    note($sformatf("first send accepted at edge %0d after the rise of rst_n", sends[find_send(OP_SEND, 3, 16'h00F4)].edge_number - rise_edge));
    settle();

    latency = grant_latency(OP_SEND, 3, 16'h00F4);
    note($sformatf("first send after the sweep: grant after %0d cycles", latency));
    if (latency < 0 || latency > GRANT_LIMIT) fail($sformatf("first send to grant %0d cycles, limit %0d", latency, GRANT_LIMIT));
    else if (grants[find_grant(OP_SEND, 3, 16'h00F4)].word[1:0] != NOT_OPEN) fail("the first send after reset was not NOT_OPEN");
    for (int wr_id = 16'h00F0; wr_id <= 16'h00F3; wr_id++)
      if (count_grants(OP_SEND, 3, wr_id) > ((wr_id == 16'h00F0) ? 1 : 0))
        fail($sformatf("a send accepted before the reset, wr 0x%0h, was granted after it", wr_id));
    if (grants.size() != grants_before + 1) fail($sformatf("%0d grants after the reset, expected 1", grants.size() - grants_before));
    if (completions.size() != 0 || retransmits.size() != 0) fail("a completion or retransmit command after the reset");
  endtask

  // a send held by the bank rule behind two ACK events for QP 4 and three for QP 8, all of bank 0

  task automatic case_pass_over();
    longint start;
    longint latency;
    start_open_case({0, 4, 8}, {16'h0100, 16'h0104, 16'h0108});

    begin_trace();
    start = edge_count + 10;
    ack_at(ack_word(KIND_ACK, 4, 0), start - 1);
    ack_at(ack_word(KIND_ACK, 4, 0), start);
    ack_at(ack_word(KIND_ACK, 8, 0), start + 1);
    ack_at(ack_word(KIND_ACK, 8, 0), start + 2);
    ack_at(ack_word(KIND_ACK, 8, 0), start + 3);
    send_at(send_word(OP_SEND, 0, 16'h0090, 1, 0), start);
    run_cycles(30);
    if (sends[find_send(OP_SEND, 0, 16'h0090)].edge_number != start) fail("the send was not accepted at edge 0");
    latency = grant_latency(OP_SEND, 0, 16'h0090);

    // issued at edge 2 after no wait, so the grant at edge 6
    note($sformatf("send to grant %0d cycles, %0d cycles waited after the lookup cycle", latency, latency - 6));
    if (latency < 0 || latency - 6 > PASS_OVER_LIMIT)
      fail($sformatf("the send waited %0d cycles after its lookup cycle, over %0d", latency - 6, PASS_OVER_LIMIT));
    settle();
  endtask

  initial begin
    failures = 0;
    tracing = 0;
    origin = 0;
    if (!$value$plusargs("case=%s", case_name)) case_name = "none";
    case (case_name)
      "ack_after_send": case_ack_after_send();
      "send_in_ack_stream": case_send_in_ack_stream();
      "entry_wait_bank_held": case_entry_wait_bank_held();
      "entry_wait_nak_stall": case_entry_wait_nak_stall();
      "entry_capacity": case_entry_capacity();
      "flag_after_take": case_flag_after_take();
      "reset_mid_traffic": case_reset_mid_traffic();
      "pass_over": case_pass_over();
      default: fail("unknown case");
    endcase
    finish_case();
  end

endmodule
