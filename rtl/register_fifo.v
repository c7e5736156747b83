module register_fifo #(
    parameter WIDTH = 32,
    parameter DEPTH = 4
) (
    input clk,
    input rst,
    input push,
    input [WIDTH-1:0] push_data,
    input pop,
    output reg head_valid,
    output reg [WIDTH-1:0] head_data,
    output [$clog2(DEPTH+1)-1:0] count
);

    localparam STORE_DEPTH = DEPTH - 1;
    localparam POINTER_BITS = (STORE_DEPTH > 1) ? $clog2(STORE_DEPTH) : 1;
    localparam COUNT_BITS = $clog2(DEPTH + 1);
    localparam integer LAST_SLOT = STORE_DEPTH - 1;

    reg [WIDTH-1:0] store [0:STORE_DEPTH-1];
    reg [POINTER_BITS-1:0] write_pointer;
    reg [POINTER_BITS-1:0] read_pointer;
    reg [COUNT_BITS-1:0] stored;

    wire head_free = ~head_valid | pop;
    wire store_empty = (stored == {COUNT_BITS{1'b0}});
    wire refill = head_free & ~store_empty;
    wire push_to_head = push & head_free & store_empty;
    wire push_to_store = push & ~push_to_head;
    wire [POINTER_BITS-1:0] write_pointer_next = (write_pointer == LAST_SLOT[POINTER_BITS-1:0]) ? {POINTER_BITS{1'b0}} : write_pointer + 1'b1;
    wire [POINTER_BITS-1:0] read_pointer_next = (read_pointer == LAST_SLOT[POINTER_BITS-1:0]) ? {POINTER_BITS{1'b0}} : read_pointer + 1'b1;

    assign count = stored + {{(COUNT_BITS-1){1'b0}}, head_valid};

    // head
    always @(posedge clk) begin
        if (rst) begin
            head_valid <= 1'b0;
        end else if (head_free) begin
            head_valid <= push | ~store_empty;
        end
    end

    always @(posedge clk) begin
        if (refill) begin
            head_data <= store[read_pointer];
        end else if (push_to_head) begin
            head_data <= push_data;
        end
    end

    // store
    always @(posedge clk) begin
        if (push_to_store) begin
            store[write_pointer] <= push_data;
        end
    end

    always @(posedge clk) begin
        if (rst) begin
            write_pointer <= {POINTER_BITS{1'b0}};
            read_pointer <= {POINTER_BITS{1'b0}};
            stored <= {COUNT_BITS{1'b0}};
        end else begin
            if (push_to_store) begin
                write_pointer <= write_pointer_next;
            end
            if (refill) begin
                read_pointer <= read_pointer_next;
            end
            stored <= stored + {{(COUNT_BITS-1){1'b0}}, push_to_store} - {{(COUNT_BITS-1){1'b0}}, refill};
        end
    end

endmodule
