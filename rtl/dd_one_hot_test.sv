// Tells whether a vector has no bit set or at most one, through a balanced tree.
module dd_one_hot_test #(
  parameter int WIDTH = 8
) (
  input  logic [WIDTH-1:0] bits,
  output logic             none,
  output logic             at_most_one
);

  localparam int LEVELS = $clog2(WIDTH);
  localparam int SIZE = 1 << LEVELS;

  // REDUCTION TREE
  // Each node keeps whether its leaves hold any bit and whether they hold
  // more than one.
  logic [SIZE-1:0] any [LEVELS+1];
  logic [SIZE-1:0] many [LEVELS+1];

  for (genvar i = 0; i < SIZE; i++) begin : g_leaf
    if (i < WIDTH) begin : g_bit
      assign any[0][i] = bits[i];
    end else begin : g_pad
      assign any[0][i] = 1'b0;
    end
    assign many[0][i] = 1'b0;
  end

  for (genvar level = 0; level < LEVELS; level++) begin : g_level
    for (genvar i = 0; i < (SIZE >> (level + 1)); i++) begin : g_node
      assign any[level + 1][i] = any[level][2 * i] | any[level][2 * i + 1];
      assign many[level + 1][i] = many[level][2 * i] | many[level][2 * i + 1]
                                | (any[level][2 * i] & any[level][2 * i + 1]);
    end
    for (genvar i = (SIZE >> (level + 1)); i < SIZE; i++) begin : g_unused
      assign any[level + 1][i] = 1'b0;
      assign many[level + 1][i] = 1'b0;
    end
  end

  assign none = ~any[LEVELS][0];
  assign at_most_one = ~many[LEVELS][0];

endmodule
