// Quality and slot of every stored track per half, walked in rank order.
module dd_track_table (
  input  logic       clk,
  input  logic       rst_int_n,

  input  logic       fill_half,
  input  logic       swap,
  input  logic       table_valid,
  input  logic [7:0] table_index,
  input  logic [5:0] table_quality,
  input  logic [9:0] table_slot,

  output logic       walk_valid,
  output logic [9:0] walk_slot,
  input  logic       walk_pop,
  output logic       walk_done
);

  // STORAGE
  logic [5:0]  quality [2][256];
  logic [9:0]  slot [2][256];
  logic [63:0] present [2];
  logic [8:0]  stored [2];

  always_ff @(posedge clk) begin
    if (table_valid) begin
      quality[fill_half][table_index] <= table_quality;
      slot[fill_half][table_index]    <= table_slot;
    end
  end

  // The half that becomes the fill half at a swap is cleared there.
  always_ff @(posedge clk) begin
    if (!rst_int_n) begin
      present[0] <= '0;
      present[1] <= '0;
      stored[0]  <= '0;
      stored[1]  <= '0;
    end else if (swap) begin
      present[~fill_half] <= '0;
      stored[~fill_half]  <= '0;
    end else if (table_valid) begin
      present[fill_half][table_quality] <= 1'b1;
      stored[fill_half]                 <= stored[fill_half] + 9'd1;
    end
  end

  // COMPARE HALF VIEW
  // After a swap the compare half is the old fill half.
  logic         compare_half;
  logic [255:0] in_event;

  always_ff @(posedge clk) begin
    if (!rst_int_n) begin
      compare_half <= 1'b1;
    end else if (swap) begin
      compare_half <= fill_half;
    end
  end

  for (genvar i = 0; i < 256; i++) begin : g_in_event
    assign in_event[i] = 9'(i) < stored[compare_half];
  end

  // GROUP LOADER
  // Each quality present in the half becomes one group of arrival indices,
  // prepared a cycle ahead so that a walk crosses groups without a bubble.
  logic [63:0]  quality_left;
  logic         group_ready;
  logic [255:0] group_members;
  logic [63:0]  quality_reversed;
  logic [63:0]  top_reversed;
  logic [63:0]  top_onehot;
  logic [5:0]   top_quality;
  logic         load_group;
  logic         take_group;

  for (genvar q = 0; q < 64; q++) begin : g_reverse
    assign quality_reversed[q] = quality_left[63 - q];
    assign top_onehot[q] = top_reversed[63 - q];
  end

  dd_first_one #(.WIDTH(64)) u_top_quality (
    .bits  (quality_reversed),
    .first (top_reversed)
  );

  for (genvar b = 0; b < 6; b++) begin : g_top_code
    logic [63:0] code_mask;
    for (genvar q = 0; q < 64; q++) begin : g_mask
      assign code_mask[q] = q[b];
    end
    assign top_quality[b] = |(top_onehot & code_mask);
  end

  assign load_group = (quality_left != '0) & (~group_ready | take_group);

  always_ff @(posedge clk) begin
    if (!rst_int_n) begin
      quality_left <= '0;
      group_ready  <= 1'b0;
    end else if (swap) begin
      quality_left <= present[fill_half];
      group_ready  <= 1'b0;
    end else begin
      if (load_group) begin
        quality_left[top_quality] <= 1'b0;
      end
      group_ready <= load_group | (group_ready & ~take_group);
    end
  end

  always_ff @(posedge clk) begin
    if (load_group) begin
      for (int i = 0; i < 256; i++) begin
        group_members[i] <= in_event[i] & (quality[compare_half][i] == top_quality);
      end
    end
  end

  // WALKER
  logic [255:0] walk_left;
  logic [255:0] walk_source;
  logic [255:0] first_member;
  logic         advance;
  logic         pick;
  logic [9:0]   pick_slot;

  assign advance = ~walk_valid | walk_pop;
  assign take_group = advance & (walk_left == '0) & group_ready;
  assign walk_source = take_group ? group_members : walk_left;
  assign pick = advance & (walk_source != '0);

  dd_first_one #(.WIDTH(256)) u_first_member (
    .bits  (walk_source),
    .first (first_member)
  );

  for (genvar b = 0; b < 10; b++) begin : g_slot_select
    logic [255:0] column;
    for (genvar i = 0; i < 256; i++) begin : g_column
      assign column[i] = slot[compare_half][i][b];
    end
    assign pick_slot[b] = |(first_member & column);
  end

  always_ff @(posedge clk) begin
    if (!rst_int_n || swap) begin
      walk_left  <= '0;
      walk_valid <= 1'b0;
    end else if (advance) begin
      walk_left  <= walk_source & ~first_member;
      walk_valid <= pick;
    end
  end

  always_ff @(posedge clk) begin
    if (pick) begin
      walk_slot <= pick_slot;
    end
  end

  assign walk_done = ~walk_valid & (walk_left == '0) & ~group_ready & (quality_left == '0);

endmodule
