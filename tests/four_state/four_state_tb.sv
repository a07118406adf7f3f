`timescale 1ns/1ps

module four_state_tb;

  localparam real CLK_HALF_NS   = 0.499;
  localparam real PCLK_HALF_NS  = 5.0;
  localparam real SAMPLE_NS     = 0.2;     // settling after a clock edge
  localparam int  RESET_PCLK    = 10;      // both resets, in pclk cycles
  localparam int  MODE_SETTLE   = 2;       // scan_en low before the resets end, in pclk cycles
  localparam int  APB_TIMEOUT   = 200;     // pclk cycles
  localparam int  TRACK_TIMEOUT = 200;     // clk cycles
  localparam int  OUTPUT_WAIT   = 4000;    // clk cycles for the empty event to leave
  localparam int  QUIET_CYCLES  = 200;
  localparam int  REPORT_LIMIT  = 10;

  localparam logic [3:0] TYPE_HEADER  = 4'd1;
  localparam logic [3:0] TYPE_TRAILER = 4'd2;

  // PORTS
  logic         clk         = 1'b0;
  logic         rst_n       = 1'b0;
  logic         trk_valid   = 1'bx;
  wire          trk_ready;
  logic [127:0] trk_data    = 'x;
  wire          srv_valid;
  logic         srv_ready   = 1'bx;
  wire  [127:0] srv_data;
  logic         pclk        = 1'b0;
  logic         presetn     = 1'b0;
  logic         apb_psel    = 1'bx;
  logic         apb_penable = 1'bx;
  logic         apb_pwrite  = 1'bx;
  logic [11:0]  apb_paddr   = 'x;
  logic [31:0]  apb_pwdata  = 'x;
  wire  [31:0]  apb_prdata;
  wire          apb_pready;
  wire          apb_pslverr;
  logic         scan_en     = 1'bx;
  logic [15:0]  scan_in     = 'x;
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

  // CLOCKS
  always #(CLK_HALF_NS) clk = ~clk;
  always #(PCLK_HALF_NS) pclk = ~pclk;

  // WATCH
  bit clk_watch  = 1'b0;
  bit pclk_watch = 1'b0;
  int clk_cycles = 0;
  int pclk_cycles = 0;
  int unknowns   = 0;
  int failures   = 0;

  task automatic fail(input string message);
    failures++;
    $display("FOUR_STATE FAIL %s", message);
  endtask

  always @(posedge clk) begin
    #(SAMPLE_NS);
    if (clk_watch) begin
      clk_cycles++;
      if ($isunknown(trk_ready) || $isunknown(srv_valid)) begin
        unknowns++;
        if (unknowns <= REPORT_LIMIT) begin
          $display("four_state: unknown at %0.3f ns: trk_ready %b srv_valid %b", $realtime, trk_ready, srv_valid);
        end
      end
    end
  end

  always @(posedge pclk) begin
    #(SAMPLE_NS);
    if (pclk_watch) begin
      pclk_cycles++;
      if ($isunknown(apb_pready) || $isunknown(apb_pslverr)) begin
        unknowns++;
        if (unknowns <= REPORT_LIMIT) begin
          $display("four_state: unknown at %0.3f ns: apb_pready %b apb_pslverr %b", $realtime, apb_pready, apb_pslverr);
        end
      end
    end
  end

  // RESET
  // Every input but the two resets is unknown until the resets end. scan_en is the mode pin and settles low a
  // little earlier, because an unknown scan_en reaches every scan multiplexer of the netlist and no reset could
  // then clear a flop.
  initial begin
    repeat (RESET_PCLK - MODE_SETTLE) @(negedge pclk);
    scan_en = 1'b0;
    repeat (MODE_SETTLE) @(negedge pclk);
    presetn     = 1'b1;
    apb_psel    = 1'b0;
    apb_penable = 1'b0;
    apb_pwrite  = 1'b0;
    apb_paddr   = '0;
    apb_pwdata  = '0;
    scan_in     = '0;
    @(negedge clk);
    rst_n     = 1'b1;
    trk_valid = 1'b0;
    trk_data  = '0;
    srv_ready = 1'b1;
    $display("four_state: resets released at %0.3f ns", $realtime);
  end

  always @(posedge presetn) begin
    @(posedge pclk);
    pclk_watch = 1'b1;
  end

  always @(posedge rst_n) begin
    @(posedge clk);
    clk_watch = 1'b1;
  end

  // APB READ
  // Ready is sampled in the middle of the cycle, so a high sample means a transfer at the next rising edge.
  task automatic apb_read(input logic [11:0] address);
    int waited;
    @(negedge pclk);
    apb_psel   = 1'b1;
    apb_pwrite = 1'b0;
    apb_paddr  = address;
    @(negedge pclk);
    apb_penable = 1'b1;
    waited = 0;
    #(SAMPLE_NS);
    while (apb_pready !== 1'b1 && waited < APB_TIMEOUT) begin
      @(negedge pclk);
      #(SAMPLE_NS);
      waited++;
    end
    if (apb_pready !== 1'b1) begin
      fail($sformatf("no apb_pready within %0d pclk cycles", APB_TIMEOUT));
    end else begin
      $display("four_state: APB read of 0x%03h: data 0x%08h, pslverr %b", address, apb_prdata, apb_pslverr);
    end
    @(posedge pclk);
    @(negedge pclk);
    apb_psel    = 1'b0;
    apb_penable = 1'b0;
  endtask

  // TRACK WORD
  task automatic send_word(input logic [127:0] word);
    int waited;
    @(negedge clk);
    trk_valid = 1'b1;
    trk_data  = word;
    waited = 0;
    #(SAMPLE_NS);
    while (trk_ready !== 1'b1 && waited < TRACK_TIMEOUT) begin
      @(negedge clk);
      #(SAMPLE_NS);
      waited++;
    end
    if (trk_ready !== 1'b1) fail($sformatf("trk_ready not high within %0d clk cycles", TRACK_TIMEOUT));
    @(posedge clk);
    @(negedge clk);
    trk_valid = 1'b0;
    trk_data  = '0;
  endtask

  // OUTPUT
  int words_out = 0;

  always @(negedge clk) begin
    #(SAMPLE_NS);
    if (clk_watch && srv_valid === 1'b1 && srv_ready === 1'b1) begin
      words_out++;
      $display("four_state: output word %0d, type %0d", words_out, srv_data[127:124]);
    end
  end

  // SEQUENCE
  // After the resets, one APB read and one empty event (a header and a trailer) make every control output move
  // at least once.
  initial begin
    wait (clk_watch && pclk_watch);
    apb_read(12'h000);
    send_word({TYPE_HEADER, 124'h0});
    send_word({TYPE_TRAILER, 124'h0});
    fork
      wait (words_out >= 2);
      repeat (OUTPUT_WAIT) @(posedge clk);
    join_any
    disable fork;
    if (words_out < 2) fail($sformatf("the empty event did not leave within %0d clk cycles", OUTPUT_WAIT));
    repeat (QUIET_CYCLES) @(posedge clk);
    if (unknowns > 0) fail($sformatf("%0d samples of a control output are unknown after reset", unknowns));
    if (failures == 0) begin
      $display("FOUR_STATE PASS trk_ready, srv_valid known over %0d clk cycles, apb_pready, apb_pslverr over %0d pclk cycles",
               clk_cycles, pclk_cycles);
    end
    $finish;
  end

  // WATCHDOG
  initial begin
    #100us;
    fail("watchdog");
    $finish;
  end

endmodule
