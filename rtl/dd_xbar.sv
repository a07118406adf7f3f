// Bank-select multiplexers from the eight banks to the lanes and the merger.
module dd_xbar #(
  parameter int LANES = 10
) (
  input  logic                   clk,

  input  logic [LANES-1:0]       deliver_valid,
  input  logic [LANES-1:0][7:0]  deliver_select,
  input  logic                   load_valid,
  input  logic [2:0]             load_bank,
  input  logic                   reread_read,
  input  logic [2:0]             reread_bank,

  input  logic [7:0][63:0]       read_param,
  input  logic [7:0][63:0]       read_stub,

  output logic [LANES-1:0][59:0] candidate_stub,
  output logic [LANES-1:0][5:0]  candidate_quality,
  output logic [123:0]           load_record,
  output logic [59:0]            reread_stub
);

  // SELECT REGISTERS
  // Every select is kept one-hot so that each multiplexer is a single AND-OR
  // level behind the SRAM outputs. The selects are stored inverted, because
  // the kit's flops have an inverted output alone.
  logic [7:0] lane_select_n [LANES];
  logic [7:0] load_select_n;
  logic [7:0] reread_select_n;
  logic [7:0] lane_select [LANES];
  logic [7:0] load_select;
  logic [7:0] reread_select;

  always_ff @(posedge clk) begin
    for (int l = 0; l < LANES; l++) begin
      lane_select_n[l] <= ~(deliver_select[l] & {8{deliver_valid[l]}});
    end
    for (int b = 0; b < 8; b++) begin
      load_select_n[b]   <= ~(load_valid & (load_bank == 3'(b)));
      reread_select_n[b] <= ~(reread_read & (reread_bank == 3'(b)));
    end
  end

  for (genvar l = 0; l < LANES; l++) begin : g_select
    assign lane_select[l] = ~lane_select_n[l];
  end

  assign load_select = ~load_select_n;
  assign reread_select = ~reread_select_n;

  // CANDIDATE WORDS
  for (genvar l = 0; l < LANES; l++) begin : g_lane
    for (genvar j = 0; j < 60; j++) begin : g_stub
      logic [7:0] column;
      for (genvar b = 0; b < 8; b++) begin : g_bank
        assign column[b] = read_stub[b][j];
      end
      assign candidate_stub[l][j] = |(lane_select[l] & column);
    end

    for (genvar j = 0; j < 6; j++) begin : g_quality
      logic [7:0] column;
      for (genvar b = 0; b < 8; b++) begin : g_bank
        assign column[b] = read_param[b][58 + j];
      end
      assign candidate_quality[l][j] = |(lane_select[l] & column);
    end
  end

  // REFERENCE RECORD AND RE-READ STUB WORD
  for (genvar j = 0; j < 124; j++) begin : g_record
    logic [7:0] column;
    for (genvar b = 0; b < 8; b++) begin : g_bank
      if (j < 64) begin : g_param
        assign column[b] = read_param[b][j];
      end else begin : g_stub
        assign column[b] = read_stub[b][j - 64];
      end
    end
    assign load_record[j] = |(load_select & column);
  end

  for (genvar j = 0; j < 60; j++) begin : g_reread
    logic [7:0] column;
    for (genvar b = 0; b < 8; b++) begin : g_bank
      assign column[b] = read_stub[b][j];
    end
    assign reread_stub[j] = |(reread_select & column);
  end

  // The stub SRAM pads its word with four zero bits.
  logic [7:0] unused_pad;

  for (genvar b = 0; b < 8; b++) begin : g_pad
    assign unused_pad[b] = ^read_stub[b][63:60];
  end

endmodule
