`timescale 1ns / 1ps

package telde_rtx_scoreboard_pkg;

  import telde_rtx_model_pkg::*;

  localparam int REORDER_CYCLES = 3;
  localparam int WORLD_LIMIT = 65536;
  localparam int HOLD_CYCLES = 16;
  localparam longint NEVER = 64'h3FFF_FFFF_FFFF_FFFF;
  localparam longint LONG_AGO = -64'sd1;

  typedef struct packed {
    logic from_ack;
    logic [127:0] word;
    logic [31:0] cycle;
  } input_event_t;

  // the arming of the timer event owed to a QP, with the outputs still owed on each stream that were formed before it
  typedef struct {
    longint cycle;
    int owed[3];
  } deadline_t;

  localparam deadline_t NO_DEADLINE = '{cycle: NEVER, owed: '{0, 0, 0}};

  // an owed output, with the same bound on the step that formed it
  typedef struct {
    int stream;
    int from[3];
    longint processed_by;
  } formed_t;

  // one processing order of a QP's events that the outputs seen so far allow
  class qp_world;
    static longint timer_lower_cycles = NEVER;

    qp_context_t qp_context;
    input_event_t sends[$];
    input_event_t acks[$];
    continuation_t pending[$];
    logic [25:0] grants[$];
    logic [31:0] completions[$];
    logic [63:0] retransmits[$];
    formed_t formed[$];
    int timeouts;

    // Lower bounds of the cycles in which the latest step and the arming of the owed timer event were processed.
    // A world takes each step in the first cycle that allows it, which is never after the engine processed it. A
    // QP is armed only while no timer event is owed to it, so a deadline is live exactly while timer pending is set.
    longint processed;
    deadline_t deadline = NO_DEADLINE;

    // Set membership. Every step possible up to cycle since is in the set, and a world waiting in the work
    // list of an expansion is queued.
    string shape;
    longint since;
    bit queued;

    function qp_world copy();
      qp_world twin;
      twin = new;
      twin.qp_context = qp_context;
      twin.sends = sends;
      twin.acks = acks;
      twin.pending = pending;
      twin.grants = grants;
      twin.completions = completions;
      twin.retransmits = retransmits;
      twin.formed = formed;
      twin.timeouts = timeouts;
      twin.processed = processed;
      twin.deadline = deadline;
      return twin;
    endfunction

    // Every world of a QP holds the same inputs, so the count left on each source names the ones not yet processed.
    // The cycles are left out, because the ports do not show them.
    function void describe();
      shape = $sformatf("%h|%0d|%0d|%0d|", qp_context, timeouts, sends.size(), acks.size());
      foreach (pending[i]) shape = {shape, $sformatf("p%h", pending[i])};
      foreach (grants[i]) shape = {shape, $sformatf("g%h", grants[i])};
      foreach (completions[i]) shape = {shape, $sformatf("c%h", completions[i])};
      foreach (retransmits[i]) shape = {shape, $sformatf("r%h", retransmits[i])};
    endfunction


    // Worlds of one shape differ only in their bounds, so this world takes the weaker bound of each and then
    // allows everything that either allowed. Returns 1 when a bound of this world was weakened.
    function bit merge(qp_world other);
      bit weakened;
      weakened = 0;
      for (int stream = 0; stream < 3; stream++) begin
        int j;
        j = 0;
        foreach (formed[i])
          if (formed[i].stream == stream) begin
            formed_t mine;
            formed_t theirs;
            while (other.formed[j].stream != stream) j++;
            mine = formed[i];
            theirs = other.formed[j];
            if (theirs.processed_by > mine.processed_by) begin
              mine.processed_by = theirs.processed_by;
              weakened = 1;
            end
            for (int bounding = 0; bounding < 3; bounding++)
              if (theirs.from[bounding] > mine.from[bounding]) begin
                mine.from[bounding] = theirs.from[bounding];
                weakened = 1;
              end
            formed[i] = mine;
            j++;
          end
      end
      if (other.deadline.cycle < deadline.cycle) begin
        deadline.cycle = other.deadline.cycle;
        weakened = 1;
      end
      for (int stream = 0; stream < 3; stream++)
        if (other.deadline.owed[stream] < deadline.owed[stream]) begin
          deadline.owed[stream] = other.deadline.owed[stream];
          weakened = 1;
        end
      return weakened;
    endfunction

    function bit settled();
      return sends.size() == 0 && acks.size() == 0 && pending.size() == 0 && grants.size() == 0 &&
          completions.size() == 0 && retransmits.size() == 0;
    endfunction

    function int unprocessed();
      return sends.size() + acks.size() + pending.size();
    endfunction

    function longint due(longint armed);
      return armed == NEVER ? NEVER : armed + timer_lower_cycles;
    endfunction

    // steps

    // A send and an ACK event handshaken more than REORDER_CYCLES apart keep their order.
    function bit send_allowed();
      return sends.size() != 0 && (acks.size() == 0 || longint'(acks[0].cycle) + REORDER_CYCLES >= longint'(sends[0].cycle));
    endfunction

    function bit ack_allowed();
      return acks.size() != 0 && (sends.size() == 0 || longint'(sends[0].cycle) + REORDER_CYCLES >= longint'(acks[0].cycle));
    endfunction

    // The model arms only while no timer event is owed, so an arming never meets a live deadline.
    function void arm();
      deadline = '{cycle: processed, owed: '{int'(grants.size()), int'(completions.size()), int'(retransmits.size())}};
    endfunction

    // the first output owed on a stream was formed by a step processed before bound
    function bit overdue(int stream, longint bound);
      foreach (formed[i]) if (formed[i].stream == stream) return formed[i].processed_by <= bound;
      return 0;
    endfunction

    // A port that has shown nothing for a while owes nothing formed before bound, so the step that formed the
    // first output owed on it, every later step and the armings they made come no earlier than bound.
    function bit hold_back(int stream, longint bound);
      bit moved;
      if (!waiting(stream)) return 0;
      moved = 0;
      if (processed < bound) processed = bound;
      if (deadline.cycle != NEVER && deadline.owed[stream] != 0 && deadline.cycle < bound) begin
        deadline.cycle = bound;
        moved = 1;
      end
      return moved;
    endfunction

    function void record(event_result_t result);
      int from[3];
      from = '{int'(grants.size()), int'(completions.size()), int'(retransmits.size())};
      if (result.grant_valid) begin
        grants.push_back({result.grant[1:0], result.grant[51:28]});
        formed.push_back('{stream: 0, from: from, processed_by: NEVER});
      end
      if (result.cpl_valid) begin
        completions.push_back(result.cpl);
        formed.push_back('{stream: 1, from: from, processed_by: NEVER});
      end
      if (result.rtx_valid) begin
        retransmits.push_back(result.rtx);
        formed.push_back('{stream: 2, from: from, processed_by: NEVER});
      end
      if (result.continuation.valid) pending.push_back(result.continuation);
      if (result.armed) arm();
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

    function void apply_input(input_event_t event_item, longint cycle);
      event_result_t result;
      processed = cycle;
      if (event_item.from_ack) apply_ack(qp_context, event_item.word, result);
      else apply_send(qp_context, event_item.word[63:0], result);
      record(result);
    endfunction

    function void apply_pending(logic [9:0] qp, longint cycle);
      event_result_t result;
      continuation_t continuation;
      processed = cycle;
      continuation = pending.pop_front();
      apply_continuation(qp_context, qp, continuation, result);
      record(result);
    endfunction

    // The owed timer event comes from the latest arming, so it is processed no sooner than the timeout after it.
    // A re-arming starts the next deadline from the event itself.
    function void apply_timer_event(logic [9:0] qp, logic [3:0] retry_limit, longint cycle);
      event_result_t result;
      processed = cycle;
      deadline = NO_DEADLINE;
      apply_timer(qp_context, qp, retry_limit, result);
      record(result);
    endfunction

    function longint due_next();
      return due(deadline.cycle);
    endfunction

    // Each step that may come next, as a new world. Steps that were possible by cycle since are left out, because
    // the set already holds their worlds.
    function void successors(logic [9:0] qp, logic [3:0] retry_limit, longint cycle, longint since, ref qp_world out[$]);
      qp_world next;
      if (send_allowed() && longint'(sends[0].cycle) < cycle && longint'(sends[0].cycle) >= since) begin
        next = copy();
        next.apply_input(next.sends.pop_front(), cycle);
        out.push_back(next);
      end
      if (ack_allowed() && longint'(acks[0].cycle) < cycle && longint'(acks[0].cycle) >= since) begin
        next = copy();
        next.apply_input(next.acks.pop_front(), cycle);
        out.push_back(next);
      end
      if (pending.size() != 0 && since == LONG_AGO) begin
        next = copy();
        next.apply_pending(qp, cycle);
        out.push_back(next);
      end
      if (due_next() <= cycle && due_next() > since) begin
        next = copy();
        next.apply_timer_event(qp, retry_limit, cycle);
        out.push_back(next);
      end
    endfunction

    // the first cycle after cycle in which a step that is not yet possible becomes possible
    function longint wake(longint cycle);
      longint soonest;
      soonest = NEVER;
      if (sends.size() != 0 && longint'(sends[0].cycle) >= cycle) soonest = longint'(sends[0].cycle) + 1;
      if (acks.size() != 0 && longint'(acks[0].cycle) >= cycle && longint'(acks[0].cycle) + 1 < soonest)
        soonest = longint'(acks[0].cycle) + 1;
      if (due_next() > cycle && due_next() < soonest) soonest = due_next();
      return soonest;
    endfunction

    // outputs

    function bit waiting(int stream);
      case (stream)
        0: return grants.size() != 0;
        1: return completions.size() != 0;
        default: return retransmits.size() != 0;
      endcase
    endfunction

    function bit owes_first(int stream, logic [63:0] value);
      case (stream)
        0: return grants.size() != 0 && grants[0] == value[25:0];
        1: return completions.size() != 0 && completions[0] == value[31:0];
        default: return retransmits.size() != 0 && retransmits[0] == value;
      endcase
    endfunction

    // Steps are processed in order, so an output taken at cycle tells that every step up to its own was processed
    // before cycle.
    function bit take(int stream, logic [63:0] value, longint cycle);
      if (!owes_first(stream, value)) return 0;
      case (stream)
        0: void'(grants.pop_front());
        1: void'(completions.pop_front());
        default: void'(retransmits.pop_front());
      endcase
      foreach (formed[i])
        if (formed[i].stream == stream) begin
          formed.delete(i);
          break;
        end
      foreach (formed[i]) begin
        formed_t owed;
        owed = formed[i];
        if (owed.from[stream] == 0 && owed.processed_by > cycle) owed.processed_by = cycle;
        if (owed.from[stream] != 0) owed.from[stream]--;
        formed[i] = owed;
      end
      if (deadline.owed[stream] != 0) deadline.owed[stream]--;
      return 1;
    endfunction
  endclass

  // The worlds of one QP, one for each shape.
  class world_set;
    qp_world items[$];
    qp_world first[string];
    bit weakened;

    // Returns the world that stands for the shape, which is the world itself when the shape is new. Otherwise
    // the world held takes the weaker bounds, and when that weakens it, its steps are taken again in full.
    function qp_world add(qp_world world, output bit changed);
      qp_world held;
      if (first.exists(world.shape)) begin
        held = first[world.shape];
        changed = held.merge(world);
        if (changed) begin
          held.since = LONG_AGO;
          weakened = 1;
        end
        return held;
      end
      first[world.shape] = world;
      items.push_back(world);
      changed = 1;
      return world;
    endfunction
  endclass

  class telde_rtx_scoreboard;
    qp_world worlds[QP_COUNT][$];
    // nothing new is possible before wake
    longint wake[QP_COUNT];
    // a QP is no longer checked after its first mismatch, so one fault is reported once
    bit abandoned[QP_COUNT];
    // ACK events are processed in handshake order over all QPs, so once one is processed in every world of its QP,
    // every earlier one is processed too
    longint ack_cycles[QP_COUNT][$];
    longint ack_known;
    logic [63:0] sends[$];
    longint send_cycles[$];
    int errors;
    string last_error;
    int peak_worlds;

    // bench-side view of the configuration, for timer events
    logic [3:0] retry_limit;
    longint timer_lower_cycles;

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
        fresh.timeouts = 0;
        fresh.processed = 0;
        fresh.since = LONG_AGO;
        fresh.describe();
        worlds[qp].delete();
        worlds[qp].push_back(fresh);
        wake[qp] = NEVER;
        abandoned[qp] = 0;
        ack_cycles[qp].delete();
      end
      ack_known = LONG_AGO;
      sends.delete();
      send_cycles.delete();
      retry_limit = CONFIG_RESET.retry_limit;
      timer_lower_cycles = longint'(CONFIG_RESET.timeout - 1) * longint'(CONFIG_RESET.tick_divider + 1);
      qp_world::timer_lower_cycles = timer_lower_cycles;
      peak_worlds = 1;
      grants_granted = 0;
      grants_rejected = 0;
      ack_events = 0;
      retransmit_commands = 0;
      completion_count = 0;
    endfunction

    // A shorter timeout can make steps possible that earlier cycles skipped, so every QP is expanded again.
    function void configure(configuration_t configuration);
      retry_limit = configuration.retry_limit;
      timer_lower_cycles = longint'(configuration.timeout) * longint'(configuration.tick_divider + 1) -
          longint'(configuration.tick_divider + 1);
      qp_world::timer_lower_cycles = timer_lower_cycles;
      for (int qp = 0; qp < QP_COUNT; qp++) again(10'(qp));
    endfunction

    function void again(logic [9:0] qp);
      foreach (worlds[qp][i]) worlds[qp][i].since = LONG_AGO;
      wake[qp] = 0;
    endfunction

    function void report(string text);
      errors++;
      last_error = text;
      $display("BENCH FAIL: %s", text);
    endfunction

    // the world that has processed the most, for stimulus that follows the QP
    function qp_world leading(logic [9:0] qp);
      qp_world best;
      best = worlds[qp][0];
      foreach (worlds[qp][i]) if (worlds[qp][i].unprocessed() < best.unprocessed()) best = worlds[qp][i];
      return best;
    endfunction

    function qp_context_t context_of(logic [9:0] qp);
      return leading(qp).qp_context;
    endfunction

    function int world_count(logic [9:0] qp);
      return worlds[qp].size();
    endfunction

    // inputs

    function void add_input(logic [9:0] qp, input_event_t event_item);
      foreach (worlds[qp][i]) begin
        if (event_item.from_ack) worlds[qp][i].acks.push_back(event_item);
        else worlds[qp][i].sends.push_back(event_item);
        worlds[qp][i].describe();
      end
      if (longint'(event_item.cycle) + 1 < wake[qp]) wake[qp] = longint'(event_item.cycle) + 1;
    endfunction

    function void add_send(logic [63:0] word, longint cycle);
      add_input(word[11:2], '{from_ack: 1'b0, word: {64'd0, word}, cycle: 32'(cycle)});
      sends.push_back(word);
      send_cycles.push_back(cycle);
    endfunction

    function void add_ack(logic [127:0] word, longint cycle);
      add_input(word[11:2], '{from_ack: 1'b1, word: word, cycle: 32'(cycle)});
      ack_cycles[word[11:2]].push_back(cycle);
      ack_events++;
    endfunction

    // Branch every world of a QP on each step that has become possible, and every new or weakened world on all
    // its steps, until nothing new appears. The work list is taken in order, so the worlds after n steps are
    // merged before any of them is branched, and a world is seldom branched twice.
    function void expand(logic [9:0] qp, longint cycle);
      world_set set;
      qp_world work[$];
      qp_world next[$];
      set = new;
      foreach (worlds[qp][i]) begin
        qp_world held;
        bit changed;
        held = set.add(worlds[qp][i], changed);
        if (!held.queued) begin
          held.queued = 1;
          work.push_back(held);
        end
      end
      while (work.size() != 0) begin
        qp_world world;
        world = work.pop_front();
        world.queued = 0;
        next.delete();
        world.successors(qp, retry_limit, cycle, world.since, next);
        world.since = cycle;
        foreach (next[i]) begin
          qp_world held;
          bit changed;
          next[i].describe();
          next[i].since = LONG_AGO;
          next[i].queued = 0;
          held = set.add(next[i], changed);
          if (!changed || held.queued) continue;
          if (set.items.size() > WORLD_LIMIT) begin
            report($sformatf("cycle %0d qp %0d: more than %0d possible processing orders", cycle, qp, WORLD_LIMIT));
            abandoned[qp] = 1;
            return;
          end
          held.queued = 1;
          work.push_back(held);
        end
      end
      worlds[qp] = set.items;
      if (worlds[qp].size() > peak_worlds) peak_worlds = worlds[qp].size();
      settle_wake(qp, cycle);
    endfunction

    function void settle_wake(logic [9:0] qp, longint cycle);
      wake[qp] = NEVER;
      foreach (worlds[qp][i]) begin
        longint soonest;
        soonest = worlds[qp][i].wake(cycle);
        if (soonest < wake[qp]) wake[qp] = soonest;
      end
    endfunction

    function void step(longint cycle);
      for (int qp = 0; qp < QP_COUNT; qp++) if (!abandoned[qp] && wake[qp] <= cycle) expand(10'(qp), cycle);
    endfunction

    // outputs

    function string expectation(qp_world world, int stream);
      case (stream)
        0: return world.grants.size() == 0 ? "nothing" : $sformatf("status %0d psn %0d", world.grants[0][25:24], world.grants[0][23:0]);
        1: return world.completions.size() == 0 ? "nothing" : cpl_text(world.completions[0]);
        default: return world.retransmits.size() == 0 ? "nothing" : rtx_text(world.retransmits[0]);
      endcase
    endfunction

    // a timer event sooner than this would break the bound of the timer scan
    function string timer_text(qp_world world);
      return world.due_next() == NEVER ? "" : $sformatf(", timer event not before cycle %0d", world.due_next());
    endfunction

    // Every world already holds each step that may have come before the output, so a world either owes this
    // output next on its stream or is dropped.
    function void observe(logic [9:0] qp, int stream, logic [63:0] value, longint cycle, string seen);
      world_set set;
      if (abandoned[qp]) return;
      set = new;
      foreach (worlds[qp][i])
        if (worlds[qp][i].take(stream, value, cycle)) begin
          bit changed;
          worlds[qp][i].describe();
          void'(set.add(worlds[qp][i], changed));
        end
      if (set.weakened) wake[qp] = 0;
      if (set.items.size() == 0) begin
        string text;
        qp_world world;
        text = $sformatf("cycle %0d qp %0d: seen %s, expected", cycle, qp, seen);
        foreach (worlds[qp][i])
          if (i < 4) text = {text, $sformatf(" [order %0d: %s, qp_context %s%s]", i, expectation(worlds[qp][i], stream),
                                              context_text(worlds[qp][i].qp_context), timer_text(worlds[qp][i]))};
        report({text, $sformatf(" (%0d orders)", worlds[qp].size())});
        abandoned[qp] = 1;
        return;
      end
      worlds[qp] = set.items;
      if (learn(qp)) keep_ack_order(cycle);
    endfunction

    // Returns 1 when an ACK event of the QP is newly known to be processed.
    function bit learn(logic [9:0] qp);
      int most;
      bit raised;
      most = 0;
      foreach (worlds[qp][i]) if (worlds[qp][i].acks.size() > most) most = worlds[qp][i].acks.size();
      raised = 0;
      while (ack_cycles[qp].size() > most) begin
        longint handshake;
        handshake = ack_cycles[qp].pop_front();
        if (handshake > ack_known) begin
          ack_known = handshake;
          raised = 1;
        end
      end
      return raised;
    endfunction

    function void keep_ack_order(longint cycle);
      bit raised;
      raised = 1;
      while (raised) begin
        raised = 0;
        for (int qp = 0; qp < QP_COUNT; qp++) begin
          qp_world kept[$];
          bit late;
          if (abandoned[qp] || ack_cycles[qp].size() == 0 || longint'(ack_cycles[qp][0]) > ack_known) continue;
          late = 0;
          foreach (worlds[qp][i])
            if (worlds[qp][i].acks.size() != 0 && longint'(worlds[qp][i].acks[0].cycle) <= ack_known) late = 1;
            else kept.push_back(worlds[qp][i]);
          if (!late) continue;
          if (kept.size() == 0) begin
            report($sformatf("cycle %0d qp %0d: an ACK event handshaken at cycle %0d is not processed although a later one is",
                             cycle, qp, worlds[qp][0].acks[0].cycle));
            abandoned[qp] = 1;
            continue;
          end
          worlds[qp] = kept;
          if (learn(10'(qp))) raised = 1;
        end
      end
    endfunction

    // An output held at its port is already formed and is the next of its stream, so only worlds that owe it next
    // remain. A mismatch is left to observe(), which reports it once the output is taken.
    function void present(logic [9:0] qp, int stream, logic [63:0] value);
      qp_world kept[$];
      if (abandoned[qp] || worlds[qp].size() < 2) return;
      foreach (worlds[qp][i]) if (worlds[qp][i].owes_first(stream, value)) kept.push_back(worlds[qp][i]);
      if (kept.size() != 0 && kept.size() != worlds[qp].size()) worlds[qp] = kept;
    endfunction

    function void present_grant(logic [63:0] word);
      present(word[11:2], 0, {38'd0, word[1:0], word[51:28]});
    endfunction

    function void present_completion(logic [31:0] word);
      present(word[9:0], 1, {32'd0, word});
    endfunction

    function void present_retransmit(logic [63:0] word);
      present(word[9:0], 2, word);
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

    // An output leaves its port at most HOLD_CYCLES after its event issues when the port has been empty, because
    // no stage after issue stalls and the output queues are passed while empty. A world that still owes an output
    // of a step processed before that bound is dropped, and in the others the step behind the first owed output is
    // held back to the bound.
    function void port_idle(int stream, longint cycle);
      for (int qp = 0; qp < QP_COUNT; qp++) begin
        qp_world kept[$];
        bit late;
        bit moved;
        if (abandoned[qp]) continue;
        late = 0;
        foreach (worlds[qp][i]) if (worlds[qp][i].overdue(stream, cycle - HOLD_CYCLES)) late = 1;
        if (late) begin
          foreach (worlds[qp][i]) if (!worlds[qp][i].overdue(stream, cycle - HOLD_CYCLES)) kept.push_back(worlds[qp][i]);
          if (kept.size() == 0) begin
            report($sformatf("cycle %0d qp %0d: %s never seen, although the port has been empty since its event (%0d orders)",
                             cycle, qp, expectation(worlds[qp][0], stream), worlds[qp].size()));
            abandoned[qp] = 1;
            continue;
          end
          worlds[qp] = kept;
        end

        // holding back changes no shape, so the worlds need no merge
        moved = late;
        foreach (worlds[qp][i]) if (worlds[qp][i].hold_back(stream, cycle - HOLD_CYCLES)) moved = 1;
        if (moved) settle_wake(10'(qp), cycle);
      end
    endfunction

    // A send without its grant, or a QP of which no world has processed everything with every output seen. The
    // engine can be that late after its ports have been idle for a while, because the ACK FIFO may still hold
    // events that give no output.
    function bit outputs_due();
      if (sends.size() != 0) return 1;
      for (int qp = 0; qp < QP_COUNT; qp++) begin
        bit settled;
        if (abandoned[qp]) continue;
        settled = 0;
        foreach (worlds[qp][i]) if (worlds[qp][i].settled()) settled = 1;
        if (!settled) return 1;
      end
      return 0;
    endfunction

    // Once every port is idle, every input and continuation must have been processed and every output seen. A
    // deadline may still fire later, so the QP is then expanded again from its remaining worlds.
    function void final_check(longint cycle);
      step(cycle);
      for (int qp = 0; qp < QP_COUNT; qp++) begin
        qp_world kept[$];
        if (abandoned[qp] || (worlds[qp].size() == 1 && worlds[qp][0].settled())) continue;
        foreach (worlds[qp][i]) if (worlds[qp][i].settled()) kept.push_back(worlds[qp][i]);
        if (kept.size() == 0) begin
          qp_world world;
          world = leading(10'(qp));
          report($sformatf("cycle %0d qp %0d: outputs never seen: grant %s, %s, %s, %0d events unprocessed (%0d orders)",
                           cycle, qp, expectation(world, 0), expectation(world, 1), expectation(world, 2),
                           world.unprocessed(), worlds[qp].size()));
          abandoned[qp] = 1;
          continue;
        end
        worlds[qp] = kept;
        again(10'(qp));
      end
      for (int qp = 0; qp < QP_COUNT; qp++) if (!abandoned[qp]) void'(learn(10'(qp)));
      if (sends.size() != 0) report($sformatf("cycle %0d: %0d send requests without a grant, first %s", cycle, sends.size(),
                                              send_text(sends[0])));
    endfunction

    // The timeout counter lies between the sums of each QP's fewest and most timeouts over its worlds.
    function void timeout_range(output longint low, output longint high);
      low = 0;
      high = 0;
      for (int qp = 0; qp < QP_COUNT; qp++) begin
        int fewest;
        int most;
        fewest = worlds[qp][0].timeouts;
        most = worlds[qp][0].timeouts;
        foreach (worlds[qp][i]) begin
          if (worlds[qp][i].timeouts < fewest) fewest = worlds[qp][i].timeouts;
          if (worlds[qp][i].timeouts > most) most = worlds[qp][i].timeouts;
        end
        low += fewest;
        high += most;
      end
    endfunction
  endclass

endpackage
