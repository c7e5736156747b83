module status_counter (
    input  wire        clk,
    input  wire        rst,
    input  wire        scan_en,
    input  wire        increment,
    output reg  [31:0] count
);

    wire counter_clock;

    clock_gate u_gate (
        .clk         (clk),
        .enable      (rst | increment),
        .scan_enable (scan_en),
        .gated_clk   (counter_clock)
    );

    always @(posedge counter_clock) begin
        if (rst) begin
            count <= 32'd0;
        end else begin
            count <= count + 32'd1;
        end
    end

endmodule
