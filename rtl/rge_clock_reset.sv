// Clocks, resets and restart
module rge_clock_reset #(
  parameter int CHANNELS = 4
) (
  input  logic                clk_core,
  input  logic                clk_pkt,
  input  logic                clk_ts,
  input  logic                clk_ring,
  input  logic                scan_clk,
  input  logic                scan_mode,
  input  logic                scan_en,
  input  logic                rst_n,

  input  logic [CHANNELS-1:0] chan_enable_r,
  input  logic                fifo_pkt_avail_c,
  input  logic                engine_busy_c,
  input  logic                hist_read_start_c,
  input  logic [CHANNELS-1:0] chan_enable_p,
  input  logic                ingress_open_p,
  input  logic [CHANNELS-1:0] chan_active_c,
  output logic [CHANNELS-1:0] chan_enable_c,
  output logic [CHANNELS-1:0] chan_clock_en_c,
  output logic                engine_clock_en_c,
  output logic                hist_clock_en_c,
  output logic                store_clock_en_p,
  output logic                clk_core_root,
  output logic [CHANNELS-1:0] clk_chan,
  output logic                clk_engine,
  output logic                clk_hist,
  output logic                clk_pkt_root,
  output logic                clk_pkt_store,
  output logic                clk_ts_root,
  output logic                clk_ring_root,

  output logic                rst_core_n,
  output logic                rst_pkt_n,
  output logic                rst_pkt_frame_n,
  output logic                rst_ts_n,
  output logic                rst_ring_n,

  input  logic                cmd_core_rst_r,
  input  logic                cmd_pkt_req_r,
  input  logic                cmd_ts_req_r,
  output logic                cmd_pkt_busy_r,
  output logic                cmd_ts_busy_r,
  output logic                core_in_reset_r,

  input  logic                pkt_drained_c,
  input  logic                quiesced_p,
  input  logic                pkt_alive_p,
  output logic                pkt_freeze_c,
  output logic                pkt_stop_p,
  output logic                pkt_hold,
  output logic                pkt_held_c,
  output logic                pkt_running_c,
  output logic                quiesce_p,
  output logic                core_ready_p,

  input  logic                ts_drained_c,
  input  logic                quiesced_t,
  output logic                ts_freeze_c,
  output logic                ts_stop_t,
  output logic                ts_hold,
  output logic                ts_held_c,
  output logic                ts_running_c,
  output logic                quiesce_t,
  output logic                core_ready_t
);

  logic core_arst_n;
  logic pkt_arst_n;
  logic pkt_frame_arst_n;
  logic ts_arst_n;
  logic ts_alive_t;
  logic pkt_watch_rst_n;
  logic ts_watch_rst_n;
  logic pkt_go_c;
  logic ts_go_c;
  logic pkt_go_p;
  logic ts_go_t;
  logic pkt_run_p;
  logic ts_run_t;
  logic pkt_frame_hold;
  logic pkt_req_c;
  logic ts_req_c;
  logic pkt_quiesced_c;
  logic pkt_alive_c;
  logic ts_quiesced_c;
  logic ts_alive_c;
  logic pkt_lost_c;
  logic ts_lost_c;
  logic pkt_quiesce_c;
  logic pkt_core_ready_c;
  logic ts_quiesce_c;
  logic ts_core_ready_c;
  logic pkt_busy_c;
  logic ts_busy_c;
  logic engine_wake;
  logic [4:0] engine_idle;
  logic hist_wake;
  logic [3:0] hist_idle;

  // Cycles a channel clock keeps running after the channel has drained, so
  // that the last dump and history write leave the channel
  localparam logic [4:0] CHANNEL_HOLD = 5'd31;

  // Cycles without a wake term before the engine clock stops
  localparam logic [4:0] ENGINE_HOLD = 5'd16;

  // Cycles the history clock runs on after its last wake term, enough for
  // the last register change of a write or a readback in the wrappers
  localparam logic [3:0] HIST_HOLD = 4'd8;

  // test muxes at the domain roots
  rge_clock_mux u_core_mux (
    .clk_func(clk_core),
    .clk_test(scan_clk),
    .sel(scan_mode),
    .clk_out(clk_core_root)
  );

  rge_clock_mux u_pkt_mux (
    .clk_func(clk_pkt),
    .clk_test(scan_clk),
    .sel(scan_mode),
    .clk_out(clk_pkt_root)
  );

  rge_clock_mux u_ts_mux (
    .clk_func(clk_ts),
    .clk_test(scan_clk),
    .sel(scan_mode),
    .clk_out(clk_ts_root)
  );

  rge_clock_mux u_ring_mux (
    .clk_func(clk_ring),
    .clk_test(scan_clk),
    .sel(scan_mode),
    .clk_out(clk_ring_root)
  );

  // synchronize the channel enables
  rge_sync #(.WIDTH(CHANNELS)) u_enable_sync (
    .clk(clk_core_root),
    .rst_n(rst_core_n),
    .d(chan_enable_r),
    .q(chan_enable_c)
  );

  // Every gate enable is a register on the free root and is 1 during reset,
  // so that every gated flop also sees clock edges while rst_n is low. A
  // two-state simulation that powers rst_n up low would otherwise never clear
  // the pipeline flags behind the gates.
  for (genvar k = 0; k < CHANNELS; k++) begin : g_chan
    logic [4:0] hold;

    // keep the channel clock through the drain and a while after it
    always_ff @(posedge clk_core_root or negedge rst_core_n) begin
      if (!rst_core_n) begin
        hold <= '0;
        chan_clock_en_c[k] <= 1'b1;
      end else begin
        if (chan_enable_c[k] || chan_active_c[k]) begin
          hold <= CHANNEL_HOLD;
        end else if (hold != 5'd0) begin
          hold <= hold - 5'd1;
        end
        chan_clock_en_c[k] <= chan_enable_c[k] || chan_active_c[k] || (hold != 5'd0);
      end
    end

    rge_clock_gate u_gate (
      .clk(clk_core_root),
      .en(chan_clock_en_c[k]),
      .test_en(scan_en),
      .gclk(clk_chan[k])
    );
  end

  // Wake the shared engines. A restart needs them for its drain and its
  // release but not while its domain is held, which may last as long as a
  // link is lost.
  assign engine_wake = (|chan_enable_c)
                     || (|chan_clock_en_c)
                     || fifo_pkt_avail_c
                     || engine_busy_c
                     || (pkt_freeze_c && !pkt_held_c)
                     || (ts_freeze_c && !ts_held_c);

  // stop the engine clock after a run of idle cycles
  always_ff @(posedge clk_core_root or negedge rst_core_n) begin
    if (!rst_core_n) begin
      engine_idle <= ENGINE_HOLD;
      engine_clock_en_c <= 1'b1;
    end else begin
      if (engine_wake) begin
        engine_idle <= ENGINE_HOLD;
      end else if (engine_idle != 5'd0) begin
        engine_idle <= engine_idle - 5'd1;
      end
      engine_clock_en_c <= engine_wake || (engine_idle != 5'd0);
    end
  end

  rge_clock_gate u_engine_gate (
    .clk(clk_core_root),
    .en(engine_clock_en_c),
    .test_en(scan_en),
    .gclk(clk_engine)
  );

  // Wake the history wrappers whenever the engine enable is set, and for a
  // readback in the cycle before its request is registered
  assign hist_wake = engine_wake
                   || (engine_idle != 5'd0)
                   || hist_read_start_c;

  // A wake term reloads the count whatever its value, so a readback that
  // starts as the count runs out still gets its whole pipeline.
  always_ff @(posedge clk_core_root or negedge rst_core_n) begin
    if (!rst_core_n) begin
      hist_idle <= HIST_HOLD;
      hist_clock_en_c <= 1'b1;
    end else begin
      if (hist_wake) begin
        hist_idle <= HIST_HOLD;
      end else if (hist_idle != 4'd0) begin
        hist_idle <= hist_idle - 4'd1;
      end
      hist_clock_en_c <= hist_wake || (hist_idle != 4'd0);
    end
  end

  rge_clock_gate u_hist_gate (
    .clk(clk_core_root),
    .en(hist_clock_en_c),
    .test_en(scan_en),
    .gclk(clk_hist)
  );

  // Keep the ingress storage clock while a channel is enabled, and up to
  // the tlast of a packet whose first beat it passed. A stop opens it ahead
  // of the reset, which would otherwise set the enable under a running clock.
  always_ff @(posedge clk_pkt_root or negedge rst_pkt_n) begin
    if (!rst_pkt_n) begin
      store_clock_en_p <= 1'b1;
    end else begin
      store_clock_en_p <= pkt_stop_p || (|chan_enable_p) || (store_clock_en_p && ingress_open_p);
    end
  end

  rge_clock_gate u_store_gate (
    .clk(clk_pkt_root),
    .en(store_clock_en_p),
    .test_en(scan_en),
    .gclk(clk_pkt_store)
  );

  // reset sources
  assign core_arst_n = rst_n & ~cmd_core_rst_r;
  assign pkt_arst_n = rst_n & ~pkt_hold & pkt_run_p;
  assign pkt_frame_arst_n = rst_n & ~pkt_frame_hold;
  assign ts_arst_n = rst_n & ~ts_hold & ts_run_t;

  rge_reset_sync u_ring_rst (
    .clk(clk_ring_root),
    .arst_n(rst_n),
    .scan_mode(scan_mode),
    .rst_n_out(rst_ring_n)
  );

  rge_reset_sync u_core_rst (
    .clk(clk_core_root),
    .arst_n(core_arst_n),
    .scan_mode(scan_mode),
    .rst_n_out(rst_core_n)
  );

  rge_reset_sync u_pkt_rst (
    .clk(clk_pkt_root),
    .arst_n(pkt_arst_n),
    .scan_mode(scan_mode),
    .rst_n_out(rst_pkt_n)
  );

  rge_reset_sync u_pkt_frame_rst (
    .clk(clk_pkt_root),
    .arst_n(pkt_frame_arst_n),
    .scan_mode(scan_mode),
    .rst_n_out(rst_pkt_frame_n)
  );

  rge_reset_sync u_ts_rst (
    .clk(clk_ts_root),
    .arst_n(ts_arst_n),
    .scan_mode(scan_mode),
    .rst_n_out(rst_ts_n)
  );

  // clock monitors
  rge_clock_monitor u_pkt_monitor (
    .clk_watch(clk_pkt_root),
    .clk_core(clk_core_root),
    .rst_n(rst_n),
    .rst_core_n(rst_core_n),
    .scan_mode(scan_mode),
    .rst_watch_n(pkt_watch_rst_n),
    .lost_c(pkt_lost_c),
    .running_c(pkt_running_c)
  );

  rge_clock_monitor u_ts_monitor (
    .clk_watch(clk_ts_root),
    .clk_core(clk_core_root),
    .rst_n(rst_n),
    .rst_core_n(rst_core_n),
    .scan_mode(scan_mode),
    .rst_watch_n(ts_watch_rst_n),
    .lost_c(ts_lost_c),
    .running_c(ts_running_c)
  );

  // The time domain has no state to load after its reset, so report it
  // alive from the first clk_ts_root edge after the release.
  always_ff @(posedge clk_ts_root or negedge rst_ts_n) begin
    if (!rst_ts_n) begin
      ts_alive_t <= 1'b0;
    end else begin
      ts_alive_t <= 1'b1;
    end
  end

  // requests and reports into the core
  rge_sync #(.WIDTH(2)) u_req_sync (
    .clk(clk_core_root),
    .rst_n(rst_core_n),
    .d({cmd_ts_req_r, cmd_pkt_req_r}),
    .q({ts_req_c, pkt_req_c})
  );

  rge_sync #(.WIDTH(4)) u_report_sync (
    .clk(clk_core_root),
    .rst_n(rst_core_n),
    .d({ts_alive_t, quiesced_t, pkt_alive_p, quiesced_p}),
    .q({ts_alive_c, ts_quiesced_c, pkt_alive_c, pkt_quiesced_c})
  );

  // restart sequencers
  rge_restart_seq #(.FRAME_HOLD(1'b1)) u_pkt_seq (
    .clk(clk_core_root),
    .rst_n(rst_core_n),
    .req_c(pkt_req_c),
    .lost_c(pkt_lost_c),
    .running_c(pkt_running_c),
    .quiesced_c(pkt_quiesced_c),
    .alive_c(pkt_alive_c),
    .drained_c(pkt_drained_c),
    .quiesce_c(pkt_quiesce_c),
    .core_ready_c(pkt_core_ready_c),
    .freeze_c(pkt_freeze_c),
    .go(pkt_go_c),
    .hold(pkt_hold),
    .held_c(pkt_held_c),
    .frame_hold(pkt_frame_hold),
    .busy_c(pkt_busy_c)
  );

  rge_restart_seq #(.FRAME_HOLD(1'b0)) u_ts_seq (
    .clk(clk_core_root),
    .rst_n(rst_core_n),
    .req_c(ts_req_c),
    .lost_c(ts_lost_c),
    .running_c(ts_running_c),
    .quiesced_c(ts_quiesced_c),
    .alive_c(ts_alive_c),
    .drained_c(ts_drained_c),
    .quiesce_c(ts_quiesce_c),
    .core_ready_c(ts_core_ready_c),
    .freeze_c(ts_freeze_c),
    .go(ts_go_c),
    .hold(ts_hold),
    .held_c(ts_held_c),
    .frame_hold(),
    .busy_c(ts_busy_c)
  );

  // Stop each watched domain from its own clock. The domain closes its
  // ports at the edge after it sees go fall and asserts its own reset at
  // that edge, so no flop that runs on through the reset samples a port
  // flop as it clears. These flops are reset by rst_n alone.
  rge_sync #(.WIDTH(1)) u_pkt_stop_sync (
    .clk(clk_pkt_root),
    .rst_n(pkt_watch_rst_n),
    .d(pkt_go_c),
    .q(pkt_go_p)
  );

  always_ff @(posedge clk_pkt_root or negedge pkt_watch_rst_n) begin
    if (!pkt_watch_rst_n) begin
      pkt_run_p <= 1'b0;
    end else begin
      pkt_run_p <= pkt_go_p;
    end
  end

  assign pkt_stop_p = ~pkt_go_p;

  rge_sync #(.WIDTH(1)) u_ts_stop_sync (
    .clk(clk_ts_root),
    .rst_n(ts_watch_rst_n),
    .d(ts_go_c),
    .q(ts_go_t)
  );

  always_ff @(posedge clk_ts_root or negedge ts_watch_rst_n) begin
    if (!ts_watch_rst_n) begin
      ts_run_t <= 1'b0;
    end else begin
      ts_run_t <= ts_go_t;
    end
  end

  assign ts_stop_t = ~ts_go_t;

  // sequencer levels into the watched domains
  rge_sync #(.WIDTH(2)) u_pkt_sync (
    .clk(clk_pkt_root),
    .rst_n(rst_pkt_n),
    .d({pkt_core_ready_c, pkt_quiesce_c}),
    .q({core_ready_p, quiesce_p})
  );

  rge_sync #(.WIDTH(2)) u_ts_sync (
    .clk(clk_ts_root),
    .rst_n(rst_ts_n),
    .d({ts_core_ready_c, ts_quiesce_c}),
    .q({core_ready_t, quiesce_t})
  );

  // status back to the ring
  rge_sync #(.WIDTH(3)) u_ring_sync (
    .clk(clk_ring_root),
    .rst_n(rst_ring_n),
    .d({~rst_core_n, ts_busy_c, pkt_busy_c}),
    .q({core_in_reset_r, cmd_ts_busy_r, cmd_pkt_busy_r})
  );

endmodule
