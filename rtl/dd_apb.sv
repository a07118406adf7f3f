// APB slave with the register file and event counters in the clk domain.
module dd_apb (
  input  logic        pclk,
  input  logic        presetn,
  input  logic        apb_psel,
  input  logic        apb_penable,
  input  logic        apb_pwrite,
  input  logic [11:2] apb_paddr,
  input  logic [31:0] apb_pwdata,
  output logic [31:0] apb_prdata,
  output logic        apb_pready,
  output logic        apb_pslverr,

  input  logic        clk,
  input  logic        rst_int_n,
  output logic [2:0]  cfg_threshold,
  output logic [95:0] cfg_cmap,
  output logic [95:0] cfg_pmap,
  input  logic        count_bad_word,
  input  logic        count_framing,
  input  logic        count_bucket_drop,
  input  logic        count_event_drop,
  input  logic        count_event_out
);

  // PCLK SIDE
  logic        setup;
  logic        req;
  logic        ack;
  logic        ack_sync;
  logic        waiting;         // access captured, previous ack still high
  logic        pready_q;
  logic [9:0]  access_index;
  logic        access_write;
  logic [31:0] access_wdata;
  logic [31:0] hold_rdata;
  logic        hold_error;

  assign setup = apb_psel & ~apb_penable;
  assign apb_pready = pready_q & presetn;

  dd_sync u_ack_sync (
    .clk (pclk),
    .d   (ack),
    .q   (ack_sync)
  );

  always_ff @(posedge pclk) begin
    if (setup) begin
      access_index <= apb_paddr;
      access_write <= apb_pwrite;
      access_wdata <= apb_pwdata;
    end
  end

  always_ff @(posedge pclk) begin
    if (!presetn) begin
      req         <= 1'b0;
      waiting     <= 1'b0;
      pready_q    <= 1'b0;
      apb_prdata  <= 32'd0;
      apb_pslverr <= 1'b0;
    end else begin
      req      <= (req | setup | waiting) & ~ack_sync;
      waiting  <= (setup | waiting) & ack_sync;
      pready_q <= req & ack_sync;
      if (req & ack_sync) begin
        apb_prdata  <= hold_rdata;
        apb_pslverr <= hold_error;
      end
    end
  end

  // REQUEST CROSSING
  // ack is deliberately left out of the rst_int_n reset, so that a clk-domain
  // reset alone can neither create nor lose a handshake phase.
  logic req_sync;
  logic serve;

  dd_sync u_req_sync (
    .clk (clk),
    .d   (req),
    .q   (req_sync)
  );

  always_ff @(posedge clk) begin
    ack <= req_sync;
  end

  assign serve = req_sync & ~ack;

  // ADDRESS DECODE
  logic       select_id;
  logic       select_threshold;
  logic [3:0] select_cmap;
  logic [3:0] select_pmap;
  logic [4:0] select_counter;
  logic       mapped;
  logic       write_enable;

  assign select_id = access_index == 10'd0;
  assign select_threshold = access_index == 10'd1;
  assign mapped = select_id | select_threshold | (|select_cmap) | (|select_pmap) | (|select_counter);
  assign write_enable = serve & rst_int_n & access_write;

  always_comb begin
    for (int n = 0; n < 4; n++) begin
      select_cmap[n] = access_index == 10'(4 + n);
      select_pmap[n] = access_index == 10'(8 + n);
    end
    for (int k = 0; k < 5; k++) begin
      select_counter[k] = access_index == 10'(12 + k);
    end
  end

  // CONFIGURATION REGISTERS
  always_ff @(posedge clk) begin
    if (!rst_int_n) begin
      cfg_threshold <= 3'd3;
      for (int e = 0; e < 32; e++) begin
        cfg_cmap[3*e +: 3] <= 3'(e / 4);
        cfg_pmap[3*e +: 3] <= 3'(e / 4);
      end
    end else begin
      if (write_enable & select_threshold) begin
        cfg_threshold <= access_wdata[2:0];
      end
      for (int n = 0; n < 4; n++) begin
        for (int i = 0; i < 8; i++) begin
          if (write_enable & select_cmap[n]) begin
            cfg_cmap[24*n + 3*i +: 3] <= access_wdata[4*i +: 3];
          end
          if (write_enable & select_pmap[n]) begin
            cfg_pmap[24*n + 3*i +: 3] <= access_wdata[4*i +: 3];
          end
        end
      end
    end
  end

  // EVENT COUNTERS
  // The count pulses are registered first because they come from units spread
  // over the block. Order: bad words, framing, bucket drops, event drops,
  // events out. Only the last one wraps.
  logic [4:0]  increment;
  logic [15:0] counter [5];

  always_ff @(posedge clk) begin
    if (!rst_int_n) begin
      increment <= 5'd0;
    end else begin
      increment <= {count_event_out, count_event_drop, count_bucket_drop, count_framing, count_bad_word};
    end
  end

  always_ff @(posedge clk) begin
    for (int k = 0; k < 5; k++) begin
      if (!rst_int_n | (write_enable & select_counter[k])) begin
        counter[k] <= 16'd0;
      end else if (increment[k] & ((k == 4) | ~&counter[k])) begin
        counter[k] <= counter[k] + 16'd1;
      end
    end
  end

  // READ DATA
  logic [31:0] read_data;

  always_comb begin
    read_data = 32'd0;
    if (select_id) begin
      read_data = 32'h0DD0_0001;
    end
    if (select_threshold) begin
      read_data[2:0] = cfg_threshold;
    end
    for (int n = 0; n < 4; n++) begin
      for (int i = 0; i < 8; i++) begin
        if (select_cmap[n]) begin
          read_data[4*i +: 3] = cfg_cmap[24*n + 3*i +: 3];
        end
        if (select_pmap[n]) begin
          read_data[4*i +: 3] = cfg_pmap[24*n + 3*i +: 3];
        end
      end
    end
    for (int k = 0; k < 5; k++) begin
      if (select_counter[k]) begin
        read_data[15:0] = counter[k];
      end
    end
  end

  // HOLD REGISTERS
  // Loaded only in the serve cycle, so they stay stable while ack is high and
  // the pclk side samples them after the synchronised ack.
  always_ff @(posedge clk) begin
    if (serve) begin
      hold_rdata <= rst_int_n ? read_data : 32'd0;
      hold_error <= ~rst_int_n | ~mapped;
    end
  end

  // CHECKS
  one_request_phase: assert property (@(posedge pclk) disable iff (!presetn) !(req & waiting));
  setup_when_idle: assert property (@(posedge pclk) disable iff (!presetn) !setup || !(req | waiting | pready_q));
  req_rises_on_low_ack: assert property (@(posedge pclk) disable iff (!presetn) !(req & ~$past(req)) || !$past(ack_sync));
  no_pready_in_reset: assert property (@(posedge pclk) presetn || !apb_pready);
  hold_stable_with_ack: assert property (@(posedge clk) !$past(ack) || !ack || ((hold_rdata == $past(hold_rdata)) && (hold_error == $past(hold_error))));

endmodule
