// Quality and slot of every stored track, walked in rank order.
module dd_track_table (
  input  logic       clk,
  input  logic       rst_int_n,

  input  logic       fill_half,
  input  logic       swap,
  input  logic       load,
  input  logic       table_valid,
  input  logic [7:0] table_index,
  input  logic [5:0] table_quality,
  input  logic [9:0] table_slot,

  input  logic       walk_room,
  output logic       walk_busy,
  output logic       walk_valid,
  output logic [9:0] walk_slot,
  output logic       walk_done
);

  // The copies have no halves.
  logic unused_half;

  assign unused_half = fill_half;

  // FILL COPY
  // Each stored track enters at entry 255 and the others move down by one, so
  // the event's tracks sit in entries 256 - count to 255 in arrival order.
  // Every stage takes the inverse of the one above it, because the kit's flops
  // have an inverted output only and a plain shift would need an inverter per
  // flop. Entries with an even index therefore hold their track inverted.
  // The scan step joins the test enables of both gates to scan_en.
  logic [255:0][15:0] fill_entry;
  logic [8:0]         fill_count;
  logic [63:0]        fill_levels;
  logic               fill_clk;

  dd_icg u_fill_icg (
    .clk         (clk),
    .enable      (table_valid),
    .test_enable (1'b0),
    .gated_clk   (fill_clk)
  );

  always_ff @(posedge fill_clk) begin
    fill_entry <= {{table_quality, table_slot}, ~fill_entry[255:1]};
  end

  always_ff @(posedge clk) begin
    if (!rst_int_n || swap) begin
      fill_count  <= '0;
      fill_levels <= '0;
    end else if (table_valid) begin
      fill_count                 <= fill_count + 9'd1;
      fill_levels[table_quality] <= 1'b1;
    end
  end

  // COMPARE COPY
  // Loaded inverted, so entries with an odd index hold their track inverted.
  // It is loaded at the scheduler's load, which comes at the swap or, once
  // the fill has closed and the walk of the current event has ended, before
  // it, so that the walk of the next event is under way at the swap.
  logic [255:0][15:0] compare_entry;
  logic [8:0]         compare_count;
  logic               compare_clk;

  dd_icg u_compare_icg (
    .clk         (clk),
    .enable      (load),
    .test_enable (1'b0),
    .gated_clk   (compare_clk)
  );

  always_ff @(posedge compare_clk) begin
    compare_entry <= ~fill_entry;
    compare_count <= fill_count;
  end

  logic [255:0][5:0] entry_quality;
  logic [255:0][9:0] entry_slot;

  for (genvar i = 0; i < 256; i++) begin : g_entry
    if (i % 2 == 1) begin : g_inverted
      assign {entry_quality[i], entry_slot[i]} = ~compare_entry[i];
    end else begin : g_true
      assign {entry_quality[i], entry_slot[i]} = compare_entry[i];
    end
  end

  // EVENT ENTRIES
  // Entry 16c + j is stored when 16 (c + count[8:4]) + j + count[3:0] >= 256.
  logic [15:0]  chunk_full;
  logic [15:0]  chunk_part;
  logic [15:0]  bit_part;
  logic [255:0] in_event;

  for (genvar c = 0; c < 16; c++) begin : g_event_chunk
    assign chunk_full[c] = compare_count[8:4] >= 5'(16 - c);
    assign chunk_part[c] = compare_count[8:4] == 5'(15 - c);
  end

  for (genvar j = 0; j < 16; j++) begin : g_event_bit
    assign bit_part[j] = 5'(compare_count[3:0]) >= 5'(16 - j);
  end

  for (genvar i = 0; i < 256; i++) begin : g_in_event
    assign in_event[i] = chunk_full[i / 16] | (chunk_part[i / 16] & bit_part[i % 16]);
  end

  // LEVELS
  // A quality is spent when the event has no track of it left to walk. Bit
  // 63 - q of the reversed map stands for quality q, so the highest quality
  // left is its lowest bit. It is found in groups of eight.
  logic [63:0]      quality_spent;
  logic [63:0]      quality_reversed;
  logic [7:0]       group_any;
  logic [7:0]       group_top;
  logic [7:0][7:0]  group_bit;
  logic [63:0]      top_reversed;
  logic [5:0]       top_index;
  logic             push_level;

  for (genvar q = 0; q < 64; q++) begin : g_reverse
    assign quality_reversed[q] = ~quality_spent[63 - q];
  end

  for (genvar g = 0; g < 8; g++) begin : g_group
    assign group_any[g] = |quality_reversed[8 * g +: 8];

    if (g == 0) begin : g_low
      assign group_top[g] = group_any[g];
    end else begin : g_high
      assign group_top[g] = group_any[g] & ~|group_any[g - 1:0];
    end

    for (genvar i = 0; i < 8; i++) begin : g_bit
      if (i == 0) begin : g_low
        assign group_bit[g][i] = quality_reversed[8 * g];
      end else begin : g_high
        assign group_bit[g][i] = quality_reversed[8 * g + i] & ~|quality_reversed[8 * g +: i];
      end
    end

    assign top_reversed[8 * g +: 8] = group_top[g] ? group_bit[g] : '0;
  end

  always_comb begin
    top_index = '0;
    for (int g = 0; g < 8; g++) begin
      for (int i = 0; i < 8; i++) begin
        top_index[5:3] = top_index[5:3] | ((group_top[g] && i == 0) ? 3'(g) : 3'd0);
        top_index[2:0] = top_index[2:0] | (top_reversed[8 * g + i] ? 3'(i) : 3'd0);
      end
    end
  end

  // LEVEL QUEUE
  // Two entries, so a level is pushed from registers alone and the walk
  // never waits for one.
  logic       level_valid;
  logic [5:0] level;
  logic       spare_valid;
  logic [5:0] spare_level;
  logic       take_level;

  assign push_level = ~(&quality_spent) & ~spare_valid;

  always_ff @(posedge clk) begin
    if (!rst_int_n) begin
      quality_spent <= '1;
    end else if (load) begin
      quality_spent <= ~fill_levels;
    end else if (push_level) begin
      for (int q = 0; q < 64; q++) begin
        quality_spent[q] <= quality_spent[q] | top_reversed[63 - q];
      end
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_int_n || load) begin
      level_valid <= 1'b0;
      spare_valid <= 1'b0;
    end else begin
      level_valid <= spare_valid | push_level | (level_valid & ~take_level);
      spare_valid <= (spare_valid | push_level) & level_valid & ~take_level;
    end
  end

  always_ff @(posedge clk) begin
    if (!level_valid || take_level) begin
      level <= spare_valid ? spare_level : ~top_index;
    end
    if (push_level) begin
      spare_level <= ~top_index;
    end
  end

  // GROUP
  // The entries of a level, with a flag per chunk of 16 entries that holds
  // one.
  logic [255:0] level_members;
  logic [15:0]  level_chunks;
  logic         group_ready;
  logic [255:0] group_members;
  logic [15:0]  group_chunks;
  logic         take_group;

  for (genvar i = 0; i < 256; i++) begin : g_member
    assign level_members[i] = in_event[i] & (entry_quality[i] == level);
  end

  for (genvar c = 0; c < 16; c++) begin : g_chunk
    assign level_chunks[c] = |level_members[16 * c +: 16];
  end

  assign take_level = level_valid & (~group_ready | take_group);

  always_ff @(posedge clk) begin
    if (!rst_int_n || load) begin
      group_ready <= 1'b0;
    end else begin
      group_ready <= take_level | (group_ready & ~take_group);
    end
  end

  always_ff @(posedge clk) begin
    if (take_level) begin
      group_members <= level_members;
      group_chunks  <= level_chunks;
    end
  end

  // WALKER
  // The walker takes a group when the walk starts and again when it enters
  // the last chunk of the group before, so the next group is always at hand.
  // It holds the members of the chunk to enter next, and of the chunk being
  // walked those after the pick. The walker's copy of the group is held
  // inverted, so it needs no inverter either. Whether the chunk, the next
  // chunk and the rest are empty is registered with them, to keep the zero
  // tests off the path from a pick to the level queue.
  logic         walking;
  logic [255:0] walk_members_n;
  logic [15:0]  walk_next;
  logic [15:0]  walk_rest;
  logic [15:0]  next_bits;
  logic [15:0]  pick_chunk;
  logic [15:0]  pick_bit;
  logic [15:0]  chunk_bits;
  logic [15:0]  chunk_first;
  logic [15:0]  next_first;
  logic [15:0]  rest_first;
  logic [15:0]  group_first;
  logic [15:0]  rest_select;
  logic [15:0]  group_select_n;
  logic         chunk_empty;
  logic         next_empty;
  logic         rest_empty;
  logic         group_single;
  logic         rest_single;
  logic         next_single;
  logic         chunk_single;
  logic         walker_empty;
  logic [3:0]   unused_none;
  logic         start;
  logic         pick;
  logic         enter;
  logic         transfer;
  logic         pick_valid;

  dd_first_one #(.WIDTH(16)) u_chunk_first (
    .bits  (chunk_bits),
    .first (chunk_first)
  );

  dd_first_one #(.WIDTH(16)) u_next_first (
    .bits  (next_bits),
    .first (next_first)
  );

  for (genvar c = 0; c < 16; c++) begin : g_rest_first
    if (c == 0) begin : g_low
      assign rest_first[c] = walk_rest[c];
    end else begin : g_high
      assign rest_first[c] = walk_rest[c] & ~|walk_rest[c - 1:0];
    end
  end

  for (genvar c = 0; c < 16; c++) begin : g_group_first
    if (c == 0) begin : g_low
      assign group_first[c] = group_chunks[c];
    end else begin : g_high
      assign group_first[c] = group_chunks[c] & ~|group_chunks[c - 1:0];
    end
  end

  // The group's first chunk is selected from the inverted members, which the
  // flops give without inverters, and complemented once. That is exact
  // because a group always has a chunk.
  always_comb begin
    rest_select    = '0;
    group_select_n = '0;
    for (int c = 0; c < 16; c++) begin
      rest_select    = rest_select | (rest_first[c] ? ~walk_members_n[16 * c +: 16] : '0);
      group_select_n = group_select_n | (group_first[c] ? ~group_members[16 * c +: 16] : '0);
    end
  end

  dd_one_hot_test #(.WIDTH(16)) u_group_single (
    .bits        (group_chunks),
    .none        (unused_none[0]),
    .at_most_one (group_single)
  );

  dd_one_hot_test #(.WIDTH(16)) u_rest_single (
    .bits        (walk_rest),
    .none        (unused_none[1]),
    .at_most_one (rest_single)
  );

  dd_one_hot_test #(.WIDTH(16)) u_next_single (
    .bits        (next_bits),
    .none        (unused_none[2]),
    .at_most_one (next_single)
  );

  dd_one_hot_test #(.WIDTH(16)) u_chunk_single (
    .bits        (chunk_bits),
    .none        (unused_none[3]),
    .at_most_one (chunk_single)
  );

  assign walker_empty = chunk_empty & next_empty;
  assign start = walk_room & group_ready & ~walking;
  assign pick = walk_room & walking & ~walker_empty;
  assign enter = pick & chunk_empty;
  assign transfer = enter & rest_empty & group_ready;
  assign take_group = start | transfer;

  always_ff @(posedge clk) begin
    if (!rst_int_n || load) begin
      walking    <= 1'b0;
      pick_valid <= 1'b0;
    end else begin
      pick_valid <= pick;
      if (start) begin
        walking <= 1'b1;
      end else if (walker_empty) begin
        walking <= 1'b0;
      end
    end
  end

  always_ff @(posedge clk) begin
    if (take_group) begin
      walk_members_n <= ~group_members;
    end
  end

  always_ff @(posedge clk) begin
    if (take_group) begin
      walk_next  <= group_first;
      walk_rest  <= group_chunks & ~group_first;
      rest_empty <= group_single;
      next_bits  <= ~group_select_n;
    end else if (enter) begin
      walk_next  <= rest_first;
      walk_rest  <= walk_rest & ~rest_first;
      rest_empty <= rest_single;
      next_bits  <= rest_select;
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_int_n || load) begin
      chunk_bits  <= '0;
      chunk_empty <= 1'b1;
      next_empty  <= 1'b1;
    end else begin
      if (enter) begin
        chunk_bits  <= next_bits & ~next_first;
        chunk_empty <= next_single;
      end else if (pick) begin
        chunk_bits  <= chunk_bits & ~chunk_first;
        chunk_empty <= chunk_single;
      end
      if (take_group) begin
        next_empty <= 1'b0;
      end else if (enter) begin
        next_empty <= rest_empty;
      end
    end
  end

  always_ff @(posedge clk) begin
    if (enter) begin
      pick_chunk <= walk_next;
      pick_bit   <= next_first;
    end else if (pick) begin
      pick_bit <= chunk_first;
    end
  end

  // SLOT LOOKUP
  // The chunk is selected first for every bit position, then the pick.
  logic [15:0][9:0] column_slot;
  logic [9:0]       pick_slot;

  always_comb begin
    column_slot = '0;
    for (int j = 0; j < 16; j++) begin
      for (int c = 0; c < 16; c++) begin
        column_slot[j] = column_slot[j] | (pick_chunk[c] ? entry_slot[16 * c + j] : '0);
      end
    end
    pick_slot = '0;
    for (int j = 0; j < 16; j++) begin
      pick_slot = pick_slot | (pick_bit[j] ? column_slot[j] : '0);
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_int_n || load) begin
      walk_valid <= 1'b0;
    end else begin
      walk_valid <= pick_valid;
    end
  end

  always_ff @(posedge clk) begin
    if (pick_valid) begin
      walk_slot <= pick_slot;
    end
  end

  assign walk_busy = pick_valid;

  assign walk_done = ~walk_valid & ~pick_valid & ~walking & ~group_ready & ~level_valid
                   & (&quality_spent);

  // CHECKS
  tracks_in_order: assert property (@(posedge clk) disable iff (!rst_int_n) table_valid |-> table_index == fill_count[7:0]);
  no_fill_at_swap: assert property (@(posedge clk) disable iff (!rst_int_n) (swap | load) |-> !table_valid);
  chunk_flag: assert property (@(posedge clk) disable iff (!rst_int_n) chunk_empty == (chunk_bits == '0));
  next_flag: assert property (@(posedge clk) disable iff (!rst_int_n) walking |-> next_empty == (walk_next == '0));
  rest_flag: assert property (@(posedge clk) disable iff (!rst_int_n) walking |-> rest_empty == (walk_rest == '0));

endmodule
