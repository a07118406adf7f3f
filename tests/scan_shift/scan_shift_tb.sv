`timescale 1ns/1ps

module scan_shift_tb;

  localparam int  CHAINS       = 16;
  localparam int  PATTERN_BITS = 64;
  localparam real HALF_NS      = 5.0;     // 100 MHz shift on both clocks
  localparam real PCLK_SKEW_NS = 3.0;
  localparam real SAMPLE_NS    = 1.0;     // after the falling edge
  localparam int  REPORT_LIMIT = 4;       // mismatches printed per chain

  // PORTS
  logic         clk         = 1'b0;
  logic         rst_n       = 1'b1;
  logic         trk_valid   = 1'b0;
  wire          trk_ready;
  logic [127:0] trk_data    = '0;
  wire          srv_valid;
  logic         srv_ready   = 1'b0;
  wire  [127:0] srv_data;
  logic         pclk        = 1'b0;
  logic         presetn     = 1'b1;
  logic         apb_psel    = 1'b0;
  logic         apb_penable = 1'b0;
  logic         apb_pwrite  = 1'b0;
  logic [11:0]  apb_paddr   = '0;
  logic [31:0]  apb_pwdata  = '0;
  wire  [31:0]  apb_prdata;
  wire          apb_pready;
  wire          apb_pslverr;
  logic         scan_en     = 1'b1;
  logic [15:0]  scan_in     = '0;
  wire  [15:0]  scan_out;

  dumbleyung_dr dut (
    .clk         (clk),
    .rst_n       (rst_n),
    .trk_valid   (trk_valid),
    .trk_ready   (trk_ready),
    .trk_data    (trk_data),
    .srv_valid   (srv_valid),
    .srv_ready   (srv_ready),
    .srv_data    (srv_data),
    .pclk        (pclk),
    .presetn     (presetn),
    .apb_psel    (apb_psel),
    .apb_penable (apb_penable),
    .apb_pwrite  (apb_pwrite),
    .apb_paddr   (apb_paddr),
    .apb_pwdata  (apb_pwdata),
    .apb_prdata  (apb_prdata),
    .apb_pready  (apb_pready),
    .apb_pslverr (apb_pslverr),
    .scan_en     (scan_en),
    .scan_in     (scan_in),
    .scan_out    (scan_out)
  );

  // CHAINS
  // One word a chain from the netlist trace: [31] on pclk, [30] inverting, [23:0] flops.
  logic [31:0] chain_word [CHAINS];
  int          length [CHAINS];
  bit          invert [CHAINS];
  bit          on_pclk [CHAINS];
  int          seen [CHAINS];
  int          mismatches [CHAINS];
  string       chains_file;

  initial begin
    if (!$value$plusargs("chains=%s", chains_file)) begin
      $display("SCAN_SHIFT FAIL no +chains file");
      $finish;
    end
    $readmemh(chains_file, chain_word);
    for (int c = 0; c < CHAINS; c++) begin
      length[c]     = int'(chain_word[c][23:0]);
      invert[c]     = chain_word[c][30];
      on_pclk[c]    = chain_word[c][31];
      seen[c]       = 0;
      mismatches[c] = 0;
    end
  end

  // PATTERN
  // A fixed hash of chain and bit index, so that the expected bit needs no history.
  function automatic bit pattern(input int chain, input int index);
    logic [31:0] mix;
    mix = (32'(index) * 32'h9E37_79B1) ^ (32'(chain) * 32'h85EB_CA6B);
    mix = mix ^ (mix >> 15);
    mix = mix * 32'h2C1B_3C6D;
    return mix[17] ^ mix[29];
  endfunction

  // CLOCKS
  always #(HALF_NS) clk = ~clk;

  initial begin
    #(PCLK_SKEW_NS);
    forever #(HALF_NS) pclk = ~pclk;
  end

  // SHIFT
  // At each falling edge a chain's output is checked and its next input bit is applied. After k rising edges a
  // chain of L flops shows the bit that was applied before edge k - L + 1.
  task automatic shift(input bit use_pclk);
    int edges;
    int last;
    last = 0;
    for (int c = 0; c < CHAINS; c++) begin
      if (on_pclk[c] == use_pclk && length[c] + PATTERN_BITS > last) last = length[c] + PATTERN_BITS;
    end
    for (edges = 0; edges <= last; edges++) begin
      if (use_pclk) @(negedge pclk);
      else @(negedge clk);
      #(SAMPLE_NS);
      for (int c = 0; c < CHAINS; c++) begin
        if (on_pclk[c] != use_pclk) continue;
        if (edges >= length[c] && edges < length[c] + PATTERN_BITS) begin
          if (scan_out[c] !== (pattern(c, edges - length[c]) ^ invert[c])) begin
            mismatches[c]++;
            if (mismatches[c] <= REPORT_LIMIT) begin
              $display("scan_shift: chain %0d: scan_out is %b after %0d edges, expected %b", c, scan_out[c], edges,
                       pattern(c, edges - length[c]) ^ invert[c]);
            end
          end else begin
            seen[c]++;
          end
        end
        scan_in[c] = pattern(c, edges);
      end
    end
  endtask

  // VERDICT
  initial begin
    int failed;
    int flops;
    #(2 * HALF_NS);
    fork
      shift(1'b0);
      shift(1'b1);
    join
    failed = 0;
    flops = 0;
    for (int c = 0; c < CHAINS; c++) begin
      flops += length[c];
      if (mismatches[c] != 0 || seen[c] != PATTERN_BITS) begin
        failed++;
        $display("SCAN_SHIFT FAIL chain %0d (%0s, %0d flops): %0d of %0d bits wrong", c, on_pclk[c] ? "pclk" : "clk",
                 length[c], PATTERN_BITS - seen[c], PATTERN_BITS);
      end else begin
        $display("scan_shift: chain %0d (%0s, %0d flops, %0s): %0d bits seen after %0d edges", c,
                 on_pclk[c] ? "pclk" : "clk", length[c], invert[c] ? "inverted" : "true", PATTERN_BITS, length[c]);
      end
    end
    if (failed == 0) $display("SCAN_SHIFT PASS %0d chains, %0d flops", CHAINS, flops);
    $finish;
  end

  // WATCHDOG
  initial begin
    #10ms;
    $display("SCAN_SHIFT FAIL watchdog");
    $finish;
  end

endmodule
