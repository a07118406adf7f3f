// One-hot decode of a 10-bit slot number through two 32-way halves.
module dd_slot_decode (
  input  logic          enable,
  input  logic [9:0]    slot,
  output logic [1023:0] onehot
);

  logic [31:0] high;
  logic [31:0] low;

  for (genvar i = 0; i < 32; i++) begin : g_half
    assign high[i] = enable & (slot[9:5] == 5'(i));
    assign low[i] = slot[4:0] == 5'(i);
  end

  for (genvar s = 0; s < 1024; s++) begin : g_slot
    assign onehot[s] = high[s / 32] & low[s % 32];
  end

endmodule
