module regfile_fifo #(
    parameter WIDTH = 64
) (
    input clk,
    input rst,
    input push,
    input [WIDTH-1:0] push_data,
    input pop,
    output reg head_valid,
    output reg [WIDTH-1:0] head_data,
    output next_valid,
    output [WIDTH-1:0] next_data,
    output store_write,
    output reg [5:0] store_write_address,
    output store_read,
    output reg [5:0] store_read_address,
    input [WIDTH-1:0] store_read_data
);

    // the register file returns data two edges after the write. two spare
    // registers behind the head keep the drain at one word a cycle, and words
    // bypass the register file while it and the read in flight are empty.
    reg [1:0] spare_count;
    reg [WIDTH-1:0] spare0;
    reg [WIDTH-1:0] spare1;
    reg spare_read;
    reg spare_write;
    reg [6:0] stored;
    reg read_pending;

    wire store_empty = (stored == 7'd0);
    wire bypass = store_empty & ~read_pending & (spare_count != 2'd2);
    wire arrival = read_pending | (push & bypass);
    wire [WIDTH-1:0] arrival_data = read_pending ? store_read_data : push_data;
    wire head_free = ~head_valid | pop;
    wire spare_ready = (spare_count != 2'd0);
    wire [WIDTH-1:0] spare_data = spare_read ? spare1 : spare0;
    wire [WIDTH-1:0] head_next = spare_ready ? spare_data : arrival_data;
    wire head_load = head_free & (spare_ready | arrival);
    wire spare_kept = arrival & ~(head_free & ~spare_ready);
    wire spare_taken = head_free & spare_ready;
    wire [2:0] held = {2'b00, head_valid} + {1'b0, spare_count} + {2'b00, read_pending};

    // word behind the head, from the spares
    assign next_valid = spare_ready;
    assign next_data = spare_data;
    assign store_write = push & ~bypass;
    assign store_read = ~store_empty & (held <= 3'd2);

    // head register
    // pop selects between the held word and one prepared from registers, so
    // the consumer's ready reaches the head and a few pointers, never the spares.
    always @(posedge clk) begin
        if (rst) begin
            head_valid <= 1'b0;
        end else if (head_free) begin
            head_valid <= spare_ready | arrival;
        end
    end

    always @(posedge clk) begin
        if (head_load) begin
            head_data <= head_next;
        end
    end

    // spare ring
    // every arrival is written at the write pointer, which moves only when the
    // word stays. at most three words are held, so a full ring is written only
    // in the cycle its oldest word moves to the head.
    always @(posedge clk) begin
        if (arrival & ~spare_write) begin
            spare0 <= arrival_data;
        end
    end

    always @(posedge clk) begin
        if (arrival & spare_write) begin
            spare1 <= arrival_data;
        end
    end

    always @(posedge clk) begin
        if (rst) begin
            spare_count <= 2'd0;
            spare_read <= 1'b0;
            spare_write <= 1'b0;
        end else begin
            spare_count <= spare_count + {1'b0, spare_kept} - {1'b0, spare_taken};
            spare_read <= spare_read ^ spare_taken;
            spare_write <= spare_write ^ spare_kept;
        end
    end

    // register file pointers
    always @(posedge clk) begin
        if (rst) begin
            stored <= 7'd0;
            read_pending <= 1'b0;
            store_write_address <= 6'd0;
            store_read_address <= 6'd0;
        end else begin
            stored <= stored + {6'd0, store_write} - {6'd0, store_read};
            read_pending <= store_read;
            if (store_write) begin
                store_write_address <= store_write_address + 6'd1;
            end
            if (store_read) begin
                store_read_address <= store_read_address + 6'd1;
            end
        end
    end

endmodule
