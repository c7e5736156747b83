module control_registers (
    input  wire        clk,
    input  wire        rst,
    input  wire        scan_en,
    input  wire        ring_rst,
    input  wire        request,
    input  wire        request_write,
    input  wire [7:0]  request_address,
    input  wire [15:0] request_data,
    output reg         acknowledge,
    output reg  [31:0] response_data,
    output reg  [1:0]  response_status,
    output reg         cfg_enable,
    output reg  [14:0] cfg_timeout,
    output reg  [15:0] cfg_tick_div,
    output reg  [3:0]  cfg_retry_limit,
    input  wire        count_grant,
    input  wire        count_reject,
    input  wire        count_ack,
    input  wire        count_rtx,
    input  wire        count_timeout,
    input  wire        count_cpl
);

    localparam ADDRESS_ID = 8'h00;
    localparam ADDRESS_CONTROL = 8'h01;
    localparam ADDRESS_TIMEOUT = 8'h02;
    localparam ADDRESS_TICK_DIV = 8'h03;
    localparam ADDRESS_RETRY_LIMIT = 8'h04;
    localparam ADDRESS_GRANTS = 8'h08;
    localparam ADDRESS_REJECTS = 8'h09;
    localparam ADDRESS_ACK_EVENTS = 8'h0A;
    localparam ADDRESS_RTX_COMMANDS = 8'h0B;
    localparam ADDRESS_TIMEOUTS = 8'h0C;
    localparam ADDRESS_COMPLETIONS = 8'h0D;

    localparam ID_VALUE = 32'h7E1D_0001;

    localparam STATUS_OK = 2'd0;
    localparam STATUS_ERROR = 2'd2;

    localparam STATE_WAIT_LOW = 2'd0;
    localparam STATE_READY = 2'd1;
    localparam STATE_ACCESS = 2'd2;
    localparam STATE_HOLD = 2'd3;

    // crossings from the ring domain
    wire request_seen;
    wire ring_reset_seen;
    reg  ring_reset_seen_last;
    wire ring_down;

    sync_2ff u_request_sync (
        .clk (clk),
        .d   (request),
        .q   (request_seen)
    );

    sync_2ff u_ring_reset_sync (
        .clk (clk),
        .d   (ring_rst),
        .q   (ring_reset_seen)
    );

    assign ring_down = ring_reset_seen | ring_reset_seen_last;

    always @(posedge clk) begin
        ring_reset_seen_last <= ring_reset_seen;
    end

    // handshake
    reg  [1:0] state;
    wire       capture;
    wire       perform;

    assign capture = ~rst & ~ring_down & (state == STATE_READY) & request_seen;
    assign perform = ~rst & ~ring_down & (state == STATE_ACCESS);

    // after any reset wait for the request to be seen low, so that a request raised before the reset is never served twice
    always @(posedge clk) begin
        if (rst | ring_down) begin
            state <= STATE_WAIT_LOW;
            acknowledge <= 1'b0;
        end else begin
            case (state)
                STATE_WAIT_LOW: begin
                    if (~request_seen) begin
                        state <= STATE_READY;
                    end
                end
                STATE_READY: begin
                    if (request_seen) begin
                        state <= STATE_ACCESS;
                    end
                end
                STATE_ACCESS: begin
                    acknowledge <= 1'b1;
                    state <= STATE_HOLD;
                end
                default: begin
                    if (~request_seen) begin
                        acknowledge <= 1'b0;
                        state <= STATE_READY;
                    end
                end
            endcase
        end
    end

    // request capture
    wire        capture_clock;
    reg         access_write;
    reg  [7:0]  access_address;
    reg  [15:0] access_data;

    clock_gate u_capture_gate (
        .clk         (clk),
        .enable      (capture),
        .scan_enable (scan_en),
        .gated_clk   (capture_clock)
    );

    always @(posedge capture_clock) begin
        access_write <= request_write;
        access_address <= request_address;
        access_data <= request_data;
    end

    // status counters
    reg         grant_pulse;
    reg         reject_pulse;
    reg         ack_pulse;
    reg         rtx_pulse;
    reg         timeout_pulse;
    reg         cpl_pulse;
    wire [31:0] grants;
    wire [31:0] rejects;
    wire [31:0] ack_events;
    wire [31:0] rtx_commands;
    wire [31:0] timeouts;
    wire [31:0] completions;

    always @(posedge clk) begin
        if (rst) begin
            grant_pulse <= 1'b0;
            reject_pulse <= 1'b0;
            ack_pulse <= 1'b0;
            rtx_pulse <= 1'b0;
            timeout_pulse <= 1'b0;
            cpl_pulse <= 1'b0;
        end else begin
            grant_pulse <= count_grant;
            reject_pulse <= count_reject;
            ack_pulse <= count_ack;
            rtx_pulse <= count_rtx;
            timeout_pulse <= count_timeout;
            cpl_pulse <= count_cpl;
        end
    end

    status_counter u_grants (
        .clk       (clk),
        .rst       (rst),
        .scan_en   (scan_en),
        .increment (grant_pulse),
        .count     (grants)
    );

    status_counter u_rejects (
        .clk       (clk),
        .rst       (rst),
        .scan_en   (scan_en),
        .increment (reject_pulse),
        .count     (rejects)
    );

    status_counter u_ack_events (
        .clk       (clk),
        .rst       (rst),
        .scan_en   (scan_en),
        .increment (ack_pulse),
        .count     (ack_events)
    );

    status_counter u_rtx_commands (
        .clk       (clk),
        .rst       (rst),
        .scan_en   (scan_en),
        .increment (rtx_pulse),
        .count     (rtx_commands)
    );

    status_counter u_timeouts (
        .clk       (clk),
        .rst       (rst),
        .scan_en   (scan_en),
        .increment (timeout_pulse),
        .count     (timeouts)
    );

    status_counter u_completions (
        .clk       (clk),
        .rst       (rst),
        .scan_en   (scan_en),
        .increment (cpl_pulse),
        .count     (completions)
    );

    // register read and status
    reg  [31:0] read_value;
    reg         read_known;
    reg         writable;

    always @(*) begin
        read_value = 32'd0;
        read_known = 1'b1;
        writable = 1'b0;
        case (access_address)
            ADDRESS_ID: begin
                read_value = ID_VALUE;
            end
            ADDRESS_CONTROL: begin
                read_value = {31'd0, cfg_enable};
                writable = 1'b1;
            end
            ADDRESS_TIMEOUT: begin
                read_value = {17'd0, cfg_timeout};
                writable = 1'b1;
            end
            ADDRESS_TICK_DIV: begin
                read_value = {16'd0, cfg_tick_div};
                writable = 1'b1;
            end
            ADDRESS_RETRY_LIMIT: begin
                read_value = {28'd0, cfg_retry_limit};
                writable = 1'b1;
            end
            ADDRESS_GRANTS: begin
                read_value = grants;
            end
            ADDRESS_REJECTS: begin
                read_value = rejects;
            end
            ADDRESS_ACK_EVENTS: begin
                read_value = ack_events;
            end
            ADDRESS_RTX_COMMANDS: begin
                read_value = rtx_commands;
            end
            ADDRESS_TIMEOUTS: begin
                read_value = timeouts;
            end
            ADDRESS_COMPLETIONS: begin
                read_value = completions;
            end
            default: begin
                read_known = 1'b0;
            end
        endcase
    end

    wire response_clock;

    clock_gate u_response_gate (
        .clk         (clk),
        .enable      (perform),
        .scan_enable (scan_en),
        .gated_clk   (response_clock)
    );

    always @(posedge response_clock) begin
        response_data <= read_value;
        response_status <= (read_known & (writable | ~access_write)) ? STATUS_OK : STATUS_ERROR;
    end

    // configuration registers
    wire write_strobe;
    wire control_clock;
    wire timeout_clock;
    wire tick_div_clock;
    wire retry_limit_clock;

    assign write_strobe = perform & access_write;

    clock_gate u_control_gate (
        .clk         (clk),
        .enable      (rst | (write_strobe & (access_address == ADDRESS_CONTROL))),
        .scan_enable (scan_en),
        .gated_clk   (control_clock)
    );

    clock_gate u_timeout_gate (
        .clk         (clk),
        .enable      (rst | (write_strobe & (access_address == ADDRESS_TIMEOUT))),
        .scan_enable (scan_en),
        .gated_clk   (timeout_clock)
    );

    clock_gate u_tick_div_gate (
        .clk         (clk),
        .enable      (rst | (write_strobe & (access_address == ADDRESS_TICK_DIV))),
        .scan_enable (scan_en),
        .gated_clk   (tick_div_clock)
    );

    clock_gate u_retry_limit_gate (
        .clk         (clk),
        .enable      (rst | (write_strobe & (access_address == ADDRESS_RETRY_LIMIT))),
        .scan_enable (scan_en),
        .gated_clk   (retry_limit_clock)
    );

    always @(posedge control_clock) begin
        cfg_enable <= rst ? 1'b1 : access_data[0];
    end

    always @(posedge timeout_clock) begin
        cfg_timeout <= rst ? 15'd512 : access_data[14:0];
    end

    always @(posedge tick_div_clock) begin
        cfg_tick_div <= rst ? 16'd0 : access_data[15:0];
    end

    always @(posedge retry_limit_clock) begin
        cfg_retry_limit <= rst ? 4'd7 : access_data[3:0];
    end

endmodule
