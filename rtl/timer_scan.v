module timer_scan (
    input  wire        clk,
    input  wire        rst,
    input  wire        scan_en,
    input  wire [14:0] cfg_timeout,
    input  wire [15:0] cfg_tick_div,
    input  wire        arm_valid,
    input  wire [9:0]  arm_qp,
    output reg         fire_valid,
    output reg  [9:0]  fire_qp,
    input  wire        fire_ready,
    output reg         timer_init_done
);

    // tick counter
    reg  [15:0] divider;
    reg         tick;
    reg  [14:0] now;
    reg  [14:0] armed_deadline;
    wire [14:0] now_next;

    assign now_next = now + {14'd0, tick};

    always @(posedge clk) begin
        if (rst) begin
            divider <= 16'd0;
            tick <= 1'b0;
            now <= 15'd0;
            armed_deadline <= 15'd0;
        end else begin
            if (divider >= cfg_tick_div) begin
                divider <= 16'd0;
                tick <= 1'b1;
            end else begin
                divider <= divider + 16'd1;
                tick <= 1'b0;
            end
            now <= now_next;
            armed_deadline <= now_next + cfg_timeout;
        end
    end

    // scan sequence
    reg  [5:0]   scan_row;
    reg  [63:0]  scan_select;
    reg          read_pending;
    reg          row_full;
    reg  [5:0]   read_row;
    reg          write_pending;
    reg  [5:0]   visit_row;
    reg  [15:0]  fire_mask;
    reg          mask_empty;
    reg  [15:0]  arm_snapshot;
    reg  [255:0] row_read;
    reg  [255:0] row_write;
    wire         visit;
    wire         memory_read;
    wire         memory_write;
    wire [5:0]   memory_address;
    wire [255:0] memory_data;

    // a row is read, captured, updated and written on four edges, and rows overlap two apart
    assign visit = row_full & mask_empty;
    assign memory_read = timer_init_done & ~read_pending & mask_empty;
    assign memory_write = (~timer_init_done & ~rst) | (timer_init_done & ~memory_read & write_pending);
    assign memory_address = (timer_init_done & ~memory_read) ? visit_row : scan_row;

    always @(posedge clk) begin
        if (rst) begin
            timer_init_done <= 1'b0;
            scan_row <= 6'd0;
            scan_select <= 64'd1;
            read_pending <= 1'b0;
            row_full <= 1'b0;
            write_pending <= 1'b0;
        end else begin
            if (~timer_init_done | memory_read) begin
                scan_row <= scan_row + 6'd1;
                scan_select <= {scan_select[62:0], scan_select[63]};
            end
            if (~timer_init_done & (scan_row == 6'd63)) begin
                timer_init_done <= 1'b1;
            end
            read_pending <= memory_read;
            if (read_pending) begin
                row_full <= 1'b1;
            end else if (visit) begin
                row_full <= 1'b0;
            end
            if (visit) begin
                write_pending <= 1'b1;
            end else if (memory_write) begin
                write_pending <= 1'b0;
            end
        end
    end

    // a row is judged against now as it stood in the cycle of its read, the cycle whose arm bits it takes,
    // however long its visit then waits for the fire mask
    reg  [14:0] read_now;
    reg  [14:0] read_deadline;

    always @(posedge clk) begin
        if (memory_read) begin
            read_row <= scan_row;
            read_now <= now;
            read_deadline <= armed_deadline;
        end
        if (visit) begin
            visit_row <= read_row;
        end
    end

    sram_64x256 u_deadline (
        .clk        (clk),
        .enable     (memory_read | memory_write),
        .write      (memory_write),
        .address    (memory_address),
        .write_data (row_write),
        .read_data  (memory_data)
    );

    // timer row registers
    wire read_clock;
    wire write_clock;

    clock_gate u_read_gate (
        .clk         (clk),
        .enable      (read_pending),
        .scan_enable (scan_en),
        .gated_clk   (read_clock)
    );

    always @(posedge read_clock) begin
        row_read <= memory_data;
    end

    wire [255:0] row_next;
    wire [15:0]  row_fires;

    genvar entry;
    generate
        for (entry = 0; entry < 16; entry = entry + 1) begin : g_entry
            wire [15:0] stored;
            wire [13:0] carry;
            wire        expired;

            assign stored = row_read[16 * entry + 15 : 16 * entry];

            // read_now - deadline as read_now + ~deadline + 1, of which only the top bit is needed
            prefix_scan #(
                .WIDTH (14)
            ) u_age (
                .generate_in  ({read_now[13:1] & ~stored[13:1], read_now[0] | ~stored[0]}),
                .propagate_in (read_now[13:0] | ~stored[13:0]),
                .carry_out    (carry)
            );

            assign expired = stored[15] & ~(read_now[14] ^ ~stored[14] ^ carry[13]);
            assign row_fires[entry] = ~arm_snapshot[entry] & expired;
            assign row_next[16 * entry + 15 : 16 * entry] = arm_snapshot[entry] ? {1'b1, read_deadline} : (expired ? 16'd0 : stored);
        end
    endgenerate

    clock_gate u_write_gate (
        .clk         (clk),
        .enable      (visit | rst),
        .scan_enable (scan_en),
        .gated_clk   (write_clock)
    );

    always @(posedge write_clock) begin
        if (rst) begin
            row_write <= 256'd0;
        end else begin
            row_write <= row_next;
        end
    end

    // arm vector, gated by row
    reg         arm_request;
    reg  [9:0]  arm_request_qp;
    wire [15:0] arm_bit;
    wire [15:0] arm_of_row [0:63];

    // arms are registered on entry, because they come from the far end of the context pipeline and fan out to every row
    always @(posedge clk) begin
        if (rst) begin
            arm_request <= 1'b0;
        end else begin
            arm_request <= arm_valid;
        end
    end

    always @(posedge clk) begin
        arm_request_qp <= arm_qp;
    end

    assign arm_bit = {15'd0, arm_request} << arm_request_qp[3:0];

    genvar row;
    generate
        for (row = 0; row < 64; row = row + 1) begin : g_arm_row
            reg  [15:0] armed;
            wire        arm_set;
            wire        arm_taken;
            wire        arm_clock;

            assign arm_set = arm_request & (arm_request_qp[9:4] == row);
            assign arm_taken = memory_read & scan_select[row];
            assign arm_of_row[row] = armed & {16{scan_select[row]}};

            clock_gate u_arm_gate (
                .clk         (clk),
                .enable      (arm_set | arm_taken | rst),
                .scan_enable (scan_en),
                .gated_clk   (arm_clock)
            );

            // an arm that arrives in the cycle its row is taken stays set for the next visit
            always @(posedge arm_clock) begin
                if (rst) begin
                    armed <= 16'd0;
                end else if (arm_taken) begin
                    armed <= arm_set ? arm_bit : 16'd0;
                end else begin
                    armed <= armed | arm_bit;
                end
            end
        end
    endgenerate

    reg     [15:0] arm_selected;
    integer        select_row;

    always @(*) begin
        arm_selected = 16'd0;
        for (select_row = 0; select_row < 64; select_row = select_row + 1) begin
            arm_selected = arm_selected | arm_of_row[select_row];
        end
    end

    always @(posedge clk) begin
        if (memory_read) begin
            arm_snapshot <= arm_selected;
        end
    end

    // fire mask
    wire        fire_slot_free;
    wire [15:0] fire_lowest;
    reg  [3:0]  fire_index;
    integer     bit_index;

    assign fire_slot_free = ~fire_valid | fire_ready;
    assign fire_lowest = fire_mask & (~fire_mask + 16'd1);

    always @(*) begin
        fire_index = 4'd0;
        for (bit_index = 0; bit_index < 16; bit_index = bit_index + 1) begin
            if (fire_lowest[bit_index]) begin
                fire_index = bit_index[3:0];
            end
        end
    end

    // the empty flag is kept as a register of its own, because the scan control fans out from it to every arm row
    always @(posedge clk) begin
        if (rst) begin
            fire_mask <= 16'd0;
            mask_empty <= 1'b1;
            fire_valid <= 1'b0;
        end else begin
            if (visit) begin
                fire_mask <= row_fires;
                mask_empty <= row_fires == 16'd0;
            end else if (fire_slot_free) begin
                fire_mask <= fire_mask & ~fire_lowest;
                mask_empty <= (fire_mask & ~fire_lowest) == 16'd0;
            end
            if (fire_slot_free) begin
                fire_valid <= fire_mask != 16'd0;
            end
        end
    end

    always @(posedge clk) begin
        if (rst) begin
            fire_qp <= 10'd0;
        end else if (fire_slot_free & (fire_mask != 16'd0)) begin
            fire_qp <= {visit_row, fire_index};
        end
    end

endmodule
