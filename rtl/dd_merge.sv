// Commit ring in rank order, loser marking, stub fold with re-reads and the output word stream.
module dd_merge #(
  parameter int LANES = 10,
  parameter int QUEUE = 30,
  parameter int TAG_BITS = 5,
  parameter int LANE_BITS = 4
) (
  input  logic                              clk,
  input  logic                              rst_int_n,

  input  logic                              swap,
  input  logic [127:0]                      fill_header,
  input  logic                              compare_event_overflow,
  input  logic                              compare_bucket_overflow,
  output logic                              compare_idle,

  input  logic                              assign_valid,
  input  logic [TAG_BITS-1:0]               assign_tag,
  input  logic [LANE_BITS-1:0]              assign_lane,
  input  logic [9:0]                        assign_slot,
  output logic [TAG_BITS-1:0]               free_tag,
  output logic                              queue_full,
  output logic                              head_valid,
  output logic [TAG_BITS-1:0]               head_tag,
  output logic [TAG_BITS-1:0]               head_next_tag,
  output logic [TAG_BITS-1:0]               head_after_tag,
  output logic                              head_advance,
  output logic                              head_skip,

  input  logic [(1 << TAG_BITS)-1:0]        in_lane,
  input  logic                              schedule_idle,
  input  logic                              walk_done,

  input  logic [LANES-1:0]                  lane_head_busy,
  input  logic [LANES-1:0]                  lane_head_entries,
  input  logic [LANES-1:0]                  lane_idle,
  input  logic [LANES-1:0]                  final_valid,
  input  logic [LANES-1:0][9:0]             final_slot,
  input  logic [LANES-1:0][5:0]             final_quality,
  input  logic [LANES-1:0][59:0]            final_stub,
  input  logic [LANES-1:0]                  entry_valid,
  input  logic [LANES-1:0][9:0]             entry_slot,
  input  logic [LANES-1:0][5:0]             entry_quality,
  input  logic [LANES-1:0][5:0]             entry_present,
  output logic                              head_live,

  input  logic                              load_valid,
  input  logic [TAG_BITS-1:0]               load_tag,
  input  logic [123:0]                      load_record,

  output logic                              reread_valid,
  output logic [9:0]                        reread_slot,
  output logic [7:0]                        reread_slot_bank,   // one-hot
  input  logic                              reread_taken,
  input  logic [59:0]                       reread_stub,

  output logic                              loser_valid,
  output logic [9:0]                        loser_slot,
  output logic                              cancel_valid,
  output logic [TAG_BITS-1:0]               cancel_tag,
  output logic                              victim_valid,
  output logic [TAG_BITS-1:0]               victim_tag,

  output logic                              out_valid,
  input  logic                              out_ready,
  output logic [127:0]                      out_data
);

  // COMMIT RING
  // References are allocated in rank order and leave from the head, so the
  // queue is a ring and a tag is a place in it. A cancelled place stays
  // until it reaches the head, so the ring has more places than the queue
  // holds references. Two cancelled places can leave in one cycle, except
  // in the cycle of a commit, whose loser may be the place after them. The
  // records are stored inverted, because the kit's flops have an inverted
  // output alone and the record is passed on unchanged.
  localparam int RING = 1 << TAG_BITS;
  localparam int COUNT_BITS = TAG_BITS + 1;

  logic [RING-1:0]       used;
  logic [RING-1:0]       dead;
  logic [RING-1:0]       has_record;
  logic [9:0]            place_slot [RING];
  logic [123:0]          place_record_n [RING];
  logic [TAG_BITS-1:0]   head;
  logic [RING-1:0]       head_onehot;
  logic [RING-1:0]       next_onehot;
  logic [TAG_BITS-1:0]   tail;
  logic [COUNT_BITS-1:0] count;      // places in use
  logic [COUNT_BITS-1:0] count_next;
  logic                  filled;     // count is not zero
  logic [COUNT_BITS-1:0] live;       // references not yet cancelled
  logic                  head_lost;  // the head became a loser in the last commit
  logic                  retire;
  logic                  retire_two;
  logic                  emit;
  logic                  cancel_now;
  logic                  candidate_valid;

  assign head_valid = filled;
  assign head_tag = head;
  assign head_advance = retire & ~retire_two;
  assign head_skip = retire_two;
  assign next_onehot = {head_onehot[RING-2:0], head_onehot[RING-1]};
  assign head_live = head_valid & ~|(head_onehot & dead) & ~head_lost;

  assign free_tag = tail;
  assign queue_full = (live == COUNT_BITS'(QUEUE)) | (count == COUNT_BITS'(RING));
  assign retire = emit | (head_valid & ~head_live);
  assign retire_two = retire & (count >= COUNT_BITS'(2)) & |(next_onehot & dead) & ~candidate_valid;

  // COMMIT CANDIDATE
  // Only the lane of the oldest reference shows decisions or entries with
  // its tag. A final decision goes first, and a provisional entry of the
  // same lane waits for the next cycle. The candidate is registered before
  // its committed loser bit is looked up.
  logic [LANES-1:0] take_final;
  logic [LANES-1:0] take_entry;
  logic             select_valid;
  logic             select_final;
  logic [9:0]       select_slot;
  logic [5:0]       select_quality;
  logic [59:0]      select_stub;
  logic [5:0]       select_present;
  logic             candidate_final;
  logic [9:0]       candidate_slot;
  logic [31:0]      candidate_high;    // slot bits [9:5], one-hot
  logic [31:0]      candidate_low;     // slot bits [4:0], one-hot
  logic [5:0]       candidate_quality;
  logic [59:0]      candidate_stub;
  logic [5:0]       candidate_entry_present;

  for (genvar l = 0; l < LANES; l++) begin : g_take
    assign take_final[l] = final_valid[l];
    assign take_entry[l] = ~final_valid[l] & entry_valid[l];
  end

  assign select_valid = head_live & |(take_final | take_entry);
  assign select_final = |take_final;

  always_comb begin
    select_slot = '0;
    select_quality = '0;
    select_stub = '0;
    select_present = '0;
    for (int l = 0; l < LANES; l++) begin
      select_slot = select_slot | (take_final[l] ? final_slot[l] : '0)
                  | (take_entry[l] ? entry_slot[l] : '0);
      select_quality = select_quality | (take_final[l] ? final_quality[l] : '0)
                     | (take_entry[l] ? entry_quality[l] : '0);
      select_stub = select_stub | (take_final[l] ? final_stub[l] : '0);
      select_present = select_present | (take_entry[l] ? entry_present[l] : '0);
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_int_n || swap) begin
      candidate_valid <= 1'b0;
    end else begin
      candidate_valid <= select_valid;
    end
  end

  // The slot is also registered as two one-hot halves for the lookup.
  always_ff @(posedge clk) begin
    if (select_valid) begin
      candidate_final         <= select_final;
      candidate_slot          <= select_slot;
      candidate_quality       <= select_quality;
      candidate_stub          <= select_stub;
      candidate_entry_present <= select_present;
      for (int i = 0; i < 32; i++) begin
        candidate_high[i] <= select_slot[9:5] == 5'(i);
        candidate_low[i]  <= select_slot[4:0] == 5'(i);
      end
    end
  end

  // COMMITTED LOSER BITS
  // Setting a bit that is already set changes nothing, so the rows are
  // written without waiting for the lookup.
  logic [31:0] committed [32];
  logic [31:0] row_hit;
  logic        already;
  logic        commit;

  for (genvar i = 0; i < 32; i++) begin : g_row
    assign row_hit[i] = |(committed[i] & candidate_low);
  end

  assign already = |(candidate_high & row_hit);
  assign commit = candidate_valid & ~already;

  always_ff @(posedge clk) begin
    for (int i = 0; i < 32; i++) begin
      if (!rst_int_n || swap) begin
        committed[i] <= '0;
      end else if (candidate_valid && candidate_high[i]) begin
        committed[i] <= committed[i] | candidate_low;
      end
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_int_n) begin
      loser_valid <= 1'b0;
    end else begin
      loser_valid <= commit;
    end
  end

  always_ff @(posedge clk) begin
    if (commit) begin
      loser_slot <= candidate_slot;
    end
  end

  // CANCEL
  // A reference that has just become a committed loser is searched for in
  // the cycle of the loser broadcast. The scheduler assigns no slot that is
  // broadcast in the same cycle, so every victim is already in the ring.
  logic [RING-1:0]     victim;

  for (genvar e = 0; e < RING; e++) begin : g_victim
    assign victim[e] = loser_valid & used[e] & ~dead[e] & (place_slot[e] == loser_slot);
  end

  assign cancel_now = victim != '0;
  assign victim_valid = cancel_now;

  always_comb begin
    victim_tag = '0;
    for (int e = 0; e < RING; e++) begin
      victim_tag = victim_tag | (victim[e] ? TAG_BITS'(e) : '0);
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_int_n) begin
      cancel_valid <= 1'b0;
    end else begin
      cancel_valid <= cancel_now;
    end
  end

  always_ff @(posedge clk) begin
    if (cancel_now) begin
      cancel_tag <= victim_tag;
    end
  end

  // The place behind the head is checked at commit already. A head that
  // leaves in the cycle of its last commit would otherwise hand over to its
  // own loser a cycle before the search above marks it.
  logic [9:0] next_slot;
  logic       next_lost;

  always_comb begin
    next_slot = '0;
    for (int e = 0; e < RING; e++) begin
      next_slot = next_slot | (next_onehot[e] ? place_slot[e] : '0);
    end
  end

  assign next_lost = commit & (next_slot == candidate_slot) & (count >= COUNT_BITS'(2));

  always_ff @(posedge clk) begin
    if (!rst_int_n) begin
      head_lost <= 1'b0;
    end else begin
      head_lost <= next_lost & retire;
    end
  end

  // REFERENCE LOAD
  // The tag comes with the bank access and the record from the crossbar a
  // cycle later. The record is registered first and written into its place
  // in the next cycle. A cancel drops the load at whichever stage it is.
  logic                load_stage_valid;
  logic [TAG_BITS-1:0] load_stage_tag;
  logic                record_valid;
  logic [TAG_BITS-1:0] record_tag;
  logic [123:0]        record_data;
  logic                record_write;

  always_ff @(posedge clk) begin
    if (!rst_int_n) begin
      load_stage_valid <= 1'b0;
      record_valid     <= 1'b0;
    end else begin
      load_stage_valid <= load_valid & ~(cancel_valid & (load_tag == cancel_tag));
      record_valid     <= load_stage_valid & ~(cancel_valid & (load_stage_tag == cancel_tag));
    end
  end

  always_ff @(posedge clk) begin
    if (load_valid) begin
      load_stage_tag <= load_tag;
    end
  end

  always_ff @(posedge clk) begin
    if (load_stage_valid) begin
      record_tag  <= load_stage_tag;
      record_data <= load_record;
    end
  end

  assign record_write = record_valid & ~(cancel_valid & (record_tag == cancel_tag));

  // HEAD RECORD
  // The empty layers of the head's own stubs are registered for the fold.
  // The first loser of a reference commits at least three cycles after its
  // record reached the ring, and the head never changes while it commits.
  logic [123:0] head_record;
  logic         head_has_record;
  logic [5:0]   head_empty;

  always_comb begin
    head_record = '0;
    for (int e = 0; e < RING; e++) begin
      head_record = head_record | (head_onehot[e] ? ~place_record_n[e] : '0);
    end
  end

  assign head_has_record = |(head_onehot & has_record);

  always_ff @(posedge clk) begin
    for (int layer = 0; layer < 6; layer++) begin
      head_empty[layer] <= head_record[64 + 10 * layer +: 10] == 10'h3FF;
    end
  end

  // HEAD STATE
  // The head is drained when no decision or entry of it can still come: it
  // has left its lane and no read of it is in flight. It is settled once its
  // last loser has been looked up as well. A candidate is quiet when it
  // cannot leave a layer without its stub word (a final decision, or an
  // entry without a stub in an empty layer of the head).
  logic head_drained;
  logic head_settled;
  logic candidate_quiet;

  assign head_drained = head_live & head_has_record & ~|(head_onehot & in_lane)
                      & ~|lane_head_busy & ~|lane_head_entries;
  assign head_settled = head_drained & ~candidate_valid;
  assign candidate_quiet = candidate_final | ((candidate_entry_present & head_empty) == '0);

  // FOLD
  // Best loser per empty layer of the head, keyed by quality, then lower
  // bucket index, then lower position. The key holds the inverted slot. A
  // final decision brings its stub word, a provisional entry only its
  // stub-present bits, so its layers are re-read once the head is settled.
  logic [5:0]  fold_valid;
  logic [5:0]  fold_known;   // stub word of the winner is held
  logic [5:0]  fold_asked;   // re-read requested
  logic [15:0] fold_key [6];
  logic [9:0]  fold_stub_n [6];  // stored inverted
  logic [15:0] candidate_key;
  logic [5:0]  candidate_present;
  logic [5:0]  fold_take;
  logic [5:0]  arrive_fill;
  logic [59:0] arrive_stub;

  assign candidate_key = {candidate_quality, ~candidate_slot};

  for (genvar layer = 0; layer < 6; layer++) begin : g_fold
    logic better;

    assign candidate_present[layer] = candidate_final ? (candidate_stub[10 * layer +: 10] != 10'h3FF)
                                                      : candidate_entry_present[layer];
    assign better = candidate_present[layer] & head_empty[layer]
                  & (~fold_valid[layer] | (candidate_key > fold_key[layer]));
    assign fold_take[layer] = commit & better;
  end

  always_ff @(posedge clk) begin
    if (!rst_int_n || emit) begin
      fold_valid <= '0;
    end else begin
      fold_valid <= fold_valid | fold_take;
    end
  end

  always_ff @(posedge clk) begin
    for (int layer = 0; layer < 6; layer++) begin
      if (fold_take[layer]) begin
        fold_key[layer]    <= candidate_key;
        fold_stub_n[layer] <= ~candidate_stub[10 * layer +: 10];
        fold_known[layer]  <= candidate_final;
      end else if (arrive_fill[layer]) begin
        fold_stub_n[layer] <= ~arrive_stub[10 * layer +: 10];
        fold_known[layer]  <= 1'b1;
      end
    end
  end

  // RE-READS
  // One request per distinct winner slot whose stub word is unknown. The
  // request covers every layer won by that slot. It is held until the
  // scheduler takes it, and its word arrives two cycles after that.
  logic [5:0] wanted;
  logic [5:0] wanted_first;
  logic [9:0] pick_slot;
  logic [5:0] pick_layers;
  logic       issue;
  logic [5:0] reread_layers;
  logic       flight_valid [2];
  logic [5:0] flight_layers [2];
  logic       arrive_valid;
  logic [5:0] arrive_layers;

  assign wanted = fold_valid & ~fold_known & ~fold_asked;

  dd_first_one #(.WIDTH(6)) u_wanted (
    .bits  (wanted),
    .first (wanted_first)
  );

  always_comb begin
    pick_slot = '0;
    for (int layer = 0; layer < 6; layer++) begin
      pick_slot = pick_slot | (wanted_first[layer] ? ~fold_key[layer][9:0] : '0);
    end
  end

  for (genvar layer = 0; layer < 6; layer++) begin : g_pick
    assign pick_layers[layer] = wanted[layer] & (~fold_key[layer][9:0] == pick_slot);
  end

  assign issue = head_settled & (wanted != '0) & (~reread_valid | reread_taken);

  always_ff @(posedge clk) begin
    if (!rst_int_n || emit) begin
      fold_asked <= '0;
    end else begin
      fold_asked <= fold_asked | (issue ? pick_layers : '0);
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_int_n) begin
      reread_valid    <= 1'b0;
      flight_valid[0] <= 1'b0;
      flight_valid[1] <= 1'b0;
      arrive_valid    <= 1'b0;
    end else begin
      reread_valid    <= issue | (reread_valid & ~reread_taken);
      flight_valid[0] <= reread_valid & reread_taken;
      flight_valid[1] <= flight_valid[0];
      arrive_valid    <= flight_valid[1];
    end
  end

  always_ff @(posedge clk) begin
    if (issue) begin
      reread_slot      <= pick_slot;
      reread_slot_bank <= 8'd1 << 3'(pick_slot[9:7] + 3'(3 * pick_slot[6:4]) + pick_slot[2:0]);
      reread_layers <= pick_layers;
    end
    if (reread_valid & reread_taken) begin
      flight_layers[0] <= reread_layers;
    end
    if (flight_valid[0]) begin
      flight_layers[1] <= flight_layers[0];
    end
    if (flight_valid[1]) begin
      arrive_layers <= flight_layers[1];
      arrive_stub   <= reread_stub;
    end
  end

  assign arrive_fill = arrive_valid ? arrive_layers : '0;

  // SURVIVOR RECORD
  // The word may leave in the cycle in which the last re-read arrives, or
  // in the cycle of the last commit when that commit is quiet and no layer
  // waits for a re-read. The commit only selects the candidate's stubs at
  // the end, so the decision to leave does not wait for the lookup.
  logic [59:0] merged_stub;
  logic [5:0]  unknown;
  logic        rereads_idle;
  logic        head_done;

  for (genvar layer = 0; layer < 6; layer++) begin : g_merged
    logic [9:0] folded;
    logic [9:0] kept;
    assign folded = arrive_fill[layer] ? arrive_stub[10 * layer +: 10] : ~fold_stub_n[layer];
    assign kept = fold_valid[layer] ? folded : head_record[64 + 10 * layer +: 10];
    assign merged_stub[10 * layer +: 10] = fold_take[layer] ? candidate_stub[10 * layer +: 10] : kept;
  end

  assign unknown = fold_valid & ~fold_known & ~arrive_fill;
  assign rereads_idle = ~reread_valid & ~flight_valid[0] & ~flight_valid[1];
  assign head_done = head_drained & (unknown == '0) & rereads_idle & (~candidate_valid | candidate_quiet);

  // OUTPUT BUFFER
  // The header goes in at the swap, when the buffer is always empty because
  // the previous trailer has left. The word is stored inverted, as the
  // ring records are.
  logic [127:0] buffer_word_n;
  logic         buffer_valid;
  logic         buffer_last;
  logic         pop;
  logic         room;
  logic         push;
  logic         push_last;
  logic [127:0] push_data;

  assign out_valid = buffer_valid;
  assign out_data = ~buffer_word_n;
  assign pop = buffer_valid & out_ready;
  assign room = ~buffer_valid | pop;

  always_ff @(posedge clk) begin
    if (!rst_int_n) begin
      buffer_valid <= 1'b0;
    end else begin
      buffer_valid <= push | (buffer_valid & ~pop);
    end
  end

  // The word is loaded whenever the buffer has room, so the late decision
  // to emit only sets the valid bit.
  always_ff @(posedge clk) begin
    if (room) begin
      buffer_word_n <= ~push_data;
      buffer_last   <= push_last;
    end
  end

  // EVENT SEQUENCE
  typedef enum logic [1:0] {
    IDLE,
    RUN,
    TRAILER
  } phase_t;

  phase_t     phase;
  logic [8:0] survivors;
  logic       finished;
  logic       trailer_sent;

  assign finished = walk_done & ~head_valid & schedule_idle & (&lane_idle) & ~candidate_valid;
  assign emit = (phase == RUN) & head_done & room;
  assign trailer_sent = pop & buffer_last;
  assign compare_idle = phase == IDLE;

  always_comb begin
    push = 1'b0;
    push_last = 1'b0;
    push_data = {4'd0, merged_stub, head_record[63:0]};
    case (phase)
      IDLE: begin
        push = swap;
        push_data = fill_header;
      end
      RUN: begin
        push = emit | (finished & room);
        if (finished) begin
          push_last = 1'b1;
          push_data = {4'd2, 106'd0, compare_event_overflow, compare_bucket_overflow, 7'd0, survivors};
        end
      end
      default: begin
        push = 1'b0;
      end
    endcase
  end

  always_ff @(posedge clk) begin
    if (!rst_int_n) begin
      phase     <= IDLE;
      survivors <= '0;
    end else begin
      case (phase)
        IDLE: begin
          if (swap) begin
            phase     <= RUN;
            survivors <= '0;
          end
        end
        RUN: begin
          if (emit) begin
            survivors <= survivors + 9'd1;
          end else if (finished & room) begin
            phase <= TRAILER;
          end
        end
        default: begin
          if (trailer_sent) begin
            phase <= IDLE;
          end
        end
      endcase
    end
  end

  // RING UPDATE
  // Every outcome of the counts is prepared from the registers, and the
  // late retire and emit only select one. A cancelled reference leaves the
  // live count with the registered cancel, a cycle after its place is
  // marked, which only holds off an assignment for that cycle.
  logic [1:0]            leaving;
  logic [1:0]            leaving_live;
  logic [COUNT_BITS-1:0] count_up;
  logic [COUNT_BITS-1:0] count_down;
  logic [COUNT_BITS-1:0] count_down_two;
  logic [COUNT_BITS-1:0] live_up;
  logic [COUNT_BITS-1:0] live_down;
  logic [COUNT_BITS-1:0] live_down_two;
  logic                  count_one;
  logic                  count_two;
  logic                  filled_next;
  logic [COUNT_BITS-1:0] live_next;
  logic [TAG_BITS-1:0]   head_up;
  logic [TAG_BITS-1:0]   head_up_two;

  assign leaving = {retire_two, retire & ~retire_two};
  assign leaving_live = {emit & cancel_valid, emit ^ cancel_valid};
  assign count_up = count + COUNT_BITS'(1);
  assign count_down = count - COUNT_BITS'(1);
  assign count_down_two = count - COUNT_BITS'(2);
  assign live_up = live + COUNT_BITS'(1);
  assign live_down = live - COUNT_BITS'(1);
  assign live_down_two = live - COUNT_BITS'(2);
  assign count_one = count == COUNT_BITS'(1);
  assign count_two = count == COUNT_BITS'(2);
  assign head_up = head + TAG_BITS'(1);
  assign head_up_two = head + TAG_BITS'(2);

  always_comb begin
    case ({assign_valid, leaving})
      3'b001: begin
        count_next  = count_down;
        filled_next = ~count_one;
      end
      3'b010: begin
        count_next  = count_down_two;
        filled_next = ~count_two;
      end
      3'b100: begin
        count_next  = count_up;
        filled_next = 1'b1;
      end
      3'b110: begin
        count_next  = count_down;
        filled_next = ~count_one;
      end
      default: begin
        count_next  = count;
        filled_next = filled;
      end
    endcase
    case ({assign_valid, leaving_live})
      3'b001:  live_next = live_down;
      3'b010:  live_next = live_down_two;
      3'b100:  live_next = live_up;
      3'b110:  live_next = live_down;
      default: live_next = live;
    endcase
  end

  always_ff @(posedge clk) begin
    if (!rst_int_n) begin
      head          <= '0;
      head_next_tag <= TAG_BITS'(1);
      head_after_tag <= TAG_BITS'(2);
      head_onehot   <= RING'(1);
      tail        <= '0;
      count       <= '0;
      filled      <= 1'b0;
      live        <= '0;
    end else begin
      count  <= count_next;
      filled <= filled_next;
      live   <= live_next;
      if (assign_valid) begin
        tail <= tail + TAG_BITS'(1);
      end
      if (retire_two) begin
        head          <= head_up_two;
        head_next_tag <= head + TAG_BITS'(3);
        head_after_tag <= head + TAG_BITS'(4);
        head_onehot   <= {next_onehot[RING-2:0], next_onehot[RING-1]};
      end else if (retire) begin
        head          <= head_up;
        head_next_tag <= head_up_two;
        head_after_tag <= head + TAG_BITS'(3);
        head_onehot   <= next_onehot;
      end
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_int_n) begin
      used       <= '0;
      dead       <= '0;
      has_record <= '0;
    end else begin
      for (int e = 0; e < RING; e++) begin
        if (assign_valid && (assign_tag == TAG_BITS'(e))) begin
          used[e]       <= 1'b1;
          dead[e]       <= 1'b0;
          has_record[e] <= 1'b0;
        end else begin
          if ((retire && head_onehot[e]) || (retire_two && next_onehot[e])) begin
            used[e] <= 1'b0;
          end
          if (victim[e]) begin
            dead[e] <= 1'b1;
          end
          if (record_write && (record_tag == TAG_BITS'(e)) && used[e]) begin
            has_record[e] <= 1'b1;
          end
        end
      end
    end
  end

  always_ff @(posedge clk) begin
    for (int e = 0; e < RING; e++) begin
      if (assign_valid && (assign_tag == TAG_BITS'(e))) begin
        place_slot[e] <= assign_slot;
      end
      if (record_write && (record_tag == TAG_BITS'(e))) begin
        place_record_n[e] <= ~record_data;
      end
    end
  end

  // CHECKS
  // The lane of each place is kept for the assertions only.
  logic [LANE_BITS-1:0] place_lane [RING];
  logic [LANES-1:0]     head_lane;
  logic                 head_empty_valid;

  always_ff @(posedge clk) begin
    for (int e = 0; e < RING; e++) begin
      if (assign_valid && (assign_tag == TAG_BITS'(e))) begin
        place_lane[e] <= assign_lane;
      end
    end
  end

  always_comb begin
    head_lane = '0;
    for (int l = 0; l < LANES; l++) begin
      head_lane[l] = place_lane[head] == LANE_BITS'(l);
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_int_n) begin
      head_empty_valid <= 1'b0;
    end else begin
      head_empty_valid <= head_has_record & ~retire;
    end
  end

  one_victim_per_cycle: assert property (@(posedge clk) disable iff (!rst_int_n)
    $onehot0(victim));
  allocate_free_place: assert property (@(posedge clk) disable iff (!rst_int_n)
    assign_valid |-> !used[assign_tag]);
  head_from_own_lane: assert property (@(posedge clk) disable iff (!rst_int_n)
    head_live |-> ((take_final | take_entry) & ~head_lane) == '0);
  commit_holds_head: assert property (@(posedge clk) disable iff (!rst_int_n)
    candidate_valid |-> head_empty_valid && (!retire || emit));
  trailer_after_last_record: assert property (@(posedge clk) disable iff (!rst_int_n)
    !(emit && finished));
  header_into_empty_buffer: assert property (@(posedge clk) disable iff (!rst_int_n)
    swap |-> !buffer_valid && phase == IDLE);
  no_reread_outside_head: assert property (@(posedge clk) disable iff (!rst_int_n)
    retire |-> rereads_idle);

endmodule
