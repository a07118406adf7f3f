// Reference selection, candidate sets and the bank grant loop of the compare half.
module dd_sched #(
  parameter int LANES = 10,
  parameter int QUEUE = 30,
  parameter int TAG_BITS = 5,
  parameter int LANE_BITS = 4
) (
  input  logic                           clk,
  input  logic                           rst_int_n,

  input  logic                           swap,
  input  logic                           fill_ready,
  input  logic                           fill_half,
  input  logic [319:0]                   fill_counts,
  input  logic [319:0]                   compare_counts,
  input  logic                           fill_valid,
  input  logic [2:0]                     fill_bank,
  input  logic [7:0]                     fill_select,

  input  logic                           walk_valid,
  input  logic                           walk_busy,
  input  logic [9:0]                     walk_slot,
  input  logic                           walk_done,
  output logic                           walk_room,
  output logic                           table_load,
  output logic                           walk_ended,

  input  logic [TAG_BITS-1:0]            free_tag,
  input  logic                           queue_full,
  input  logic                           head_valid,
  input  logic [TAG_BITS-1:0]            head_tag,
  output logic                           assign_valid,
  output logic [TAG_BITS-1:0]            assign_tag,
  output logic [LANE_BITS-1:0]           assign_lane,
  output logic [9:0]                     assign_slot,
  output logic [(1 << TAG_BITS)-1:0]     in_lane,
  output logic                           schedule_idle,

  input  logic                           loser_valid,
  input  logic [9:0]                     loser_slot,
  input  logic                           victim_valid,
  input  logic [TAG_BITS-1:0]            victim_tag,

  input  logic [LANES-1:0]               room_one,
  input  logic [LANES-1:0]               room_two,
  input  logic [LANES-1:0]               room_three,

  input  logic                           reread_valid,
  input  logic [9:0]                     reread_slot,
  input  logic [7:0]                     reread_slot_bank,
  output logic                           reread_taken,

  output logic                           load_valid,
  output logic [TAG_BITS-1:0]            load_tag,
  output logic [2:0]                     load_bank,
  output logic                           reread_read,
  output logic [2:0]                     reread_bank,

  output logic [7:0]                     read_valid,
  output logic [7:0][7:0]                read_addr,

  output logic [LANES-1:0]               deliver_soon,
  output logic [LANES-1:0]               deliver_valid,
  output logic [LANES-1:0]               deliver_load,
  output logic [LANES-1:0][9:0]          deliver_slot,
  output logic [LANES-1:0][TAG_BITS-1:0] deliver_tag,
  output logic [LANES-1:0]               deliver_reserved,
  output logic [LANES-1:0][7:0]          deliver_select
);

  // Pending candidates of a reference are kept in bank order. Bit 8g+b is
  // the position in bank b of group g = 2n+h, where n = 3(dc+1)+(dp+1)
  // numbers the neighbour bucket and h is position bit 3.
  localparam int GROUPS = 18;
  localparam int PENDING = 8 * GROUPS;

  // COMPARE HALF
  logic compare_half;

  always_ff @(posedge clk) begin
    if (!rst_int_n) begin
      compare_half <= 1'b1;
    end else if (swap) begin
      compare_half <= fill_half;
    end
  end

  // OLDEST REFERENCE
  // A registered copy of the oldest tag keeps the merger's queue logic out of
  // the grant loop. A lane that has just become the oldest is treated as a
  // younger one for a cycle, which only reserves an entry it does not need.
  logic                oldest_valid;
  logic [TAG_BITS-1:0] oldest_tag;

  always_ff @(posedge clk) begin
    if (!rst_int_n) begin
      oldest_valid <= 1'b0;
    end else begin
      oldest_valid <= head_valid;
    end
  end

  always_ff @(posedge clk) begin
    oldest_tag <= head_tag;
  end

  // REFERENCE REGISTERS
  logic [LANES-1:0]    ref_valid;
  logic [LANES-1:0]    ref_loaded;            // reference load granted
  logic [TAG_BITS-1:0] ref_tag [LANES];
  logic [9:0]          ref_slot [LANES];
  logic [2:0]          ref_bank [LANES];
  logic [PENDING-1:0]  pending [LANES];
  logic [2:0][7:0]     near_c [LANES];        // neighbour columns, one-hot
  logic [2:0][7:0]     near_p [LANES];        // neighbour rows, one-hot
  logic [LANES-1:0]    cancelled;

  // A reference is cancelled in the cycle after the merger finds it as the
  // victim of a loser broadcast, as the lanes see the cancel. The tag is
  // compared here a cycle ahead, which keeps the compare out of the grant.
  // A lane assigned in that cycle holds a free place, never the victim.
  logic [LANES-1:0] victim_lane;

  assign cancelled = victim_lane & ref_valid;

  // BANK RESERVATIONS
  // The binner's fill write goes first, then the merger's re-read, and both
  // are known from registers at the start of the cycle.
  logic [2:0] reread_target;
  logic [7:0] reread_onehot;
  logic [7:0] bank_free;

  always_comb begin
    reread_target = '0;
    for (int b = 0; b < 8; b++) begin
      reread_target = reread_target | (reread_slot_bank[b] ? 3'(b) : 3'd0);
    end
  end

  assign reread_taken = reread_valid & ~|(fill_select & reread_slot_bank);
  assign reread_onehot = reread_taken ? reread_slot_bank : '0;
  assign bank_free = ~fill_select & ~reread_onehot;

  // LANE VIEW
  logic [LANES-1:0]      lane_oldest;
  logic [LANES-1:0]      load_wanted;
  logic [LANES-1:0]      may_receive;
  logic [LANES-1:0][7:0] candidate_banks;
  logic [LANES-1:0][7:0] request;
  logic [LANES-1:0]      granted_before;      // own grant registered last cycle
  logic [LANES-1:0]      reserved_before;     // that grant reserved a store entry
  logic [LANES-1:0]      delivered_before;    // a reserved read was delivered last cycle
  logic [LANES-1:0]      cast_room;

  for (genvar l = 0; l < LANES; l++) begin : g_lane_view
    assign load_wanted[l] = ref_valid[l] & ~ref_loaded[l] & ~cancelled[l];

    // The lane's room flags miss the reads delivered and granted in the
    // cycle they were counted, so one more entry is asked for each.
    always_comb begin
      case ({delivered_before[l], reserved_before[l]})
        2'b00:   may_receive[l] = lane_oldest[l] | room_one[l];
        2'b11:   may_receive[l] = lane_oldest[l] | room_three[l];
        default: may_receive[l] = lane_oldest[l] | room_two[l];
      endcase
    end

    // A multicast can come with a grant of the same cycle.
    assign cast_room[l] = delivered_before[l] ? room_three[l] : room_two[l];

    for (genvar b = 0; b < 8; b++) begin : g_bank
      logic [GROUPS-1:0] column;
      for (genvar g = 0; g < GROUPS; g++) begin : g_group
        assign column[g] = pending[l][8 * g + b];
      end
      assign candidate_banks[l][b] = |column;
    end

    always_comb begin
      request[l] = '0;
      if (load_wanted[l]) begin
        request[l][ref_bank[l]] = 1'b1;
      end else if (ref_valid[l] && ref_loaded[l] && may_receive[l] && !cancelled[l]) begin
        request[l] = candidate_banks[l];
      end
    end
  end

  // AGE ORDER
  // Lanes are ordered by the age of their references. Tags are handed out in
  // rank order around the commit ring, so the age is the distance of the tag
  // from the oldest one. The order is computed from this cycle's registers
  // and used in the next cycle, which keeps the comparison out of the grant.
  logic [TAG_BITS-1:0] age [LANES];
  logic [LANES-1:0]    ahead_of [LANES];      // ahead_of[i][j]: lane j sits ahead of lane i

  for (genvar l = 0; l < LANES; l++) begin : g_age
    assign age[l] = ref_tag[l] - oldest_tag;
  end

  for (genvar i = 0; i < LANES; i++) begin : g_order
    logic [LANES-1:0] ahead;

    for (genvar j = 0; j < LANES; j++) begin : g_pair
      if (i == j) begin : g_self
        assign ahead[j] = 1'b0;
      end else begin : g_other
        assign ahead[j] = ref_valid[j] & (~ref_valid[i] | (age[j] < age[i]))
                        | (~ref_valid[j] & ~ref_valid[i] & (j < i));
      end
    end

    always_ff @(posedge clk) begin
      ahead_of[i] <= ahead;
    end
  end

  // BANK PROPOSALS
  // Every lane offers one bank, chosen in the previous cycle, twice: as if
  // its offer of that cycle were refused and as if it were granted. A lane
  // that was granted last cycle offers the second choice. The first pending
  // position is searched only in the offered bank.
  logic [2:0]            turn;
  logic [LANES-1:0][7:0] propose_stay;
  logic [LANES-1:0][7:0] propose_move;
  logic [LANES-1:0]      mark_stay;           // the stay choice is a reference load
  logic [LANES-1:0][7:0] proposal;
  logic [LANES-1:0][7:0] offer;
  logic [LANES-1:0]      mark;
  logic [GROUPS-1:0]     first [LANES];
  logic [LANES-1:0]      first_conflict;
  logic [6:0]            candidate_addr [LANES];   // bucket and upper half
  logic [LANES-1:0][7:0] candidate_c;              // bucket column, one-hot
  logic [LANES-1:0][7:0] candidate_p;              // bucket row, one-hot

  always_ff @(posedge clk) begin
    if (!rst_int_n) begin
      turn <= '0;
    end else begin
      turn <= turn + 3'd1;
    end
  end

  for (genvar l = 0; l < LANES; l++) begin : g_propose
    logic [2:0]        start;
    logic [7:0]        upper;
    logic [GROUPS-1:0] column;
    logic              two_here;
    logic              single_here;
    logic [2:0]        column_pick;
    logic [2:0]        row_pick;
    logic [7:0]        stay_request;
    logic [7:0]        move_request;
    logic [7:0]        stay_first;
    logic [7:0]        stay_upper;
    logic [7:0]        move_first;
    logic [7:0]        move_upper;
    logic [2:0]        base_c;
    logic [2:0]        base_p;
    logic [6:0]        addr;

    assign proposal[l] = granted_before[l] ? propose_move[l] : propose_stay[l];
    assign offer[l] = proposal[l] & bank_free;
    assign mark[l] = ~granted_before[l] & mark_stay[l];

    // Pending positions of the offered bank
    always_comb begin
      column = '0;
      for (int g = 0; g < GROUPS; g++) begin
        for (int b = 0; b < 8; b++) begin
          column[g] = column[g] | (proposal[l][b] & pending[l][8 * g + b]);
        end
      end
    end

    dd_first_one #(.WIDTH(GROUPS)) u_first (
      .bits  (column),
      .first (first[l])
    );

    logic unused_none;

    dd_one_hot_test #(.WIDTH(GROUPS)) u_two_here (
      .bits        (column),
      .none        (unused_none),
      .at_most_one (single_here)
    );

    assign two_here = ~single_here;

    // Bucket column and row of the first pending position, one-hot, for the
    // multicast match of the next cycle
    for (genvar i = 0; i < 3; i++) begin : g_near_pick
      assign column_pick[i] = |first[l][6 * i +: 6];
      assign row_pick[i] = first[l][2 * i] | first[l][2 * i + 1] | first[l][2 * i + 6] | first[l][2 * i + 7]
                         | first[l][2 * i + 12] | first[l][2 * i + 13];
    end

    always_comb begin
      candidate_c[l] = '0;
      candidate_p[l] = '0;
      for (int i = 0; i < 3; i++) begin
        candidate_c[l] = candidate_c[l] | (column_pick[i] ? near_c[l][i] : '0);
        candidate_p[l] = candidate_p[l] | (row_pick[i] ? near_p[l][i] : '0);
      end
    end

    assign base_c = ref_slot[l][9:7];
    assign base_p = ref_slot[l][6:4];

    always_comb begin
      addr = '0;
      for (int g = 0; g < GROUPS; g++) begin
        if (first[l][g]) begin
          addr = addr | {base_c + 3'(g / 6) - 3'd1, base_p + 3'((g / 2) % 3) - 3'd1, 1'(g % 2)};
        end
      end
    end

    assign candidate_addr[l] = addr;

    // Rotating start, one bank further each cycle
    assign start = 3'(l) + turn + 3'd1;

    for (genvar b = 0; b < 8; b++) begin : g_upper
      assign upper[b] = 3'(b) >= start;
    end

    // Requests after a grant of this cycle's proposal
    assign stay_request = request[l];

    always_comb begin
      if (load_wanted[l]) begin
        move_request = candidate_banks[l] & {8{may_receive[l]}};
      end else begin
        move_request = request[l] & ~(proposal[l] & ~{8{two_here}});
      end
    end

    // First request at or after the start, else the first one
    dd_first_one #(.WIDTH(8)) u_stay_upper (
      .bits  (stay_request & upper),
      .first (stay_upper)
    );

    dd_first_one #(.WIDTH(8)) u_stay_first (
      .bits  (stay_request),
      .first (stay_first)
    );

    dd_first_one #(.WIDTH(8)) u_move_upper (
      .bits  (move_request & upper),
      .first (move_upper)
    );

    dd_first_one #(.WIDTH(8)) u_move_first (
      .bits  (move_request),
      .first (move_first)
    );

    always_ff @(posedge clk) begin
      if (!rst_int_n) begin
        propose_stay[l] <= '0;
        propose_move[l] <= '0;
        mark_stay[l]    <= 1'b0;
      end else begin
        propose_stay[l] <= ((stay_request & upper) != '0) ? stay_upper : stay_first;
        propose_move[l] <= ((move_request & upper) != '0) ? move_upper : move_first;
        mark_stay[l]    <= load_wanted[l];
      end
    end
  end

  // BANK CHOICE
  // One reference load is kept per cycle, the oldest lane's among the marked
  // offers on free banks, and it takes its bank first. The other marked
  // offers are withdrawn and count as not granted. Every other free bank
  // goes to the oldest lane offering it. An offer that no longer matches a
  // request of its lane (its slot went by multicast) is passed over, so the
  // bank goes to the next lane offering it.
  logic [LANES-1:0]      marked;
  logic [LANES-1:0]      keep;
  logic [LANES-1:0][7:0] standing;
  logic [7:0]            kept_bank;
  logic [7:0]            grant [LANES];

  for (genvar l = 0; l < LANES; l++) begin : g_keep
    // A marked offer was chosen for the reference load, so it lies on the
    // reference's bank while the load is still wanted.
    assign marked[l] = mark[l] & load_wanted[l] & |offer[l];
    assign keep[l] = marked[l] & ~|(marked & ahead_of[l]);
    assign standing[l] = (mark[l] & ~keep[l]) ? '0 : offer[l];
  end

  always_comb begin
    kept_bank = '0;
    for (int l = 0; l < LANES; l++) begin
      kept_bank = kept_bank | (keep[l] ? offer[l] : '0);
    end
  end

  for (genvar l = 0; l < LANES; l++) begin : g_choose
    for (genvar b = 0; b < 8; b++) begin : g_bank
      logic [LANES-1:0] older_offers;

      for (genvar j = 0; j < LANES; j++) begin : g_other
        assign older_offers[j] = standing[j][b] & request[j][b] & ahead_of[l][j];
      end

      assign grant[l][b] = standing[l][b] & request[l][b]
                         & (keep[l] | (~kept_bank[b] & ~|older_offers));
    end
  end

  // REGISTERED GRANT
  logic [LANES-1:0]               granted;
  logic [7:0]                     bank_taken;
  logic [7:0][7:0]                bank_addr;
  logic [7:0]                     bank_special;   // reference load or re-read
  logic                           load_now;
  logic [TAG_BITS-1:0]            load_tag_now;
  logic [2:0]                     load_bank_now;
  logic [7:0]                     read_special;
  logic [LANES-1:0]               read_owner [8];
  logic [7:0][9:0]                read_slot;
  logic [LANES-1:0][7:0]          granted_select;
  logic [LANES-1:0]               granted_load;
  logic [LANES-1:0][9:0]          granted_slot;
  logic [LANES-1:0][TAG_BITS-1:0] granted_tag;
  logic [LANES-1:0]               granted_reserved;

  for (genvar l = 0; l < LANES; l++) begin : g_granted
    assign granted[l] = |grant[l];
  end

  always_comb begin
    load_now = 1'b0;
    load_tag_now = '0;
    load_bank_now = '0;
    for (int l = 0; l < LANES; l++) begin
      if (granted[l] && load_wanted[l]) begin
        load_now = 1'b1;
        load_tag_now = load_tag_now | ref_tag[l];
        load_bank_now = load_bank_now | ref_bank[l];
      end
    end
  end

  always_comb begin
    for (int b = 0; b < 8; b++) begin
      bank_taken[b] = reread_onehot[b];
      bank_special[b] = reread_onehot[b];
      bank_addr[b] = reread_onehot[b] ? {compare_half, reread_slot[9:3]} : '0;
      for (int l = 0; l < LANES; l++) begin
        if (grant[l][b]) begin
          bank_taken[b] = 1'b1;
          bank_special[b] = bank_special[b] | load_wanted[l];
          if (load_wanted[l]) begin
            bank_addr[b] = bank_addr[b] | {compare_half, ref_slot[l][9:3]};
          end else begin
            bank_addr[b] = bank_addr[b] | {compare_half, candidate_addr[l]};
          end
        end
      end
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_int_n) begin
      read_valid       <= '0;
      load_valid       <= 1'b0;
      reread_read      <= 1'b0;
      granted_before   <= '0;
      reserved_before  <= '0;
      delivered_before <= '0;
    end else begin
      read_valid       <= bank_taken;
      load_valid       <= load_now;
      reread_read      <= reread_taken;
      granted_before   <= granted;
      for (int l = 0; l < LANES; l++) begin
        reserved_before[l]  <= granted[l] & ~load_wanted[l] & ~lane_oldest[l];
        delivered_before[l] <= deliver_valid[l] & ~deliver_load[l] & deliver_reserved[l];
      end
    end
  end

  always_ff @(posedge clk) begin
    read_addr    <= bank_addr;
    read_special <= bank_special;
    load_tag     <= load_tag_now;
    load_bank    <= load_bank_now;
    reread_bank  <= reread_target;
    for (int b = 0; b < 8; b++) begin
      for (int l = 0; l < LANES; l++) begin
        read_owner[b][l] <= grant[l][b];
      end
    end
    for (int l = 0; l < LANES; l++) begin
      granted_select[l]   <= grant[l];
      granted_load[l]     <= load_wanted[l];
      granted_tag[l]      <= ref_tag[l];
      granted_reserved[l] <= ~load_wanted[l] & ~lane_oldest[l];
    end
  end

  // Slot of each read, from its address and bank
  for (genvar b = 0; b < 8; b++) begin : g_read_slot
    logic [2:0] offset;
    assign offset = 3'(b) - read_addr[b][6:4] - 3'(3 * read_addr[b][3:1]);
    assign read_slot[b] = {read_addr[b][6:1], read_addr[b][0], offset};
  end

  for (genvar l = 0; l < LANES; l++) begin : g_granted_slot
    always_comb begin
      granted_slot[l] = '0;
      for (int b = 0; b < 8; b++) begin
        granted_slot[l] = granted_slot[l] | (granted_select[l][b] ? read_slot[b] : '0);
      end
    end
  end

  // MULTICAST
  // The candidate reads registered last cycle are offered to every lane that
  // had no grant then, in the age order of the lanes that own them. A lane
  // whose own grant in this cycle is the same position takes the multicast,
  // and its own read is not delivered.
  logic [LANES-1:0]      cast;
  logic [LANES-1:0]      cast_twice;
  logic [LANES-1:0]      granted_twice;
  logic [LANES-1:0][9:0] cast_slot;
  logic [LANES-1:0][7:0] cast_select;
  logic [PENDING-1:0]    cast_clear [LANES];
  logic [7:0][7:0]       read_c;              // bucket column of each read, one-hot
  logic [7:0][7:0]       read_p;              // bucket row of each read, one-hot
  logic [7:0][7:0]       bank_ahead;          // bank_ahead[b][d]: the reader of bank d is older

  for (genvar b = 0; b < 8; b++) begin : g_bank_order
    for (genvar d = 0; d < 8; d++) begin : g_other
      logic [LANES-1:0] owner_behind;
      for (genvar l = 0; l < LANES; l++) begin : g_lane
        assign owner_behind[l] = read_owner[b][l] & |(read_owner[d] & ahead_of[l]);
      end
      assign bank_ahead[b][d] = |owner_behind;
    end
  end

  // Only candidate reads are offered for multicast, so only their bucket is
  // kept.
  logic [7:0][7:0] read_c_next;
  logic [7:0][7:0] read_p_next;

  always_comb begin
    for (int b = 0; b < 8; b++) begin
      read_c_next[b] = '0;
      read_p_next[b] = '0;
      for (int l = 0; l < LANES; l++) begin
        if (grant[l][b] && !load_wanted[l]) begin
          read_c_next[b] = read_c_next[b] | candidate_c[l];
          read_p_next[b] = read_p_next[b] | candidate_p[l];
        end
      end
    end
  end

  always_ff @(posedge clk) begin
    read_c <= read_c_next;
    read_p <= read_p_next;
  end

  for (genvar l = 0; l < LANES; l++) begin : g_cast
    logic [7:0]         hit;
    logic [7:0]         choice;
    logic [7:0]         conflict;
    logic               eligible;
    logic [9:0]         slot;
    logic [PENDING-1:0] clear;

    assign eligible = ~granted_before[l] & ref_valid[l] & ref_loaded[l]
                    & (lane_oldest[l] | cast_room[l]);

    for (genvar b = 0; b < 8; b++) begin : g_bank
      logic [2:0]        match_c;
      logic [2:0]        match_p;
      logic [GROUPS-1:0] hit_group;
      logic [GROUPS-1:0] pending_here;
      logic              offered;

      assign offered = read_valid[b] & ~read_special[b];

      for (genvar i = 0; i < 3; i++) begin : g_match
        assign match_c[i] = |(near_c[l][i] & read_c[b]);
        assign match_p[i] = |(near_p[l][i] & read_p[b]);
      end

      for (genvar g = 0; g < GROUPS; g++) begin : g_hit
        assign hit_group[g] = offered & match_c[g / 6] & match_p[(g / 2) % 3]
                            & (read_addr[b][0] == 1'(g % 2));
        assign pending_here[g] = pending[l][8 * g + b];
      end

      assign hit[b] = eligible & |(hit_group & pending_here);
      assign conflict[b] = |(hit_group & first[l]);
    end

    for (genvar b = 0; b < 8; b++) begin : g_choice
      assign choice[b] = hit[b] & ~|(hit & bank_ahead[b]);
    end

    assign cast[l] = |hit;
    assign deliver_soon[l] = granted_before[l] | eligible;
    assign cast_twice[l] = cast[l] & ~load_wanted[l] & |(choice & grant[l] & conflict);

    always_comb begin
      slot = '0;
      for (int b = 0; b < 8; b++) begin
        slot = slot | (choice[b] ? read_slot[b] : '0);
      end
    end

    for (genvar b = 0; b < 8; b++) begin : g_clear_bank
      for (genvar g = 0; g < GROUPS; g++) begin : g_group
        assign clear[8 * g + b] = choice[b] & g_bank[b].hit_group[g];
      end
    end

    assign cast_slot[l] = slot;
    assign cast_select[l] = choice;
    assign cast_clear[l] = clear;
  end

  // DELIVERY TO THE LANES
  // A grant whose slot came to the lane by multicast in the grant cycle is
  // read but not delivered, so the multicast does not wait for the grant.
  always_ff @(posedge clk) begin
    if (!rst_int_n) begin
      granted_twice <= '0;
    end else begin
      granted_twice <= cast_twice;
    end
  end

  for (genvar l = 0; l < LANES; l++) begin : g_deliver
    assign deliver_valid[l] = (granted_before[l] & ~granted_twice[l]) | cast[l];
    assign deliver_load[l] = granted_before[l] & granted_load[l];
    assign deliver_slot[l] = granted_before[l] ? granted_slot[l] : cast_slot[l];
    assign deliver_tag[l] = granted_before[l] ? granted_tag[l] : ref_tag[l];
    assign deliver_reserved[l] = granted_before[l] ? granted_reserved[l] : ~lane_oldest[l];
    assign deliver_select[l] = granted_before[l] ? granted_select[l] : cast_select[l];
  end

  // PENDING UPDATE AND RELEASE
  // The reference leaves the lane once its load is granted and it has issued
  // every candidate, or when it is cancelled. Emptiness is judged before the
  // grant (nothing left, or one position that this cycle delivers), and the
  // outcome is prepared for each case of own grant and multicast, which then
  // only select it.
  logic [PENDING-1:0] pending_next [LANES];
  logic [LANES-1:0]   valid_next;
  logic [LANES-1:0]   loaded_next;

  for (genvar l = 0; l < LANES; l++) begin : g_update
    logic [PENDING-1:0] own_clear;
    logic               pending_none;
    logic               pending_single;
    logic [3:0]         released;           // indexed by {own grant, multicast}

    always_comb begin
      own_clear = '0;
      for (int b = 0; b < 8; b++) begin
        for (int g = 0; g < GROUPS; g++) begin
          own_clear[8 * g + b] = grant[l][b] & ~load_wanted[l] & first[l][g];
        end
      end
    end

    assign pending_next[l] = pending[l] & ~own_clear & ~cast_clear[l];
    assign loaded_next[l] = ref_loaded[l] | (granted[l] & load_wanted[l]);

    dd_one_hot_test #(.WIDTH(PENDING)) u_single (
      .bits        (pending[l]),
      .none        (pending_none),
      .at_most_one (pending_single)
    );

    for (genvar c = 0; c < 4; c++) begin : g_case
      localparam bit OWN = c >= 2;
      localparam bit CAST = c % 2 == 1;
      logic loaded;
      logic delivered;

      assign loaded = ref_loaded[l] | (OWN & load_wanted[l]);
      assign delivered = (OWN & ~load_wanted[l]) | CAST;
      assign released[c] = loaded & (pending_none | (pending_single & delivered));
    end

    assign valid_next[l] = ref_valid[l] & ~cancelled[l] & ~released[{granted[l], cast[l]}];
  end

  // OPEN SLOTS
  // A slot is open while it is stored, not yet reached as a reference and not
  // a committed loser. The open bits give the candidate sets.
  logic [1023:0] open;
  logic [1023:0] loser_onehot;
  logic [1023:0] select_onehot;
  logic          select_valid;
  logic [9:0]    select_slot;
  logic          select_pop;
  logic          skip;

  dd_slot_decode u_loser_decode (
    .enable (loser_valid),
    .slot   (loser_slot),
    .onehot (loser_onehot)
  );

  // A slot reached as a reference leaves the open bits a cycle later, which
  // keeps the pop decision off the 1,024 bits. Its own candidate window, taken
  // in that cycle, drops it instead.
  logic       reached_valid;
  logic [9:0] reached_slot;

  always_ff @(posedge clk) begin
    if (!rst_int_n) begin
      reached_valid <= 1'b0;
    end else begin
      reached_valid <= select_pop;
    end
  end

  always_ff @(posedge clk) begin
    reached_slot <= select_slot;
  end

  dd_slot_decode u_select_decode (
    .enable (reached_valid),
    .slot   (reached_slot),
    .onehot (select_onehot)
  );

  always_ff @(posedge clk) begin
    if (!rst_int_n) begin
      open <= '0;
    end else if (swap) begin
      for (int s = 0; s < 1024; s++) begin
        open[s] <= 5'(s % 16) < fill_counts[5 * (s / 16) +: 5];
      end
    end else begin
      open <= open & ~loser_onehot & ~select_onehot;
    end
  end

  // EARLY WALK
  // Once the next event's fill has closed and the current event's walk has
  // ended with its reference queue empty, the track table is loaded with the
  // next event and its walk fills the reference queue before the swap. The
  // queued references are held until the swap and take no loser broadcast
  // of the current event. Without an early load the table is loaded at the
  // swap.
  logic primed;
  logic prime;
  logic loser_now;

  assign loser_now = loser_valid & ~primed;

  always_ff @(posedge clk) begin
    if (!rst_int_n || swap) begin
      primed <= 1'b0;
    end else if (prime) begin
      primed <= 1'b1;
    end
  end

  // REFERENCE QUEUE
  // The track table walks ahead into a short queue. Each entry keeps whether
  // its slot is a committed loser, looked up on arrival and then kept up to
  // date from the loser broadcasts, so the head is skipped without a lookup.
  localparam int AHEAD = 6;
  localparam int AHEAD_BITS = $clog2(AHEAD + 4);

  logic [AHEAD-1:0]      ahead_valid;
  logic [9:0]            ahead_slot [AHEAD];
  logic [AHEAD-1:0]      ahead_lost;
  logic [AHEAD-1:0]      shift_valid;
  logic [9:0]            shift_slot [AHEAD];
  logic [AHEAD-1:0]      shift_lost;
  logic [AHEAD-1:0]      push_here;
  logic                  arrival_lost;
  logic [AHEAD_BITS-1:0] ahead_load;

  assign select_valid = ahead_valid[0];
  assign select_slot = ahead_slot[0];
  assign arrival_lost = ~primed & (~open[walk_slot] | (loser_valid & (loser_slot == walk_slot)));

  for (genvar i = 0; i < AHEAD; i++) begin : g_ahead
    logic       valid_above;
    logic [9:0] slot_above;
    logic       lost_above;
    logic       lost_here;

    if (i + 1 < AHEAD) begin : g_inner
      assign valid_above = ahead_valid[i + 1];
      assign slot_above = ahead_slot[i + 1];
      assign lost_above = ahead_lost[i + 1] | (loser_now & (loser_slot == ahead_slot[i + 1]));
    end else begin : g_top
      assign valid_above = 1'b0;
      assign slot_above = '0;
      assign lost_above = 1'b0;
    end

    assign lost_here = ahead_lost[i] | (loser_now & (loser_slot == ahead_slot[i]));
    assign shift_valid[i] = select_pop ? valid_above : ahead_valid[i];
    assign shift_slot[i] = select_pop ? slot_above : ahead_slot[i];
    assign shift_lost[i] = select_pop ? lost_above : lost_here;
  end

  assign push_here = {AHEAD{walk_valid}} & ~shift_valid & {shift_valid[AHEAD-2:0], 1'b1};

  always_ff @(posedge clk) begin
    if (!rst_int_n || (swap && !primed)) begin
      ahead_valid <= '0;
    end else begin
      ahead_valid <= shift_valid | push_here;
    end
  end

  always_ff @(posedge clk) begin
    for (int i = 0; i < AHEAD; i++) begin
      if (push_here[i]) begin
        ahead_slot[i] <= walk_slot;
        ahead_lost[i] <= arrival_lost;
      end else begin
        ahead_slot[i] <= shift_slot[i];
        ahead_lost[i] <= shift_lost[i];
      end
    end
  end

  // The walker has two stages, so room is judged for everything already on
  // its way, pops not counted.
  always_comb begin
    ahead_load = AHEAD_BITS'(walk_valid) + AHEAD_BITS'(walk_busy) + AHEAD_BITS'(walk_room);
    for (int i = 0; i < AHEAD; i++) begin
      ahead_load = ahead_load + AHEAD_BITS'(ahead_valid[i]);
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_int_n || (swap && !primed)) begin
      walk_room <= 1'b0;
    end else begin
      walk_room <= ahead_load < AHEAD_BITS'(AHEAD);
    end
  end

  assign prime = fill_ready & walk_done & ~primed & ~swap & (ahead_valid == '0);
  assign table_load = prime | (swap & ~primed);
  assign walk_ended = walk_done | primed;

  // REFERENCE SELECTION
  // A reference goes to the lowest-numbered empty lane and becomes its
  // reference in the next cycle, when its candidate set is taken.
  logic [LANES-1:0] lane_pick;
  logic             assign_now;
  logic [2:0]       select_bank;

  assign select_bank = select_slot[9:7] + 3'(3 * select_slot[6:4]) + select_slot[2:0];
  assign skip = select_valid & ~primed & (ahead_lost[0] | (loser_valid & (loser_slot == select_slot)));

  dd_first_one #(.WIDTH(LANES)) u_lane_pick (
    .bits  (~ref_valid),
    .first (lane_pick)
  );

  assign assign_now = select_valid & ~primed & ~skip & (ref_valid != '1) & ~queue_full;
  assign select_pop = skip | assign_now;
  assign assign_valid = assign_now;
  assign assign_tag = free_tag;
  assign assign_slot = select_slot;

  always_comb begin
    assign_lane = '0;
    for (int l = 0; l < LANES; l++) begin
      assign_lane = assign_lane | (lane_pick[l] ? LANE_BITS'(l) : '0);
    end
  end

  // OLDEST LANE
  // Registered from the merger's head and the lane's tag of the next cycle.
  always_ff @(posedge clk) begin
    if (!rst_int_n) begin
      lane_oldest <= '0;
    end else begin
      for (int l = 0; l < LANES; l++) begin
        lane_oldest[l] <= head_valid & ((assign_now & lane_pick[l]) ? (free_tag == head_tag)
                                                                     : (ref_tag[l] == head_tag));
      end
    end
  end

  // CANCEL
  always_ff @(posedge clk) begin
    if (!rst_int_n) begin
      victim_lane <= '0;
    end else begin
      for (int l = 0; l < LANES; l++) begin
        victim_lane[l] <= victim_valid & (ref_tag[l] == victim_tag) & ~(assign_now & lane_pick[l]);
      end
    end
  end

  // CANDIDATE WINDOW
  // Taken in the cycle after the assignment from the registered slot. Three
  // bucket rows are picked first, then three buckets from each, and each half
  // bucket is rotated into bank order.
  logic                 new_valid;
  logic [LANES-1:0]     new_lane;
  logic [9:0]           new_slot;
  logic [2:0]           new_c;
  logic [2:0]           new_p;
  logic [127:0]         open_row [3];
  logic [15:0]          open_bucket [9];
  logic [8:0]           bucket_exists;
  logic [PENDING-1:0]   window;

  always_ff @(posedge clk) begin
    if (!rst_int_n) begin
      new_valid <= 1'b0;
    end else begin
      new_valid <= assign_now;
    end
  end

  always_ff @(posedge clk) begin
    new_lane <= lane_pick;
    new_slot <= select_slot;
  end

  assign new_c = new_slot[9:7];
  assign new_p = new_slot[6:4];

  for (genvar r = 0; r < 3; r++) begin : g_window_row
    logic [3:0] row_c;
    assign row_c = {1'b0, new_c} + 4'(r) - 4'd1;
    assign open_row[r] = open[128 * int'(row_c[2:0]) +: 128];
    for (genvar q = 0; q < 3; q++) begin : g_window_bucket
      logic [3:0] col_p;
      assign col_p = {1'b0, new_p} + 4'(q) - 4'd1;
      assign bucket_exists[3 * r + q] = ~row_c[3] & ~col_p[3];
      assign open_bucket[3 * r + q] = open_row[r][16 * int'(col_p[2:0]) +: 16];
    end
  end

  for (genvar n = 0; n < 9; n++) begin : g_window
    logic [2:0]  bucket_c;
    logic [2:0]  bucket_p;
    logic [2:0]  base;
    logic [15:0] bits;

    assign bucket_c = new_c + 3'(n / 3) - 3'd1;
    assign bucket_p = new_p + 3'(n % 3) - 3'd1;
    assign base = bucket_c + 3'(3 * bucket_p);
    if (n == 4) begin : g_own
      assign bits = open_bucket[n] & ~(16'd1 << new_slot[3:0]);
    end else begin : g_near
      assign bits = open_bucket[n] & {16{bucket_exists[n]}};
    end

    for (genvar h = 0; h < 2; h++) begin : g_half
      for (genvar b = 0; b < 8; b++) begin : g_bank
        logic [2:0] position;
        assign position = 3'(b) - base;
        assign window[8 * (2 * n + h) + b] = bits[8 * h + int'(position)];
      end
    end
  end

  // Neighbour columns and rows of the selected slot, one-hot, with none past
  // the edge of the bin map
  logic [2:0][7:0] select_near_c;
  logic [2:0][7:0] select_near_p;

  always_comb begin
    for (int i = 0; i < 3; i++) begin
      select_near_c[i] = 8'((9'd1 << ({1'b0, select_slot[9:7]} + 4'(i))) >> 1);
      select_near_p[i] = 8'((9'd1 << ({1'b0, select_slot[6:4]} + 4'(i))) >> 1);
    end
  end

  // REGISTER UPDATE
  always_ff @(posedge clk) begin
    if (!rst_int_n || swap) begin
      ref_valid  <= '0;
      ref_loaded <= '0;
    end else begin
      for (int l = 0; l < LANES; l++) begin
        if (assign_now && lane_pick[l]) begin
          ref_valid[l]  <= 1'b1;
          ref_loaded[l] <= 1'b0;
        end else begin
          ref_valid[l]  <= valid_next[l];
          ref_loaded[l] <= loaded_next[l];
        end
      end
    end
  end

  always_ff @(posedge clk) begin
    for (int l = 0; l < LANES; l++) begin
      if (assign_now && lane_pick[l]) begin
        ref_tag[l]  <= free_tag;
        ref_slot[l] <= select_slot;
        ref_bank[l] <= select_bank;
        near_c[l]   <= select_near_c;
        near_p[l]   <= select_near_p;
      end
      if (new_valid && new_lane[l]) begin
        pending[l] <= window;
      end else begin
        pending[l] <= pending_next[l];
      end
    end
  end

  // STATUS TO THE MERGER
  // A reference also counts as in its lane while its last grant is being
  // delivered, because its register may already be free. The status is
  // registered, so it shows the previous cycle. That is safe for the oldest
  // reference, because every delivery follows a cycle in which its
  // reference was still in a register.
  logic [(1 << TAG_BITS)-1:0] in_lane_now;

  always_comb begin
    in_lane_now = '0;
    for (int l = 0; l < LANES; l++) begin
      if (ref_valid[l]) begin
        in_lane_now[ref_tag[l]] = 1'b1;
      end
      if (granted_before[l]) begin
        in_lane_now[granted_tag[l]] = 1'b1;
      end
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_int_n) begin
      in_lane <= '0;
    end else begin
      in_lane <= in_lane_now;
    end
  end

  assign schedule_idle = (ref_valid == '0) & (granted_before == '0) & (primed | (ahead_valid == '0));

  // CHECKS
  logic [LANES-1:0] load_grants;

  for (genvar l = 0; l < LANES; l++) begin : g_load_grants
    assign load_grants[l] = granted[l] & load_wanted[l];
  end

  for (genvar b = 0; b < 8; b++) begin : g_bank_checks
    logic [LANES-1:0] takers;
    logic [4:0]       stored;
    for (genvar l = 0; l < LANES; l++) begin : g_lane
      assign takers[l] = grant[l][b];
    end
    assign stored = compare_counts[5 * int'(read_slot[b][9:4]) +: 5];

    one_access_per_bank: assert property (@(posedge clk) disable iff (!rst_int_n)
      $onehot0(takers) && !(takers != '0 && !bank_free[b]));
    no_unwritten_read: assert property (@(posedge clk) disable iff (!rst_int_n)
      read_valid[b] |-> {1'b0, read_slot[b][3:0]} < stored);
  end

  for (genvar l = 0; l < LANES; l++) begin : g_oldest_check
    oldest_lane_registered: assert property (@(posedge clk) disable iff (!rst_int_n)
      lane_oldest[l] == (oldest_valid && ref_tag[l] == oldest_tag));
  end

  for (genvar l = 0; l < LANES; l++) begin : g_mark_check
    marked_on_load_bank: assert property (@(posedge clk) disable iff (!rst_int_n)
      marked[l] == (mark[l] && (offer[l] & request[l]) != '0));
  end

  one_load_per_cycle: assert property (@(posedge clk) disable iff (!rst_int_n)
    $onehot0(load_grants) && ((load_grants & ~keep) == '0));
  reread_bank_of_slot: assert property (@(posedge clk) disable iff (!rst_int_n)
    reread_valid |-> reread_target == 3'(reread_slot[9:7] + 3'(3 * reread_slot[6:4]) + reread_slot[2:0])
                     && $onehot(reread_slot_bank));
  fill_select_of_bank: assert property (@(posedge clk) disable iff (!rst_int_n)
    fill_select == (fill_valid ? 8'd1 << fill_bank : 8'd0));
  reread_after_fill: assert property (@(posedge clk) disable iff (!rst_int_n)
    reread_taken |-> !(fill_valid && fill_bank == reread_target));

  for (genvar l = 0; l < LANES; l++) begin : g_lane_checks
    one_record_per_lane: assert property (@(posedge clk) disable iff (!rst_int_n)
      !(granted_before[l] && cast[l]));
    set_before_grant: assert property (@(posedge clk) disable iff (!rst_int_n)
      new_valid && new_lane[l] |-> !granted[l] && !cast[l]);
  end

endmodule
