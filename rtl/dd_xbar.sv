// Bank-select multiplexers from the eight banks to the lanes.
module dd_xbar #(
  parameter int LANES = 8
) (
  input  logic                  clk,

  input  logic [LANES-1:0]      deliver_valid,
  input  logic [LANES-1:0][2:0] deliver_bank,

  input  logic [7:0][63:0]      read_param,
  input  logic [7:0][63:0]      read_stub,

  output logic [LANES-1:0][123:0] record
);

  // SELECT REGISTERS
  // The select of each lane is kept one-hot so that the multiplexer is a
  // single AND-OR level behind the SRAM outputs.
  logic [7:0] select [LANES];

  always_ff @(posedge clk) begin
    for (int l = 0; l < LANES; l++) begin
      for (int b = 0; b < 8; b++) begin
        select[l][b] <= deliver_valid[l] & (deliver_bank[l] == 3'(b));
      end
    end
  end

  // MULTIPLEXERS
  for (genvar l = 0; l < LANES; l++) begin : g_lane
    for (genvar j = 0; j < 124; j++) begin : g_bit
      logic [7:0] column;
      for (genvar b = 0; b < 8; b++) begin : g_bank
        if (j < 64) begin : g_param
          assign column[b] = read_param[b][j];
        end else begin : g_stub
          assign column[b] = read_stub[b][j - 64];
        end
      end
      assign record[l][j] = |(select[l] & column);
    end
  end

endmodule
