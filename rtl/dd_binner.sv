// Event framing, bucket binning and fill writes into the bank store.
module dd_binner (
  input  logic         clk,
  input  logic         rst_int_n,

  input  logic         word_valid,
  output logic         word_ready,
  input  logic [1:0]   word_type,
  input  logic [127:0] word_data,
  input  logic [2:0]   word_threshold,
  input  logic [95:0]  word_cmap,
  input  logic [95:0]  word_pmap,

  output logic         count_framing,
  output logic         count_bucket_drop,
  output logic         count_event_drop,

  input  logic         compare_idle,
  output logic         swap,
  output logic         fill_ready,
  output logic         fill_half,

  output logic         fill_valid,       // bank taken in this cycle
  output logic [2:0]   fill_bank,
  output logic [7:0]   fill_select,      // fill_bank one-hot, low without a write
  output logic         port_valid,       // write at the bank pins, one cycle later
  output logic [2:0]   port_bank,
  output logic [7:0]   port_addr,
  output logic [63:0]  port_param,
  output logic [63:0]  port_stub,

  output logic         table_valid,
  output logic [7:0]   table_index,
  output logic [5:0]   table_quality,
  output logic [9:0]   table_slot,

  output logic [319:0] fill_counts,      // 5 bits per bucket, bucket 8c+p
  output logic [127:0] fill_header,
  output logic [2:0]   compare_threshold,
  output logic         compare_event_overflow,
  output logic         compare_bucket_overflow,
  output logic [319:0] compare_counts
);

  localparam logic [1:0] TYPE_TRACK = 2'd0;
  localparam logic [1:0] TYPE_HEADER = 2'd1;
  localparam logic [1:0] TYPE_TRAILER = 2'd2;

  // FRAMING
  logic in_event;
  logic fill_closed;
  logic accept;
  logic accept_track;
  logic open_event;
  logic close_event;
  logic close_by_header;
  logic framing_fault;
  logic pipe_empty;

  // A header inside an event first closes it and stays at the input until the
  // halves have swapped, so the new event starts in a clean half.
  assign close_by_header = word_valid & (word_type == TYPE_HEADER) & in_event;
  assign word_ready = (word_type != TYPE_HEADER) | (~in_event & ~fill_closed);
  assign accept = word_valid & word_ready;
  assign open_event = accept & (word_type == TYPE_HEADER);
  assign accept_track = accept & (word_type == TYPE_TRACK) & in_event;
  assign close_event = close_by_header | (accept & (word_type == TYPE_TRAILER) & in_event);
  assign framing_fault = close_by_header | (accept & (word_type != TYPE_HEADER) & ~in_event);

  assign fill_ready = fill_closed & pipe_empty;
  assign swap = fill_ready & compare_idle;

  always_ff @(posedge clk) begin
    if (!rst_int_n) begin
      in_event    <= 1'b0;
      fill_closed <= 1'b0;
      fill_half   <= 1'b0;
    end else begin
      if (open_event) begin
        in_event <= 1'b1;
      end else if (close_event) begin
        in_event <= 1'b0;
      end
      if (close_event) begin
        fill_closed <= 1'b1;
      end else if (swap) begin
        fill_closed <= 1'b0;
      end
      if (swap) begin
        fill_half <= ~fill_half;
      end
    end
  end

  // EVENT SNAPSHOT
  logic [95:0] fill_cmap;
  logic [95:0] fill_pmap;
  logic [2:0]  fill_threshold;

  always_ff @(posedge clk) begin
    if (open_event) begin
      fill_header    <= word_data;
      fill_threshold <= word_threshold;
      fill_cmap      <= word_cmap;
      fill_pmap      <= word_pmap;
    end
  end

  // BIN MAPS
  logic       bin_valid;
  logic [2:0] bin_c;
  logic [2:0] bin_p;
  logic [63:0] bin_param;
  logic [59:0] bin_stub;
  logic [4:0] curvature_index;
  logic [4:0] phi_index;

  assign curvature_index = word_data[57:53];
  assign phi_index = word_data[43:39];

  always_ff @(posedge clk) begin
    if (!rst_int_n) begin
      bin_valid <= 1'b0;
    end else begin
      bin_valid <= accept_track;
    end
  end

  always_ff @(posedge clk) begin
    if (accept_track) begin
      bin_c     <= fill_cmap[3 * curvature_index +: 3];
      bin_p     <= fill_pmap[3 * phi_index +: 3];
      bin_param <= word_data[63:0];
      bin_stub  <= word_data[123:64];
    end
  end

  // FILL COUNTERS
  logic [4:0] bucket_count [64];
  logic [8:0] event_count;
  logic [5:0] bucket;
  logic [4:0] count_now;
  logic       event_full;
  logic       bucket_full;
  logic       store;
  logic [2:0] position_bank;

  assign bucket = {bin_c, bin_p};
  assign count_now = bucket_count[bucket];
  assign event_full = event_count[8];
  assign bucket_full = count_now[4];
  assign store = bin_valid & ~event_full & ~bucket_full;
  assign position_bank = bin_c + 3'(3 * bin_p) + count_now[2:0];

  always_ff @(posedge clk) begin
    if (!rst_int_n || swap) begin
      event_count <= '0;
      for (int b = 0; b < 64; b++) begin
        bucket_count[b] <= '0;
      end
    end else if (store) begin
      event_count <= event_count + 9'd1;
      bucket_count[bucket] <= count_now + 5'd1;
    end
  end

  for (genvar b = 0; b < 64; b++) begin : g_counts
    assign fill_counts[5 * b +: 5] = bucket_count[b];
  end

  // OVERFLOW FLAGS AND COUNTS
  logic fill_event_overflow;
  logic fill_bucket_overflow;

  always_ff @(posedge clk) begin
    if (!rst_int_n || swap) begin
      fill_event_overflow  <= 1'b0;
      fill_bucket_overflow <= 1'b0;
    end else begin
      if (bin_valid & event_full) begin
        fill_event_overflow <= 1'b1;
      end
      if (bin_valid & ~event_full & bucket_full) begin
        fill_bucket_overflow <= 1'b1;
      end
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_int_n) begin
      count_framing     <= 1'b0;
      count_bucket_drop <= 1'b0;
      count_event_drop  <= 1'b0;
    end else begin
      count_framing     <= framing_fault;
      count_bucket_drop <= bin_valid & ~event_full & bucket_full;
      count_event_drop  <= bin_valid & event_full;
    end
  end

  // FILL WRITE
  logic [7:0]  fill_addr;
  logic [63:0] fill_param;
  logic [63:0] fill_stub;

  always_ff @(posedge clk) begin
    if (!rst_int_n) begin
      fill_valid  <= 1'b0;
      fill_select <= '0;
      port_valid  <= 1'b0;
      table_valid <= 1'b0;
    end else begin
      fill_valid  <= store;
      fill_select <= store ? 8'd1 << position_bank : '0;
      port_valid  <= fill_valid;
      table_valid <= store;
    end
  end

  always_ff @(posedge clk) begin
    if (store) begin
      fill_bank     <= position_bank;
      fill_addr     <= {fill_half, bin_c, bin_p, count_now[3]};
      fill_param    <= bin_param;
      fill_stub     <= {4'b0, bin_stub};
      table_index   <= event_count[7:0];
      table_quality <= bin_param[63:58];
      table_slot    <= {bin_c, bin_p, count_now[3:0]};
    end
    if (fill_valid) begin
      port_bank  <= fill_bank;
      port_addr  <= fill_addr;
      port_param <= fill_param;
      port_stub  <= fill_stub;
    end
  end

  assign pipe_empty = ~bin_valid & ~fill_valid & ~port_valid;

  // COMPARE HALF
  always_ff @(posedge clk) begin
    if (swap) begin
      compare_threshold       <= fill_threshold;
      compare_event_overflow  <= fill_event_overflow;
      compare_bucket_overflow <= fill_bucket_overflow;
      compare_counts          <= fill_counts;
    end
  end

  // CHECKS
  one_fill_per_cycle: assert property (@(posedge clk) disable iff (!rst_int_n) store |-> !event_full && !bucket_full);
  swap_when_drained: assert property (@(posedge clk) disable iff (!rst_int_n) swap |-> !in_event && !bin_valid);

endmodule
