module ring_node (
    input  wire        clk,
    input  wire        rst,
    input  wire        scan_en,
    input  wire        ring_clock,
    input  wire        ring_rst,
    input  wire        ring_in_valid,
    input  wire [31:0] ring_in_data,
    output wire        ring_out_valid,
    output wire [31:0] ring_out_data,
    output wire        cfg_enable,
    output wire [14:0] cfg_timeout,
    output wire [15:0] cfg_tick_div,
    output wire [3:0]  cfg_retry_limit,
    input  wire        count_grant,
    input  wire        count_reject,
    input  wire        count_ack,
    input  wire        count_rtx,
    input  wire        count_timeout,
    input  wire        count_cpl
);

    wire        request;
    wire        request_write;
    wire [7:0]  request_address;
    wire [31:0] request_data;
    wire        acknowledge;
    wire [31:0] response_data;
    wire [1:0]  response_status;

    ring_port u_port (
        .ring_clock      (ring_clock),
        .ring_rst        (ring_rst),
        .core_rst        (rst),
        .ring_in_valid   (ring_in_valid),
        .ring_in_data    (ring_in_data),
        .ring_out_valid  (ring_out_valid),
        .ring_out_data   (ring_out_data),
        .request         (request),
        .request_write   (request_write),
        .request_address (request_address),
        .request_data    (request_data),
        .acknowledge     (acknowledge),
        .response_data   (response_data),
        .response_status (response_status)
    );

    control_registers u_registers (
        .clk             (clk),
        .rst             (rst),
        .scan_en         (scan_en),
        .ring_rst        (ring_rst),
        .request         (request),
        .request_write   (request_write),
        .request_address (request_address),
        .request_data    (request_data[15:0]),
        .acknowledge     (acknowledge),
        .response_data   (response_data),
        .response_status (response_status),
        .cfg_enable      (cfg_enable),
        .cfg_timeout     (cfg_timeout),
        .cfg_tick_div    (cfg_tick_div),
        .cfg_retry_limit (cfg_retry_limit),
        .count_grant     (count_grant),
        .count_reject    (count_reject),
        .count_ack       (count_ack),
        .count_rtx       (count_rtx),
        .count_timeout   (count_timeout),
        .count_cpl       (count_cpl)
    );

endmodule
