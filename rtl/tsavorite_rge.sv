// Tsavorite-RGE top level
module tsavorite_rge
  import rge_pkg::*;
#(
  parameter int CHANNELS = 3
) (
  input  logic        clk_core,
  input  logic        clk_pkt,
  input  logic        clk_ts,
  input  logic        clk_ring,
  input  logic        scan_clk,
  input  logic        rst_n,

  input  logic [63:0] pkt_in_tdata,
  input  logic [7:0]  pkt_in_tkeep,
  input  logic        pkt_in_tvalid,
  input  logic        pkt_in_tlast,
  output logic        pkt_in_tready,

  output logic [31:0] pkt_out_tdata,
  output logic        pkt_out_tvalid,
  output logic        pkt_out_tlast,
  input  logic        pkt_out_tready,

  input  logic [63:0] ts_time,
  input  logic        ts_tx_epoch,

  input  logic [15:0] ring_in_data,
  input  logic        ring_in_valid,
  input  logic        ring_in_sof,
  output logic [15:0] ring_out_data,
  output logic        ring_out_valid,
  output logic        ring_out_sof,

  input  logic        scan_mode,
  input  logic        scan_en,
  // The chains are stitched after placement, so scan_in has no load in RTL.
  /* verilator lint_off UNUSEDSIGNAL */
  input  logic [7:0]  scan_in,
  /* verilator lint_on UNUSEDSIGNAL */
  output logic [7:0]  scan_out
);

  // Record store, CHANNELS + 1 slots rounded up to a power of two so that
  // the record counts stay Gray codes
  localparam int STORE_DEPTH = 2 ** $clog2(CHANNELS + 1);
  localparam int COUNT_BITS = $clog2(STORE_DEPTH) + 1;

  // Clocks and resets
  logic                clk_core_root;
  logic [CHANNELS-1:0] clk_chan;
  logic                clk_engine;
  logic                clk_hist;
  logic                clk_pkt_root;
  logic                clk_pkt_store;
  logic                clk_ts_root;
  logic                clk_ring_root;
  logic                rst_core_n;
  logic                rst_pkt_n;
  logic                rst_pkt_frame_n;
  logic                rst_ts_n;
  logic                rst_ring_n;

  // Commanded resets and restart sequencing
  logic cmd_core_rst_r;
  logic cmd_pkt_req_r;
  logic cmd_ts_req_r;
  logic cmd_pkt_busy_r;
  logic cmd_ts_busy_r;
  logic core_in_reset_r;
  logic pkt_freeze_c;
  logic pkt_stop_p;
  logic pkt_held_c;
  logic pkt_running_c;
  logic pkt_drained_c;
  logic quiesce_p;
  logic core_ready_p;
  logic quiesced_p;
  logic quiesce_cut_p;
  logic ingress_idle_p;
  logic pkt_alive_p;
  logic ts_freeze_c;
  logic ts_stop_t;
  logic ts_held_c;
  logic ts_running_c;
  logic ts_drained_c;
  logic quiesce_t;
  logic quiesced_t;

  // Ring and configuration
  logic                      reg_wr;
  logic                      reg_rd;
  logic [15:0]               reg_addr;
  logic [31:0]               reg_wdata;
  logic [3:0]                reg_be;
  logic [31:0]               reg_rdata;
  logic [1:0]                reg_status;
  logic                      reg_done;
  logic                      resp_sent;
  logic [CHANNELS-1:0]       chan_enable_r;
  logic [CHANNELS-1:0]       chan_enable_p;
  logic [23:0]               sample_period;
  logic [15:0]               loop_cfg;
  logic [3:0]                dump_shift;
  logic [CHANNELS-1:0][31:0] car_rate;
  logic [CHANNELS-1:0][31:0] code_rate;
  logic [CHANNELS-1:0][31:0] tone_rate;
  logic [CHANNELS-1:0][31:0] code_cfg;
  logic [CHANNELS-1:0][15:0] stream_id;
  logic [15:0]               stream_id_list [CHANNELS];
  logic [15:0]               drop_malformed_gray;
  logic [15:0]               drop_unknown_gray;
  logic [15:0]               drop_disabled_gray;

  // Core-side register handshake
  logic        core_req_r;
  logic [15:0] core_addr;
  logic        core_we;
  logic [15:0] core_wdata;
  logic [1:0]  core_be;
  logic        core_ack_c;
  logic [31:0] core_rdata;
  logic        core_unmapped_c;
  logic [15:0] record_drops;

  // Ingress storage
  logic        fifo_wr_en_p;
  logic [3:0]  fifo_wr_addr_p;
  logic [63:0] fifo_wr_data_p;
  logic        fifo_commit_p;
  logic        fifo_desc_en_p;
  logic [3:0]  fifo_desc_addr_p;
  logic [8:0]  fifo_desc_p;
  logic [4:0]  fifo_rptr_p;
  logic        fifo_pkt_avail_c;
  logic [3:0]  fifo_commit_count_c;
  logic [3:0]  fifo_done_count_c;
  logic [63:0] fifo_rdata_c;
  logic        fifo_pop_c;
  logic        fifo_pkt_done_c;

  // Samples, dumps and loop steps
  logic [CHANNELS-1:0]       smp_valid;
  logic [CHANNELS-1:0][31:0] smp_data;
  logic [CHANNELS-1:0][23:0] smp_time;
  logic [CHANNELS-1:0]       chan_start;
  logic [CHANNELS-1:0]       chan_enable_c;
  logic [CHANNELS-1:0]       chan_active_c;
  logic [CHANNELS-1:0]       chan_clock_en_c;
  logic                      engine_clock_en_c;
  logic                      hist_clock_en_c;
  logic                      store_clock_en_p;
  logic                      ingress_open_p;
  logic                      dispatch_busy;
  logic                      loop_busy;
  logic                      resolve_busy;
  logic                      record_busy;
  logic                      engine_busy_c;
  logic                      sample_issued;
  logic [CHANNELS-1:0]       dump_valid;
  rge_dump_t [CHANNELS-1:0]  dump;
  logic [CHANNELS-1:0]       step_load;
  logic [CHANNELS-1:0][31:0] car_step_new;
  logic [CHANNELS-1:0][31:0] code_step_new;
  logic [CHANNELS-1:0]       step_pending;
  logic                      car_step_valid;
  logic [2:0]                car_step_chan;
  logic [31:0]               car_step_out;

  // Range and history
  logic                      range_valid;
  logic [2:0]                range_chan;
  logic [31:0]               range_r;
  logic [15:0]               range_pl;
  logic [CHANNELS-1:0]       tone_wr_req;
  logic [31:0]               tone_wr_data;
  logic [CHANNELS-1:0]       prompt_rd_req;
  logic [CHANNELS-1:0]       tone_rd_req;
  logic [8:0]                hist_rd_addr;
  logic                      hist_read_start_c;
  logic [CHANNELS-1:0]       prompt_rd_valid;
  logic [CHANNELS-1:0][31:0] prompt_rd_data;
  logic [CHANNELS-1:0][8:0]  prompt_wptr;
  logic [CHANNELS-1:0]       tone_rd_valid;
  logic [CHANNELS-1:0][31:0] tone_rd_data;
  logic [CHANNELS-1:0][7:0]  tone_wptr;

  // Time requests and records
  logic                      ts_req_c;
  logic [23:0]               ts_req_time24;
  logic                      ts_ack_t;
  logic [63:0]               ts_rx_time;
  logic [31:0]               ts_delay;
  logic [15:0]               ts_age;
  logic                      ts_no_pair;
  logic [COUNT_BITS-1:0]     rec_count_gray_c;
  logic [STORE_DEPTH-1:0][7:0][31:0] rec_store_c;
  logic [31:0]               rec_store_words [STORE_DEPTH][8];
  logic [COUNT_BITS-1:0]     rec_ack_gray_p;
  logic [COUNT_BITS-1:0]     rec_ack_bin_c;

  // Tie the scan outputs low until the chains are stitched
  assign scan_out = 8'b0;

  // Build the clock roots, reset synchronizers and restart sequencers
  rge_clock_reset #(
    .CHANNELS(CHANNELS)
  ) u_clock_reset (
    .clk_core(clk_core),
    .clk_pkt(clk_pkt),
    .clk_ts(clk_ts),
    .clk_ring(clk_ring),
    .scan_clk(scan_clk),
    .scan_mode(scan_mode),
    .scan_en(scan_en),
    .rst_n(rst_n),
    .chan_enable_r(chan_enable_r),
    .fifo_pkt_avail_c(fifo_pkt_avail_c),
    .engine_busy_c(engine_busy_c),
    .hist_read_start_c(hist_read_start_c),
    .chan_enable_p(chan_enable_p),
    .ingress_open_p(ingress_open_p),
    .chan_active_c(chan_active_c),
    .chan_enable_c(chan_enable_c),
    .chan_clock_en_c(chan_clock_en_c),
    .engine_clock_en_c(engine_clock_en_c),
    .hist_clock_en_c(hist_clock_en_c),
    .store_clock_en_p(store_clock_en_p),
    .clk_core_root(clk_core_root),
    .clk_chan(clk_chan),
    .clk_engine(clk_engine),
    .clk_hist(clk_hist),
    .clk_pkt_root(clk_pkt_root),
    .clk_pkt_store(clk_pkt_store),
    .clk_ts_root(clk_ts_root),
    .clk_ring_root(clk_ring_root),
    .rst_core_n(rst_core_n),
    .rst_pkt_n(rst_pkt_n),
    .rst_pkt_frame_n(rst_pkt_frame_n),
    .rst_ts_n(rst_ts_n),
    .rst_ring_n(rst_ring_n),
    .cmd_core_rst_r(cmd_core_rst_r),
    .cmd_pkt_req_r(cmd_pkt_req_r),
    .cmd_ts_req_r(cmd_ts_req_r),
    .cmd_pkt_busy_r(cmd_pkt_busy_r),
    .cmd_ts_busy_r(cmd_ts_busy_r),
    .core_in_reset_r(core_in_reset_r),
    .pkt_drained_c(pkt_drained_c),
    .quiesced_p(quiesced_p),
    .pkt_alive_p(pkt_alive_p),
    .pkt_freeze_c(pkt_freeze_c),
    .pkt_stop_p(pkt_stop_p),
    // The holds act inside the unit, and the time domain takes its requests
    // only from the frozen core, so it needs no ready level.
    /* verilator lint_off PINCONNECTEMPTY */
    .pkt_hold(),
    .pkt_held_c(pkt_held_c),
    .pkt_running_c(pkt_running_c),
    .quiesce_p(quiesce_p),
    .core_ready_p(core_ready_p),
    .ts_drained_c(ts_drained_c),
    .quiesced_t(quiesced_t),
    .ts_freeze_c(ts_freeze_c),
    .ts_stop_t(ts_stop_t),
    .ts_hold(),
    .ts_held_c(ts_held_c),
    .ts_running_c(ts_running_c),
    .quiesce_t(quiesce_t),
    .core_ready_t()
    /* verilator lint_on PINCONNECTEMPTY */
  );

  // Collect the engine units' work for the engine clock gate
  assign engine_busy_c = dispatch_busy || loop_busy || resolve_busy || record_busy;

  // Register ring
  rge_ring_node u_ring_node (
    .clk(clk_ring_root),
    .rst_n(rst_ring_n),
    .ring_in_data(ring_in_data),
    .ring_in_valid(ring_in_valid),
    .ring_in_sof(ring_in_sof),
    .ring_out_data(ring_out_data),
    .ring_out_valid(ring_out_valid),
    .ring_out_sof(ring_out_sof),
    .reg_wr(reg_wr),
    .reg_rd(reg_rd),
    .reg_addr(reg_addr),
    .reg_wdata(reg_wdata),
    .reg_be(reg_be),
    .reg_rdata(reg_rdata),
    .reg_status(reg_status),
    .reg_done(reg_done),
    .resp_sent(resp_sent)
  );

  rge_regs #(
    .CHANNELS(CHANNELS)
  ) u_regs (
    .clk(clk_ring_root),
    .rst_n(rst_ring_n),
    .reg_wr(reg_wr),
    .reg_rd(reg_rd),
    .reg_addr(reg_addr),
    .reg_wdata(reg_wdata),
    .reg_be(reg_be),
    .resp_sent(resp_sent),
    .reg_rdata(reg_rdata),
    .reg_status(reg_status),
    .reg_done(reg_done),
    .chan_enable_r(chan_enable_r),
    .sample_period(sample_period),
    .loop_cfg(loop_cfg),
    .dump_shift(dump_shift),
    .car_rate(car_rate),
    .code_rate(code_rate),
    .tone_rate(tone_rate),
    .code_cfg(code_cfg),
    .stream_id(stream_id),
    .drop_malformed_gray(drop_malformed_gray),
    .drop_unknown_gray(drop_unknown_gray),
    .drop_disabled_gray(drop_disabled_gray),
    .core_in_reset_r(core_in_reset_r),
    .pkt_running_c(pkt_running_c),
    .ts_running_c(ts_running_c),
    .pkt_held_c(pkt_held_c),
    .ts_held_c(ts_held_c),
    .engine_clock_en_c(engine_clock_en_c),
    .hist_clock_en_c(hist_clock_en_c),
    .store_clock_en_p(store_clock_en_p),
    .cmd_core_rst_r(cmd_core_rst_r),
    .cmd_pkt_req_r(cmd_pkt_req_r),
    .cmd_ts_req_r(cmd_ts_req_r),
    .cmd_pkt_busy_r(cmd_pkt_busy_r),
    .cmd_ts_busy_r(cmd_ts_busy_r),
    .core_req_r(core_req_r),
    .core_addr(core_addr),
    .core_we(core_we),
    .core_wdata(core_wdata),
    .core_be(core_be),
    .core_ack_c(core_ack_c),
    .core_rdata(core_rdata),
    .core_unmapped_c(core_unmapped_c)
  );

  // Count issued samples on the free root
  assign sample_issued = |smp_valid;

  rge_core_regs #(
    .CHANNELS(CHANNELS)
  ) u_core_regs (
    .clk(clk_core_root),
    .rst_n(rst_core_n),
    .core_req_r(core_req_r),
    .core_addr(core_addr),
    .core_we(core_we),
    .core_wdata(core_wdata),
    .core_be(core_be),
    .core_ack_c(core_ack_c),
    .core_rdata(core_rdata),
    .core_unmapped_c(core_unmapped_c),
    .sample_issued(sample_issued),
    .record_drops(record_drops),
    .prompt_wptr(prompt_wptr),
    .tone_wptr(tone_wptr),
    .prompt_rd_req(prompt_rd_req),
    .tone_rd_req(tone_rd_req),
    .hist_rd_addr(hist_rd_addr),
    .hist_read_start_c(hist_read_start_c),
    .prompt_rd_valid(prompt_rd_valid),
    .prompt_rd_data(prompt_rd_data),
    .tone_rd_valid(tone_rd_valid),
    .tone_rd_data(tone_rd_data)
  );

  // Packet ingress. The synchronized enables also drive the storage clock
  // gate in u_clock_reset.
  rge_sync #(
    .WIDTH(CHANNELS)
  ) u_enable_sync_pkt (
    .clk(clk_pkt_root),
    .rst_n(rst_pkt_n),
    .d(chan_enable_r),
    .q(chan_enable_p)
  );

  for (genvar k = 0; k < CHANNELS; k++) begin : g_stream_id
    assign stream_id_list[k] = stream_id[k];
  end

  rge_pkt_ingress #(
    .CHANNELS(CHANNELS)
  ) u_pkt_ingress (
    .clk_pkt(clk_pkt_root),
    .rst_pkt_n(rst_pkt_n),
    .rst_pkt_frame_n(rst_pkt_frame_n),
    .pkt_in_tdata(pkt_in_tdata),
    .pkt_in_tkeep(pkt_in_tkeep),
    .pkt_in_tvalid(pkt_in_tvalid),
    .pkt_in_tlast(pkt_in_tlast),
    .pkt_in_tready(pkt_in_tready),
    .stream_id(stream_id_list),
    .chan_enable_p(chan_enable_p),
    .store_clock_en_p(store_clock_en_p),
    .ingress_open_p(ingress_open_p),
    .quiesce_p(quiesce_p),
    .quiesce_cut_p(quiesce_cut_p),
    .core_ready_p(core_ready_p),
    .ingress_idle_p(ingress_idle_p),
    .fifo_wr_en_p(fifo_wr_en_p),
    .fifo_wr_addr_p(fifo_wr_addr_p),
    .fifo_wr_data_p(fifo_wr_data_p),
    .fifo_desc_en_p(fifo_desc_en_p),
    .fifo_desc_addr_p(fifo_desc_addr_p),
    .fifo_desc_p(fifo_desc_p),
    .fifo_commit_p(fifo_commit_p),
    .fifo_rptr_p(fifo_rptr_p),
    .drop_malformed_gray(drop_malformed_gray),
    .drop_unknown_gray(drop_unknown_gray),
    .drop_disabled_gray(drop_disabled_gray)
  );

  rge_async_fifo u_ingress_fifo (
    .clk_pkt(clk_pkt_root),
    .clk_pkt_store(clk_pkt_store),
    .rst_pkt_n(rst_pkt_n),
    .wr_en_p(fifo_wr_en_p),
    .wr_addr_p(fifo_wr_addr_p),
    .wr_data_p(fifo_wr_data_p),
    .desc_en_p(fifo_desc_en_p),
    .desc_addr_p(fifo_desc_addr_p),
    .desc_p(fifo_desc_p),
    .commit_p(fifo_commit_p),
    .rptr_p(fifo_rptr_p),
    .clk_core(clk_core_root),
    .rst_core_n(rst_core_n),
    .pkt_freeze_c(pkt_freeze_c),
    .pkt_held_c(pkt_held_c),
    .fifo_pkt_avail_c(fifo_pkt_avail_c),
    .fifo_commit_count_c(fifo_commit_count_c),
    .fifo_done_count_c(fifo_done_count_c),
    .fifo_rdata_c(fifo_rdata_c),
    .fifo_pop_c(fifo_pop_c),
    .fifo_pkt_done_c(fifo_pkt_done_c)
  );

  // Sample dispatch
  rge_sample_dispatch #(
    .CHANNELS(CHANNELS)
  ) u_dispatch (
    .clk(clk_engine),
    .clk_chan(clk_chan),
    .rst_n(rst_core_n),
    .fifo_pkt_avail_c(fifo_pkt_avail_c),
    .fifo_commit_count_c(fifo_commit_count_c),
    .fifo_done_count_c(fifo_done_count_c),
    .fifo_rdata_c(fifo_rdata_c),
    .fifo_pop_c(fifo_pop_c),
    .fifo_pkt_done_c(fifo_pkt_done_c),
    .chan_enable_c(chan_enable_c),
    .chan_active_c(chan_active_c),
    .sample_period(sample_period),
    .smp_valid(smp_valid),
    .smp_data(smp_data),
    .smp_time(smp_time),
    .chan_start(chan_start),
    .step_pending(step_pending),
    .dump_valid(dump_valid),
    .dump(dump),
    .pkt_freeze_c(pkt_freeze_c),
    .pkt_drained_c(pkt_drained_c),
    .unit_busy(dispatch_busy)
  );

  // Channels with their history memories
  for (genvar k = 0; k < CHANNELS; k++) begin : u_chan
    logic        hist_wr_req;
    logic [31:0] hist_wr_data;

    rge_channel u_channel (
      .clk(clk_chan[k]),
      .rst_n(rst_core_n),
      .smp_valid(smp_valid[k]),
      .smp_data(smp_data[k]),
      .smp_time(smp_time[k]),
      .chan_start(chan_start[k]),
      .car_rate(car_rate[k]),
      .code_rate(code_rate[k]),
      .tone_rate(tone_rate[k]),
      .code_cfg(code_cfg[k]),
      .dump_shift(dump_shift),
      .step_load(step_load[k]),
      .car_step_new(car_step_new[k]),
      .code_step_new(code_step_new[k]),
      .dump_valid(dump_valid[k]),
      .dump(dump[k]),
      .hist_wr_req(hist_wr_req),
      .hist_wr_data(hist_wr_data)
    );

    rge_sram_hist512 u_hist_prompt (
      .clk_hist(clk_hist),
      .rst_core_n(rst_core_n),
      .scan_en(scan_en),
      .chan_clock_en(chan_clock_en_c[k]),
      .wr_req(hist_wr_req),
      .wr_data(hist_wr_data),
      .rd_req(prompt_rd_req[k]),
      .rd_addr(hist_rd_addr),
      .rd_valid(prompt_rd_valid[k]),
      .rd_data(prompt_rd_data[k]),
      .wptr(prompt_wptr[k])
    );

    // Tone writes come from the range resolver behind the engine gate
    rge_sram_hist256 u_hist_tone (
      .clk_hist(clk_hist),
      .rst_core_n(rst_core_n),
      .scan_en(scan_en),
      .chan_clock_en(engine_clock_en_c),
      .wr_req(tone_wr_req[k]),
      .wr_data(tone_wr_data),
      .rd_req(tone_rd_req[k]),
      .rd_addr(hist_rd_addr[7:0]),
      .rd_valid(tone_rd_valid[k]),
      .rd_data(tone_rd_data[k]),
      .wptr(tone_wptr[k])
    );
  end

  // Shared tracking loop
  rge_track_loop #(
    .CHANNELS(CHANNELS)
  ) u_track_loop (
    .clk(clk_engine),
    .rst_n(rst_core_n),
    .dump_valid(dump_valid),
    .dump(dump),
    .car_rate(car_rate),
    .code_rate(code_rate),
    .loop_cfg(loop_cfg),
    .chan_start(chan_start),
    .step_load(step_load),
    .car_step_new(car_step_new),
    .code_step_new(code_step_new),
    .step_pending(step_pending),
    .car_step_valid(car_step_valid),
    .car_step_chan(car_step_chan),
    .car_step_out(car_step_out),
    .unit_busy(loop_busy)
  );

  // Range resolution
  rge_range_resolve #(
    .CHANNELS(CHANNELS)
  ) u_range_resolve (
    .clk(clk_engine),
    .rst_n(rst_core_n),
    .dump_valid(dump_valid),
    .dump(dump),
    .chan_start(chan_start),
    .range_valid(range_valid),
    .range_chan(range_chan),
    .range_r(range_r),
    // R carries the major phase in its low half
    /* verilator lint_off PINCONNECTEMPTY */
    .range_pm(),
    /* verilator lint_on PINCONNECTEMPTY */
    .range_pl(range_pl),
    .tone_wr_req(tone_wr_req),
    .tone_wr_data(tone_wr_data),
    .unit_busy(resolve_busy)
  );

  // Records
  rge_record_build #(
    .CHANNELS(CHANNELS),
    .STORE_DEPTH(STORE_DEPTH)
  ) u_record_build (
    .clk(clk_engine),
    .rst_n(rst_core_n),
    .dump_valid(dump_valid),
    .dump(dump),
    .car_step_valid(car_step_valid),
    .car_step_chan(car_step_chan),
    .car_step_out(car_step_out),
    .range_valid(range_valid),
    .range_chan(range_chan),
    .range_r(range_r),
    .range_pl(range_pl),
    .ts_req_c(ts_req_c),
    .ts_req_time24(ts_req_time24),
    .ts_ack_t(ts_ack_t),
    .ts_rx_time(ts_rx_time),
    .ts_delay(ts_delay),
    .ts_age(ts_age),
    .ts_no_pair(ts_no_pair),
    .ts_freeze_c(ts_freeze_c),
    .ts_held_c(ts_held_c),
    .ts_drained_c(ts_drained_c),
    .pkt_freeze_c(pkt_freeze_c),
    .rec_count_gray_c(rec_count_gray_c),
    .rec_store_c(rec_store_c),
    .rec_ack_gray_p(rec_ack_gray_p),
    .rec_ack_bin_c(rec_ack_bin_c),
    .record_drops(record_drops),
    .unit_busy(record_busy)
  );

  // Station time
  rge_epoch_time u_epoch_time (
    .clk(clk_ts_root),
    .rst_n(rst_ts_n),
    .ts_time(ts_time),
    .ts_tx_epoch(ts_tx_epoch),
    .ts_req_c(ts_req_c),
    .ts_req_time24(ts_req_time24),
    .ts_ack_t(ts_ack_t),
    .ts_rx_time(ts_rx_time),
    .ts_delay(ts_delay),
    .ts_age(ts_age),
    .ts_no_pair(ts_no_pair),
    .quiesce_t(quiesce_t),
    .stop_t(ts_stop_t),
    .quiesced_t(quiesced_t)
  );

  // Packet egress
  for (genvar slot = 0; slot < STORE_DEPTH; slot++) begin : g_rec_slot
    for (genvar word = 0; word < 8; word++) begin : g_rec_word
      assign rec_store_words[slot][word] = rec_store_c[slot][word];
    end
  end

  rge_pkt_egress #(
    .STORE_DEPTH(STORE_DEPTH)
  ) u_pkt_egress (
    .clk_pkt(clk_pkt_root),
    .rst_pkt_n(rst_pkt_n),
    .rst_pkt_frame_n(rst_pkt_frame_n),
    .pkt_out_tdata(pkt_out_tdata),
    .pkt_out_tvalid(pkt_out_tvalid),
    .pkt_out_tlast(pkt_out_tlast),
    .pkt_out_tready(pkt_out_tready),
    .rec_count_gray_c(rec_count_gray_c),
    .rec_store_c(rec_store_words),
    .rec_ack_bin_c(rec_ack_bin_c),
    .rec_ack_gray_p(rec_ack_gray_p),
    .quiesce_p(quiesce_p),
    .core_ready_p(core_ready_p),
    .ingress_idle_p(ingress_idle_p),
    .stop_p(pkt_stop_p),
    .quiesce_cut_p(quiesce_cut_p),
    .quiesced_p(quiesced_p),
    .pkt_alive_p(pkt_alive_p)
  );

endmodule
