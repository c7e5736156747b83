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
    output reg send_req_ready,
    input [63:0] send_req_data,

    input ack_valid,
    output reg ack_ready,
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

    // arrival order between sends and acks
    // a send waits for every ACK accepted at least four edges earlier, and an
    // ACK waits for such sends. each entry keeps the other source's lagged
    // accept count, which is compared with that source's issue count.
    reg send_accepted;
    reg [2:0] send_accept_delay;
    reg [4:0] sends_before_ack;
    reg [4:0] sends_issued;
    reg [1:0] ack_accept_delay;
    reg [7:0] acks_before_send;
    reg [7:0] acks_issued;
    reg ack_port_valid;

    wire send_accept = send_req_valid & send_req_ready;

    always @(posedge clk) begin
        if (rst) begin
            send_accepted <= 1'b0;
            send_accept_delay <= 3'd0;
            sends_before_ack <= 5'd0;
            sends_issued <= 5'd0;
            ack_accept_delay <= 2'd0;
            acks_before_send <= 8'd0;
            acks_issued <= 8'd0;
        end else begin
            send_accepted <= send_accept;
            send_accept_delay <= {send_accept_delay[1:0], send_accepted};
            sends_before_ack <= sends_before_ack + {4'd0, send_accept_delay[2]};
            sends_issued <= sends_issued + {4'd0, send_take};
            ack_accept_delay <= {ack_accept_delay[0], ack_port_valid};
            acks_before_send <= acks_before_send + {7'd0, ack_accept_delay[1]};
            acks_issued <= acks_issued + {7'd0, ack_take};
        end
    end

    // send port and skid
    wire send_valid;
    wire [67:0] send_head;
    wire [1:0] send_held;
    wire [1:0] send_held_next = send_held + {1'b0, send_accept} - {1'b0, send_take};

    register_fifo #(
        .WIDTH(68),
        .DEPTH(2)
    ) u_send_skid (
        .clk(clk),
        .rst(rst),
        .push(send_accept),
        .push_data({acks_before_send, send_req_data[59:0]}),
        .pop(send_take),
        .head_valid(send_valid),
        .head_data(send_head),
        .count(send_held)
    );

    always @(posedge clk) begin
        if (rst) begin
            send_req_ready <= 1'b0;
        end else begin
            send_req_ready <= accepting & (send_held_next < 2'd2);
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
    wire [88:0] ack_entry = {sends_before_ack, ack_port_data};
    wire ack_head_valid;
    wire [88:0] ack_head;
    wire ack_store_write;
    wire [5:0] ack_store_write_address;
    wire ack_store_read;
    wire [5:0] ack_store_read_address;
    wire [63:0] ack_read_low;
    wire [63:0] ack_read_high;

    regfile_fifo #(
        .WIDTH(89)
    ) u_ack_queue (
        .clk(clk),
        .rst(rst),
        .push(ack_port_valid),
        .push_data(ack_entry),
        .pop(ack_take),
        .head_valid(ack_head_valid),
        .head_data(ack_head),
        .store_write(ack_store_write),
        .store_write_address(ack_store_write_address),
        .store_read(ack_store_read),
        .store_read_address(ack_store_read_address),
        .store_read_data({ack_read_high[24:0], ack_read_low})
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
        .write_data({39'd0, ack_entry[88:64]}),
        .read_enable(ack_store_read),
        .read_address(ack_store_read_address),
        .read_data(ack_read_high)
    );

    // ack_ready is computed from registers only, to keep the arbitration out
    // of the east-edge path. it leaves room for the word in the port register
    // and one more handshake.
    reg [6:0] ack_held;

    always @(posedge clk) begin
        if (rst) begin
            ack_held <= 7'd0;
            ack_ready <= 1'b0;
        end else begin
            ack_held <= ack_held + {6'd0, ack_port_valid} - {6'd0, ack_take};
            ack_ready <= accepting & ({1'b0, ack_held} + {7'd0, ack_port_valid} + {7'd0, ack_ready} < ACK_CAPACITY);
        end
    end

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

    wire [7:0] ack_lead = acks_issued - send_head[67:60];
    wire [4:0] send_lead = sends_issued - ack_head[88:84];
    wire send_in_order = ~ack_lead[7];
    wire ack_in_order = ~send_lead[4];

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

    // bank-aware round robin
    // when the source whose turn it is would be held by the same-bank rule,
    // the next clear source goes and the held one keeps its turn. a source is
    // passed over at most once, which keeps a stream to one QP from starving it.
    reg [1:0] turn;
    reg turn_passed;

    wire [3:0] eligible = {fire_ok, cont_ok, ack_ok, send_ok};
    wire [3:0] clear = eligible & ~conflict;
    wire [7:0] eligible_twice = {eligible, eligible};
    wire [7:0] clear_twice = {clear, clear};
    wire [3:0] eligible_rotated = eligible_twice[{1'b0, turn} +: 4];
    wire [3:0] clear_rotated = clear_twice[{1'b0, turn} +: 4];
    wire [3:0] first_eligible = lowest_one(eligible_rotated);
    wire [3:0] first_clear = lowest_one(clear_rotated);
    wire first_is_clear = |(first_eligible & clear_rotated);
    wire may_pass = ~(turn_passed & eligible_rotated[0]);
    wire [3:0] grant_rotated = (first_is_clear | may_pass) ? first_clear : 4'd0;
    wire [7:0] grant_twice = {grant_rotated, grant_rotated};
    wire [1:0] turn_back = 2'd0 - turn;
    wire [1:0] first_eligible_index = turn + {first_eligible[3] | first_eligible[2], first_eligible[3] | first_eligible[1]};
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
