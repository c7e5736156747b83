module event_intake #(
    parameter GRANT_CREDITS = 6,
    parameter CPL_CREDITS = 6,
    parameter RTX_CREDITS = 64,
    parameter CONTINUATION_DEPTH = 8
) (
    input clk,
    input rst,
    input scan_en,
    input init_done,
    input timer_init_done,
    input cfg_enable,

    input send_req_valid,
    output send_req_ready,
    input [63:0] send_req_data,

    input ack_valid,
    output ack_ready,
    input [127:0] ack_data,

    input fire_valid,
    input [9:0] fire_qp,
    output fire_ready,

    input cont_valid,
    input cont_kind,
    input [9:0] cont_qp,
    input [23:0] cont_psn,
    input cont_release,
    input grant_credit,
    input [1:0] cpl_credit,
    input [1:0] rtx_credit,

    output count_ack,

    output reg issue_valid,
    output reg [3:0] issue_kind,
    output reg [9:0] issue_qp,
    output reg [15:0] issue_wr_id,
    output reg [7:0] issue_count,
    output reg [23:0] issue_psn_p,
    output reg [23:0] issue_psn_f,
    output reg [23:0] issue_psn_l,
    output reg issue_read,
    output reg [1:0] issue_distance
);

    localparam GRANT_BITS = $clog2(GRANT_CREDITS + 1);
    localparam CPL_BITS = $clog2(CPL_CREDITS + 1);
    localparam RTX_BITS = $clog2(RTX_CREDITS + 1);
    localparam CONTINUATION_BITS = $clog2(CONTINUATION_DEPTH + 1);
    localparam ACK_CAPACITY = 8'd64;

    wire [3:0] grant;
    wire issue = |grant;
    wire send_take = grant[0];
    wire ack_take = grant[1];
    wire cont_take = grant[2];
    wire fire_take = grant[3];

    reg started;

    always @(posedge clk) begin
        if (rst) begin
            started <= 1'b0;
        end else begin
            started <= init_done & timer_init_done;
        end
    end

    wire accepting = started & cfg_enable;

    // send port and skid, slot 0 oldest
    // three slots keep the next send in view in the cycle after a take,
    // because the registered ready reopens the port only in that cycle.
    localparam SEND_SLOTS = 3;

    wire send_accept = send_req_valid & send_req_ready;

    reg [SEND_SLOTS-1:0] send_slot_valid;
    reg [59:0] send_slot_data [0:SEND_SLOTS-1];
    reg [SEND_SLOTS-1:0] send_slot_fresh;
    reg [SEND_SLOTS-1:0] send_slot_wait;
    reg [8*SEND_SLOTS-1:0] send_slot_wait_sequence;
    reg [8*SEND_SLOTS-1:0] send_slot_boundary;
    reg [SEND_SLOTS-1:0] send_slot_reached;

    wire send_valid = send_slot_valid[0];
    wire [59:0] send_head = send_slot_data[0];
    wire [1:0] send_held = {1'b0, send_slot_valid[0]} + {1'b0, send_slot_valid[1]} + {1'b0, send_slot_valid[2]};
    wire [1:0] send_held_next = send_held + {1'b0, send_accept} - {1'b0, send_take};
    wire [1:0] send_fill = send_held - {1'b0, send_take};

    // The readies are masked by the synchronized reset itself, so that no word is taken at the first edge of the
    // reset, before their registers have cleared.
    reg send_ready_registered;

    always @(posedge clk) begin
        if (rst) begin
            send_ready_registered <= 1'b0;
        end else begin
            send_ready_registered <= accepting & (send_held_next < SEND_SLOTS);
        end
    end

    assign send_req_ready = send_ready_registered & ~rst;

    // ack sequence numbers and the last ack of each qp bucket
    reg [7:0] ack_sequence;
    reg [7:0] acks_issued;
    reg [7:0] bucket_sequence [0:63];
    reg [63:0] bucket_pending;
    reg ack_port_valid;
    wire [5:0] push_bucket;
    wire [5:0] take_bucket;

    always @(posedge clk) begin
        if (rst) begin
            ack_sequence <= 8'd0;
            acks_issued <= 8'd0;
        end else begin
            ack_sequence <= ack_sequence + {7'd0, ack_port_valid};
            acks_issued <= acks_issued + {7'd0, ack_take};
        end
    end

    wire take_clears_bucket = ack_take & (bucket_sequence[take_bucket] == acks_issued) & ~(ack_port_valid & (push_bucket == take_bucket));

    always @(posedge clk) begin
        if (rst) begin
            bucket_pending <= 64'd0;
        end else begin
            if (take_clears_bucket) begin
                bucket_pending[take_bucket] <= 1'b0;
            end
            if (ack_port_valid) begin
                bucket_pending[push_bucket] <= 1'b1;
            end
        end
    end

    // no bucket pending in the next cycle
    reg none_pending;
    wire [63:0] take_bucket_bit = 64'd1 << take_bucket;
    wire others_clear = ~|(bucket_pending & ~take_bucket_bit);

    always @(posedge clk) begin
        if (rst) begin
            none_pending <= 1'b1;
        end else begin
            // masked rather than indexed, so that the unwritten queue word after reset
            // leaves the flag known in four-state simulation; the logic is the same
            none_pending <= ~ack_port_valid & others_clear & (~|(bucket_pending & take_bucket_bit) | take_clears_bucket);
        end
    end

    always @(posedge clk) begin
        if (ack_port_valid) begin
            bucket_sequence[push_bucket] <= ack_sequence;
        end
    end

    // send/ack order for one qp
    // a send waits for the last earlier ack of its bucket, looked up in the
    // cycle after the handshake. an ack waits for a send of its own qp that
    // was accepted before it, found by the ack sequence at that lookup.
    reg [SEND_SLOTS-1:0] slot_wait_now;
    reg [SEND_SLOTS-1:0] slot_wait_next;
    reg [8*SEND_SLOTS-1:0] slot_wait_sequence_next;
    reg [8*SEND_SLOTS-1:0] slot_boundary_next;
    reg [SEND_SLOTS-1:0] slot_reached_next;
    reg [SEND_SLOTS-1:0] slot_blocks_ack;
    reg [9:0] fresh_qp;
    integer slot;

    // ack queue head
    wire ack_head_valid;
    wire [83:0] ack_head;
    wire ack_next_valid;
    wire [83:0] ack_next;

    // table read for the fresh slot
    always @* begin
        fresh_qp = 10'd0;
        for (slot = 0; slot < SEND_SLOTS; slot = slot + 1) begin
            fresh_qp = fresh_qp | ({10{send_slot_fresh[slot]}} & send_slot_data[slot][11:2]);
        end
    end

    wire [5:0] fresh_bucket = bucket_of(fresh_qp);
    wire fresh_pending = bucket_pending[fresh_bucket];
    wire [7:0] fresh_sequence = bucket_sequence[fresh_bucket];

    always @* begin
        for (slot = 0; slot < SEND_SLOTS; slot = slot + 1) begin
            if (send_slot_fresh[slot]) begin
                slot_wait_now[slot] = fresh_pending;
                slot_wait_sequence_next[8*slot +: 8] = fresh_sequence;
                slot_boundary_next[8*slot +: 8] = ack_sequence;
                slot_reached_next[slot] = (acks_issued == ack_sequence);
            end else begin
                slot_wait_now[slot] = send_slot_wait[slot];
                slot_wait_sequence_next[8*slot +: 8] = send_slot_wait_sequence[8*slot +: 8];
                slot_boundary_next[8*slot +: 8] = send_slot_boundary[8*slot +: 8];
                slot_reached_next[slot] = send_slot_reached[slot] | (acks_issued == send_slot_boundary[8*slot +: 8]);
            end

            slot_wait_next[slot] = slot_wait_now[slot] & ~(ack_take & (acks_issued == slot_wait_sequence_next[8*slot +: 8]));
            slot_blocks_ack[slot] = send_slot_valid[slot] & ~send_slot_fresh[slot] & slot_reached_next[slot] & (send_slot_data[slot][11:2] == ack_head[11:2]);
        end
    end

    // skid shift and fill
    integer position;

    always @(posedge clk) begin
        for (position = 0; position < SEND_SLOTS; position = position + 1) begin
            if (rst) begin
                send_slot_valid[position] <= 1'b0;
            end else begin
                send_slot_valid[position] <= (position < send_held_next);
            end
        end
    end

    always @(posedge clk) begin
        for (position = 0; position < SEND_SLOTS; position = position + 1) begin
            if (send_take & (position + 1 < SEND_SLOTS) & send_slot_valid[above(position)]) begin
                send_slot_data[position] <= send_slot_data[above(position)];
                send_slot_fresh[position] <= 1'b0;
                send_slot_wait[position] <= slot_wait_next[above(position)];
                send_slot_wait_sequence[8*position +: 8] <= slot_wait_sequence_next[8*above(position) +: 8];
                send_slot_boundary[8*position +: 8] <= slot_boundary_next[8*above(position) +: 8];
                send_slot_reached[position] <= slot_reached_next[above(position)];
            end else if (send_fill == position[1:0]) begin
                send_slot_data[position] <= send_req_data[59:0];
                send_slot_fresh[position] <= send_accept;
            end else begin
                send_slot_fresh[position] <= 1'b0;
                send_slot_wait[position] <= slot_wait_next[position];
                send_slot_wait_sequence[8*position +: 8] <= slot_wait_sequence_next[8*position +: 8];
                send_slot_boundary[8*position +: 8] <= slot_boundary_next[8*position +: 8];
                send_slot_reached[position] <= slot_reached_next[position];
            end
        end
    end

    // ack port register
    wire ack_accept = ack_valid & ack_ready;
    wire ack_port_clock;
    reg [83:0] ack_port_data;

    clock_gate u_ack_port_gate (
        .clk(clk),
        .enable(ack_accept),
        .scan_enable(scan_en),
        .gated_clk(ack_port_clock)
    );

    always @(posedge clk) begin
        if (rst) begin
            ack_port_valid <= 1'b0;
        end else begin
            ack_port_valid <= ack_accept;
        end
    end

    always @(posedge ack_port_clock) begin
        ack_port_data <= ack_data[83:0];
    end

    assign count_ack = ack_port_valid;

    // ack queue, retiming register at its head
    wire [83:0] ack_entry = ack_port_data;
    wire ack_store_write;
    wire [5:0] ack_store_write_address;
    wire ack_store_read;
    wire [5:0] ack_store_read_address;
    wire [63:0] ack_read_low;
    wire [63:0] ack_read_high;

    regfile_fifo #(
        .WIDTH(84)
    ) u_ack_queue (
        .clk(clk),
        .rst(rst),
        .push(ack_port_valid),
        .push_data(ack_entry),
        .pop(ack_take),
        .head_valid(ack_head_valid),
        .head_data(ack_head),
        .next_valid(ack_next_valid),
        .next_data(ack_next),
        .store_write(ack_store_write),
        .store_write_address(ack_store_write_address),
        .store_read(ack_store_read),
        .store_read_address(ack_store_read_address),
        .store_read_data({ack_read_high[19:0], ack_read_low})
    );

    regfile_64x64 u_ack_fifo_lo (
        .clk(clk),
        .write_enable(ack_store_write),
        .write_address(ack_store_write_address),
        .write_data(ack_entry[63:0]),
        .read_enable(ack_store_read),
        .read_address(ack_store_read_address),
        .read_data(ack_read_low)
    );

    regfile_64x64 u_ack_fifo_hi (
        .clk(clk),
        .write_enable(ack_store_write),
        .write_address(ack_store_write_address),
        .write_data({44'd0, ack_entry[83:64]}),
        .read_enable(ack_store_read),
        .read_address(ack_store_read_address),
        .read_data(ack_read_high)
    );

    // ack_ready is computed from registers only, to keep the arbitration out
    // of the east-edge path. it leaves room for the word in the port register
    // and one more handshake.
    reg [6:0] ack_held;
    reg ack_ready_registered;

    always @(posedge clk) begin
        if (rst) begin
            ack_held <= 7'd0;
            ack_ready_registered <= 1'b0;
        end else begin
            ack_held <= ack_held + {6'd0, ack_port_valid} - {6'd0, ack_take};
            ack_ready_registered <= accepting &
                ({1'b0, ack_held} + {7'd0, ack_port_valid} + {7'd0, ack_ready_registered} < ACK_CAPACITY);
        end
    end

    assign ack_ready = ack_ready_registered & ~rst;

    // timer queue, fire part and continuation part
    wire fire_head_valid;
    wire [9:0] fire_head;
    wire [1:0] fire_held;
    wire cont_head_valid;
    wire [34:0] cont_head;

    assign fire_ready = (fire_held != 2'd2);

    register_fifo #(
        .WIDTH(10),
        .DEPTH(2)
    ) u_fire_queue (
        .clk(clk),
        .rst(rst),
        .push(fire_valid & fire_ready),
        .push_data(fire_qp),
        .pop(fire_take),
        .head_valid(fire_head_valid),
        .head_data(fire_head),
        .count(fire_held)
    );

    register_fifo #(
        .WIDTH(35),
        .DEPTH(CONTINUATION_DEPTH)
    ) u_continuation_queue (
        .clk(clk),
        .rst(rst),
        .push(cont_valid),
        .push_data({cont_kind, cont_qp, cont_psn}),
        .pop(cont_take),
        .head_valid(cont_head_valid),
        .head_data(cont_head),
        .count()
    );

    assign push_bucket = bucket_of(ack_port_data[11:2]);
    assign take_bucket = bucket_of(ack_head[11:2]);

    // source words
    wire [3:0] send_kind = {2'b00, send_head[1:0]};
    wire [9:0] send_qp = send_head[11:2];
    wire [3:0] ack_kind = {2'b01, ack_head[1:0]};
    wire [9:0] ack_qp = ack_head[11:2];
    wire [3:0] cont_event_kind = cont_head[34] ? 4'd10 : 4'd9;
    wire [9:0] cont_event_qp = cont_head[33:24];

    wire send_uses_cpl;
    wire ack_uses_rtx;
    wire ack_uses_continuation;
    wire cont_uses_cpl;
    wire cont_uses_rtx;
    wire cont_uses_continuation;

    event_resources u_send_resources (
        .kind(send_kind),
        .uses_grant(),
        .uses_cpl(send_uses_cpl),
        .uses_rtx(),
        .uses_continuation()
    );

    event_resources u_ack_resources (
        .kind(ack_kind),
        .uses_grant(),
        .uses_cpl(),
        .uses_rtx(ack_uses_rtx),
        .uses_continuation(ack_uses_continuation)
    );

    event_resources u_cont_resources (
        .kind(cont_event_kind),
        .uses_grant(),
        .uses_cpl(cont_uses_cpl),
        .uses_rtx(cont_uses_rtx),
        .uses_continuation(cont_uses_continuation)
    );

    // credits and continuation reservations
    reg [GRANT_BITS-1:0] grant_credits;
    reg [CPL_BITS-1:0] cpl_credits;
    reg [RTX_BITS-1:0] rtx_credits;
    reg [CONTINUATION_BITS-1:0] continuation_free;

    wire grant_ok = (grant_credits != {GRANT_BITS{1'b0}}) | grant_credit;
    wire cpl_ok = (cpl_credits != {CPL_BITS{1'b0}}) | (cpl_credit != 2'd0);
    wire rtx_ok = (rtx_credits != {RTX_BITS{1'b0}}) | (rtx_credit != 2'd0);
    wire reserve_ok = (continuation_free != {CONTINUATION_BITS{1'b0}}) | cont_release;

    // a fresh send may issue only while no bucket is pending, which a register
    // tells, so that the table read stays off the arbitration path. otherwise
    // it issues from the next cycle, on the registered result of its lookup.
    wire send_in_order = send_slot_fresh[0] ? none_pending : ~send_slot_wait[0];
    wire ack_in_order = ~|slot_blocks_ack;

    wire send_ok = send_valid & accepting & send_in_order & grant_ok & (cpl_ok | ~send_uses_cpl);
    wire ack_ok = ack_head_valid & accepting & ack_in_order & cpl_ok & (rtx_ok | ~ack_uses_rtx) & (reserve_ok | ~ack_uses_continuation);
    wire cont_ok = cont_head_valid & started & (cpl_ok | ~cont_uses_cpl) & (rtx_ok | ~cont_uses_rtx);
    wire fire_ok = fire_head_valid & started & cpl_ok & rtx_ok & reserve_ok;

    wire take_cpl = (send_take & send_uses_cpl) | ack_take | (cont_take & cont_uses_cpl) | fire_take;
    wire take_rtx = (ack_take & ack_uses_rtx) | (cont_take & cont_uses_rtx) | fire_take;
    wire take_reservation = (ack_take & ack_uses_continuation) | (cont_take & cont_uses_continuation) | fire_take;

    always @(posedge clk) begin
        if (rst) begin
            grant_credits <= GRANT_CREDITS[GRANT_BITS-1:0];
            cpl_credits <= CPL_CREDITS[CPL_BITS-1:0];
            rtx_credits <= RTX_CREDITS[RTX_BITS-1:0];
            continuation_free <= CONTINUATION_DEPTH[CONTINUATION_BITS-1:0];
        end else begin
            grant_credits <= grant_credits + {{(GRANT_BITS-1){1'b0}}, grant_credit} - {{(GRANT_BITS-1){1'b0}}, send_take};
            cpl_credits <= cpl_credits + {{(CPL_BITS-2){1'b0}}, cpl_credit} - {{(CPL_BITS-1){1'b0}}, take_cpl};
            rtx_credits <= rtx_credits + {{(RTX_BITS-2){1'b0}}, rtx_credit} - {{(RTX_BITS-1){1'b0}}, take_rtx};
            continuation_free <= continuation_free + {{(CONTINUATION_BITS-1){1'b0}}, cont_release} + {{(CONTINUATION_BITS-1){1'b0}}, cont_take} - {{(CONTINUATION_BITS-1){1'b0}}, take_reservation};
        end
    end

    // hazards against the last three issues
    reg recent_valid;
    reg [9:0] recent_qp;
    reg oldest_valid;
    reg [9:0] oldest_qp;
    wire [3:0] conflict;
    wire [3:0] bypass;
    wire [7:0] distance;

    bank_hazard u_send_hazard (
        .qp(send_qp),
        .last_valid(issue_valid),
        .last_qp(issue_qp),
        .second_valid(recent_valid),
        .second_qp(recent_qp),
        .third_valid(oldest_valid),
        .third_qp(oldest_qp),
        .conflict(conflict[0]),
        .bypass(bypass[0]),
        .distance(distance[1:0])
    );

    bank_hazard u_ack_hazard (
        .qp(ack_qp),
        .last_valid(issue_valid),
        .last_qp(issue_qp),
        .second_valid(recent_valid),
        .second_qp(recent_qp),
        .third_valid(oldest_valid),
        .third_qp(oldest_qp),
        .conflict(conflict[1]),
        .bypass(bypass[1]),
        .distance(distance[3:2])
    );

    bank_hazard u_cont_hazard (
        .qp(cont_event_qp),
        .last_valid(issue_valid),
        .last_qp(issue_qp),
        .second_valid(recent_valid),
        .second_qp(recent_qp),
        .third_valid(oldest_valid),
        .third_qp(oldest_qp),
        .conflict(conflict[2]),
        .bypass(bypass[2]),
        .distance(distance[5:4])
    );

    bank_hazard u_fire_hazard (
        .qp(fire_head),
        .last_valid(issue_valid),
        .last_qp(issue_qp),
        .second_valid(recent_valid),
        .second_qp(recent_qp),
        .third_valid(oldest_valid),
        .third_qp(oldest_qp),
        .conflict(conflict[3]),
        .bypass(bypass[3]),
        .distance(distance[7:6])
    );

    always @(posedge clk) begin
        if (rst) begin
            recent_valid <= 1'b0;
            oldest_valid <= 1'b0;
        end else begin
            recent_valid <= issue_valid;
            oldest_valid <= recent_valid;
        end
    end

    always @(posedge clk) begin
        recent_qp <= issue_qp;
        oldest_qp <= recent_qp;
    end

    // send/ack tie-break
    // clear send and ack heads for different qps of one bank hold each other
    // for a cycle. the source whose next word is in another bank goes first,
    // else the one whose next word repeats its qp. next words are taken from
    // registers only, and a fresh send is not counted. a head held back once
    // is not held back again before it issues, because a stream of sends to
    // one qp could otherwise starve an ack of its bank.
    reg turn_passed;
    reg deferred_send;
    reg deferred_ack;

    wire [9:0] send_next_qp = send_slot_data[1][11:2];
    wire [9:0] ack_next_qp = ack_next[11:2];
    wire send_next_ready = send_slot_valid[1] & ~send_slot_fresh[1] & ~send_slot_wait[1];
    wire heads_collide = (send_qp[1:0] == ack_qp[1:0]) & (send_qp != ack_qp);
    wire heads_clear = send_ok & ~conflict[0] & ack_ok & ~conflict[1] & heads_collide & ~turn_passed & ~deferred_send & ~deferred_ack;
    wire send_next_frees = send_next_ready & (send_next_qp[1:0] != send_qp[1:0]);
    wire ack_next_frees = ack_next_valid & (ack_next_qp[1:0] != ack_qp[1:0]);
    wire send_next_fills = send_next_frees | (send_next_ready & (send_next_qp == send_qp));
    wire ack_next_fills = ack_next_frees | (ack_next_valid & (ack_next_qp == ack_qp));
    wire send_first = heads_clear & ((send_next_frees & ~ack_next_frees) | (~ack_next_frees & send_next_fills & ~ack_next_fills));
    wire ack_first = heads_clear & ((ack_next_frees & ~send_next_frees) | (~send_next_frees & ack_next_fills & ~send_next_fills));

    always @(posedge clk) begin
        if (rst) begin
            deferred_send <= 1'b0;
            deferred_ack <= 1'b0;
        end else begin
            deferred_send <= (deferred_send | ack_first) & ~send_take;
            deferred_ack <= (deferred_ack | send_first) & ~ack_take;
        end
    end

    // bank-aware round robin
    // a source held by the same-bank rule keeps its turn while another clear
    // source goes, preferably one of another bank or of the held qp, which
    // frees it. it is passed over at most once to keep a stream to one qp from
    // starving it, and in the cycle after that only a freeing event may go.
    reg [1:0] turn;

    wire [3:0] eligible = {fire_ok, cont_ok, ack_ok & ~send_first, send_ok & ~ack_first};
    wire [3:0] clear = eligible & ~conflict;
    wire [7:0] eligible_twice = {eligible, eligible};
    wire [7:0] clear_twice = {clear, clear};
    wire [3:0] eligible_rotated = eligible_twice[{1'b0, turn} +: 4];
    wire [3:0] clear_rotated = clear_twice[{1'b0, turn} +: 4];
    wire [3:0] first_eligible = lowest_one(eligible_rotated);
    wire [3:0] first_clear = lowest_one(clear_rotated);
    wire first_is_clear = |(first_eligible & clear_rotated);
    wire [1:0] turn_back = 2'd0 - turn;
    wire [1:0] first_eligible_index = turn + {first_eligible[3] | first_eligible[2], first_eligible[3] | first_eligible[1]};
    wire [39:0] requester_qp = {fire_head, cont_event_qp, ack_qp, send_qp};
    wire [9:0] held_qp = requester_qp[10*turn +: 10];
    wire [3:0] frees_held;

    genvar requester;
    generate
        for (requester = 0; requester < 4; requester = requester + 1) begin : frees_check
            assign frees_held[requester] = (requester_qp[10*requester +: 2] != held_qp[1:0]) | (requester_qp[10*requester +: 10] == held_qp);
        end
    endgenerate

    wire [7:0] frees_twice = {frees_held, frees_held};
    wire [3:0] frees_rotated = frees_twice[{1'b0, turn} +: 4];
    wire [3:0] first_freeing = lowest_one(clear_rotated & frees_rotated);
    wire may_pass = ~(turn_passed & eligible_rotated[0]);
    wire [3:0] grant_rotated = (first_is_clear | ~eligible_rotated[0]) ? first_clear : ((|first_freeing) | ~may_pass) ? first_freeing : first_clear;
    wire [7:0] grant_twice = {grant_rotated, grant_rotated};
    wire [1:0] grant_index = turn + {grant_rotated[3] | grant_rotated[2], grant_rotated[3] | grant_rotated[1]};

    assign grant = grant_twice[{1'b0, turn_back} +: 4];

    always @(posedge clk) begin
        if (rst) begin
            turn <= 2'd0;
            turn_passed <= 1'b0;
        end else if ((|eligible) & ~first_is_clear) begin
            turn <= first_eligible_index;
            turn_passed <= issue;
        end else begin
            if (issue) begin
                turn <= grant_index + 2'd1;
            end
            turn_passed <= 1'b0;
        end
    end

    // issue register
    wire issue_clock;

    clock_gate u_issue_gate (
        .clk(clk),
        .enable(issue),
        .scan_enable(scan_en),
        .gated_clk(issue_clock)
    );

    always @(posedge clk) begin
        if (rst) begin
            issue_valid <= 1'b0;
        end else begin
            issue_valid <= issue;
        end
    end

    always @(posedge issue_clock) begin
        issue_kind <= ({4{send_take}} & send_kind) | ({4{ack_take}} & ack_kind) | ({4{cont_take}} & cont_event_kind) | ({4{fire_take}} & 4'd8);
        issue_qp <= ({10{send_take}} & send_qp) | ({10{ack_take}} & ack_qp) | ({10{cont_take}} & cont_event_qp) | ({10{fire_take}} & fire_head);
        issue_wr_id <= send_head[27:12];
        issue_count <= send_head[35:28];
        issue_psn_p <= ({24{send_take}} & send_head[59:36]) | ({24{ack_take}} & ack_head[35:12]) | ({24{cont_take}} & cont_head[23:0]);
        issue_psn_f <= ack_head[59:36];
        issue_psn_l <= ack_head[83:60];
        issue_read <= ~|(grant & bypass);
        issue_distance <= ({2{send_take}} & distance[1:0]) | ({2{ack_take}} & distance[3:2]) | ({2{cont_take}} & distance[5:4]) | ({2{fire_take}} & distance[7:6]);
    end

    function [5:0] bucket_of;
        input [9:0] qp;
        begin
            bucket_of = qp[5:0] ^ {2'b00, qp[9:6]};
        end
    endfunction

    // slot above, the top slot itself
    function integer above;
        input integer index;
        begin
            above = (index + 1 < SEND_SLOTS) ? index + 1 : index;
        end
    endfunction

    function [3:0] lowest_one;
        input [3:0] request;
        begin
            lowest_one[0] = request[0];
            lowest_one[1] = request[1] & ~request[0];
            lowest_one[2] = request[2] & ~|request[1:0];
            lowest_one[3] = request[3] & ~|request[2:0];
        end
    endfunction

endmodule
