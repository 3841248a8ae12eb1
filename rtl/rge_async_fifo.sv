// Ingress packet FIFO between clk_pkt and clk_core
module rge_async_fifo (
  // packet side
  input  logic        clk_pkt,
  input  logic        clk_pkt_store,
  input  logic        rst_pkt_n,
  input  logic        wr_en_p,
  input  logic [3:0]  wr_addr_p,
  input  logic [63:0] wr_data_p,
  input  logic        desc_en_p,
  input  logic [3:0]  desc_addr_p,
  input  logic [8:0]  desc_p,
  input  logic        commit_p,
  output logic [4:0]  rptr_p,

  // core side
  input  logic        clk_core,
  input  logic        rst_core_n,
  input  logic        pkt_freeze_c,
  input  logic        pkt_held_c,
  output logic        fifo_pkt_avail_c,
  output logic [3:0]  fifo_commit_count_c,
  output logic [3:0]  fifo_done_count_c,
  output logic [63:0] fifo_rdata_c,
  input  logic        fifo_pop_c,
  input  logic        fifo_pkt_done_c
);

  // Storage words are written in clk_pkt_store and read by the core as held
  // data. The core reads a word only inside a packet that the committed
  // count covers, and the packet side never writes such a word again before
  // the read pointer has passed it. The storage clock stops while every
  // channel is disabled, and the words keep their values meanwhile.
  logic [63:0] storage [16];

  // packet side
  logic [15:0] desc_select;
  logic [15:0] beat_select;
  logic [3:0] commit_count;
  logic [3:0] fifo_commit_gray_p;
  logic [4:0] rptr_gray_sync;

  // core side
  logic [3:0] commit_gray_sync;
  logic [3:0] commit_seen;
  logic [3:0] done_count;
  logic [4:0] rptr;
  logic [4:0] rptr_next;
  logic [4:0] fifo_rptr_gray_c;

  function automatic logic [3:0] gray4_to_binary(input logic [3:0] gray);
    logic [3:0] binary;
    binary[3] = gray[3];
    for (int i = 2; i >= 0; i--) begin
      binary[i] = binary[i + 1] ^ gray[i];
    end
    return binary;
  endfunction

  function automatic logic [4:0] gray5_to_binary(input logic [4:0] gray);
    logic [4:0] binary;
    binary[4] = gray[4];
    for (int i = 3; i >= 0; i--) begin
      binary[i] = binary[i + 1] ^ gray[i];
    end
    return binary;
  endfunction

  // Write beats, and a descriptor over the low bits of a packet's first
  // beat. The ingress never points both ports at one word in one cycle,
  // and the descriptor select comes from registers alone, so only the
  // enables wait for the late beat handshake.
  always_comb begin
    for (int w = 0; w < 16; w++) begin
      desc_select[w] = desc_en_p & (desc_addr_p == 4'(w));
      beat_select[w] = wr_en_p & (wr_addr_p == 4'(w));
    end
  end

  always_ff @(posedge clk_pkt_store) begin
    for (int w = 0; w < 16; w++) begin
      if (desc_select[w] | beat_select[w]) begin
        storage[w][8:0] <= desc_select[w] ? desc_p : wr_data_p[8:0];
      end
      if (beat_select[w]) begin
        storage[w][63:9] <= wr_data_p[63:9];
      end
    end
  end

  // Count commits in Gray code, one step per packet
  always_ff @(posedge clk_pkt or negedge rst_pkt_n) begin
    if (!rst_pkt_n) begin
      commit_count <= '0;
      fifo_commit_gray_p <= '0;
    end else if (commit_p) begin
      commit_count <= commit_count + 4'd1;
      fifo_commit_gray_p <= (commit_count + 4'd1) ^ ((commit_count + 4'd1) >> 1);
    end
  end

  // Bring the read pointer back for the full check
  rge_sync #(
    .WIDTH(5)
  ) u_sync_rptr (
    .clk(clk_pkt),
    .rst_n(rst_pkt_n),
    .d(fifo_rptr_gray_c),
    .q(rptr_gray_sync)
  );

  always_ff @(posedge clk_pkt or negedge rst_pkt_n) begin
    if (!rst_pkt_n) begin
      rptr_p <= '0;
    end else begin
      rptr_p <= gray5_to_binary(rptr_gray_sync);
    end
  end

  // Bring the committed count to the core
  rge_sync #(
    .WIDTH(4)
  ) u_sync_commit (
    .clk(clk_core),
    .rst_n(rst_core_n),
    .d(fifo_commit_gray_p),
    .q(commit_gray_sync)
  );

  // Hold the count taken at the freeze, and clear the core side while the
  // packet domain is held. The packet side is in reset during the hold, so
  // the synchronizer fills with zeros meanwhile.
  always_ff @(posedge clk_core or negedge rst_core_n) begin
    if (!rst_core_n) begin
      commit_seen <= '0;
    end else if (pkt_held_c) begin
      commit_seen <= '0;
    end else if (!pkt_freeze_c) begin
      commit_seen <= gray4_to_binary(commit_gray_sync);
    end
  end

  assign fifo_pkt_avail_c = commit_seen != done_count;
  assign fifo_commit_count_c = commit_seen;
  assign fifo_done_count_c = done_count;

  // Read words in order
  assign rptr_next = rptr + 5'd1;

  always_ff @(posedge clk_core or negedge rst_core_n) begin
    if (!rst_core_n) begin
      rptr <= '0;
      fifo_rptr_gray_c <= '0;
      done_count <= '0;
    end else if (pkt_held_c) begin
      rptr <= '0;
      fifo_rptr_gray_c <= '0;
      done_count <= '0;
    end else begin
      if (fifo_pop_c) begin
        rptr <= rptr_next;
        fifo_rptr_gray_c <= rptr_next ^ (rptr_next >> 1);
      end
      if (fifo_pkt_done_c) begin
        done_count <= done_count + 4'd1;
      end
    end
  end

  assign fifo_rdata_c = storage[rptr[3:0]];

endmodule
