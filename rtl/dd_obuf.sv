// Survivor output buffer: a 128-word SRAM FIFO behind a three-word flop stage, with a bypass.
module dd_obuf (
  input  logic         clk,
  input  logic         rst_int_n,
  input  logic         rst_n_pin,
  input  logic         scan_en,

  input  logic         in_valid,
  output logic         in_ready,
  input  logic [127:0] in_data,

  output logic         srv_valid,
  input  logic         srv_ready,
  output logic [127:0] srv_data,

  output logic         event_out
);

  // FIFO STATE
  logic [6:0] write_addr;
  logic [6:0] read_addr;
  logic       empty;
  logic       full;
  logic       prefer_write;   // the write wins the next conflict

  // OUTPUT STAGE STATE
  logic         head_valid;
  logic         offer;          // head_valid, held low around an rst_n pulse
  logic [127:0] head_data;
  logic [127:0] spare_data [2];
  logic [1:0]   spare_count;
  logic         spare_write_ptr;
  logic         spare_read_ptr;
  logic         read_pending;   // SRAM data arrives this cycle

  // PORT ARBITRATION
  // A read is issued only when the stage can take its word even if nothing
  // leaves on srv, so srv_ready never reaches the SRAM pins.
  logic read_room;
  logic read_wanted;
  logic bypass;
  logic write;
  logic read;
  logic access;
  logic [6:0] sram_addr;

  assign read_room = ~spare_count[1] & ~(spare_count[0] & read_pending);
  assign read_wanted = ~empty & read_room;
  assign in_ready = ~full & (~read_wanted | prefer_write);
  assign bypass = empty & ~read_pending & read_room;
  assign write = in_valid & in_ready & ~bypass;
  assign read = read_wanted & ~write;
  assign access = write | read;
  assign sram_addr = write ? write_addr : read_addr;

  // SRAM MACROS
  logic        low_clk;
  logic        high_clk;
  logic [63:0] low_rdata;
  logic [63:0] high_rdata;

  dd_icg u_low_icg (
    .clk         (clk),
    .enable      (access),
    .test_enable (scan_en),
    .gated_clk   (low_clk)
  );

  dd_icg u_high_icg (
    .clk         (clk),
    .enable      (access),
    .test_enable (scan_en),
    .gated_clk   (high_clk)
  );

  dd_sram_128x64 u_low_ram (
    .clk   (low_clk),
    .ce    (access),
    .we    (write),
    .addr  (sram_addr),
    .wdata (in_data[63:0]),
    .rdata (low_rdata)
  );

  dd_sram_128x64 u_high_ram (
    .clk   (high_clk),
    .ce    (access),
    .we    (write),
    .addr  (sram_addr),
    .wdata (in_data[127:64]),
    .rdata (high_rdata)
  );

  // FIFO POINTERS
  logic [6:0] write_addr_next;
  logic [6:0] read_addr_next;

  assign write_addr_next = write_addr + 7'd1;
  assign read_addr_next = read_addr + 7'd1;

  always_ff @(posedge clk) begin
    if (!rst_int_n) begin
      write_addr   <= 7'd0;
      read_addr    <= 7'd0;
      empty        <= 1'b1;
      full         <= 1'b0;
      prefer_write <= 1'b0;
      read_pending <= 1'b0;
    end else begin
      if (write) begin
        write_addr <= write_addr_next;
        empty      <= 1'b0;
        full       <= write_addr_next == read_addr;
      end
      if (read) begin
        read_addr <= read_addr_next;
        empty     <= read_addr_next == write_addr;
        full      <= 1'b0;
      end
      if (read_wanted & in_valid & ~full) begin
        prefer_write <= ~prefer_write;
      end
      read_pending <= read;
    end
  end

  // OUTPUT STAGE
  // A word bypasses the SRAMs when nothing is stored or in flight there, so
  // a sustained stream with srv_ready high never shares the single port.
  logic [127:0] sram_word;
  logic         arrival;
  logic [127:0] arrival_word;
  logic         pop;
  logic         head_free;
  logic         spare_empty;
  logic         take_spare;
  logic         to_spare;
  logic         head_valid_next;
  logic         rst_n_pin_q;

  assign sram_word = {high_rdata, low_rdata};
  assign arrival = read_pending | (in_valid & bypass);
  assign arrival_word = read_pending ? sram_word : in_data;
  assign srv_valid = offer & rst_n_pin;
  assign srv_data = head_data;
  assign pop = srv_valid & srv_ready;
  assign head_free = ~head_valid | pop;
  assign spare_empty = spare_count == 2'd0;
  assign take_spare = head_free & ~spare_empty;
  assign to_spare = arrival & ~(head_free & spare_empty);
  assign head_valid_next = ~head_free | ~spare_empty | arrival;

  // The arriving word is written into the spare slot in every arrival cycle
  // and only counted when the head did not take it, which keeps srv_ready off
  // the spare enables.
  always_ff @(posedge clk) begin
    if (head_free & (~spare_empty | arrival)) begin
      head_data <= spare_empty ? arrival_word : spare_data[spare_read_ptr];
    end
    if (arrival) begin
      spare_data[spare_write_ptr] <= arrival_word;
    end
  end

  // offer also stays low in the cycle after the pin was low. After a
  // one-cycle rst_n pulse rst_int_n only acts at the end of that cycle, and
  // no word may leave at that edge.
  always_ff @(posedge clk) begin
    rst_n_pin_q <= rst_n_pin;
  end

  always_ff @(posedge clk) begin
    if (!rst_int_n) begin
      head_valid      <= 1'b0;
      offer           <= 1'b0;
      spare_count     <= 2'd0;
      spare_write_ptr <= 1'b0;
      spare_read_ptr  <= 1'b0;
      event_out       <= 1'b0;
    end else begin
      head_valid      <= head_valid_next;
      offer           <= head_valid_next & rst_n_pin & rst_n_pin_q;
      spare_count     <= spare_count + {1'b0, to_spare} - {1'b0, take_spare};
      spare_write_ptr <= spare_write_ptr ^ to_spare;
      spare_read_ptr  <= spare_read_ptr ^ take_spare;
      event_out       <= pop & (head_data[127:124] == 4'd2);
    end
  end

  // CHECKS
  no_transfer_in_reset: assert property (@(posedge clk) rst_n_pin || !srv_valid);
  no_fifo_overflow: assert property (@(posedge clk) disable iff (!rst_int_n) !write || !full);
  no_fifo_underflow: assert property (@(posedge clk) disable iff (!rst_int_n) !read || !empty);
  no_bypass_past_stored: assert property (@(posedge clk) disable iff (!rst_int_n) !(in_valid & bypass) || (empty & !read_pending));
  no_stage_overflow: assert property (@(posedge clk) disable iff (!rst_int_n) !to_spare || take_spare || !spare_count[1]);
  offer_with_head: assert property (@(posedge clk) disable iff (!rst_int_n) !offer || head_valid);
  spare_behind_head: assert property (@(posedge clk) disable iff (!rst_int_n) spare_empty || head_valid);
  srv_data_held: assert property (@(posedge clk) disable iff (!rst_int_n) !$past(srv_valid & ~srv_ready) || !$past(rst_int_n) || (srv_data == $past(srv_data)));

endmodule
