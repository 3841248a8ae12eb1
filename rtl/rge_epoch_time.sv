// Epoch time in the station-time domain
module rge_epoch_time (
  input  logic        clk,
  input  logic        rst_n,

  // station time ports
  input  logic [63:0] ts_time,
  input  logic        ts_tx_epoch,

  // request from the record builder
  input  logic        ts_req_c,
  input  logic [23:0] ts_req_time24,

  // answer, held until the next request
  output logic        ts_ack_t,
  output logic [63:0] ts_rx_time,
  output logic [31:0] ts_delay,
  output logic [15:0] ts_age,
  output logic        ts_no_pair,

  // restart sequencer
  input  logic        quiesce_t,
  input  logic        stop_t,
  output logic        quiesced_t
);

  logic [63:0]      time_q;
  logic             epoch_q;
  logic             epoch_last;
  logic             epoch_start;
  logic [3:0][32:0] history;
  logic [3:0]       history_valid;

  logic             req_sync;
  logic             req_seen;
  logic             req_new;
  logic             latch;
  logic             pair;

  logic [24:0]      lag;
  logic             borrow;
  logic [39:0]      upper_less;
  logic [3:0]       same_block;
  logic [3:0]       prior_block;
  logic [3:0]       not_after;
  logic [3:0]       qualify;
  logic [3:0]       select;
  logic [3:0][31:0] tx_masked;
  logic [31:0]      tx_chosen;
  logic [31:0]      tx_paired;
  logic             paired;

  // register the port inputs
  always_ff @(posedge clk) begin
    time_q <= ts_time;
  end

  // A stop clears the enables of the unreset history and answer registers
  // at the edge after which the domain resets itself.
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      epoch_q <= 1'b0;
      epoch_last <= 1'b0;
    end else begin
      epoch_q <= ts_tx_epoch && !stop_t;
      epoch_last <= epoch_q;
    end
  end

  // take each strobe pulse once, at its first edge
  assign epoch_start = epoch_q && !epoch_last;

  // keep the four latest transmit epochs
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      history_valid <= '0;
    end else if (epoch_start) begin
      history_valid <= {history_valid[2:0], 1'b1};
    end
  end

  always_ff @(posedge clk) begin
    if (epoch_start) begin
      history <= {history[2:0], time_q[32:0]};
    end
  end

  // take the request
  rge_sync #(
    .WIDTH (1)
  ) u_req_sync (
    .clk   (clk),
    .rst_n (rst_n),
    .d     (ts_req_c),
    .q     (req_sync)
  );

  assign req_new = (req_sync != req_seen) && !quiesce_t && !stop_t;

  // reconstruct the receive time from its low 24 bits and the latch time
  assign lag = {1'b0, time_q[23:0]} - {1'b0, ts_req_time24};
  assign borrow = lag[24];
  assign upper_less = time_q[63:24] - 40'd1;

  // The receive time lies in the latch time's 2^24-tick block, or in the
  // block before it on a borrow. Each epoch is placed against those two
  // blocks by its bits [32:24], which tell apart every block within 2^32
  // ticks of the latch time, so the pairing needs no full receive time.
  for (genvar i = 0; i < 4; i++) begin : g_pair
    assign same_block[i] = (history[i][32:24] == time_q[32:24]);
    assign prior_block[i] = (history[i][32:24] == upper_less[8:0]);
    assign not_after[i] = (history[i][23:0] <= ts_req_time24);
    assign qualify[i] = history_valid[i]
                        && (same_block[i] ? (!borrow && not_after[i])
                                          : (!prior_block[i] || !borrow || not_after[i]));
  end

  // choose the latest qualifying epoch
  assign select[0] = qualify[0];
  assign select[1] = qualify[1] && !qualify[0];
  assign select[2] = qualify[2] && !qualify[1] && !qualify[0];
  assign select[3] = qualify[3] && !qualify[2] && !qualify[1] && !qualify[0];

  for (genvar i = 0; i < 4; i++) begin : g_choose
    assign tx_masked[i] = {32{select[i]}} & history[i][31:0];
  end

  assign tx_chosen = tx_masked[0] | tx_masked[1] | tx_masked[2] | tx_masked[3];

  // answer two cycles after the latch edge
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      req_seen <= 1'b0;
      latch <= 1'b0;
      pair <= 1'b0;
      paired <= 1'b0;
      ts_ack_t <= 1'b0;
      ts_no_pair <= 1'b0;
      quiesced_t <= 1'b0;
    end else begin
      latch <= req_new;
      if (req_new) begin
        req_seen <= req_sync;
      end

      pair <= latch && !stop_t;
      if (latch) begin
        paired <= |qualify;
      end

      if (pair) begin
        ts_no_pair <= !paired;
        ts_ack_t <= !ts_ack_t;
      end

      quiesced_t <= quiesce_t && !latch && !pair;
    end
  end

  always_ff @(posedge clk) begin
    if (latch) begin
      ts_rx_time <= {borrow ? upper_less : time_q[63:24], ts_req_time24};
      ts_age <= (lag[23:16] != 8'd0) ? 16'hFFFF : lag[15:0];
      tx_paired <= tx_chosen;
    end
    if (pair) begin
      ts_delay <= paired ? (ts_rx_time[31:0] - tx_paired) : 32'd0;
    end
  end

endmodule
