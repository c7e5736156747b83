module first_one_index #(
  parameter WIDTH = 256,
  parameter LOG_WIDTH = 8
) (
  input      [WIDTH-1:0]     value,
  output reg [LOG_WIDTH-1:0] index,
  output reg                 found
);

  reg [WIDTH-1:0]           node_found;
  reg [WIDTH-1:0]           pair_found;
  reg [WIDTH*LOG_WIDTH-1:0] node_index;
  reg [WIDTH*LOG_WIDTH-1:0] pair_index;
  integer level;
  integer node;

  // binary tree, the lower half wins at every node
  always @* begin
    node_found = value;
    node_index = {WIDTH*LOG_WIDTH{1'b0}};
    for (level = 1; level <= LOG_WIDTH; level = level + 1) begin
      pair_found = {WIDTH{1'b0}};
      pair_index = {WIDTH*LOG_WIDTH{1'b0}};
      for (node = 0; node < (WIDTH >> level); node = node + 1) begin
        pair_found[node] = node_found[2*node] | node_found[2*node+1];
        if (node_found[2*node])
          pair_index[node*LOG_WIDTH +: LOG_WIDTH] = node_index[2*node*LOG_WIDTH +: LOG_WIDTH];
        else
          pair_index[node*LOG_WIDTH +: LOG_WIDTH] = node_index[(2*node+1)*LOG_WIDTH +: LOG_WIDTH] | (1 << (level - 1));
      end
      node_found = pair_found;
      node_index = pair_index;
    end
    index = node_index[LOG_WIDTH-1:0];
    found = node_found[0];
  end

endmodule
