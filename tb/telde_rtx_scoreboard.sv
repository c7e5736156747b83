`timescale 1ns / 1ps

package telde_rtx_scoreboard_pkg;

  import telde_rtx_model_pkg::*;

  localparam int REORDER_CYCLES = 3;
  localparam int WORLD_LIMIT = 1024;
  localparam longint NEVER = 64'h3FFF_FFFF_FFFF_FFFF;

  typedef struct packed {
    logic from_ack;
    logic [127:0] word;
    logic [31:0] cycle;
  } input_event_t;

  // steps of a world, kept so that a timer event can be placed among them afterwards
  typedef enum {STEP_INPUT, STEP_PENDING, STEP_TIMER, STEP_TAKE} step_kind_t;

  typedef struct {
    step_kind_t kind;
    input_event_t event_item;
    logic [9:0] qp;
    logic [3:0] retry_limit;
    int stream;
    logic [63:0] value;
    longint cycle;
  } step_t;

  // one order of events that the outputs seen so far allow
  class qp_world;
    static longint timer_lower_cycles = NEVER;
    static int history_limit = 48;

    qp_context_t qp_context;
    continuation_t pending[$];
    input_event_t inputs[$];
    logic [25:0] grants[$];
    logic [31:0] completions[$];
    logic [63:0] retransmits[$];
    // cycles of the last two armings, whose deadlines may both still expire
    longint armed_at;
    longint armed_before;
    int timeouts;
    // the world as it was when a timer event first became possible, and the steps taken since
    qp_world start;
    step_t history[$];

    function qp_world copy();
      qp_world twin;
      twin = new;
      twin.qp_context = qp_context;
      twin.pending = pending;
      twin.inputs = inputs;
      twin.grants = grants;
      twin.completions = completions;
      twin.retransmits = retransmits;
      twin.armed_at = armed_at;
      twin.armed_before = armed_before;
      twin.timeouts = timeouts;
      twin.start = start;
      twin.history = history;
      return twin;
    endfunction

    // the arming cycles and the history are left out, and merge() keeps the earliest of equal worlds
    function string signature();
      string text;
      text = $sformatf("%h|%0d|", qp_context, timeouts);
      foreach (pending[i]) text = {text, $sformatf("p%h", pending[i])};
      foreach (inputs[i]) text = {text, $sformatf("i%h", inputs[i])};
      foreach (grants[i]) text = {text, $sformatf("g%h", grants[i])};
      foreach (completions[i]) text = {text, $sformatf("c%h", completions[i])};
      foreach (retransmits[i]) text = {text, $sformatf("r%h", retransmits[i])};
      return text;
    endfunction

    function bit settled();
      return pending.size() == 0 && inputs.size() == 0 && grants.size() == 0 && completions.size() == 0 &&
          retransmits.size() == 0;
    endfunction

    function bit timer_due(longint cycle);
      return cycle - armed_at >= timer_lower_cycles || cycle - armed_before >= timer_lower_cycles;
    endfunction

    // History is kept while a deadline is set, at most history_limit steps of it.
    function void note(step_t step);
      qp_world moved;
      if (armed_at == NEVER && armed_before == NEVER) begin
        start = null;
        history.delete();
        return;
      end
      if (start == null) begin
        start = copy();
        start.start = null;
        start.history.delete();
      end
      history.push_back(step);
      if (history.size() > history_limit) begin
        moved = start.copy();
        void'(moved.perform(history.pop_front()));
        moved.start = null;
        moved.history.delete();
        start = moved;
      end
    endfunction

    function bit perform(step_t step);
      case (step.kind)
        STEP_INPUT: apply_input(step.event_item);
        STEP_PENDING: apply_pending(step.qp, step.cycle);
        STEP_TIMER: apply_timer_event(step.qp, step.retry_limit, step.cycle);
        default: return take(step.stream, step.value, step.cycle);
      endcase
      return 1;
    endfunction

    // An arming leaves the previous deadline in place until the scan next visits its row, so that one may still
    // expire. A timer event uses up the older deadline.
    function void record(event_result_t result, longint cycle, bit timer = 0);
      if (result.grant_valid) grants.push_back({result.grant[1:0], result.grant[51:28]});
      if (result.cpl_valid) completions.push_back(result.cpl);
      if (result.rtx_valid) retransmits.push_back(result.rtx);
      if (result.continuation.valid) pending.push_back(result.continuation);
      if (result.armed) begin
        armed_before = armed_at;
        armed_at = cycle;
      end else if (timer) armed_before = NEVER;
      if (result.timeout) timeouts++;
      drop_stale_fatal();
    endfunction

    // A FATAL continuation acts only on a QP in ERROR with WRs outstanding. Only the FATAL_NAK that left the QP
    // so can have caused that, and its own continuation is the newest, so every other one is dropped.
    function void drop_stale_fatal();
      int newest;
      newest = -1;
      if (qp_context.state == QP_ERROR && qp_context.count != 0) foreach (pending[i]) if (pending[i].fatal) newest = i;
      for (int i = pending.size() - 1; i >= 0; i--) if (pending[i].fatal && i != newest) pending.delete(i);
    endfunction

    function void apply_input(input_event_t event_item);
      event_result_t result;
      note('{kind: STEP_INPUT, event_item: event_item, qp: event_item.word[11:2], retry_limit: 0, stream: 0, value: 0,
             cycle: longint'(event_item.cycle)});
      if (event_item.from_ack) apply_ack(qp_context, event_item.word, result);
      else apply_send(qp_context, event_item.word[63:0], result);
      record(result, event_item.cycle);
    endfunction

    function void apply_pending(logic [9:0] qp, longint cycle);
      event_result_t result;
      continuation_t continuation;
      note('{kind: STEP_PENDING, event_item: '0, qp: qp, retry_limit: 0, stream: 0, value: 0, cycle: cycle});
      continuation = pending.pop_front();
      apply_continuation(qp_context, qp, continuation, result);
      record(result, cycle);
    endfunction

    function void apply_timer_event(logic [9:0] qp, logic [3:0] retry_limit, longint cycle);
      event_result_t result;
      note('{kind: STEP_TIMER, event_item: '0, qp: qp, retry_limit: retry_limit, stream: 0, value: 0, cycle: cycle});
      apply_timer(qp_context, qp, retry_limit, result);
      record(result, cycle, 1);
    endfunction

    // A timer event, and one before it that finds progress and only re-arms, until one resends or completes
    // something. The caller has checked that the timeout allows it.
    function bit timer_with_output(logic [9:0] qp, logic [3:0] retry_limit, longint cycle);
      int outputs;
      outputs = completions.size() + retransmits.size();
      for (int count = 0; count < 2; count++) begin
        apply_timer_event(qp, retry_limit, cycle);
        if (completions.size() + retransmits.size() != outputs) return 1;
      end
      return 0;
    endfunction

    // A copy with count pending continuations run, or null when fewer are pending.
    function qp_world drained(logic [9:0] qp, int count, longint cycle);
      qp_world walker;
      walker = copy();
      for (int i = 0; i < count; i++) begin
        if (walker.pending.size() == 0) return null;
        walker.apply_pending(qp, cycle);
      end
      return walker;
    endfunction

    // One recorded step, in place. A recorded continuation with none left is skipped, and an output taken where
    // nothing is waiting on its stream first runs the pending continuations, as explain() does.
    function bit follow(step_t step, logic [9:0] qp);
      if (step.kind == STEP_PENDING && pending.size() == 0) return 1;
      if (step.kind == STEP_TAKE) while (pending.size() != 0 && !waiting(step.stream)) apply_pending(qp, step.cycle);
      return perform(step);
    endfunction

    // The same steps from the start, with a timer event placed before step position and any number of the
    // continuations then pending run right after it. The others run where the recorded steps or a later output
    // place them. Interleaved also lets pending continuations run just before the timer event and before each later
    // input, because the timer's own chain may run among the chains that the recorded steps place. It costs far
    // more, so it is tried only when no plain replay explains the output. The event may have been processed before
    // inputs that were accepted before its deadline, so the timeout is judged at the cycle of the output that it
    // explains.
    function void replay(int position, bit interleaved, logic [9:0] qp, logic [3:0] retry_limit, longint cycle,
                         ref qp_world out[$]);
      qp_world walkers[$];
      walkers.push_back(start.copy());
      foreach (history[i]) begin
        qp_world stepped[$];
        foreach (walkers[w]) begin
          if (i == position) begin
            if (!walkers[w].timer_due(cycle)) continue;
            for (int ahead = 0; ; ahead++) begin
              qp_world early;
              early = walkers[w].drained(qp, ahead, history[i].cycle);
              if (early == null || (ahead > 0 && !interleaved)) break;
              if (!early.timer_with_output(qp, retry_limit, history[i].cycle)) continue;
              for (int behind = 0; ; behind++) begin
                qp_world late;
                late = early.drained(qp, behind, history[i].cycle);
                if (late == null) break;
                if (late.follow(history[i], qp)) stepped.push_back(late);
              end
            end
          end else if (interleaved && i > position && history[i].kind == STEP_INPUT) begin
            for (int ahead = 0; ; ahead++) begin
              qp_world early;
              early = walkers[w].drained(qp, ahead, history[i].cycle);
              if (early == null) break;
              if (early.follow(history[i], qp)) stepped.push_back(early);
            end
          end else if (walkers[w].follow(history[i], qp)) stepped.push_back(walkers[w]);
        end
        if (interleaved) merge_list(stepped);
        walkers = stepped;
        if (walkers.size() == 0 || walkers.size() > WORLD_LIMIT) return;
      end
      foreach (walkers[w]) begin
        walkers[w].inputs = inputs;
        out.push_back(walkers[w]);
      end
    endfunction

    // Worlds of equal state are kept once, with the earliest arming cycles of the group. The world armed earliest
    // stands for the group, so that its history, which later replays walk, agrees with the cycle kept.
    static function void merge_list(ref qp_world list[$]);
      qp_world kept[$];
      int seen[string];
      if (list.size() < 2) return;
      foreach (list[i]) begin
        string key;
        key = list[i].signature();
        if (!seen.exists(key)) begin
          seen[key] = kept.size();
          kept.push_back(list[i]);
        end else begin
          longint armed_before;
          armed_before = kept[seen[key]].armed_before;
          if (list[i].armed_at < kept[seen[key]].armed_at) kept[seen[key]] = list[i];
          if (armed_before < kept[seen[key]].armed_before) kept[seen[key]].armed_before = armed_before;
        end
      end
      list = kept;
    endfunction

    function bit waiting(int stream);
      case (stream)
        0: return grants.size() != 0;
        1: return completions.size() != 0;
        default: return retransmits.size() != 0;
      endcase
    endfunction

    function bit take(int stream, logic [63:0] value, longint cycle);
      bit matched;
      case (stream)
        0: matched = grants.size() != 0 && grants[0] == value[25:0];
        1: matched = completions.size() != 0 && completions[0] == value[31:0];
        default: matched = retransmits.size() != 0 && retransmits[0] == value;
      endcase
      if (!matched) return 0;
      note('{kind: STEP_TAKE, event_item: '0, qp: 0, retry_limit: 0, stream: stream, value: value, cycle: cycle});
      case (stream)
        0: void'(grants.pop_front());
        1: void'(completions.pop_front());
        default: void'(retransmits.pop_front());
      endcase
      return 1;
    endfunction
  endclass

  class telde_rtx_scoreboard;
    qp_world worlds[QP_COUNT][$];
    bit active[QP_COUNT];
    // a QP is no longer checked after its first mismatch, so one fault is reported once
    bit abandoned[QP_COUNT];
    logic [63:0] sends[$];
    longint send_cycles[$];
    int errors;
    string last_error;

    // bench-side view of the configuration, for timer events
    logic [3:0] retry_limit;
    longint timer_lower_cycles;
    bit timers_possible;

    // observed totals, compared with the status counters
    int grants_granted;
    int grants_rejected;
    int ack_events;
    int retransmit_commands;
    int completion_count;

    function new();
      reset();
    endfunction

    function void reset();
      for (int qp = 0; qp < QP_COUNT; qp++) begin
        qp_world fresh;
        fresh = new;
        fresh.qp_context = '0;
        fresh.armed_at = NEVER;
        fresh.armed_before = NEVER;
        fresh.timeouts = 0;
        worlds[qp].delete();
        worlds[qp].push_back(fresh);
        active[qp] = 0;
        abandoned[qp] = 0;
      end
      sends.delete();
      send_cycles.delete();
      retry_limit = CONFIG_RESET.retry_limit;
      timer_lower_cycles = longint'(CONFIG_RESET.timeout - 1) * longint'(CONFIG_RESET.tick_divider + 1);
      qp_world::timer_lower_cycles = timer_lower_cycles;
      timers_possible = 1;
      grants_granted = 0;
      grants_rejected = 0;
      ack_events = 0;
      retransmit_commands = 0;
      completion_count = 0;
    endfunction

    function void configure(configuration_t configuration);
      retry_limit = configuration.retry_limit;
      timer_lower_cycles = longint'(configuration.timeout) * longint'(configuration.tick_divider + 1) -
          longint'(configuration.tick_divider + 1);
      qp_world::timer_lower_cycles = timer_lower_cycles;
    endfunction

    function void report(string text);
      errors++;
      last_error = text;
      $display("BENCH FAIL: %s", text);
    endfunction

    function qp_context_t context_of(logic [9:0] qp);
      return worlds[qp][0].qp_context;
    endfunction

    function int world_count(logic [9:0] qp);
      return worlds[qp].size();
    endfunction

    function bit qp_quiet(logic [9:0] qp);
      foreach (worlds[qp][i]) if (worlds[qp][i].inputs.size() != 0 || worlds[qp][i].pending.size() != 0) return 0;
      return 1;
    endfunction

    // inputs

    function void add_send(logic [63:0] word, longint cycle);
      input_event_t event_item;
      logic [9:0] qp;
      qp = word[11:2];
      event_item = '{from_ack: 1'b0, word: {64'd0, word}, cycle: 32'(cycle)};
      foreach (worlds[qp][i]) worlds[qp][i].inputs.push_back(event_item);
      active[qp] = 1;
      sends.push_back(word);
      send_cycles.push_back(cycle);
    endfunction

    function void add_ack(logic [127:0] word, longint cycle);
      input_event_t event_item;
      logic [9:0] qp;
      qp = word[11:2];
      event_item = '{from_ack: 1'b1, word: word, cycle: 32'(cycle)};
      foreach (worlds[qp][i]) worlds[qp][i].inputs.push_back(event_item);
      active[qp] = 1;
      ack_events++;
    endfunction

    function void apply_one(qp_world world, logic [9:0] qp, input_event_t event_item, ref qp_world out[$]);
      qp_world branch;
      branch = world.copy();
      branch.apply_input(event_item);
      out.push_back(branch);
    endfunction

    // An event may run before or after every continuation still pending for its QP.
    function void apply_with_continuations(qp_world world, logic [9:0] qp, input_event_t event_item, ref qp_world out[$]);
      qp_world walker;
      apply_one(world, qp, event_item, out);
      walker = world.copy();
      while (walker.pending.size() != 0) begin
        walker.apply_pending(qp, event_item.cycle);
        apply_one(walker, qp, event_item, out);
      end
    endfunction

    // A send and an ACK handshaken within three cycles of each other run in either order.
    function void resolve(logic [9:0] qp, longint cycle);
      qp_world work[$];
      qp_world done[$];
      work = worlds[qp];
      while (work.size() != 0) begin
        qp_world world;
        input_event_t earliest;
        int other;
        world = work.pop_front();
        if (world.inputs.size() == 0 || longint'(world.inputs[0].cycle) + REORDER_CYCLES > cycle) begin
          done.push_back(world);
          continue;
        end
        earliest = world.inputs[0];
        other = -1;
        for (int i = 1; i < world.inputs.size(); i++)
          if (world.inputs[i].from_ack != earliest.from_ack) begin
            if (world.inputs[i].cycle <= earliest.cycle + REORDER_CYCLES) other = i;
            break;
          end
        begin
          qp_world base_world;
          base_world = world.copy();
          void'(base_world.inputs.pop_front());
          apply_with_continuations(base_world, qp, earliest, work);
        end
        if (other >= 0) begin
          qp_world swapped;
          input_event_t event_item;
          swapped = world.copy();
          event_item = swapped.inputs[other];
          swapped.inputs.delete(other);
          apply_with_continuations(swapped, qp, event_item, work);
        end
        if (work.size() + done.size() > 4 * WORLD_LIMIT) begin
          report($sformatf("qp %0d: more than %0d possible event orders at cycle %0d", qp, WORLD_LIMIT, cycle));
          break;
        end
      end
      worlds[qp] = done;
      merge(qp);
      active[qp] = 0;
      foreach (worlds[qp][i]) if (worlds[qp][i].inputs.size() != 0) active[qp] = 1;
    endfunction

    function void step(longint cycle);
      for (int qp = 0; qp < QP_COUNT; qp++) if (active[qp]) resolve(10'(qp), cycle);
    endfunction

    function void merge(logic [9:0] qp);
      qp_world::merge_list(worlds[qp]);
      if (worlds[qp].size() > WORLD_LIMIT)
        report($sformatf("qp %0d: %0d possible event orders remain", qp, worlds[qp].size()));
    endfunction

    // outputs

    function string expectation(qp_world world, int stream);
      case (stream)
        0: return world.grants.size() == 0 ? "nothing" : $sformatf("status %0d psn %0d", world.grants[0][25:24], world.grants[0][23:0]);
        1: return world.completions.size() == 0 ? "nothing" : cpl_text(world.completions[0]);
        default: return world.retransmits.size() == 0 ? "nothing" : rtx_text(world.retransmits[0]);
      endcase
    endfunction

    // A world with nothing left to predict on the stream may run its pending continuations, or a timer event
    // when the timeout allows one. Returns 1 when the world's own predictions or continuations explain the output.
    function bit explain(qp_world world, logic [9:0] qp, int stream, logic [63:0] value, longint cycle,
                         ref qp_world kept[$]);
      qp_world walker;
      bit predicted;
      if (world.waiting(stream)) begin
        if (!world.take(stream, value, cycle)) return 0;
        kept.push_back(world);
        return 1;
      end
      walker = world.copy();
      while (walker.pending.size() != 0 && !walker.waiting(stream)) walker.apply_pending(qp, cycle);
      predicted = walker.waiting(stream) && walker.take(stream, value, cycle);
      if (predicted) kept.push_back(walker);
      if (stream != 0 && timers_possible && world.timer_due(cycle)) begin
        walker = world.copy();
        if (walker.timer_with_output(qp, retry_limit, cycle) && walker.waiting(stream) && walker.take(stream, value, cycle))
          kept.push_back(walker);
      end
      return predicted;
    endfunction

    function void replay_all(qp_world world, bit interleaved, logic [9:0] qp, int stream, logic [63:0] value,
                             longint cycle, ref qp_world kept[$]);
      foreach (world.history[position]) begin
        qp_world replayed[$];
        world.replay(position, interleaved, qp, retry_limit, cycle, replayed);
        foreach (replayed[r]) void'(explain(replayed[r], qp, stream, value, cycle, kept));
      end
    endfunction

    // Explain one output of a QP. Unless the world predicted it, a timer event is also tried at each step that the
    // world has taken since one became possible, because the engine may have run it before inputs that the bench
    // saw earlier. This holds when a timer event now explains the output too: run before a send, a timer event's
    // run is clipped to a WR that was the last one then, and it posts no continuation. Another world explaining the
    // output does not rule this one out.
    function void observe(logic [9:0] qp, int stream, logic [63:0] value, longint cycle, string seen);
      qp_world kept[$];
      if (abandoned[qp]) return;
      foreach (worlds[qp][i]) begin
        int explained;
        bit predicted;
        explained = kept.size();
        predicted = explain(worlds[qp][i], qp, stream, value, cycle, kept);
        if (!predicted && stream != 0 && timers_possible && worlds[qp][i].start != null)
          replay_all(worlds[qp][i], 0, qp, stream, value, cycle, kept);

        // replays repeat one another, so equal worlds are merged before the next world adds more
        if (kept.size() > explained + 1) qp_world::merge_list(kept);
      end
      if (kept.size() == 0 && stream != 0 && timers_possible)
        foreach (worlds[qp][i]) if (worlds[qp][i].start != null) replay_all(worlds[qp][i], 1, qp, stream, value, cycle, kept);
      if (kept.size() == 0) begin
        string text;
        text = $sformatf("cycle %0d qp %0d: seen %s, expected", cycle, qp, seen);
        foreach (worlds[qp][i])
          if (i < 4) text = {text, $sformatf(" [order %0d: %s, qp_context %s]", i, expectation(worlds[qp][i], stream),
                                              context_text(worlds[qp][i].qp_context))};
        report(text);
        abandoned[qp] = 1;
        return;
      end
      worlds[qp] = kept;
      merge(qp);
    endfunction

    function void observe_grant(logic [63:0] word, longint cycle);
      logic [63:0] send;
      longint sent;
      if (sends.size() == 0) begin
        report($sformatf("cycle %0d: %s without a send request", cycle, grant_text(word)));
        return;
      end
      send = sends.pop_front();
      sent = send_cycles.pop_front();
      if (word[11:2] != send[11:2] || word[27:12] != send[27:12] || word[59:52] != send[35:28] || word[61:60] != send[1:0] ||
          word[63:62] != 0) begin
        report($sformatf("cycle %0d: %s does not echo %s accepted at cycle %0d", cycle, grant_text(word), send_text(send), sent));
        return;
      end
      if (word[1:0] == GRANTED) grants_granted++;
      else grants_rejected++;
      observe(word[11:2], 0, {38'd0, word[1:0], word[51:28]}, cycle, grant_text(word));
    endfunction

    function void observe_completion(logic [31:0] word, longint cycle);
      completion_count++;
      if (word[31] != 0 || word[28:26] == 0 || word[28:26] > 4) begin
        report($sformatf("cycle %0d: malformed %s", cycle, cpl_text(word)));
        return;
      end
      observe(word[9:0], 1, {32'd0, word}, cycle, cpl_text(word));
    endfunction

    function void observe_retransmit(logic [63:0] word, longint cycle);
      retransmit_commands++;
      observe(word[9:0], 2, word, cycle, rtx_text(word));
    endfunction

    // A send without its grant, or a QP of which every order still owes an output. The engine can be that late
    // after its ports have been idle for a while, because the ACK FIFO may still hold events that give no output.
    function bit outputs_due();
      if (sends.size() != 0) return 1;
      for (int qp = 0; qp < QP_COUNT; qp++) begin
        bit settled;
        if (abandoned[qp]) continue;
        settled = 0;
        foreach (worlds[qp][i]) begin
          qp_world walker;
          if (worlds[qp][i].inputs.size() != 0) continue;
          walker = worlds[qp][i];
          if (walker.pending.size() != 0) begin
            walker = walker.copy();
            while (walker.pending.size() != 0) walker.apply_pending(10'(qp), 0);
          end
          if (walker.settled()) begin
            settled = 1;
            break;
          end
        end
        if (!settled) return 1;
      end
      return 0;
    endfunction

    // Once every port is idle, pending continuations must have run and every prediction must have been seen.
    function void final_check(longint cycle);
      for (int qp = 0; qp < QP_COUNT; qp++) begin
        qp_world kept[$];
        if (abandoned[qp] || (worlds[qp].size() == 1 && worlds[qp][0].settled())) continue;
        resolve(10'(qp), cycle + 1000);
        foreach (worlds[qp][i]) begin
          qp_world walker;
          walker = worlds[qp][i].copy();
          while (walker.pending.size() != 0) walker.apply_pending(10'(qp), cycle);
          if (walker.settled()) kept.push_back(walker);
        end
        if (kept.size() == 0) begin
          qp_world world;
          world = worlds[qp][0];
          report($sformatf("cycle %0d qp %0d: outputs never seen: grant %s, %s, %s (%0d orders)", cycle, qp,
                           expectation(world, 0), expectation(world, 1), expectation(world, 2), worlds[qp].size()));
          continue;
        end
        worlds[qp] = kept;
        merge(10'(qp));
      end
      if (sends.size() != 0) report($sformatf("cycle %0d: %0d send requests without a grant, first %s", cycle, sends.size(),
                                              send_text(sends[0])));
    endfunction

    function int timeout_total();
      int total;
      total = 0;
      for (int qp = 0; qp < QP_COUNT; qp++) total += worlds[qp][0].timeouts;
      return total;
    endfunction

    function bit timeouts_known();
      for (int qp = 0; qp < QP_COUNT; qp++)
        foreach (worlds[qp][i]) if (worlds[qp][i].timeouts != worlds[qp][0].timeouts) return 0;
      return 1;
    endfunction
  endclass

endpackage
