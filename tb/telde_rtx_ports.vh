// ports

reg clk = 1'b0;
reg rst_n;
reg ring_clk = 1'b0;
reg ring_rst_n;
reg send_req_valid;
wire send_req_ready;
reg [63:0] send_req_data;
wire grant_valid;
reg grant_ready;
wire [63:0] grant_data;
wire cpl_valid;
reg cpl_ready;
wire [31:0] cpl_data;
wire rtx_valid;
reg rtx_ready;
wire [63:0] rtx_data;
reg ack_valid;
wire ack_ready;
reg [127:0] ack_data;
reg ring_in_valid;
reg [31:0] ring_in_data;
wire ring_out_valid;
wire [31:0] ring_out_data;
reg scan_en;
reg test_mode;
reg [23:0] scan_in;
wire [23:0] scan_out;

// instance
telde_rtx dut (
    .clk(clk),
    .rst_n(rst_n),
    .ring_clk(ring_clk),
    .ring_rst_n(ring_rst_n),
    .send_req_valid(send_req_valid),
    .send_req_ready(send_req_ready),
    .send_req_data(send_req_data),
    .grant_valid(grant_valid),
    .grant_ready(grant_ready),
    .grant_data(grant_data),
    .cpl_valid(cpl_valid),
    .cpl_ready(cpl_ready),
    .cpl_data(cpl_data),
    .rtx_valid(rtx_valid),
    .rtx_ready(rtx_ready),
    .rtx_data(rtx_data),
    .ack_valid(ack_valid),
    .ack_ready(ack_ready),
    .ack_data(ack_data),
    .ring_in_valid(ring_in_valid),
    .ring_in_data(ring_in_data),
    .ring_out_valid(ring_out_valid),
    .ring_out_data(ring_out_data),
    .scan_en(scan_en),
    .test_mode(test_mode),
    .scan_in(scan_in),
    .scan_out(scan_out)
);

// inputs idle, resets asserted
task drive_idle_inputs;
  begin
    rst_n = 1'b0;
    ring_rst_n = 1'b0;
    send_req_valid = 1'b0;
    send_req_data = 64'd0;
    grant_ready = 1'b1;
    cpl_ready = 1'b1;
    rtx_ready = 1'b1;
    ack_valid = 1'b0;
    ack_data = 128'd0;
    ring_in_valid = 1'b0;
    ring_in_data = 32'd0;
    scan_en = 1'b0;
    test_mode = 1'b0;
    scan_in = 24'd0;
  end
endtask
