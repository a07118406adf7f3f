// Commit queue in rank order, loser marking, stub fold and the output word stream.
module dd_merge #(
  parameter int LANES = 8,
  parameter int QUEUE = 16,
  parameter int TAG_BITS = 4,
  parameter int LANE_BITS = 3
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

  input  logic [QUEUE-1:0]                  in_lane,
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
  input  logic [LANES-1:0][59:0]            entry_stub,
  output logic [LANES-1:0]                  entry_take,
  input  logic [LANES-1:0]                  record_valid,
  input  logic [LANES-1:0][TAG_BITS-1:0]    record_tag,
  input  logic [LANES-1:0][123:0]           record_data,
  output logic [LANES-1:0]                  record_take,

  output logic                              loser_valid,
  output logic [9:0]                        loser_slot,
  output logic                              cancel_valid,
  output logic [TAG_BITS-1:0]               cancel_tag,

  output logic                              out_valid,
  input  logic                              out_ready,
  output logic [127:0]                      out_data
);

  // COMMIT QUEUE
  logic [QUEUE-1:0]       used;
  logic [QUEUE-1:0]       has_record;
  logic [QUEUE-1:0]       recently_freed;
  logic [LANE_BITS-1:0]   queue_lane [QUEUE];
  logic [9:0]             queue_slot [QUEUE];
  logic [123:0]           queue_record [QUEUE];
  logic [QUEUE-1:0]       older [QUEUE];    // older[a][b]: entry a was assigned before b
  logic [QUEUE-1:0]       head_onehot;
  logic [QUEUE-1:0]       free_onehot;
  logic [LANE_BITS-1:0]   head_lane;

  for (genvar e = 0; e < QUEUE; e++) begin : g_head
    logic [QUEUE-1:0] older_used;
    for (genvar f = 0; f < QUEUE; f++) begin : g_older
      assign older_used[f] = used[f] & older[f][e];
    end
    assign head_onehot[e] = used[e] & (older_used == '0);
  end

  dd_first_one #(.WIDTH(QUEUE)) u_free (
    .bits  (~used & ~recently_freed),
    .first (free_onehot)
  );

  always_comb begin
    head_tag = '0;
    free_tag = '0;
    head_lane = '0;
    for (int e = 0; e < QUEUE; e++) begin
      head_tag = head_tag | (head_onehot[e] ? TAG_BITS'(e) : '0);
      free_tag = free_tag | (free_onehot[e] ? TAG_BITS'(e) : '0);
      head_lane = head_lane | (head_onehot[e] ? queue_lane[e] : '0);
    end
  end

  assign head_valid = |used;
  assign queue_full = free_onehot == '0;

  // COMMIT CANDIDATE
  // A final decision of the oldest reference goes first, a provisional entry
  // of the same lane waits for the next cycle.
  logic        candidate_valid;
  logic        candidate_final;
  logic [9:0]  candidate_slot;
  logic [5:0]  candidate_quality;
  logic [59:0] candidate_stub;

  assign candidate_final = head_valid & final_valid[head_lane];
  assign candidate_valid = candidate_final | (head_valid & entry_valid[head_lane]);
  assign candidate_slot = candidate_final ? final_slot[head_lane] : entry_slot[head_lane];
  assign candidate_quality = candidate_final ? final_quality[head_lane] : entry_quality[head_lane];
  assign candidate_stub = candidate_final ? final_stub[head_lane] : entry_stub[head_lane];

  for (genvar l = 0; l < LANES; l++) begin : g_take
    assign entry_take[l] = head_valid & (head_lane == LANE_BITS'(l)) & ~candidate_final & entry_valid[l];
  end

  // COMMITTED LOSER BITS
  logic [1023:0] committed;
  logic          already;
  logic          commit;

  assign already = committed[candidate_slot];
  assign commit = candidate_valid & ~already;

  logic [1023:0] commit_onehot;

  dd_slot_decode u_commit_decode (
    .enable (commit),
    .slot   (candidate_slot),
    .onehot (commit_onehot)
  );

  always_ff @(posedge clk) begin
    if (!rst_int_n || swap) begin
      committed <= '0;
    end else begin
      committed <= committed | commit_onehot;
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
  // A new loser that is itself a reference is dropped from the queue at once,
  // including one that the scheduler assigns in this very cycle.
  logic [QUEUE-1:0] victim;
  logic             victim_new;
  logic             cancel_now;
  logic [TAG_BITS-1:0] victim_tag;

  for (genvar e = 0; e < QUEUE; e++) begin : g_victim
    assign victim[e] = commit & used[e] & (queue_slot[e] == candidate_slot);
  end

  assign victim_new = commit & assign_valid & (assign_slot == candidate_slot);
  assign cancel_now = (victim != '0) | victim_new;

  always_comb begin
    victim_tag = victim_new ? assign_tag : '0;
    for (int e = 0; e < QUEUE; e++) begin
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

  // FOLD
  // Best loser stub per layer of the oldest reference, keyed by quality,
  // then lower bucket index, then lower position.
  logic [5:0]  fold_valid;
  logic [15:0] fold_key [6];
  logic [9:0]  fold_stub [6];
  logic [15:0] candidate_key;
  logic        emit;

  assign candidate_key = {candidate_quality, ~candidate_slot};

  always_ff @(posedge clk) begin
    if (!rst_int_n || emit) begin
      fold_valid <= '0;
    end else if (commit) begin
      for (int layer = 0; layer < 6; layer++) begin
        if ((candidate_stub[10 * layer +: 10] != 10'h3FF)
            && (!fold_valid[layer] || (candidate_key > fold_key[layer]))) begin
          fold_valid[layer] <= 1'b1;
        end
      end
    end
  end

  always_ff @(posedge clk) begin
    if (commit) begin
      for (int layer = 0; layer < 6; layer++) begin
        if ((candidate_stub[10 * layer +: 10] != 10'h3FF)
            && (!fold_valid[layer] || (candidate_key > fold_key[layer]))) begin
          fold_key[layer]  <= candidate_key;
          fold_stub[layer] <= candidate_stub[10 * layer +: 10];
        end
      end
    end
  end

  // SURVIVOR RECORD
  logic [123:0] head_record;
  logic [59:0]  merged_stub;
  logic         head_has_record;
  logic         head_done;

  always_comb begin
    head_record = '0;
    for (int e = 0; e < QUEUE; e++) begin
      head_record = head_record | (head_onehot[e] ? queue_record[e] : '0);
    end
  end

  assign head_has_record = |(head_onehot & has_record);

  for (genvar layer = 0; layer < 6; layer++) begin : g_merged
    logic [9:0] own;
    assign own = head_record[64 + 10 * layer +: 10];
    assign merged_stub[10 * layer +: 10] = ((own == 10'h3FF) && fold_valid[layer]) ? fold_stub[layer] : own;
  end

  assign head_done = head_valid & head_has_record & ~|(head_onehot & in_lane)
                   & ~lane_head_busy[head_lane] & ~lane_head_entries[head_lane];

  // RECORD COLLECTION
  logic [LANES-1:0]    record_first;
  logic [TAG_BITS-1:0] collect_tag;
  logic [123:0]        collect_data;

  dd_first_one #(.WIDTH(LANES)) u_collect (
    .bits  (record_valid),
    .first (record_first)
  );

  assign record_take = record_first;

  always_comb begin
    collect_tag = '0;
    collect_data = '0;
    for (int l = 0; l < LANES; l++) begin
      collect_tag = collect_tag | (record_first[l] ? record_tag[l] : '0);
      collect_data = collect_data | (record_first[l] ? record_data[l] : '0);
    end
  end

  // OUTPUT BUFFER
  // Two words, as the commit may run two words ahead of the output buffer.
  logic [127:0] buffer_data [2];
  logic [1:0]   buffer_last;
  logic [1:0]   buffer_count;
  logic         buffer_write_ptr;
  logic         buffer_read_ptr;
  logic         pop;
  logic         push;
  logic         room;
  logic [127:0] push_data;
  logic         push_last;

  assign out_valid = buffer_count != 2'd0;
  assign out_data = buffer_data[buffer_read_ptr];
  assign pop = out_valid & out_ready;
  assign room = (buffer_count != 2'd2) | pop;

  always_ff @(posedge clk) begin
    if (!rst_int_n) begin
      buffer_count     <= '0;
      buffer_write_ptr <= 1'b0;
      buffer_read_ptr  <= 1'b0;
    end else begin
      buffer_count <= buffer_count + 2'(push) - 2'(pop);
      if (push) begin
        buffer_write_ptr <= ~buffer_write_ptr;
      end
      if (pop) begin
        buffer_read_ptr <= ~buffer_read_ptr;
      end
    end
  end

  always_ff @(posedge clk) begin
    if (push) begin
      buffer_data[buffer_write_ptr] <= push_data;
      buffer_last[buffer_write_ptr] <= push_last;
    end
  end

  // EVENT SEQUENCE
  // The header word is captured at the swap, so the binner may open the next
  // event at once.
  logic [127:0] header;

  always_ff @(posedge clk) begin
    if (swap) begin
      header <= fill_header;
    end
  end

  typedef enum logic [1:0] {
    IDLE,
    HEADER,
    RUN,
    TRAILER
  } phase_t;

  phase_t     phase;
  logic [8:0] survivors;
  logic       finished;
  logic       trailer_sent;

  assign finished = walk_done & ~head_valid & schedule_idle & (&lane_idle) & ~candidate_valid;
  assign emit = (phase == RUN) & head_done & room;
  assign trailer_sent = pop & buffer_last[buffer_read_ptr];
  assign compare_idle = phase == IDLE;

  always_comb begin
    push = 1'b0;
    push_last = 1'b0;
    push_data = {4'd0, merged_stub, head_record[63:0]};
    case (phase)
      HEADER: begin
        push = room;
        push_data = header;
      end
      RUN: begin
        push = emit | (finished & room);
        if (!emit) begin
          push_last = 1'b1;
          push_data = {4'd2, 106'd0, compare_event_overflow, compare_bucket_overflow, 7'd0, survivors};
        end
      end
      default: begin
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
            phase     <= HEADER;
            survivors <= '0;
          end
        end
        HEADER: begin
          if (room) begin
            phase <= RUN;
          end
        end
        RUN: begin
          if (emit) begin
            survivors <= survivors + 9'd1;
          end else if (finished & room) begin
            phase <= TRAILER;
          end
        end
        TRAILER: begin
          if (trailer_sent) begin
            phase <= IDLE;
          end
        end
      endcase
    end
  end

  // QUEUE UPDATE
  logic allocate;

  assign allocate = assign_valid & ~victim_new;

  always_ff @(posedge clk) begin
    if (!rst_int_n) begin
      used           <= '0;
      has_record     <= '0;
      recently_freed <= '0;
    end else begin
      recently_freed <= '0;
      for (int e = 0; e < QUEUE; e++) begin
        if (allocate && (assign_tag == TAG_BITS'(e))) begin
          used[e]       <= 1'b1;
          has_record[e] <= 1'b0;
        end else begin
          if ((emit && head_onehot[e]) || victim[e]) begin
            used[e]           <= 1'b0;
            recently_freed[e] <= 1'b1;
          end
          if (record_valid != '0 && collect_tag == TAG_BITS'(e) && used[e]) begin
            has_record[e] <= 1'b1;
          end
        end
      end
    end
  end

  always_ff @(posedge clk) begin
    for (int e = 0; e < QUEUE; e++) begin
      if (allocate && (assign_tag == TAG_BITS'(e))) begin
        queue_lane[e] <= assign_lane;
        queue_slot[e] <= assign_slot;
        for (int f = 0; f < QUEUE; f++) begin
          older[f][e] <= used[f] & (f != e);
          older[e][f] <= 1'b0;
        end
      end
      if (record_valid != '0 && collect_tag == TAG_BITS'(e)) begin
        queue_record[e] <= collect_data;
      end
    end
  end

  // CHECKS
  one_commit_per_cycle: assert property (@(posedge clk) disable iff (!rst_int_n)
    $onehot0(victim));
  allocate_free_entry: assert property (@(posedge clk) disable iff (!rst_int_n)
    assign_valid |-> !used[assign_tag]);
  header_before_survivors: assert property (@(posedge clk) disable iff (!rst_int_n)
    emit |-> phase == RUN);

endmodule
