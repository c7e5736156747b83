module retransmit_regen #(
    parameter WINDOW_DEPTH = 128,
    parameter GRANT_QUEUE_DEPTH = 6,
    parameter CPL_QUEUE_DEPTH = 6
) (
    input clk,
    input rst,
    input scan_en,

    input x_valid,
    input [3:0] x_kind,
    input [9:0] x_qp,
    input x_grant_valid,
    input [63:0] x_grant_data,
    input x_cpl_valid,
    input [1:0] x_cpl_status,
    input [2:0] x_cpl_count,
    input [3:0] x_cpl_slot,
    input x_run_valid,
    input [23:0] x_run_start,
    input [23:0] x_next,
    input [127:0] x_bitmap,
    input [255:0] x_wr_records,
    input [1:0] x_wr_head,
    input [2:0] x_wr_count,
    input x_post_fatal,
    input x_timeout_hit,

    output grant_valid,
    input grant_ready,
    output [63:0] grant_data,
    output cpl_valid,
    input cpl_ready,
    output [31:0] cpl_data,
    output rtx_valid,
    input rtx_ready,
    output [63:0] rtx_data,

    output reg cont_valid,
    output reg cont_kind,
    output reg [9:0] cont_qp,
    output reg [23:0] cont_psn,
    output reg cont_release,
    output grant_credit,
    output [1:0] cpl_credit,
    output [1:0] rtx_credit,

    output reg count_grant,
    output reg count_reject,
    output count_rtx,
    output reg count_cpl,
    output reg count_timeout
);

    localparam INDEX_BITS = (WINDOW_DEPTH == 128) ? 7 : 6;
    localparam [7:0] WINDOW = WINDOW_DEPTH[7:0];

    // G1: first acknowledged PSN after the run start
    wire [INDEX_BITS-1:0] start_index = x_run_start[INDEX_BITS-1:0];
    wire [WINDOW_DEPTH-1:0] bitmap = x_bitmap[WINDOW_DEPTH-1:0];
    wire [WINDOW_DEPTH-1:0] above_start;
    wire [WINDOW_DEPTH-1:0] seen_above;
    wire [WINDOW_DEPTH-1:0] seen_any;

    genvar position;
    generate
        assign above_start[0] = 1'b0;
        for (position = 1; position < WINDOW_DEPTH; position = position + 1) begin : range
            localparam [INDEX_BITS-1:0] INDEX = position;
            assign above_start[position] = (start_index < INDEX);
        end
    endgenerate

    wire [WINDOW_DEPTH-1:0] acked_above = bitmap & above_start;

    prefix_scan #(
        .WIDTH(WINDOW_DEPTH)
    ) u_above_scan (
        .generate_in(acked_above),
        .propagate_in({WINDOW_DEPTH{1'b1}}),
        .carry_out(seen_above)
    );

    prefix_scan #(
        .WIDTH(WINDOW_DEPTH)
    ) u_wrap_scan (
        .generate_in(bitmap),
        .propagate_in({WINDOW_DEPTH{1'b1}}),
        .carry_out(seen_any)
    );

    // past the top of the bitmap the search wraps to bit 0
    wire [WINDOW_DEPTH-1:0] first_above = acked_above & ~{seen_above[WINDOW_DEPTH-2:0], 1'b0};
    wire [WINDOW_DEPTH-1:0] first_any = bitmap & ~{seen_any[WINDOW_DEPTH-2:0], 1'b0};
    wire [WINDOW_DEPTH-1:0] first_acked = seen_above[WINDOW_DEPTH-1] ? first_above : first_any;
    wire found = seen_any[WINDOW_DEPTH-1];
    reg [INDEX_BITS-1:0] found_index;
    integer bit_index;

    always @* begin
        found_index = {INDEX_BITS{1'b0}};
        for (bit_index = 0; bit_index < WINDOW_DEPTH; bit_index = bit_index + 1) begin
            if (first_acked[bit_index]) begin
                found_index = found_index | bit_index[INDEX_BITS-1:0];
            end
        end
    end

    wire [7:0] next_distance = x_next[7:0] - x_run_start[7:0];

    // G1: work request holding the run start
    wire [3:0] holds;
    wire [63:0] wr_id_terms;
    wire [31:0] wr_offset_terms;
    wire [31:0] wr_size_terms;

    genvar slot;
    generate
        for (slot = 0; slot < 4; slot = slot + 1) begin : record
            localparam [1:0] SLOT = slot;
            wire [15:0] wr_id = x_wr_records[64*slot +: 16];
            wire [23:0] first_psn = x_wr_records[64*slot+16 +: 24];
            wire [7:0] packets = x_wr_records[64*slot+40 +: 8];
            wire [1:0] age = SLOT - x_wr_head;
            wire [23:0] offset = x_run_start - first_psn;
            assign holds[slot] = ({1'b0, age} < x_wr_count) & (offset[23:8] == 16'd0) & (offset[7:0] < packets);
            assign wr_id_terms[16*slot +: 16] = {16{holds[slot]}} & wr_id;
            assign wr_offset_terms[8*slot +: 8] = {8{holds[slot]}} & offset[7:0];
            assign wr_size_terms[8*slot +: 8] = {8{holds[slot]}} & packets;
        end
    endgenerate

    wire x_uses_cpl;
    wire x_uses_rtx;
    wire x_uses_continuation;

    event_resources u_x_resources (
        .kind(x_kind),
        .uses_grant(),
        .uses_cpl(x_uses_cpl),
        .uses_rtx(x_uses_rtx),
        .uses_continuation(x_uses_continuation)
    );

    // G1 register
    reg g1_run_valid;
    reg g1_post_fatal;
    reg g1_reserving;
    reg [9:0] g1_qp;
    reg [23:0] g1_start;
    reg g1_found;
    reg [INDEX_BITS-1:0] g1_found_index;
    reg [7:0] g1_next_distance;
    reg [15:0] g1_wr_id;
    reg [7:0] g1_wr_offset;
    reg [7:0] g1_wr_size;
    wire g1_clock;

    clock_gate u_g1_gate (
        .clk(clk),
        .enable(x_valid & (x_run_valid | x_post_fatal)),
        .scan_enable(scan_en),
        .gated_clk(g1_clock)
    );

    always @(posedge clk) begin
        if (rst) begin
            g1_run_valid <= 1'b0;
            g1_post_fatal <= 1'b0;
            g1_reserving <= 1'b0;
        end else begin
            g1_run_valid <= x_valid & x_run_valid;
            g1_post_fatal <= x_valid & x_post_fatal;
            g1_reserving <= x_valid & x_uses_continuation;
        end
    end

    always @(posedge g1_clock) begin
        g1_qp <= x_qp;
        g1_start <= x_run_start;
        g1_found <= found;
        g1_found_index <= found_index;
        g1_next_distance <= next_distance;
        g1_wr_id <= wr_id_terms[15:0] | wr_id_terms[31:16] | wr_id_terms[47:32] | wr_id_terms[63:48];
        g1_wr_offset <= wr_offset_terms[7:0] | wr_offset_terms[15:8] | wr_offset_terms[23:16] | wr_offset_terms[31:24];
        g1_wr_size <= wr_size_terms[7:0] | wr_size_terms[15:8] | wr_size_terms[23:16] | wr_size_terms[31:24];
    end

    // G2: run length and continuation
    wire [INDEX_BITS-1:0] found_step = g1_found_index - g1_start[INDEX_BITS-1:0];
    wire [7:0] ack_distance = (g1_found & (found_step != {INDEX_BITS{1'b0}})) ? {{(8-INDEX_BITS){1'b0}}, found_step} : WINDOW;
    wire [7:0] wr_remaining = g1_wr_size - g1_wr_offset;
    wire [7:0] open_distance = (ack_distance < g1_next_distance) ? ack_distance : g1_next_distance;
    wire clipped = (wr_remaining < open_distance);
    wire [7:0] run_length = clipped ? wr_remaining : open_distance;
    wire [6:0] run_last = run_length[6:0] - 7'd1;
    wire post = (g1_run_valid & clipped) | g1_post_fatal;

    // G2 register
    reg command_valid;
    reg [63:0] command;
    wire g2_clock;

    clock_gate u_g2_gate (
        .clk(clk),
        .enable(g1_run_valid | g1_post_fatal),
        .scan_enable(scan_en),
        .gated_clk(g2_clock)
    );

    always @(posedge clk) begin
        if (rst) begin
            command_valid <= 1'b0;
            cont_valid <= 1'b0;
            cont_release <= 1'b0;
        end else begin
            command_valid <= g1_run_valid;
            cont_valid <= post;
            cont_release <= g1_reserving & ~post;
        end
    end

    always @(posedge g2_clock) begin
        command <= {run_last, g1_wr_offset[6:0], g1_start, g1_wr_id, g1_qp};
        cont_kind <= g1_post_fatal;
        cont_qp <= g1_qp;
        cont_psn <= g1_start + {16'd0, wr_remaining};
    end

    assign count_rtx = command_valid;

    // retransmit queue and port register
    wire rtx_store_write;
    wire [5:0] rtx_store_write_address;
    wire rtx_store_read;
    wire [5:0] rtx_store_read_address;
    wire [63:0] rtx_read_data;
    wire rtx_pop = rtx_valid & rtx_ready;

    regfile_fifo #(
        .WIDTH(64)
    ) u_rtx_queue (
        .clk(clk),
        .rst(rst),
        .push(command_valid),
        .push_data(command),
        .pop(rtx_pop),
        .head_valid(rtx_valid),
        .head_data(rtx_data),
        .next_valid(),
        .next_data(),
        .store_write(rtx_store_write),
        .store_write_address(rtx_store_write_address),
        .store_read(rtx_store_read),
        .store_read_address(rtx_store_read_address),
        .store_read_data(rtx_read_data)
    );

    regfile_64x64 u_rtx_fifo (
        .clk(clk),
        .write_enable(rtx_store_write),
        .write_address(rtx_store_write_address),
        .write_data(command),
        .read_enable(rtx_store_read),
        .read_address(rtx_store_read_address),
        .read_data(rtx_read_data)
    );

    // W1 completion word, formed from the X results so that the WR id select stays out of the loop
    reg w1_cpl_valid;
    reg [30:0] w1_cpl_data;
    wire [15:0] cpl_wr_id = ({16{x_cpl_slot[0]}} & x_wr_records[15:0]) | ({16{x_cpl_slot[1]}} & x_wr_records[79:64])
        | ({16{x_cpl_slot[2]}} & x_wr_records[143:128]) | ({16{x_cpl_slot[3]}} & x_wr_records[207:192]);

    always @(posedge clk) begin
        if (rst)
            w1_cpl_valid <= 1'b0;
        else
            w1_cpl_valid <= x_valid & x_cpl_valid;
    end

    wire cpl_clock;

    clock_gate u_cpl_gate (
        .clk(clk),
        .enable(x_valid & x_cpl_valid),
        .scan_enable(scan_en),
        .gated_clk(cpl_clock)
    );

    always @(posedge cpl_clock)
        w1_cpl_data <= {x_cpl_status, x_cpl_count, cpl_wr_id, x_qp};

    // grant and completion queues, heads are the port registers
    wire [61:0] grant_head;
    wire [30:0] cpl_head;
    wire grant_pop = grant_valid & grant_ready;
    wire cpl_pop = cpl_valid & cpl_ready;

    register_fifo #(
        .WIDTH(62),
        .DEPTH(GRANT_QUEUE_DEPTH)
    ) u_grant_queue (
        .clk(clk),
        .rst(rst),
        .push(x_valid & x_grant_valid),
        .push_data(x_grant_data[61:0]),
        .pop(grant_pop),
        .head_valid(grant_valid),
        .head_data(grant_head),
        .count()
    );

    register_fifo #(
        .WIDTH(31),
        .DEPTH(CPL_QUEUE_DEPTH)
    ) u_cpl_queue (
        .clk(clk),
        .rst(rst),
        .push(w1_cpl_valid),
        .push_data(w1_cpl_data),
        .pop(cpl_pop),
        .head_valid(cpl_valid),
        .head_data(cpl_head),
        .count()
    );

    assign grant_data = {2'b00, grant_head};
    assign cpl_data = {1'b0, cpl_head};

    // credit returns
    reg grant_popped;
    reg cpl_popped;
    reg cpl_skipped;
    reg rtx_popped;
    reg rtx_skipped;

    always @(posedge clk) begin
        if (rst) begin
            grant_popped <= 1'b0;
            cpl_popped <= 1'b0;
            cpl_skipped <= 1'b0;
            rtx_popped <= 1'b0;
            rtx_skipped <= 1'b0;
        end else begin
            grant_popped <= grant_pop;
            cpl_popped <= cpl_pop;
            cpl_skipped <= x_valid & x_uses_cpl & ~x_cpl_valid;
            rtx_popped <= rtx_pop;
            rtx_skipped <= x_valid & x_uses_rtx & ~x_run_valid;
        end
    end

    assign grant_credit = grant_popped;
    assign cpl_credit = {1'b0, cpl_popped} + {1'b0, cpl_skipped};
    assign rtx_credit = {1'b0, rtx_popped} + {1'b0, rtx_skipped};

    // status counter pulses
    always @(posedge clk) begin
        if (rst) begin
            count_grant <= 1'b0;
            count_reject <= 1'b0;
            count_cpl <= 1'b0;
            count_timeout <= 1'b0;
        end else begin
            count_grant <= x_valid & x_grant_valid & (x_grant_data[1:0] == 2'd0);
            count_reject <= x_valid & x_grant_valid & (x_grant_data[1:0] != 2'd0);
            count_cpl <= x_valid & x_cpl_valid;
            count_timeout <= x_valid & x_timeout_hit;
        end
    end

endmodule
