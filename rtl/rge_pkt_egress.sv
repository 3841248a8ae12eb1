// Record egress
module rge_pkt_egress #(
  parameter int STORE_DEPTH = 8,
  localparam int SLOT_BITS = $clog2(STORE_DEPTH),
  localparam int COUNT_BITS = SLOT_BITS + 1
) (
  input  logic        clk_pkt,
  input  logic        rst_pkt_n,
  input  logic        rst_pkt_frame_n,

  // AXI4-Stream master
  output logic [31:0] pkt_out_tdata,
  output logic        pkt_out_tvalid,
  output logic        pkt_out_tlast,
  input  logic        pkt_out_tready,

  // record crossing
  input  logic [COUNT_BITS-1:0] rec_count_gray_c,
  input  logic [31:0] rec_store_c [STORE_DEPTH][8],
  input  logic [COUNT_BITS-1:0] rec_ack_bin_c,
  output logic [COUNT_BITS-1:0] rec_ack_gray_p,

  // restart handshake
  input  logic        quiesce_p,
  input  logic        core_ready_p,
  input  logic        ingress_idle_p,
  input  logic        stop_p,
  output logic        quiesce_cut_p,
  output logic        quiesced_p,
  output logic        pkt_alive_p
);

  localparam logic [3:0] RECORD_LAST = 4'd7;
  localparam logic [3:0] PAD_LAST = 4'd8;

  // record count from the core
  logic [COUNT_BITS-1:0] count_gray_sync;
  logic [COUNT_BITS-1:0] count_seen;

  // acknowledge count
  logic       ack_loaded;
  logic [COUNT_BITS-1:0] ack_count;
  logic [COUNT_BITS-1:0] ack_next;

  // frame flags, cleared only by rst_n and a link loss
  logic       in_frame;
  logic [3:0] sent;

  // frame of this run
  logic       active;
  logic       padding;

  // quiesce timer
  logic [8:0] quiesce_count;

  logic       accept;
  logic       advance;
  logic       run;
  logic       record_ready;
  logic       start;
  logic [3:0] word_index;
  logic [3:0] frame_last;
  logic       load;
  logic       egress_idle;

  function automatic logic [COUNT_BITS-1:0] gray_to_binary(input logic [COUNT_BITS-1:0] gray);
    logic [COUNT_BITS-1:0] binary;
    binary[COUNT_BITS-1] = gray[COUNT_BITS-1];
    for (int i = COUNT_BITS - 2; i >= 0; i--) begin
      binary[i] = binary[i+1] ^ gray[i];
    end
    return binary;
  endfunction

  // Synchronize the record count
  rge_sync #(
    .WIDTH(COUNT_BITS)
  ) u_sync_count (
    .clk(clk_pkt),
    .rst_n(rst_pkt_n),
    .d(rec_count_gray_c),
    .q(count_gray_sync)
  );

  always_ff @(posedge clk_pkt or negedge rst_pkt_n) begin
    if (!rst_pkt_n) begin
      count_seen <= '0;
    end else begin
      count_seen <= gray_to_binary(count_gray_sync);
    end
  end

  assign accept = pkt_out_tvalid & pkt_out_tready;
  assign advance = ~pkt_out_tvalid | pkt_out_tready;

  // Load the acknowledge count once after reset. rec_ack_bin_c is static
  // while the core is frozen, and pkt_alive_p follows a cycle later so that
  // the Gray count has already left when the core sees the report.
  assign ack_next = ack_count + COUNT_BITS'({accept & pkt_out_tlast & ~padding});

  always_ff @(posedge clk_pkt or negedge rst_pkt_n) begin
    if (!rst_pkt_n) begin
      ack_loaded <= 1'b0;
      ack_count <= '0;
      rec_ack_gray_p <= '0;
      pkt_alive_p <= 1'b0;
    end else begin
      ack_loaded <= 1'b1;
      pkt_alive_p <= ack_loaded;
      if (!ack_loaded) begin
        ack_count <= rec_ack_bin_c;
        rec_ack_gray_p <= rec_ack_bin_c ^ (rec_ack_bin_c >> 1);
      end else begin
        ack_count <= ack_next;
        rec_ack_gray_p <= ack_next ^ (ack_next >> 1);
      end
    end
  end

  // Time out a quiesce that the link does not let finish
  always_ff @(posedge clk_pkt or negedge rst_pkt_n) begin
    if (!rst_pkt_n) begin
      quiesce_count <= '0;
    end else if (!quiesce_p) begin
      quiesce_count <= '0;
    end else if (!quiesce_count[8]) begin
      quiesce_count <= quiesce_count + 9'd1;
    end
  end

  // A stop cuts at the edge after which the domain resets itself
  assign quiesce_cut_p = quiesce_count[8] | stop_p;

  // Open a frame. A frame cut by a reset other than a link loss is padded
  // first, before any record, and may finish during a quiesce.
  assign run = ack_loaded & core_ready_p & ~quiesce_cut_p;
  assign record_ready = (count_seen != ack_count) & ~quiesce_p;
  assign start = ~active & run & (in_frame | record_ready);

  always_ff @(posedge clk_pkt or negedge rst_pkt_n) begin
    if (!rst_pkt_n) begin
      active <= 1'b0;
      padding <= 1'b0;
    end else if (start) begin
      active <= 1'b1;
      padding <= in_frame;
    end else if (accept & pkt_out_tlast) begin
      active <= 1'b0;
    end
  end

  // Present the word after the one on the port
  assign word_index = sent + {3'b000, pkt_out_tvalid};
  assign frame_last = padding ? PAD_LAST : RECORD_LAST;
  assign load = active & advance & (word_index <= frame_last) & ~quiesce_cut_p;

  // The cut retracts tvalid, because a tlast taken after the core froze
  // would be sent again after the restart.
  always_ff @(posedge clk_pkt or negedge rst_pkt_n) begin
    if (!rst_pkt_n) begin
      pkt_out_tvalid <= 1'b0;
      pkt_out_tlast <= 1'b0;
      pkt_out_tdata <= '0;
    end else if (load) begin
      pkt_out_tvalid <= 1'b1;
      pkt_out_tlast <= word_index == frame_last;
      pkt_out_tdata <= padding ? 32'd0 : rec_store_c[ack_count[SLOT_BITS-1:0]][word_index[2:0]];
    end else if (accept | quiesce_cut_p) begin
      pkt_out_tvalid <= 1'b0;
    end
  end

  // Count the words that the link has taken
  always_ff @(posedge clk_pkt or negedge rst_pkt_frame_n) begin
    if (!rst_pkt_frame_n) begin
      in_frame <= 1'b0;
      sent <= '0;
    end else if (accept) begin
      in_frame <= ~pkt_out_tlast;
      sent <= pkt_out_tlast ? 4'd0 : sent + 4'd1;
    end
  end

  // Report quiesced once both sides have stopped
  assign egress_idle = ~pkt_out_tvalid & (quiesce_cut_p | (~active & ~in_frame));

  always_ff @(posedge clk_pkt or negedge rst_pkt_n) begin
    if (!rst_pkt_n) begin
      quiesced_p <= 1'b0;
    end else begin
      quiesced_p <= quiesce_p & ingress_idle_p & egress_idle;
    end
  end

endmodule
