`timescale 1ns / 1ps

// window depth of the design, defined on the command line for a bench built at another depth
`ifndef BENCH_WINDOW_DEPTH
`define BENCH_WINDOW_DEPTH 128
`endif

package telde_rtx_model_pkg;

  localparam int WINDOW = `BENCH_WINDOW_DEPTH;
  localparam int QP_COUNT = 1024;
  localparam int WR_SLOTS = 4;

  // send request opcodes
  localparam logic [1:0] OP_SEND = 2'd0;
  localparam logic [1:0] OP_OPEN = 2'd1;
  localparam logic [1:0] OP_CLOSE = 2'd2;
  localparam logic [1:0] OP_RESERVED = 2'd3;

  // acknowledgement kinds
  localparam logic [1:0] KIND_ACK = 2'd0;
  localparam logic [1:0] KIND_NAK = 2'd1;
  localparam logic [1:0] KIND_SACK = 2'd2;
  localparam logic [1:0] KIND_FATAL = 2'd3;

  // grant status
  localparam logic [1:0] GRANTED = 2'd0;
  localparam logic [1:0] WINDOW_FULL = 2'd1;
  localparam logic [1:0] WR_FULL = 2'd2;
  localparam logic [1:0] NOT_OPEN = 2'd3;

  // completion status
  localparam logic [1:0] CPL_DONE = 2'd0;
  localparam logic [1:0] CPL_RETRY_LIMIT = 2'd1;
  localparam logic [1:0] CPL_FATAL = 2'd2;
  localparam logic [1:0] CPL_FLUSHED = 2'd3;

  // queue pair state
  localparam logic [1:0] QP_CLOSED = 2'd0;
  localparam logic [1:0] QP_OPEN = 2'd1;
  localparam logic [1:0] QP_ERROR = 2'd2;

  // register map
  localparam logic [7:0] REG_ID = 8'h00;
  localparam logic [7:0] REG_CONTROL = 8'h01;
  localparam logic [7:0] REG_TIMEOUT = 8'h02;
  localparam logic [7:0] REG_TICK_DIV = 8'h03;
  localparam logic [7:0] REG_RETRY_LIMIT = 8'h04;
  localparam logic [7:0] REG_GRANTS = 8'h08;
  localparam logic [7:0] REG_REJECTS = 8'h09;
  localparam logic [7:0] REG_ACK_EVENTS = 8'h0A;
  localparam logic [7:0] REG_RTX_COMMANDS = 8'h0B;
  localparam logic [7:0] REG_TIMEOUTS = 8'h0C;
  localparam logic [7:0] REG_COMPLETIONS = 8'h0D;
  localparam logic [31:0] ID_VALUE = 32'h7E1D_0001;

  // ring packet types and response status
  localparam logic [3:0] RING_ENUM = 4'd1;
  localparam logic [3:0] RING_READ = 4'd2;
  localparam logic [3:0] RING_WRITE = 4'd3;
  localparam logic [3:0] RING_READ_RESP = 4'd4;
  localparam logic [3:0] RING_WRITE_RESP = 4'd5;
  localparam logic [1:0] RING_OK = 2'd0;
  localparam logic [1:0] RING_BUSY = 2'd1;
  localparam logic [1:0] RING_ERROR = 2'd2;

  typedef struct packed {
    logic [15:0] id;
    logic [23:0] first;
    logic [7:0] count;
  } wr_record_t;

  typedef struct packed {
    logic [1:0] state;
    logic [23:0] base;
    logic [23:0] next;
    logic [3:0] retry;
    logic progress;
    logic mark;
    logic [1:0] head;
    logic [2:0] count;
    logic timer_pending;
    wr_record_t [WR_SLOTS-1:0] wr;
    logic [WINDOW-1:0] bitmap;
  } qp_context_t;

  typedef struct packed {
    logic valid;
    logic fatal;
    logic [23:0] resume;
  } continuation_t;

  typedef struct packed {
    logic grant_valid;
    logic [63:0] grant;
    logic cpl_valid;
    logic [31:0] cpl;
    logic rtx_valid;
    logic [63:0] rtx;
    continuation_t continuation;
    logic armed;
    logic progressed;
    logic timeout;
  } event_result_t;

  typedef struct packed {
    logic [14:0] timeout;
    logic [15:0] tick_divider;
    logic [3:0] retry_limit;
    logic enable;
  } configuration_t;

  localparam configuration_t CONFIG_RESET = '{timeout: 15'd512, tick_divider: 16'd0, retry_limit: 4'd7, enable: 1'b1};

  // words

  function automatic logic [63:0] send_word(logic [1:0] opcode, logic [9:0] qp, logic [15:0] wr_id, logic [7:0] count,
                                            logic [23:0] psn);
    logic [63:0] word;
    word = '0;
    word[1:0] = opcode;
    word[11:2] = qp;
    word[27:12] = wr_id;
    word[35:28] = count;
    word[59:36] = psn;
    return word;
  endfunction

  function automatic logic [127:0] ack_word(logic [1:0] kind, logic [9:0] qp, logic [23:0] cumulative, logic [23:0] first,
                                            logic [23:0] last);
    logic [127:0] word;
    word = '0;
    word[1:0] = kind;
    word[11:2] = qp;
    word[35:12] = cumulative;
    word[59:36] = first;
    word[83:60] = last;
    return word;
  endfunction

  function automatic logic [63:0] grant_word(logic [1:0] status, logic [9:0] qp, logic [15:0] wr_id, logic [23:0] first_psn,
                                             logic [7:0] count, logic [1:0] opcode);
    logic [63:0] word;
    word = '0;
    word[1:0] = status;
    word[11:2] = qp;
    word[27:12] = wr_id;
    word[51:28] = first_psn;
    word[59:52] = count;
    word[61:60] = opcode;
    return word;
  endfunction

  function automatic logic [63:0] rtx_word(logic [9:0] qp, logic [15:0] wr_id, logic [23:0] psn, logic [6:0] offset,
                                           logic [6:0] length_less_one);
    logic [63:0] word;
    word[9:0] = qp;
    word[25:10] = wr_id;
    word[49:26] = psn;
    word[56:50] = offset;
    word[63:57] = length_less_one;
    return word;
  endfunction

  function automatic logic [31:0] cpl_word(logic [9:0] qp, logic [15:0] wr_id, logic [2:0] retired, logic [1:0] status);
    logic [31:0] word;
    word = '0;
    word[9:0] = qp;
    word[25:10] = wr_id;
    word[28:26] = retired;
    word[30:29] = status;
    return word;
  endfunction

  function automatic string grant_text(logic [63:0] word);
    return $sformatf("grant{status %0d qp %0d wr %0d psn %0d count %0d op %0d top %0d}", word[1:0], word[11:2], word[27:12],
                     word[51:28], word[59:52], word[61:60], word[63:62]);
  endfunction

  function automatic string rtx_text(logic [63:0] word);
    return $sformatf("rtx{qp %0d wr %0d psn %0d offset %0d length-1 %0d}", word[9:0], word[25:10], word[49:26], word[56:50],
                     word[63:57]);
  endfunction

  function automatic string cpl_text(logic [31:0] word);
    return $sformatf("cpl{qp %0d wr %0d retired %0d status %0d top %0d}", word[9:0], word[25:10], word[28:26], word[30:29],
                     word[31]);
  endfunction

  function automatic string send_text(logic [63:0] word);
    return $sformatf("send{op %0d qp %0d wr %0d count %0d psn %0d}", word[1:0], word[11:2], word[27:12], word[35:28],
                     word[59:36]);
  endfunction

  function automatic string ack_text(logic [127:0] word);
    return $sformatf("ack{kind %0d qp %0d P %0d F %0d L %0d}", word[1:0], word[11:2], word[35:12], word[59:36], word[83:60]);
  endfunction

  function automatic string context_text(qp_context_t qp_context);
    string text;
    text = $sformatf("state %0d base %0d next %0d retry %0d progress %0d mark %0d head %0d count %0d pending %0d",
                     qp_context.state, qp_context.base, qp_context.next, qp_context.retry, qp_context.progress, qp_context.mark,
                     qp_context.head, qp_context.count, qp_context.timer_pending);
    for (int i = 0; i < qp_context.count; i++) begin
      wr_record_t record;
      record = qp_context.wr[(qp_context.head + i) % WR_SLOTS];
      text = {text, $sformatf(" wr%0d{id %0d first %0d count %0d}", i, record.id, record.first, record.count)};
    end
    return {text, $sformatf(" bitmap %h", qp_context.bitmap)};
  endfunction

  // serial PSN arithmetic

  function automatic logic [23:0] psn_distance(logic [23:0] from, logic [23:0] to);
    return to - from;
  endfunction

  function automatic bit psn_before(logic [23:0] a, logic [23:0] b);
    logic [23:0] difference;
    difference = b - a;
    return difference != 0 && difference < 24'h80_0000;
  endfunction

  function automatic bit psn_at_or_before(logic [23:0] a, logic [23:0] b);
    return a == b || psn_before(a, b);
  endfunction

  function automatic bit in_window(qp_context_t qp_context, logic [23:0] psn);
    return psn_distance(qp_context.base, psn) < psn_distance(qp_context.base, qp_context.next);
  endfunction

  function automatic bit acknowledged(qp_context_t qp_context, logic [23:0] psn);
    return qp_context.bitmap[psn % WINDOW];
  endfunction

  function automatic logic [23:0] wr_end(wr_record_t record);
    return record.first + {16'd0, record.count};
  endfunction

  function automatic wr_record_t newest_wr(qp_context_t qp_context);
    return qp_context.wr[(qp_context.head + qp_context.count - 1) % WR_SLOTS];
  endfunction

  // every outstanding WR completes with one status, as OPEN, CLOSE, fatal and retry limit do
  function automatic void complete_all(inout qp_context_t qp_context, input logic [9:0] qp, input logic [1:0] status,
                                       inout event_result_t result);
    if (qp_context.count != 0) begin
      result.cpl_valid = 1;
      result.cpl = cpl_word(qp, newest_wr(qp_context).id, qp_context.count, status);
    end
    qp_context.count = 0;
    qp_context.base = qp_context.next;
    qp_context.bitmap = '0;
  endfunction

  // retransmit run from start, clipped to the WR that holds it
  function automatic void start_run(inout qp_context_t qp_context, input logic [9:0] qp, input logic [23:0] start,
                                    inout event_result_t result);
    wr_record_t record;
    logic [23:0] finish;
    logic [23:0] record_end;
    bit found;
    found = 0;
    for (int i = 0; i < qp_context.count; i++) begin
      wr_record_t candidate;
      candidate = qp_context.wr[(qp_context.head + i) % WR_SLOTS];
      if (!found && psn_at_or_before(candidate.first, start) && psn_before(start, wr_end(candidate))) begin
        record = candidate;
        found = 1;
      end
    end
    if (!found) begin
      $display("model: no WR holds PSN %0d (%s)", start, context_text(qp_context));
      return;
    end
    record_end = wr_end(record);
    finish = start + 1;
    while (finish != qp_context.next && finish != record_end && !acknowledged(qp_context, finish)) finish = finish + 1;
    result.rtx_valid = 1;
    result.rtx = rtx_word(qp, record.id, start, 7'(start - record.first), 7'(finish - start - 1));
    qp_context.mark = 1;
    if (finish == record_end && finish != qp_context.next && !acknowledged(qp_context, finish)) begin
      result.continuation.valid = 1;
      result.continuation.fatal = 0;
      result.continuation.resume = record_end;
    end
  endfunction

  // send request port

  function automatic void apply_send(inout qp_context_t qp_context, input logic [63:0] word, output event_result_t result);
    logic [1:0] opcode;
    logic [9:0] qp;
    logic [15:0] wr_id;
    logic [7:0] count;
    logic [23:0] psn;
    logic [23:0] reported;
    opcode = word[1:0];
    qp = word[11:2];
    wr_id = word[27:12];
    count = word[35:28];
    psn = word[59:36];
    result = '0;
    reported = qp_context.state == QP_CLOSED ? 24'd0 : qp_context.next;
    result.grant_valid = 1;
    case (opcode)
      OP_SEND: begin
        if (qp_context.state != QP_OPEN) result.grant = grant_word(NOT_OPEN, qp, wr_id, reported, count, opcode);
        else if (qp_context.count == WR_SLOTS) result.grant = grant_word(WR_FULL, qp, wr_id, reported, count, opcode);
        else if (count == 0 || int'(psn_distance(qp_context.base, qp_context.next)) + int'(count) > WINDOW)
          result.grant = grant_word(WINDOW_FULL, qp, wr_id, reported, count, opcode);
        else begin
          result.grant = grant_word(GRANTED, qp, wr_id, qp_context.next, count, opcode);
          qp_context.wr[(qp_context.head + qp_context.count) % WR_SLOTS] = '{id: wr_id, first: qp_context.next, count: count};
          qp_context.count = qp_context.count + 1;
          // a timer event still owed to the QP finds progress set and re-arms in place of this send
          if (qp_context.base == qp_context.next && qp_context.timer_pending) qp_context.progress = 1;
          else if (qp_context.base == qp_context.next) begin
            result.armed = 1;
            qp_context.progress = 0;
            qp_context.timer_pending = 1;
          end
          qp_context.next = qp_context.next + {16'd0, count};
        end
      end
      OP_OPEN: begin
        result.grant = grant_word(GRANTED, qp, wr_id, psn, count, opcode);
        complete_all(qp_context, qp, CPL_FLUSHED, result);
        qp_context.state = QP_OPEN;
        qp_context.base = psn;
        qp_context.next = psn;
        qp_context.retry = 0;
        qp_context.progress = 0;
        qp_context.mark = 0;
        qp_context.head = 0;
        qp_context.count = 0;
        qp_context.bitmap = '0;
        // timer pending is kept, since a timer event may still be owed
      end
      OP_CLOSE: begin
        if (qp_context.state == QP_CLOSED) result.grant = grant_word(NOT_OPEN, qp, wr_id, reported, count, opcode);
        else begin
          result.grant = grant_word(GRANTED, qp, wr_id, qp_context.next, count, opcode);
          complete_all(qp_context, qp, CPL_FLUSHED, result);
          qp_context.state = QP_CLOSED;
        end
      end
      default: result.grant = grant_word(NOT_OPEN, qp, wr_id, reported, count, opcode);
    endcase
  endfunction

  // receive parser port

  function automatic void apply_ack(inout qp_context_t qp_context, input logic [127:0] word, output event_result_t result);
    logic [1:0] kind;
    logic [9:0] qp;
    logic [23:0] cumulative;
    logic [23:0] first;
    logic [23:0] last;
    logic [23:0] range_from;
    logic [23:0] range_to;
    logic [23:0] old_base;
    logic [23:0] position;
    logic [2:0] retired;
    logic [15:0] retired_id;
    kind = word[1:0];
    qp = word[11:2];
    cumulative = word[35:12];
    first = word[59:36];
    last = word[83:60];
    result = '0;
    if (qp_context.state != QP_OPEN) return;
    old_base = qp_context.base;

    // cumulative PSN
    position = qp_context.base;
    if (psn_distance(qp_context.base, cumulative) <= psn_distance(qp_context.base, qp_context.next)) position = cumulative;

    // selective range, clipped to the window by its ends
    if (kind == KIND_SACK && !psn_before(last, first) && psn_before(first, qp_context.next) && psn_before(qp_context.base, last + 24'd1)) begin
      range_from = psn_before(qp_context.base, first) ? first : qp_context.base;
      range_to = psn_before(last + 24'd1, qp_context.next) ? last + 24'd1 : qp_context.next;
      for (logic [23:0] psn = range_from; psn != range_to; psn = psn + 1) qp_context.bitmap[psn % WINDOW] = 1;
    end

    // window advance
    while (position != qp_context.next && acknowledged(qp_context, position)) position = position + 1;
    for (logic [23:0] psn = old_base; psn != position; psn = psn + 1) qp_context.bitmap[psn % WINDOW] = 0;
    qp_context.base = position;

    if (qp_context.base != old_base) begin
      qp_context.retry = 0;
      qp_context.progress = 1;
      qp_context.mark = 0;
      result.progressed = 1;
      retired = 0;
      retired_id = 0;
      while (qp_context.count != 0 && psn_at_or_before(wr_end(qp_context.wr[qp_context.head]), qp_context.base)) begin
        retired_id = qp_context.wr[qp_context.head].id;
        retired = retired + 1;
        qp_context.head = qp_context.head + 1;
        qp_context.count = qp_context.count - 1;
      end
      if (retired != 0) begin
        result.cpl_valid = 1;
        result.cpl = cpl_word(qp, retired_id, retired, CPL_DONE);
      end
    end

    // retransmission
    case (kind)
      KIND_NAK: if (qp_context.base != qp_context.next) start_run(qp_context, qp, qp_context.base, result);
      KIND_SACK: if (!qp_context.mark && qp_context.bitmap != 0) start_run(qp_context, qp, qp_context.base, result);
      KIND_FATAL: begin
        qp_context.state = QP_ERROR;
        result.continuation.valid = 1;
        result.continuation.fatal = 1;
        result.continuation.resume = 0;
      end
      default: ;
    endcase
  endfunction

  // timer scan event

  function automatic void apply_timer(inout qp_context_t qp_context, input logic [9:0] qp, input logic [3:0] retry_limit,
                                      output event_result_t result);
    logic [4:0] retry;
    result = '0;
    qp_context.timer_pending = 0;
    if (qp_context.state != QP_OPEN || qp_context.base == qp_context.next) begin
      qp_context.progress = 0;
      return;
    end
    if (qp_context.progress) begin
      qp_context.progress = 0;
      qp_context.timer_pending = 1;
      result.armed = 1;
      return;
    end
    retry = {1'b0, qp_context.retry} + 5'd1;
    result.timeout = 1;
    if (retry > {1'b0, retry_limit}) begin
      qp_context.retry = retry[4] ? 4'hF : retry[3:0];
      qp_context.state = QP_ERROR;
      complete_all(qp_context, qp, CPL_RETRY_LIMIT, result);
      return;
    end
    qp_context.retry = retry[3:0];
    start_run(qp_context, qp, qp_context.base, result);
    qp_context.timer_pending = 1;
    result.armed = 1;
  endfunction

  // continuation posted by an earlier event of the same QP

  function automatic void apply_continuation(inout qp_context_t qp_context, input logic [9:0] qp, input continuation_t continuation,
                                             output event_result_t result);
    result = '0;
    if (continuation.fatal) begin
      if (qp_context.state == QP_ERROR && qp_context.count != 0) complete_all(qp_context, qp, CPL_FATAL, result);
      return;
    end
    if (qp_context.state != QP_OPEN) return;
    if (!psn_at_or_before(qp_context.base, continuation.resume) || !psn_before(continuation.resume, qp_context.next)) return;
    start_run(qp_context, qp, continuation.resume, result);
  endfunction

  // register map

  function automatic bit register_mapped(logic [7:0] address);
    return address inside {REG_ID, REG_CONTROL, REG_TIMEOUT, REG_TICK_DIV, REG_RETRY_LIMIT, REG_GRANTS, REG_REJECTS,
                           REG_ACK_EVENTS, REG_RTX_COMMANDS, REG_TIMEOUTS, REG_COMPLETIONS};
  endfunction

  function automatic bit register_writable(logic [7:0] address);
    return address inside {REG_CONTROL, REG_TIMEOUT, REG_TICK_DIV, REG_RETRY_LIMIT};
  endfunction

  function automatic logic [31:0] register_mask(logic [7:0] address);
    case (address)
      REG_CONTROL: return 32'h1;
      REG_TIMEOUT: return 32'h7FFF;
      REG_TICK_DIV: return 32'hFFFF;
      REG_RETRY_LIMIT: return 32'hF;
      default: return 32'hFFFF_FFFF;
    endcase
  endfunction

  function automatic logic [31:0] config_register(configuration_t configuration, logic [7:0] address);
    case (address)
      REG_CONTROL: return {31'd0, configuration.enable};
      REG_TIMEOUT: return {17'd0, configuration.timeout};
      REG_TICK_DIV: return {16'd0, configuration.tick_divider};
      REG_RETRY_LIMIT: return {28'd0, configuration.retry_limit};
      default: return 32'd0;
    endcase
  endfunction

  function automatic void config_write(inout configuration_t configuration, input logic [7:0] address, input logic [31:0] data);
    case (address)
      REG_CONTROL: configuration.enable = data[0];
      REG_TIMEOUT: configuration.timeout = data[14:0];
      REG_TICK_DIV: configuration.tick_divider = data[15:0];
      REG_RETRY_LIMIT: configuration.retry_limit = data[3:0];
      default: ;
    endcase
  endfunction

  function automatic logic [31:0] ring_header(logic [3:0] kind, logic [7:0] node, logic [1:0] status, logic [7:0] address);
    return {kind, node, status, 10'd0, address};
  endfunction

endpackage
