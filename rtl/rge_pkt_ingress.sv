// Packet ingress parser
module rge_pkt_ingress #(
  parameter int CHANNELS = 4
) (
  input  logic                clk_pkt,
  input  logic                rst_pkt_n,
  input  logic                rst_pkt_frame_n,

  // AXI4-Stream slave
  input  logic [63:0]         pkt_in_tdata,
  input  logic [7:0]          pkt_in_tkeep,
  input  logic                pkt_in_tvalid,
  input  logic                pkt_in_tlast,
  output logic                pkt_in_tready,

  // stream map
  input  logic [15:0]         stream_id [CHANNELS],
  input  logic [CHANNELS-1:0] chan_enable_p,

  // storage clock gate
  input  logic                store_clock_en_p,
  output logic                ingress_open_p,

  // restart handshake
  input  logic                quiesce_p,
  input  logic                quiesce_cut_p,
  input  logic                core_ready_p,
  output logic                ingress_idle_p,

  // storage write ports
  output logic                fifo_wr_en_p,
  output logic [3:0]          fifo_wr_addr_p,
  output logic [63:0]         fifo_wr_data_p,
  output logic                fifo_desc_en_p,
  output logic [3:0]          fifo_desc_addr_p,
  output logic [8:0]          fifo_desc_p,
  output logic                fifo_commit_p,
  input  logic [4:0]          fifo_rptr_p,

  // drop counters, Gray coded for the ring side
  output logic [15:0]         drop_malformed_gray,
  output logic [15:0]         drop_unknown_gray,
  output logic [15:0]         drop_disabled_gray
);

  // Beats stored per packet: a 20-word packet fills ten slots.
  localparam logic [3:0] MAX_BEATS = 4'd10;

  // Leave room for the beat that the current tready may still take and the
  // beat that the next tready takes.
  localparam logic [4:0] READY_LIMIT = 5'd14;

  // frame and parse state
  logic        in_packet;
  logic        parsing;
  logic [3:0]  beat_index;

  // header beat register
  logic        header_q;
  logic [31:0] stream_q;
  logic [3:0]  type_q;
  logic [1:0]  tsf_q;
  logic [15:0] size_q;

  // descriptor write
  logic        descriptor_due;

  // keep check register
  logic        beat_q;
  logic        first_q;
  logic        last_q;
  logic        keep_short_q;

  // header fields of the open packet
  logic                header_ok;
  logic [3:0]          last_index;
  logic                size_odd;
  logic [4:0]          samples;
  logic [CHANNELS-1:0] stream_match;
  logic [CHANNELS-1:0] stream_hit;
  logic                keep_bad;

  // storage gate seen at the first beat
  logic        store_passed;

  // end of the last packet
  logic        end_q;
  logic        size_good_q;
  logic        committed_q;

  // write pointers
  logic [4:0]  base_ptr;
  logic [4:0]  write_ptr;

  // drop counters
  logic [15:0] drop_malformed;
  logic [15:0] drop_unknown;
  logic [15:0] drop_disabled;

  logic        handshake;
  logic        packet_start;
  logic        packet_continue;
  logic        packet_end;
  logic        beat_store;
  logic        keep_full;
  logic        keep_half;
  logic        keep_bad_next;
  logic        size_good;
  logic        commit;
  logic        drop;
  logic [4:0]  used;
  logic        ready_next;
  logic        store_ready;
  logic [CHANNELS-1:0] stream_match_next;
  logic [2:0]  hit_channel;

  // Classify the beat on the port
  assign handshake = pkt_in_tvalid & pkt_in_tready;
  assign packet_start = handshake & ~in_packet;
  assign packet_continue = handshake & in_packet & parsing;
  assign packet_end = (packet_start | packet_continue) & pkt_in_tlast;
  assign store_ready = pkt_in_tready & (~in_packet | (parsing & (beat_index < MAX_BEATS)));
  assign beat_store = pkt_in_tvalid & store_ready;
  assign keep_full = pkt_in_tkeep == 8'hFF;
  assign keep_half = pkt_in_tkeep == 8'h0F;

  // Keep the frame flag, which only rst_n and a link loss clear
  always_ff @(posedge clk_pkt or negedge rst_pkt_frame_n) begin
    if (!rst_pkt_frame_n) begin
      in_packet <= 1'b0;
    end else if (handshake) begin
      in_packet <= ~pkt_in_tlast;
    end
  end

  // Give the storage gate the frame flag as this edge will leave it
  assign ingress_open_p = handshake ? ~pkt_in_tlast : in_packet;

  // Track the packet that this run has seen from its first beat. A packet
  // that was open across a reset is discarded up to its tlast.
  always_ff @(posedge clk_pkt or negedge rst_pkt_n) begin
    if (!rst_pkt_n) begin
      parsing <= 1'b0;
      beat_index <= '0;
    end else if (handshake) begin
      parsing <= ~pkt_in_tlast & (~in_packet | parsing);
      if (packet_start) begin
        beat_index <= 4'd1;
      end else if (beat_index != 4'hF) begin
        beat_index <= beat_index + 4'd1;
      end
    end
  end

  // Register the header beat and the keep status of each parsed beat
  always_ff @(posedge clk_pkt or negedge rst_pkt_n) begin
    if (!rst_pkt_n) begin
      header_q <= 1'b0;
      beat_q <= 1'b0;
      first_q <= 1'b0;
      last_q <= 1'b0;
      keep_short_q <= 1'b0;
    end else begin
      header_q <= packet_start;
      beat_q <= packet_start | packet_continue;
      first_q <= packet_start;
      last_q <= pkt_in_tlast;
      keep_short_q <= ~keep_full;
    end
  end

  always_ff @(posedge clk_pkt) begin
    if (packet_start) begin
      stream_q <= pkt_in_tdata[63:32];
      type_q <= pkt_in_tdata[31:28];
      tsf_q <= pkt_in_tdata[21:20];
      size_q <= pkt_in_tdata[15:0];
    end
  end

  // Note whether the storage gate passed the first beat. The gate enable
  // before this edge tells exactly, and a packet that the gate missed has
  // lost its first beats, so it is dropped like one of a disabled channel.
  always_ff @(posedge clk_pkt or negedge rst_pkt_n) begin
    if (!rst_pkt_n) begin
      store_passed <= 1'b0;
    end else if (packet_start) begin
      store_passed <= store_clock_en_p;
    end
  end

  // Decode the header and sample the channel enables
  always_comb begin
    for (int k = 0; k < CHANNELS; k++) begin
      stream_match_next[k] = stream_q == {16'h0000, stream_id[k]};
    end
  end

  always_ff @(posedge clk_pkt or negedge rst_pkt_n) begin
    if (!rst_pkt_n) begin
      header_ok <= 1'b0;
      last_index <= '0;
      size_odd <= 1'b0;
      samples <= '0;
      stream_match <= '0;
      stream_hit <= '0;
    end else if (header_q) begin
      header_ok <= (type_q == 4'd1) & (tsf_q == 2'd3) & (size_q >= 16'd5) & (size_q <= 16'd20);
      last_index <= size_q[4:1] - {3'b000, ~size_q[0]};
      size_odd <= size_q[0];
      samples <= size_q[4:0] - 5'd4;
      stream_match <= stream_match_next;
      stream_hit <= stream_match_next & chan_enable_p;
    end
  end

  // Collect the keep check of every beat before the last
  assign keep_bad_next = beat_q ? (~first_q & keep_bad) | (~last_q & keep_short_q) : keep_bad;

  always_ff @(posedge clk_pkt or negedge rst_pkt_n) begin
    if (!rst_pkt_n) begin
      keep_bad <= 1'b0;
    end else begin
      keep_bad <= keep_bad_next;
    end
  end

  // Write the descriptor once the header is decoded. It depends on the
  // header alone, and the core reads it only after the commit, so it need
  // not wait for the end of the packet.
  always_comb begin
    hit_channel = '0;
    for (int k = CHANNELS - 1; k >= 0; k--) begin
      if (stream_hit[k]) begin
        hit_channel = 3'(k);
      end
    end
  end

  always_ff @(posedge clk_pkt or negedge rst_pkt_n) begin
    if (!rst_pkt_n) begin
      descriptor_due <= 1'b0;
    end else begin
      descriptor_due <= header_q;
    end
  end

  assign fifo_desc_en_p = descriptor_due & parsing;
  assign fifo_desc_addr_p = base_ptr[3:0];
  assign fifo_desc_p = {samples, 1'b0, hit_channel};

  // Commit at the edge that takes tlast, because clk_pkt may stop right
  // after it and the front end does not send that packet again. A packet
  // of fewer than three beats never matches the header's last index, so a
  // header that is not registered yet cannot commit it.
  assign size_good = packet_continue
                   & header_ok
                   & (beat_index == last_index)
                   & (keep_half == size_odd)
                   & (keep_full | keep_half)
                   & ~keep_bad_next;
  assign commit = size_good & pkt_in_tlast & (|stream_hit) & store_passed;
  assign drop = packet_end & ~commit;

  // Rewind over a dropped packet
  always_ff @(posedge clk_pkt or negedge rst_pkt_n) begin
    if (!rst_pkt_n) begin
      base_ptr <= '0;
      write_ptr <= '0;
    end else if (commit) begin
      base_ptr <= write_ptr + 5'd1;
      write_ptr <= write_ptr + 5'd1;
    end else if (drop) begin
      write_ptr <= base_ptr;
    end else if (beat_store) begin
      write_ptr <= write_ptr + 5'd1;
    end
  end

  // Write beats straight from the port
  assign fifo_wr_en_p = beat_store;
  assign fifo_wr_addr_p = write_ptr[3:0];
  assign fifo_wr_data_p = pkt_in_tdata;
  assign fifo_commit_p = commit;

  // Drive tready from a register
  assign used = write_ptr - fifo_rptr_p;

  // While quiescing, tready opens only every other cycle so that the beat
  // after a tlast is never taken.
  assign ready_next = core_ready_p
                    & ~quiesce_cut_p
                    & (used <= READY_LIMIT)
                    & (~quiesce_p | (in_packet & ~pkt_in_tready));

  always_ff @(posedge clk_pkt or negedge rst_pkt_n) begin
    if (!rst_pkt_n) begin
      pkt_in_tready <= 1'b0;
    end else begin
      pkt_in_tready <= ready_next;
    end
  end

  // Report idle at a packet boundary or at the cut
  always_ff @(posedge clk_pkt or negedge rst_pkt_n) begin
    if (!rst_pkt_n) begin
      ingress_idle_p <= 1'b0;
    end else begin
      ingress_idle_p <= quiesce_p & ~pkt_in_tready & (~in_packet | quiesce_cut_p);
    end
  end

  // Classify the drop a cycle after the packet ends
  always_ff @(posedge clk_pkt or negedge rst_pkt_n) begin
    if (!rst_pkt_n) begin
      end_q <= 1'b0;
      size_good_q <= 1'b0;
      committed_q <= 1'b0;
    end else begin
      end_q <= packet_end;
      size_good_q <= size_good;
      committed_q <= commit;
    end
  end

  // Count drops. Each counter saturates and crosses to the ring domain as a
  // Gray code, so the ring side synchronizes it without a handshake.
  always_ff @(posedge clk_pkt or negedge rst_pkt_n) begin
    if (!rst_pkt_n) begin
      drop_malformed <= '0;
      drop_unknown <= '0;
      drop_disabled <= '0;
    end else if (end_q & ~committed_q) begin
      if (!size_good_q && drop_malformed != 16'hFFFF) begin
        drop_malformed <= drop_malformed + 16'd1;
      end
      if (size_good_q && !(|stream_match) && drop_unknown != 16'hFFFF) begin
        drop_unknown <= drop_unknown + 16'd1;
      end
      if (size_good_q && (|stream_match) && drop_disabled != 16'hFFFF) begin
        drop_disabled <= drop_disabled + 16'd1;
      end
    end
  end

  always_ff @(posedge clk_pkt or negedge rst_pkt_n) begin
    if (!rst_pkt_n) begin
      drop_malformed_gray <= '0;
      drop_unknown_gray <= '0;
      drop_disabled_gray <= '0;
    end else begin
      drop_malformed_gray <= drop_malformed ^ (drop_malformed >> 1);
      drop_unknown_gray <= drop_unknown ^ (drop_unknown >> 1);
      drop_disabled_gray <= drop_disabled ^ (drop_disabled >> 1);
    end
  end

endmodule
