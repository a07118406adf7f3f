// One bank of the bucket store: parameter and stub SRAM behind one clock gate.
module dd_bank #(
  parameter logic [2:0] BANK = 3'd0
) (
  input  logic        clk,
  input  logic        scan_en,

  input  logic        read_valid,
  input  logic [7:0]  read_addr,

  input  logic        port_valid,
  input  logic [2:0]  port_bank,
  input  logic [7:0]  port_addr,
  input  logic [63:0] port_param,
  input  logic [63:0] port_stub,

  output logic [63:0] read_param,
  output logic [63:0] read_stub
);

  // PORT
  // The scheduler never grants a read on the bank that the fill writes in the
  // same cycle, so the write simply takes the pins.
  logic       write;
  logic       access;
  logic [7:0] addr;
  logic       bank_clk;

  assign write = port_valid & (port_bank == BANK);
  assign access = write | read_valid;
  assign addr = write ? port_addr : read_addr;

  dd_icg u_icg (
    .clk         (clk),
    .enable      (access),
    .test_enable (scan_en),
    .gated_clk   (bank_clk)
  );

  // MACROS
  dd_sram_256x64 u_param (
    .clk   (bank_clk),
    .ce    (access),
    .we    (write),
    .addr  (addr),
    .wdata (port_param),
    .rdata (read_param)
  );

  dd_sram_256x64 u_stub (
    .clk   (bank_clk),
    .ce    (access),
    .we    (write),
    .addr  (addr),
    .wdata (port_stub),
    .rdata (read_stub)
  );

  // CHECKS
  one_access_per_cycle: assert property (@(posedge clk) !(write && read_valid));

endmodule
