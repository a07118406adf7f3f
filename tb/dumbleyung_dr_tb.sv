module dumbleyung_dr_tb;

  // LIMITS
  localparam int STIM_DEPTH   = 65536;
  localparam int EXPECT_DEPTH = 65536;
  localparam int MAX_PARTS    = 256;
  localparam int MAX_TRAILERS = 4096;
  localparam int STALL_LIMIT  = 50000;   // clk cycles without a transfer
  localparam int QUIET_CYCLES = 1000;    // checked for stray words at the end
  localparam int SETTLE_CYCLES = 32;     // after the last input word, before a drain ends
  localparam int SLOT_LIMIT   = 450;
  localparam int MAX_CASES    = 8;
  localparam int OUTPUT_ROOM  = 160;     // bound on the output words inside the block, with margin

  // REGISTERS
  localparam logic [11:0] ADDR_ID  = 12'h000;
  localparam logic [31:0] ID_VALUE = 32'h0DD0_0001;
  localparam logic [11:0] ADDR_COUNTERS = 12'h030;   // first counter, above the configuration

  // STIMULUS OPS
  localparam logic [3:0] OP_WORD     = 4'd1;
  localparam logic [3:0] OP_WRITE    = 4'd2;
  localparam logic [3:0] OP_READ     = 4'd3;
  localparam logic [3:0] OP_IDLE     = 4'd4;
  localparam logic [3:0] OP_DRAIN    = 4'd5;
  localparam logic [3:0] OP_RESET    = 4'd6;
  localparam logic [3:0] OP_UNMAPPED = 4'd7;

  // WORD TYPES
  localparam logic [3:0] TYPE_HEADER  = 4'd1;
  localparam logic [3:0] TYPE_TRAILER = 4'd2;

  // RUN OPTIONS
  string       case_list     = "";
  string       case_name     = "";
  string       case_names [MAX_CASES];
  int          case_count    = 0;
  int          ready_percent = 100;
  int          seed          = 1;
  int          gap           = 0;
  bit          workload      = 1'b0;
  real         period_ns     = 0.998;

  // PORTS
  logic         clk         = 1'b0;
  logic         rst_n       = 1'b0;
  logic         trk_valid   = 1'b0;
  wire          trk_ready;
  logic [127:0] trk_data    = '0;
  wire          srv_valid;
  logic         srv_ready   = 1'b0;
  wire  [127:0] srv_data;
  logic         pclk        = 1'b0;
  logic         presetn     = 1'b0;
  logic         apb_psel    = 1'b0;
  logic         apb_penable = 1'b0;
  logic         apb_pwrite  = 1'b0;
  logic [11:0]  apb_paddr   = '0;
  logic [31:0]  apb_pwdata  = '0;
  wire  [31:0]  apb_prdata;
  wire          apb_pready;
  wire          apb_pslverr;
  logic         scan_en     = 1'b0;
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

  // VECTORS
  logic [143:0] stim [STIM_DEPTH];
  logic [131:0] expect_file [EXPECT_DEPTH];
  logic [127:0] expect_word [EXPECT_DEPTH];
  int           part_base [MAX_PARTS];
  int           part_length [MAX_PARTS];
  int           event_base [MAX_PARTS];      // first event of each part in trailer_position
  int           event_count [MAX_PARTS];
  int           trailer_position [EXPECT_DEPTH];
  int           part_count = 0;
  int           stim_count = 0;
  int           item       = 0;

  // CHECKER STATE
  bit          failed         = 1'b0;
  longint      cycle          = 0;
  int          stall_cycles   = 0;
  bit          bench_idle     = 1'b0;
  int          release_edges  = -1;      // 0 at edge R, the first that samples rst_n high
  int          fall_edges     = 0;       // 0 at edge E, the first that samples rst_n low
  logic        last_rst_n     = 1'b0;
  longint      last_input     = 0;
  longint      last_output    = 0;
  longint      input_waits    = 0;       // cycles with trk_valid high and trk_ready low
  longint      output_waits   = 0;       // cycles with srv_valid high and srv_ready low
  bit          first_pending  = 1'b0;    // no word accepted yet since the last rst_n
  int          words_in       = 0;
  int          words_out      = 0;
  int          part           = 0;
  int          part_position  = 0;
  int          part_trailers  = 0;
  int          events_closed  = 0;
  bit          in_event       = 1'b0;
  bit          holding        = 1'b0;
  logic [127:0] held_data     = '0;
  longint      trailer_cycle [MAX_TRAILERS];
  int          trailer_total  = 0;
  int          clk_resets     = 0;
  int          apb_resets     = 0;
  bit          aligned        = 1'b0;    // stimulus sits on a falling clk edge
  bit          early_pending  = 1'b0;    // word presented during rst_n, not yet taken
  int          early_item     = 0;
  int          early_base     = 0;
  int          headers_in     = 0;       // headers accepted in the current part
  int          waiting_header = -1;      // event of the last accepted header, until the next word is taken
  bit          header_last    = 1'b0;    // a header was accepted at the previous edge
  logic [31:0] random_state   = 32'h1;

  // APB STATE
  bit          apb_busy        = 1'b0;
  int          apb_completions = 0;
  int          apb_seen        = 0;
  logic [31:0] apb_rdata_seen  = '0;
  logic        apb_slverr_seen = 1'b0;

  // FAILURE
  function automatic void fail(string message);
    if (!failed) begin
      failed = 1'b1;
      $display("BENCH FAIL case %s: %s (clk cycle %0d, %0.3f ns)", case_name, message, cycle, $realtime);
    end
    $finish;
  endfunction

  // RANDOM NUMBERS
  // A local xorshift keeps the stimulus of a seed the same in every simulator.
  function automatic int unsigned next_random(int unsigned range);
    random_state ^= random_state << 13;
    random_state ^= random_state >> 17;
    random_state ^= random_state << 5;
    return (range == 0) ? 0 : random_state % range;
  endfunction

  // CLOCKS
  initial begin
    void'($value$plusargs("period_ns=%f", period_ns));
    forever begin
      #(period_ns / 2.0);
      clk = ~clk;
    end
  end

  // pclk starts at an odd offset so that its edges drift against clk.
  initial begin
    #3.7;
    forever begin
      pclk = ~pclk;
      #5.0;
    end
  end

  // OUTPUT BACK-PRESSURE
  always @(negedge clk) begin
    srv_ready <= (ready_percent >= 100) || (next_random(100) < ready_percent);
  end

  // EXPECTED OUTPUT
  function automatic void take_word(logic [127:0] word);
    int index;
    int line;
    stall_cycles = 0;
    last_output = cycle;
    words_out++;
    if (part_position >= part_length[part])
      fail($sformatf("word %h received beyond the %0d expected words of part %0d", word, part_length[part], part));
    index = part_base[part] + part_position;
    line = index + part + 1;
    if (part > 0 && part_position == 0 && word[127:124] != TYPE_HEADER)
      fail($sformatf("first word after rst_n is not a header: expected %h (line %0d), received %h", expect_word[index], line, word));
    if (word !== expect_word[index])
      fail($sformatf("word %0d of part %0d (line %0d): expected %h, received %h", part_position, part, line, expect_word[index], word));
    part_position++;
    if (word[127:124] == TYPE_TRAILER) begin
      part_trailers++;
      if (part == 0 && trailer_total < MAX_TRAILERS) begin
        trailer_cycle[trailer_total] = cycle;
        trailer_total++;
      end
    end
  endfunction

  // INPUT FRAMING
  // Only closed events are owed to the output, so the drain counts them from the accepted words.
  function automatic void track_framing(logic [127:0] word);
    if (word[127:124] == TYPE_HEADER) begin
      if (in_event)
        events_closed++;
      in_event = 1'b1;
    end else if (word[127:124] == TYPE_TRAILER && in_event) begin
      events_closed++;
      in_event = 1'b0;
    end
  endfunction

  // CLK SIDE MONITOR
  always @(posedge clk) begin
    int distance;
    cycle++;
    stall_cycles++;
    if (bench_idle)
      stall_cycles = 0;
    if (apb_completions != apb_seen) begin
      apb_seen = apb_completions;
      stall_cycles = 0;
    end

    if (rst_n !== 1'b1 && last_rst_n === 1'b1)
      fall_edges = 0;
    else if (fall_edges < 1000000)
      fall_edges++;
    last_rst_n = rst_n;

    if (rst_n !== 1'b1) begin
      release_edges = -1;
      first_pending = 1'b1;
      holding = 1'b0;
      header_last = 1'b0;
      waiting_header = -1;
      if (trk_ready !== 1'b0)
        fail("trk_ready is not low while rst_n is low");
      if (srv_valid !== 1'b0)
        fail("srv_valid is not low while rst_n is low");
    end else begin
      if (release_edges < 1000000)
        release_edges++;

      // The internal reset ends two edges after the pin, so the earliest transfer is at R+3.
      if (release_edges <= 2 && trk_ready !== 1'b0)
        fail($sformatf("trk_ready is not low at edge R+%0d after rst_n", release_edges));
      if ($isunknown({trk_ready, srv_valid}))
        fail($sformatf("control output unknown: trk_ready %b, srv_valid %b", trk_ready, srv_valid));

      // track input
      if (trk_valid && !trk_ready)
        input_waits++;
      if (srv_valid && !srv_ready)
        output_waits++;
      if (trk_valid && trk_ready) begin
        if (first_pending)
          $display("first word after rst_n accepted at edge R+%0d (clk cycle %0d)", release_edges, cycle);
        first_pending = 1'b0;
        words_in++;
        last_input = cycle;
        stall_cycles = 0;
        track_framing(trk_data);
      end

      // survivor output
      // A held word is dropped when rst_n falls, so the hold check pauses until edge E+3.
      if (holding && fall_edges > 3) begin
        if (srv_valid !== 1'b1)
          fail("srv_valid dropped before srv_ready was high");
        else if (srv_data !== held_data)
          fail($sformatf("srv_data changed from %h to %h while srv_valid was high and srv_ready low", held_data, srv_data));
      end
      if (srv_valid && srv_ready)
        take_word(srv_data);
      holding = srv_valid && !srv_ready;
      held_data = srv_data;

      // header hold
      // A waiting header enters the binner only after the event two before it has written its trailer
      // into the output FIFO. While that trailer lies further ahead than the block can hold, no word may
      // follow the header.
      if (header_last && trk_ready)
        fail("trk_ready is high at the edge after a header was accepted");
      header_last = 1'b0;
      if (trk_valid && trk_ready) begin
        if (waiting_header >= 2 && waiting_header - 2 < event_count[part]) begin
          distance = trailer_position[event_base[part] + waiting_header - 2] - part_position + 1;
          if (distance > OUTPUT_ROOM)
            fail($sformatf("word %h accepted behind header %0d of part %0d while the trailer of event %0d is still %0d words from srv",
                           trk_data, waiting_header, part, waiting_header - 2, distance));
        end
        waiting_header = -1;
        if (trk_data[127:124] == TYPE_HEADER) begin
          waiting_header = headers_in;
          headers_in++;
          header_last = 1'b1;
        end
      end
    end

    if (stall_cycles > STALL_LIMIT)
      fail($sformatf("no progress for %0d cycles %s, waiting for word %0d of %0d in part %0d (%0d words in, %0d of %0d closed events out, last word out at clk cycle %0d)",
                     STALL_LIMIT, (item > stim_count) ? "in the final drain" : $sformatf("at item %0d of %0d", item, stim_count),
                     part_position, part_length[part], part, words_in, part_trailers, events_closed, last_output));
  end

  // PCLK SIDE MONITOR
  always @(posedge pclk) begin
    if (presetn !== 1'b1) begin
      if (apb_pready !== 1'b0)
        fail("apb_pready is not low while presetn is low");
    end else begin
      if ($isunknown({apb_pready, apb_pslverr}))
        fail($sformatf("control output unknown: apb_pready %b, apb_pslverr %b", apb_pready, apb_pslverr));
      if (apb_psel && apb_penable && apb_pready) begin
        apb_rdata_seen = apb_prdata;
        apb_slverr_seen = apb_pslverr;
        apb_completions++;
      end
    end
  end

  // APB TRANSFER
  // Starts with a setup phase at the next falling pclk edge and returns on the falling edge after pready.
  task automatic apb_transfer(input bit write, input logic [11:0] address, input logic [31:0] wdata,
                              output logic [31:0] rdata, output logic slverr);
    int start;
    @(negedge pclk);
    apb_psel = 1'b1;
    apb_penable = 1'b0;
    apb_pwrite = write;
    apb_paddr = address;
    apb_pwdata = wdata;
    @(negedge pclk);
    apb_penable = 1'b1;
    start = apb_completions;
    while (apb_completions == start)
      @(negedge pclk);
    apb_psel = 1'b0;
    apb_penable = 1'b0;
    apb_pwrite = 1'b0;
    rdata = apb_rdata_seen;
    slverr = apb_slverr_seen;
  endtask

  task automatic apb_claim();
    wait (!apb_busy);
    apb_busy = 1'b1;
  endtask

  task automatic apb_write(input logic [11:0] address, input logic [31:0] wdata);
    logic [31:0] rdata;
    logic slverr;
    apb_claim();
    apb_transfer(1'b1, address, wdata, rdata, slverr);
    apb_busy = 1'b0;
    aligned = 1'b0;
    if (slverr !== 1'b0)
      fail($sformatf("item %0d: write of %h to 0x%03h returned pslverr", item, wdata, address));
  endtask

  task automatic apb_read(input logic [11:0] address, input logic [31:0] expected);
    logic [31:0] rdata;
    logic slverr;
    apb_claim();
    apb_transfer(1'b0, address, '0, rdata, slverr);
    apb_busy = 1'b0;
    aligned = 1'b0;
    if (slverr !== 1'b0)
      fail($sformatf("item %0d: read of 0x%03h returned pslverr", item, address));
    if (rdata !== expected)
      fail($sformatf("item %0d: read of 0x%03h: expected %h, received %h", item, address, expected, rdata));
  endtask

  // The direction of an unmapped access is free, so both are made and both must fail without effect.
  task automatic apb_unmapped(input logic [11:0] address, input logic [31:0] wdata);
    logic [31:0] rdata;
    logic slverr;
    apb_claim();
    apb_transfer(1'b1, address, wdata, rdata, slverr);
    if (slverr !== 1'b1)
      fail($sformatf("item %0d: write to unmapped 0x%03h did not return pslverr", item, address));
    apb_transfer(1'b0, address, '0, rdata, slverr);
    apb_busy = 1'b0;
    aligned = 1'b0;
    if (slverr !== 1'b1)
      fail($sformatf("item %0d: read of unmapped 0x%03h did not return pslverr", item, address));
    if (rdata !== '0)
      fail($sformatf("item %0d: read of unmapped 0x%03h returned %h", item, address, rdata));
  endtask

  // TRACK INPUT
  task automatic send_word(input logic [127:0] word);
    int taken;
    if (item == early_item) begin
      wait (!early_pending);
      early_item = 0;
      aligned = 1'b0;
    end else begin
      if (!aligned)
        @(negedge clk);
      if (gap > 0)
        repeat (next_random(gap + 1)) @(negedge clk);
      trk_data = word;
      trk_valid = 1'b1;
      taken = words_in;
      do
        @(negedge clk);
      while (words_in == taken);
      trk_valid = 1'b0;
      aligned = 1'b1;
    end
  endtask

  // A word presented during rst_n stays on the port until it is taken, while the stimulus goes on
  // with the configuration reads that stand before it.
  always @(negedge clk) begin
    if (early_pending && words_in != early_base) begin
      trk_valid = 1'b0;
      early_pending = 1'b0;
    end
  end

  task automatic idle(input int cycles);
    if (cycles > 0) begin
      bench_idle = 1'b1;
      repeat (cycles) @(negedge clk);
      bench_idle = 1'b0;
      aligned = 1'b1;
    end
  endtask

  task automatic drain();
    if (part_trailers < events_closed || cycle < last_input + longint'(SETTLE_CYCLES)) begin
      while (part_trailers < events_closed || cycle < last_input + longint'(SETTLE_CYCLES))
        @(negedge clk);
      aligned = 1'b1;
    end
  endtask

  // CLK DOMAIN RESET
  // Every other pulse is long and carries an APB read, which is served while the clk side is in reset.
  // The others last one cycle.
  task automatic clk_reset();
    int next;
    logic [31:0] rdata;
    logic slverr;
    bit with_access;
    with_access = (clk_resets % 2 == 0);

    // The next stream word goes on the port during the reset. Reads of configuration
    // registers neither change nor depend on the stream, so the word may pass them.
    next = item + 1;
    while (next <= stim_count && stim[next][143:140] == OP_READ && stim[next][139:128] < ADDR_COUNTERS)
      next++;

    apb_claim();
    if (!aligned)
      @(negedge clk);
    rst_n = 1'b0;
    if (next <= stim_count && stim[next][143:140] == OP_WORD) begin
      trk_data = stim[next][127:0];
      trk_valid = 1'b1;
      early_item = next;
      early_base = words_in;
      early_pending = 1'b1;
    end
    @(negedge clk);
    if (!with_access)
      rst_n = 1'b1;

    // The expected stream moves to the next part just before edge E+3.
    repeat (2) @(negedge clk);
    part++;
    part_position = 0;
    part_trailers = 0;
    events_closed = 0;
    in_event = 1'b0;
    headers_in = 0;

    if (with_access) begin
      apb_transfer(1'b0, ADDR_ID, '0, rdata, slverr);
      if (slverr !== 1'b1 || rdata !== '0)
        fail($sformatf("read of ID during rst_n: expected pslverr 1 and data 0, received pslverr %b and data %h", slverr, rdata));
      @(negedge clk);
      rst_n = 1'b1;
    end
    apb_busy = 1'b0;
    clk_resets++;
    aligned = 1'b1;
  endtask

  // APB DOMAIN RESET
  // Runs beside the track stream. A read of ID is in flight when presetn falls, after 0, 1 or 2 access cycles,
  // and another read starts in the first pclk cycle after presetn is sampled high.
  task automatic apb_reset();
    int index;
    int start;
    logic [31:0] rdata;
    logic slverr;
    index = apb_resets;
    apb_resets++;

    @(negedge pclk);
    apb_psel = 1'b1;
    apb_penable = 1'b0;
    apb_pwrite = 1'b0;
    apb_paddr = ADDR_ID;
    start = apb_completions;
    for (int step = 0; step <= index % 3; step++) begin
      @(negedge pclk);
      if (apb_completions != start || step == index % 3)
        break;
      apb_penable = 1'b1;
    end
    if (apb_completions != start && (apb_slverr_seen !== 1'b0 || apb_rdata_seen !== ID_VALUE))
      fail($sformatf("read of ID before presetn: received pslverr %b and data %h", apb_slverr_seen, apb_rdata_seen));

    presetn = 1'b0;
    apb_psel = 1'b0;
    apb_penable = 1'b0;
    repeat ((index % 2 == 0) ? 2 : 0) @(negedge pclk);
    @(negedge pclk);
    presetn = 1'b1;

    apb_transfer(1'b0, ADDR_ID, '0, rdata, slverr);
    if (slverr !== 1'b0 || rdata !== ID_VALUE)
      fail($sformatf("read of ID after presetn: expected pslverr 0 and data %h, received pslverr %b and data %h", ID_VALUE, slverr, rdata));
    apb_busy = 1'b0;
  endtask

  // VECTOR LOADING
  task automatic load_vectors();
    string stim_path;
    string expect_path;
    int handle;
    int expect_count;
    int words;
    int markers;
    int events;
    int clk_points;
    stim_path = {"tests/cases/", case_name, ".stim.hex"};
    expect_path = {"tests/cases/", case_name, ".exp.hex"};
    handle = $fopen(stim_path, "r");
    if (handle == 0) begin
      fail({"cannot open ", stim_path});
      return;
    end
    $fclose(handle);
    handle = $fopen(expect_path, "r");
    if (handle == 0) begin
      fail({"cannot open ", expect_path});
      return;
    end
    $fclose(handle);

    $readmemh(stim_path, stim);
    $readmemh(expect_path, expect_file);
    if ($isunknown(stim[0]) || stim[0] == 0 || stim[0] >= 144'(STIM_DEPTH)) begin
      fail($sformatf("%s: bad item count %h", stim_path, stim[0]));
      return;
    end
    if ($isunknown(expect_file[0]) || expect_file[0] >= 132'(EXPECT_DEPTH)) begin
      fail($sformatf("%s: bad word count %h", expect_path, expect_file[0]));
      return;
    end
    stim_count = int'(stim[0]);
    expect_count = int'(expect_file[0]);

    // split the expected words at the rst_n markers
    words = 0;
    markers = 0;
    events = 0;
    part_base[0] = 0;
    part_length[0] = 0;
    event_base[0] = 0;
    event_count[0] = 0;
    for (int line = 1; line <= expect_count; line++) begin
      case (expect_file[line][131:128])
        4'd1: begin
          expect_word[words] = expect_file[line][127:0];
          if (expect_word[words][127:124] == TYPE_TRAILER) begin
            trailer_position[events] = part_length[markers];
            events++;
            event_count[markers]++;
          end
          words++;
          part_length[markers]++;
        end
        4'd2: begin
          markers++;
          if (markers >= MAX_PARTS)
            fail($sformatf("%s: more than %0d rst_n markers", expect_path, MAX_PARTS - 1));
          part_base[markers] = words;
          part_length[markers] = 0;
          event_base[markers] = events;
          event_count[markers] = 0;
        end
        default:
          fail($sformatf("%s: line %0d has kind %h", expect_path, line, expect_file[line][131:128]));
      endcase
    end
    part_count = markers + 1;
    for (int index = 1; index < part_count; index++)
      if (part_length[index] > 0 && expect_word[part_base[index]][127:124] != TYPE_HEADER)
        fail($sformatf("%s: part %0d after an rst_n marker does not start with a header", expect_path, index));

    // every rst_n reset point needs its marker
    clk_points = 0;
    for (int index = 1; index <= stim_count; index++) begin
      if (stim[index][143:140] < OP_WORD || stim[index][143:140] > OP_UNMAPPED)
        fail($sformatf("%s: item %0d has op %h", stim_path, index, stim[index][143:140]));
      if (stim[index][143:140] == OP_RESET) begin
        if (stim[index][31:0] == 1)
          clk_points++;
        else if (stim[index][31:0] != 2)
          fail($sformatf("%s: item %0d is a reset of kind %0d", stim_path, index, stim[index][31:0]));
      end
    end
    if (clk_points != markers)
      fail($sformatf("%0d rst_n reset points in %s but %0d markers in %s", clk_points, stim_path, markers, expect_path));
    $display("case %s: %0d items, %0d expected words, %0d rst_n markers", case_name, stim_count, words, markers);
  endtask

  // SLOT MEASUREMENT
  task automatic report_slot();
    longint worst;
    if (trailer_total < 3)
      fail($sformatf("slot measurement needs three output trailers, received %0d", trailer_total));
    worst = 0;
    for (int index = 2; index < trailer_total; index++)
      if (trailer_cycle[index] - trailer_cycle[index - 1] > worst)
        worst = trailer_cycle[index] - trailer_cycle[index - 1];
    for (int index = 1; index < trailer_total; index++)
      $display("trailer %0d at cycle %0d, %0d cycles after the one before", index + 1, trailer_cycle[index],
               trailer_cycle[index] - trailer_cycle[index - 1]);
    $display("FIGURE slot_cycles %0d", worst);
    if (worst > longint'(SLOT_LIMIT))
      fail($sformatf("slot of %0d cycles exceeds %0d", worst, SLOT_LIMIT));
  endtask

  // CASE LIST
  // A run may play several cases in turn. Each starts from a reset of both domains, as at time zero,
  // so a case gives the same output alone or in a list.
  task automatic split_cases();
    string name;
    name = "";
    for (int index = 0; index <= case_list.len(); index++) begin
      if (index == case_list.len() || case_list[index] == "+") begin
        if (name != "") begin
          if (case_count >= MAX_CASES)
            fail($sformatf("more than %0d cases in +case", MAX_CASES));
          case_names[case_count] = name;
          case_count++;
        end
        name = "";
      end else begin
        name = {name, case_list.substr(index, index)};
      end
    end
  endtask

  task automatic start_case();
    part           = 0;
    part_position  = 0;
    part_trailers  = 0;
    events_closed  = 0;
    in_event       = 1'b0;
    headers_in     = 0;
    waiting_header = -1;
    early_item     = 0;
    clk_resets     = 0;
    apb_resets     = 0;
    words_in       = 0;
    words_out      = 0;
    input_waits    = 0;
    output_waits   = 0;
  endtask

  // STIMULUS
  initial begin : stimulus
    logic [143:0] entry;

    void'($value$plusargs("case=%s", case_list));
    void'($value$plusargs("ready=%d", ready_percent));
    void'($value$plusargs("seed=%d", seed));
    void'($value$plusargs("gap=%d", gap));
    workload = $test$plusargs("workload");
    random_state = 32'h9E37_79B9 ^ seed;
    if (random_state == 0)
      random_state = 32'h1;
    split_cases();
    if (case_count == 0)
      fail("no +case given");

    for (int index = 0; index < case_count; index++) begin
      case_name = case_names[index];
      start_case();
      load_vectors();
      $display("case %s: ready %0d%%, gap %0d, seed %0d, clk period %0.3f ns", case_name, ready_percent, gap, seed, period_ns);

      // reset at start
      fork
        begin
          rst_n = 1'b0;
          repeat (8) @(negedge clk);
          rst_n = 1'b1;
        end
        begin
          if (index > 0)
            @(negedge pclk);
          presetn = 1'b0;
          repeat (3) @(negedge pclk);
          presetn = 1'b1;
        end
      join
      aligned = 1'b0;

      for (item = 1; item <= stim_count; item++) begin
        entry = stim[item];
        case (entry[143:140])
          OP_WORD:     send_word(entry[127:0]);
          OP_WRITE:    apb_write(entry[139:128], entry[31:0]);
          OP_READ:     apb_read(entry[139:128], entry[31:0]);
          OP_IDLE:     idle(int'(entry[31:0]));
          OP_DRAIN:    drain();
          OP_UNMAPPED: apb_unmapped(entry[139:128], entry[31:0]);
          OP_RESET: begin
            if (entry[31:0] == 1) begin
              clk_reset();
            end else begin
              apb_claim();
              fork
                apb_reset();
              join_none
            end
          end
          default:     fail($sformatf("item %0d has op %h", item, entry[143:140]));
        endcase
      end

      // final drain
      wait (!apb_busy);
      while (part_position < part_length[part])
        @(negedge clk);
      bench_idle = 1'b1;
      repeat (QUIET_CYCLES) @(negedge clk);
      bench_idle = 1'b0;
      if (part != part_count - 1)
        fail($sformatf("ended in part %0d of %0d", part, part_count));

      $display("case %s: %0d words in, %0d words out, %0d rst_n and %0d presetn reset points, %0d clk cycles",
               case_name, words_in, words_out, clk_resets, apb_resets, cycle);
      $display("case %s: %0d cycles waiting on trk_ready, %0d cycles waiting on srv_ready", case_name, input_waits, output_waits);
    end

    if (workload)
      report_slot();
    if (!failed)
      $display("BENCH PASS");
    $finish;
  end

endmodule
