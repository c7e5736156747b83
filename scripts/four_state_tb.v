`timescale 1ns/1ps

module four_state_tb;

    // clocks, with ring_clk offset so that the two edges never line up
    localparam real CLK_HALF = 0.6024;
    localparam real RING_HALF = 5.0;
    localparam real RESET_NS = 40.0;
    localparam IDLE_CYCLES = 400;
    localparam TAIL_CYCLES = 300;
    localparam WAIT_LIMIT = 2000;

    `include "telde_rtx_ports.vh"

    initial drive_idle_inputs;

    always #(CLK_HALF) clk = ~clk;
    initial begin
        #3.3;
        forever #(RING_HALF) ring_clk = ~ring_clk;
    end

    // unknown-value monitor, armed when both resets are released
    reg checking = 1'b0;
    integer samples = 0;
    integer unknowns = 0;
    integer grants = 0;
    integer completions = 0;
    integer commands = 0;
    integer ring_flits = 0;

    // each signal is reported at its first unknown sample only
    reg [10:0] reported = 11'd0;

    task report_unknown;
        input integer index;
        input [8*16-1:0] name;
        begin
            unknowns = unknowns + 1;
            if (!reported[index]) begin
                reported[index] = 1'b1;
                $display("four_state: FAIL %0s unknown at %0.3f ns", name, $realtime);
            end
        end
    endtask

    always @(negedge clk) begin
        if (checking) begin
            samples = samples + 1;
            if (^send_req_ready === 1'bx) report_unknown(0, "send_req_ready");
            if (^ack_ready === 1'bx) report_unknown(1, "ack_ready");
            if (^grant_valid === 1'bx) report_unknown(2, "grant_valid");
            if (^cpl_valid === 1'bx) report_unknown(3, "cpl_valid");
            if (^rtx_valid === 1'bx) report_unknown(4, "rtx_valid");
            if (^scan_out === 1'bx) report_unknown(5, "scan_out");
            if (grant_valid === 1'b1 && ^grant_data === 1'bx) report_unknown(6, "grant_data");
            if (cpl_valid === 1'b1 && ^cpl_data === 1'bx) report_unknown(7, "cpl_data");
            if (rtx_valid === 1'b1 && ^rtx_data === 1'bx) report_unknown(8, "rtx_data");
            if (grant_valid === 1'b1 && grant_ready) grants = grants + 1;
            if (cpl_valid === 1'b1 && cpl_ready) completions = completions + 1;
            if (rtx_valid === 1'b1 && rtx_ready) commands = commands + 1;
        end
    end

    always @(negedge ring_clk) begin
        if (checking) begin
            samples = samples + 1;
            if (^ring_out_valid === 1'bx) report_unknown(9, "ring_out_valid");
            if (^ring_out_data === 1'bx) report_unknown(10, "ring_out_data");
            if (ring_out_valid === 1'b1) ring_flits = ring_flits + 1;
        end
    end

    // stimulus
    integer waited;

    task send_request;
        input [63:0] word;
        begin
            @(posedge clk) #0.1;
            send_req_valid = 1'b1;
            send_req_data = word;
            waited = 0;
            @(posedge clk);
            while (send_req_ready !== 1'b1 && waited < WAIT_LIMIT) begin
                waited = waited + 1;
                @(posedge clk);
            end
            #0.1;
            send_req_valid = 1'b0;
            send_req_data = 64'd0;
            if (waited >= WAIT_LIMIT) begin
                $display("four_state: FAIL send_req_ready never accepted %h", word);
                unknowns = unknowns + 1;
            end
        end
    endtask

    task ack_event;
        input [127:0] word;
        begin
            @(posedge clk) #0.1;
            ack_valid = 1'b1;
            ack_data = word;
            waited = 0;
            @(posedge clk);
            while (ack_ready !== 1'b1 && waited < WAIT_LIMIT) begin
                waited = waited + 1;
                @(posedge clk);
            end
            #0.1;
            ack_valid = 1'b0;
            ack_data = 128'd0;
            if (waited >= WAIT_LIMIT) begin
                $display("four_state: FAIL ack_ready never accepted %h", word);
                unknowns = unknowns + 1;
            end
        end
    endtask

    task ring_packet;
        input [31:0] header;
        input [31:0] data;
        begin
            @(posedge ring_clk) #0.1;
            ring_in_valid = 1'b1;
            ring_in_data = header;
            @(posedge ring_clk) #0.1;
            ring_in_data = data;
            @(posedge ring_clk) #0.1;
            ring_in_valid = 1'b0;
            ring_in_data = 32'd0;
        end
    endtask

    task idle;
        input integer cycles;
        begin
            repeat (cycles) @(posedge clk);
        end
    endtask

    // send word: opcode, QP, WR id, packet count, initial PSN
    function [63:0] send_word;
        input [1:0] opcode;
        input [9:0] qp;
        input [15:0] wr_id;
        input [7:0] packets;
        input [23:0] psn;
        send_word = {4'd0, psn, packets, wr_id, qp, opcode};
    endfunction

    // ACK word: kind, QP, cumulative PSN, SACK first and last
    function [127:0] ack_word;
        input [1:0] kind;
        input [9:0] qp;
        input [23:0] cumulative;
        input [23:0] first;
        input [23:0] last;
        ack_word = {44'd0, last, first, cumulative, qp, kind};
    endfunction

    initial begin
        // both resets together at their minimum length, from an unknown start
        #(RESET_NS);
        rst_n = 1'b1;
        ring_rst_n = 1'b1;
        checking = 1'b1;

        // idle through the init sweep
        idle(IDLE_CYCLES);
        if (send_req_ready !== 1'b1 || ack_ready !== 1'b1) begin
            $display("four_state: FAIL readies not high %0d cycles after reset (send %b, ack %b)",
                IDLE_CYCLES, send_req_ready, ack_ready);
            unknowns = unknowns + 1;
        end

        // a few events
        send_request(send_word(2'd1, 10'd5, 16'd0, 8'd0, 24'd100));
        send_request(send_word(2'd0, 10'd5, 16'd7, 8'd4, 24'd0));
        send_request(send_word(2'd0, 10'd9, 16'd8, 8'd1, 24'd0));
        idle(20);
        ack_event(ack_word(2'd0, 10'd5, 24'd102, 24'd0, 24'd0));
        ack_event(ack_word(2'd2, 10'd5, 24'd102, 24'd103, 24'd103));
        ack_event(ack_word(2'd1, 10'd5, 24'd102, 24'd0, 24'd0));
        ring_packet(32'h1000_0000, 32'd0);
        ring_packet(32'h2000_0000, 32'd0);
        ring_packet(32'h3000_0004, 32'd3);
        idle(TAIL_CYCLES);

        $display("four_state: %0d samples, %0d grants, %0d completions, %0d retransmit commands, %0d ring flits",
            samples, grants, completions, commands, ring_flits);
        if (grants == 0 || ring_flits == 0) begin
            $display("four_state: FAIL the events reached no grant or no ring output");
            unknowns = unknowns + 1;
        end
        if (unknowns == 0) begin
            $display("four_state: PASS");
        end else begin
            $display("four_state: FAIL (%0d unknown samples or missed events)", unknowns);
        end
        $finish;
    end

endmodule
