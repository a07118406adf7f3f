// Lowest set bit of a vector as a one-hot vector, through a logarithmic prefix.
module dd_first_one #(
  parameter int WIDTH = 8
) (
  input  logic [WIDTH-1:0] bits,
  output logic [WIDTH-1:0] first
);

  localparam int STEPS = $clog2(WIDTH);

  // PREFIX OR
  logic [WIDTH-1:0] prefix [STEPS+1];

  assign prefix[0] = bits;

  for (genvar s = 0; s < STEPS; s++) begin : g_step
    for (genvar i = 0; i < WIDTH; i++) begin : g_bit
      if (i >= (1 << s)) begin : g_merge
        assign prefix[s + 1][i] = prefix[s][i] | prefix[s][i - (1 << s)];
      end else begin : g_keep
        assign prefix[s + 1][i] = prefix[s][i];
      end
    end
  end

  // ONE-HOT
  assign first[0] = bits[0];

  for (genvar i = 1; i < WIDTH; i++) begin : g_first
    assign first[i] = bits[i] & ~prefix[STEPS][i - 1];
  end

endmodule
