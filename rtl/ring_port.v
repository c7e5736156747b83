module ring_port (
    input  wire        ring_clock,
    input  wire        ring_rst,
    input  wire        core_rst,
    input  wire        ring_in_valid,
    input  wire [31:0] ring_in_data,
    output reg         ring_out_valid,
    output reg  [31:0] ring_out_data,
    output reg         request,
    output reg         request_write,
    output reg  [7:0]  request_address,
    output reg  [31:0] request_data,
    input  wire        acknowledge,
    input  wire [31:0] response_data,
    input  wire [1:0]  response_status
);

    localparam TYPE_ENUM = 4'd1;
    localparam TYPE_READ = 4'd2;
    localparam TYPE_WRITE = 4'd3;
    localparam TYPE_READ_RESPONSE = 4'd4;
    localparam TYPE_WRITE_RESPONSE = 4'd5;

    localparam STATUS_BUSY = 2'd1;
    localparam STATUS_ERROR = 2'd2;

    localparam ACCESS_IDLE = 3'd0;
    localparam ACCESS_DATA = 3'd1;
    localparam ACCESS_START = 3'd2;
    localparam ACCESS_WAIT = 3'd3;
    localparam ACCESS_RESPOND = 3'd4;

    // crossings from the core domain
    wire acknowledge_seen;
    wire core_reset_seen;
    reg  core_reset_seen_last;
    wire core_down;

    sync_2ff u_acknowledge_sync (
        .clk (ring_clock),
        .d   (acknowledge),
        .q   (acknowledge_seen)
    );

    sync_2ff u_core_reset_sync (
        .clk (ring_clock),
        .d   (core_rst),
        .q   (core_reset_seen)
    );

    assign core_down = core_reset_seen | core_reset_seen_last;

    always @(posedge ring_clock) begin
        core_reset_seen_last <= core_reset_seen;
    end

    // incoming flit
    reg        data_phase;
    reg        taking;
    reg        node_numbered;
    reg  [7:0] node_number;
    wire [3:0] in_type;
    wire [7:0] in_node;
    wire       in_header;
    wire       in_enum;
    wire       in_access;
    wire       pass_valid;
    wire [31:0] pass_data;

    assign in_type = ring_in_data[31:28];
    assign in_node = ring_in_data[27:20];
    assign in_header = ring_in_valid & ~data_phase;
    assign in_enum = in_header & (in_type == TYPE_ENUM);
    assign in_access = in_header & node_numbered & (in_node == node_number) & ((in_type == TYPE_READ) | (in_type == TYPE_WRITE));
    assign pass_valid = ring_in_valid & ~in_access & ~(data_phase & taking);
    assign pass_data = in_enum ? {in_type, in_node + 8'd1, ring_in_data[19:0]} : ring_in_data;

    // framing also runs in reset, and a packet whose header arrives then is dropped whole so that its data flit is never read as a header
    always @(posedge ring_clock) begin
        data_phase <= in_header;
        taking <= in_header & (ring_rst | in_access);
    end

    always @(posedge ring_clock) begin
        if (ring_rst) begin
            node_numbered <= 1'b0;
            node_number <= 8'd0;
        end else if (in_enum) begin
            node_numbered <= 1'b1;
            node_number <= in_node;
        end
    end

    // held access and handshake
    reg  [2:0] access_state;
    reg  [1:0] access_status;
    reg        busy_valid;
    reg        busy_write;
    reg  [7:0] busy_address;
    reg        send_data_next;
    reg        send_busy;
    wire       access_free;
    wire       response_ready;
    wire       own_start;
    wire       own_busy;

    assign access_free = access_state == ACCESS_IDLE;
    assign response_ready = access_state == ACCESS_RESPOND;

    always @(posedge ring_clock) begin
        if (ring_rst) begin
            access_state <= ACCESS_IDLE;
            request <= 1'b0;
        end else begin
            case (access_state)
                ACCESS_IDLE: begin
                    if (in_access) begin
                        access_state <= ACCESS_DATA;
                    end
                end
                ACCESS_DATA: begin
                    access_state <= ACCESS_START;
                end
                ACCESS_START: begin
                    if (core_down) begin
                        access_state <= ACCESS_RESPOND;
                    end else if (~acknowledge_seen) begin
                        request <= 1'b1;
                        access_state <= ACCESS_WAIT;
                    end
                end
                ACCESS_WAIT: begin
                    if (core_down | acknowledge_seen) begin
                        request <= 1'b0;
                        access_state <= ACCESS_RESPOND;
                    end
                end
                ACCESS_RESPOND: begin
                    if (send_data_next & ~send_busy) begin
                        access_state <= ACCESS_IDLE;
                    end
                end
                default: begin
                    access_state <= ACCESS_IDLE;
                end
            endcase
        end
    end

    // request fields, then the response, in the same registers
    always @(posedge ring_clock) begin
        if (access_free & in_access) begin
            request_write <= in_type == TYPE_WRITE;
            request_address <= ring_in_data[7:0];
        end
        if (access_state == ACCESS_DATA) begin
            request_data <= ring_in_data;
        end
        if ((access_state == ACCESS_START) & core_down) begin
            access_status <= STATUS_ERROR;
            request_data <= request_write ? request_data : 32'd0;
        end
        if ((access_state == ACCESS_WAIT) & core_down) begin
            access_status <= STATUS_ERROR;
            request_data <= request_write ? request_data : 32'd0;
        end else if ((access_state == ACCESS_WAIT) & acknowledge_seen) begin
            access_status <= response_status;
            request_data <= request_write ? request_data : response_data;
        end
    end

    // busy answer for an access that finds one held
    always @(posedge ring_clock) begin
        if (ring_rst) begin
            busy_valid <= 1'b0;
        end else if (in_access & ~access_free & ~busy_valid) begin
            busy_valid <= 1'b1;
        end else if (send_data_next & send_busy) begin
            busy_valid <= 1'b0;
        end
    end

    always @(posedge ring_clock) begin
        if (in_access & ~access_free & ~busy_valid) begin
            busy_write <= in_type == TYPE_WRITE;
            busy_address <= ring_in_data[7:0];
        end
    end

    // insertion buffer and output
    reg  [1:0]  queue_count;
    reg  [31:0] queue_head;
    reg  [31:0] queue_tail;
    wire        own_flit;
    wire        queue_pop;
    wire        queue_push;
    wire [31:0] own_header;
    wire [31:0] own_data;

    // a packet of our own starts only with the buffer empty and never between a passing header and its data
    assign own_start = ~send_data_next & (response_ready | busy_valid) & (queue_count == 2'd0) & ~(data_phase & pass_valid);
    assign own_busy = ~response_ready;
    assign own_flit = own_start | send_data_next;
    assign queue_pop = ~own_flit & (queue_count != 2'd0);
    assign queue_push = pass_valid & (own_flit | (queue_count != 2'd0));

    assign own_header = own_busy ? {(busy_write ? TYPE_WRITE_RESPONSE : TYPE_READ_RESPONSE), node_number, STATUS_BUSY, 10'd0, busy_address}
                                 : {(request_write ? TYPE_WRITE_RESPONSE : TYPE_READ_RESPONSE), node_number, access_status, 10'd0, request_address};
    assign own_data = send_busy ? 32'd0 : request_data;

    always @(posedge ring_clock) begin
        if (ring_rst) begin
            send_data_next <= 1'b0;
            send_busy <= 1'b0;
        end else begin
            send_data_next <= own_start;
            if (own_start) begin
                send_busy <= own_busy;
            end
        end
    end

    always @(posedge ring_clock) begin
        if (ring_rst) begin
            queue_count <= 2'd0;
        end else if (queue_push & ~queue_pop) begin
            queue_count <= queue_count + 2'd1;
        end else if (queue_pop & ~queue_push) begin
            queue_count <= queue_count - 2'd1;
        end
    end

    always @(posedge ring_clock) begin
        if (queue_pop) begin
            queue_head <= (queue_push & (queue_count == 2'd1)) ? pass_data : queue_tail;
        end else if (queue_push & (queue_count == 2'd0)) begin
            queue_head <= pass_data;
        end
        if (queue_push & (queue_count != 2'd0)) begin
            queue_tail <= pass_data;
        end
    end

    always @(posedge ring_clock) begin
        if (ring_rst) begin
            ring_out_valid <= 1'b0;
            ring_out_data <= 32'd0;
        end else if (own_start) begin
            ring_out_valid <= 1'b1;
            ring_out_data <= own_header;
        end else if (send_data_next) begin
            ring_out_valid <= 1'b1;
            ring_out_data <= own_data;
        end else if (queue_count != 2'd0) begin
            ring_out_valid <= 1'b1;
            ring_out_data <= queue_head;
        end else begin
            ring_out_valid <= pass_valid;
            ring_out_data <= pass_valid ? pass_data : 32'd0;
        end
    end

endmodule
