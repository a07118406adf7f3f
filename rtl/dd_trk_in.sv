// Track input port with a two-entry skid buffer and the configuration snapshot.
module dd_trk_in (
  input  logic         clk,
  input  logic         rst_int_n,
  input  logic         rst_n_pin,

  input  logic         trk_valid,
  output logic         trk_ready,
  input  logic [127:0] trk_data,

  input  logic [2:0]   cfg_threshold,
  input  logic [95:0]  cfg_cmap,
  input  logic [95:0]  cfg_pmap,

  output logic         word_valid,
  input  logic         word_ready,
  output logic [1:0]   word_type,
  output logic [127:0] word_data,
  output logic [2:0]   word_threshold,
  output logic [95:0]  word_cmap,
  output logic [95:0]  word_pmap,
  output logic         bad_word
);

  // PORT HANDSHAKE
  logic ready_q;
  logic accept;
  logic accept_header;

  assign trk_ready = ready_q & rst_n_pin;
  assign accept = trk_valid & trk_ready;
  assign accept_header = accept & (trk_data[127:124] == 4'd1);

  // HEAD DECODE
  logic         head_valid;
  logic [127:0] head_data;
  logic         head_bad;
  logic         head_header;
  logic         pop;
  logic         head_free;

  assign head_bad = head_data[127] | head_data[126] | (head_data[125] & head_data[124]);
  assign head_header = ~head_data[127] & ~head_data[126] & ~head_data[125] & head_data[124];

  assign word_valid = head_valid & ~head_bad;
  assign word_type = head_data[125:124];
  assign word_data = head_data;
  assign bad_word = head_valid & head_bad;

  // Bad words leave the head without waiting for word_ready.
  assign pop = bad_word | (word_valid & word_ready);
  assign head_free = ~head_valid | pop;

  // SKID BUFFER
  logic         spare_valid;
  logic [127:0] spare_data;
  logic         head_valid_next;
  logic         spare_valid_next;

  assign head_valid_next = ~head_free | spare_valid | accept;
  assign spare_valid_next = head_free ? (spare_valid & accept) : (spare_valid | accept);

  always_ff @(posedge clk) begin
    if (head_free & (spare_valid | accept)) begin
      head_data <= spare_valid ? spare_data : trk_data;
    end
    if (accept & (spare_valid | ~head_free)) begin
      spare_data <= trk_data;
    end
  end

  // HEADER HOLD AND READY
  // ready_q also stays low in the cycle after the pin was low. After a
  // one-cycle rst_n pulse rst_int_n only acts at the end of that cycle, and a
  // word taken at that edge would be lost.
  logic header_pending;
  logic header_pending_next;
  logic rst_n_pin_q;

  always_ff @(posedge clk) begin
    rst_n_pin_q <= rst_n_pin;
  end

  assign header_pending_next = accept_header | (header_pending & ~(word_valid & word_ready & head_header));

  always_ff @(posedge clk) begin
    if (!rst_int_n) begin
      head_valid     <= 1'b0;
      spare_valid    <= 1'b0;
      header_pending <= 1'b0;
      ready_q        <= 1'b0;
    end else begin
      head_valid     <= head_valid_next;
      spare_valid    <= spare_valid_next;
      header_pending <= header_pending_next;
      ready_q        <= ~spare_valid_next & ~header_pending_next & rst_n_pin & rst_n_pin_q;
    end
  end

  // CONFIGURATION SNAPSHOT
  // Taken from the port signals, not from the buffered word, so that the
  // snapshot belongs to the cycle in which the header was accepted.
  always_ff @(posedge clk) begin
    if (accept_header) begin
      word_threshold <= cfg_threshold;
      word_cmap      <= cfg_cmap;
      word_pmap      <= cfg_pmap;
    end
  end

  // CHECKS
  no_transfer_in_reset: assert property (@(posedge clk) rst_n_pin || !trk_ready);
  no_overflow: assert property (@(posedge clk) disable iff (!rst_int_n) !accept || head_free || !spare_valid);
  one_header_pending: assert property (@(posedge clk) disable iff (!rst_int_n) !accept_header || !header_pending);
  spare_behind_head: assert property (@(posedge clk) disable iff (!rst_int_n) !spare_valid || head_valid);

endmodule
