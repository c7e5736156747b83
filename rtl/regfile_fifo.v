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
    reg [6:0] stored;
    reg read_pending;

    wire store_empty = (stored == 7'd0);
    wire bypass = store_empty & ~read_pending & (spare_count != 2'd2);
    wire arrival = read_pending | (push & bypass);
    wire [WIDTH-1:0] arrival_data = read_pending ? store_read_data : push_data;
    wire head_free = ~head_valid | pop;
    wire [2:0] held = {2'b00, head_valid} + {1'b0, spare_count} + {2'b00, read_pending};

    assign store_write = push & ~bypass;
    assign store_read = ~store_empty & (held <= 3'd2);

    // head and spares, oldest first
    always @(posedge clk) begin
        if (rst) begin
            head_valid <= 1'b0;
        end else if (head_free) begin
            head_valid <= (spare_count != 2'd0) | arrival;
        end
    end

    always @(posedge clk) begin
        if (head_free) begin
            if (spare_count != 2'd0) begin
                head_data <= spare0;
            end else if (arrival) begin
                head_data <= arrival_data;
            end
        end
    end

    always @(posedge clk) begin
        if (head_free) begin
            if (spare_count == 2'd2) begin
                spare0 <= spare1;
            end else if (arrival & (spare_count == 2'd1)) begin
                spare0 <= arrival_data;
            end
        end else if (arrival & (spare_count == 2'd0)) begin
            spare0 <= arrival_data;
        end
    end

    always @(posedge clk) begin
        if (arrival & ~head_free & (spare_count == 2'd1)) begin
            spare1 <= arrival_data;
        end
    end

    always @(posedge clk) begin
        if (rst) begin
            spare_count <= 2'd0;
        end else if (head_free) begin
            spare_count <= spare_count - {1'b0, spare_count != 2'd0} + {1'b0, arrival & (spare_count != 2'd0)};
        end else begin
            spare_count <= spare_count + {1'b0, arrival};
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
