// Tsavorite-RGE top-level testbench
`timescale 1ns/1ps
module tsavorite_rge_tb;
  import rge_tb_pkg::*;

  logic        clk_core;
  logic        clk_pkt;
  logic        clk_ts;
  logic        clk_ring;
  logic        scan_clk;
  logic        early_core;
  logic        early_pkt;
  logic        early_ts;
  logic        early_ring;
  logic        early_scan;
  logic        rst_n;
  logic [63:0] pkt_in_tdata;
  logic [7:0]  pkt_in_tkeep;
  logic        pkt_in_tvalid;
  logic        pkt_in_tlast;
  logic        pkt_in_tready;
  logic [31:0] pkt_out_tdata;
  logic        pkt_out_tvalid;
  logic        pkt_out_tlast;
  logic        pkt_out_tready;
  logic [63:0] ts_time;
  logic        ts_tx_epoch;
  logic [15:0] ring_in_data;
  logic        ring_in_valid;
  logic        ring_in_sof;
  logic [15:0] ring_out_data;
  logic        ring_out_valid;
  logic        ring_out_sof;
  logic        scan_mode;
  logic        scan_en;
  logic [7:0]  scan_in;
  logic [7:0]  scan_out;

  // Outputs as the front end sees them through the output budget of the
  // packet ports. A value is taken that long before the next clk_pkt edge,
  // which is a transport delay for everything sampled at that edge.
  localparam real PORT_DELAY_NS = 7.2;
  bit          far_ports = 0;
  logic        far_in_tready = 0;
  logic        far_out_tvalid = 0;
  logic        far_out_tlast = 0;
  logic [31:0] far_out_tdata = 0;
  logic [31:0] far_frame [$];
  int unsigned far_records = 0;
  int unsigned far_padded = 0;
  bit          far_judge = 0;

  tsavorite_rge dut (
    .clk_core       (clk_core),
    .clk_pkt        (clk_pkt),
    .clk_ts         (clk_ts),
    .clk_ring       (clk_ring),
    .scan_clk       (scan_clk),
    .rst_n          (rst_n),
    .pkt_in_tdata   (pkt_in_tdata),
    .pkt_in_tkeep   (pkt_in_tkeep),
    .pkt_in_tvalid  (pkt_in_tvalid),
    .pkt_in_tlast   (pkt_in_tlast),
    .pkt_in_tready  (pkt_in_tready),
    .pkt_out_tdata  (pkt_out_tdata),
    .pkt_out_tvalid (pkt_out_tvalid),
    .pkt_out_tlast  (pkt_out_tlast),
    .pkt_out_tready (pkt_out_tready),
    .ts_time        (ts_time),
    .ts_tx_epoch    (ts_tx_epoch),
    .ring_in_data   (ring_in_data),
    .ring_in_valid  (ring_in_valid),
    .ring_in_sof    (ring_in_sof),
    .ring_out_data  (ring_out_data),
    .ring_out_valid (ring_out_valid),
    .ring_out_sof   (ring_out_sof),
    .scan_mode      (scan_mode),
    .scan_en        (scan_en),
    .scan_in        (scan_in),
    .scan_out       (scan_out)
  );

  rge_tb_clock u_clk_core (.clk(clk_core), .early(early_core));
  rge_tb_clock u_clk_pkt (.clk(clk_pkt), .early(early_pkt));
  rge_tb_clock u_clk_ts (.clk(clk_ts), .early(early_ts));
  rge_tb_clock u_clk_ring (.clk(clk_ring), .early(early_ring));
  rge_tb_clock u_clk_scan (.clk(scan_clk), .early(early_scan));

  rge_tb_station u_station (
    .clk_ts      (clk_ts),
    .early       (early_ts),
    .ts_time     (ts_time),
    .ts_tx_epoch (ts_tx_epoch)
  );

  rge_tb_ring u_ring (
    .clk_ring       (clk_ring),
    .early          (early_ring),
    .ring_in_data   (ring_in_data),
    .ring_in_valid  (ring_in_valid),
    .ring_in_sof    (ring_in_sof),
    .ring_out_data  (ring_out_data),
    .ring_out_valid (ring_out_valid),
    .ring_out_sof   (ring_out_sof)
  );

  rge_tb_source u_source (
    .clk_pkt (clk_pkt),
    .early   (early_pkt),
    .losses  (u_clk_pkt.losses),
    .tdata   (pkt_in_tdata),
    .tkeep   (pkt_in_tkeep),
    .tvalid  (pkt_in_tvalid),
    .tlast   (pkt_in_tlast),
    .tready  (far_ports ? far_in_tready : pkt_in_tready)
  );

  rge_tb_sink u_sink (
    .clk_pkt (clk_pkt),
    .early   (early_pkt),
    .losses  (u_clk_pkt.losses),
    .tdata   (pkt_out_tdata),
    .tvalid  (pkt_out_tvalid),
    .tlast   (pkt_out_tlast),
    .tready  (pkt_out_tready)
  );

  always @(posedge clk_pkt) begin
    #(u_clk_pkt.period_ns - PORT_DELAY_NS);
    far_in_tready = pkt_in_tready;
    far_out_tvalid = pkt_out_tvalid;
    far_out_tlast = pkt_out_tlast;
    far_out_tdata = pkt_out_tdata;
  end

  // take record words as the far receiver does
  always @(posedge early_pkt) begin
    if (far_ports && outputs_live && far_out_tvalid && pkt_out_tready) begin
      far_frame.push_back(far_out_tdata);
      if (far_out_tlast)
        far_judge = 1;
      else if (far_frame.size() >= 9) begin
        fail($sformatf("far receiver: no tlast by word %0d", far_frame.size()));
        far_frame.delete();
      end
    end
  end

  // judge a frame once the port's own receiver has taken the same edge
  always @(posedge clk_pkt) begin
    if (far_judge) begin
      far_judge = 0;
      if (far_frame.size() == 8) begin
        far_records++;
        if (far_frame != u_sink.last_frame)
          fail($sformatf("far receiver: record %h %h ... %h differs from the one taken at the port",
                         far_frame[0], far_frame[1], far_frame[7]));
      end else if (far_frame.size() == 9 && $realtime <= pad_allowed_until && far_frame[8] == 0) begin
        far_padded++;
      end else begin
        fail($sformatf("far receiver: frame of %0d words, word 0 %h", far_frame.size(),
                       far_frame[0]));
      end
      far_frame.delete();
    end
  end

  string test_name;
  string case_dir;
  // +first_access=0 leaves out the accesses in the first cycle after each
  // reset, so that the stop and restart report can be seen to miss them
  bit first_access = 1;
  string start_access = "none";
  localparam logic [31:0] FIRST_WRITE = 32'hA5C3_3C5A;
  int unsigned seed;
  realtime watchdog_ns;

  // scan stays off in every run
  initial begin
    scan_mode = 0;
    scan_en = 0;
    scan_in = 0;
    rst_n = 0;
  end

  // common steps

  task automatic finish_run();
    note($sformatf("records: %0d paired, %0d without pair, %0d with TS_INVALID, largest age %0d",
                   records_paired, records_no_pair, records_invalid, age_max));
    note($sformatf("random strobe pulses: %s; %0d transmit epochs outside resets",
                   u_station.pulse_counts(), epoch_value.size()));
    note($sformatf("front end: %0d beats, %0d packets resent, %0d injected; %0d record frames, %0d padded, %0d cut by link loss",
                   u_source.beats, u_source.resends, u_source.specials_sent, u_sink.frames,
                   padded_frames, u_sink.cut_by_loss));
    finished = 1;
    if (errors == 0)
      $display("BENCH PASS");
    else
      $display("BENCH FAIL: %0d errors", errors);
    $finish;
    #1.0;
  endtask

  // case words are read into a static array, since the ladder case is long
  logic [31:0] case_words [MAX_SAMPLES];

  task automatic load_cases();
    logic [31:0] counts [6];
    counts = '{default: 32'h0};
    $readmemh({case_dir, "/config.hex"}, config_word);
    $readmemh({case_dir, "/counts.hex"}, counts);
    sample_count = counts[0];
    if (sample_count > MAX_SAMPLES || sample_count < 256) begin
      fail($sformatf("case has %0d samples", sample_count));
      finish_run();
    end
    for (int k = 0; k < MAX_CHANNELS; k++) begin
      record_count[k] = counts[k + 1];
      for (int i = 0; i < int'(sample_count); i++)
        case_words[i] = 32'h0;
      $readmemh($sformatf("%s/samples_%0d.hex", case_dir, k), case_words);
      for (int i = 0; i < int'(sample_count); i++)
        samples[k][i] = case_words[i];
      $readmemh($sformatf("%s/expect_%0d.hex", case_dir, k), expected[k]);
    end
    note($sformatf("case %s: %0d samples per stream", case_dir, sample_count));
  endtask

  // start every clock at a random phase and apply rst_n
  task automatic start_clocks();
    u_clk_core.period_ns = core_period_ns;
    u_clk_pkt.period_ns = 16.0;
    u_clk_ts.period_ns = 25.0;
    u_clk_ring.period_ns = 40.0;
    u_clk_scan.period_ns = 50.0;
    u_clk_core.phase_ns = random_real(0.5, core_period_ns);
    u_clk_pkt.phase_ns = random_real(0.5, 16.0);
    u_clk_ts.phase_ns = random_real(0.5, 25.0);
    u_clk_ring.phase_ns = random_real(0.5, 40.0);
    u_clk_scan.phase_ns = random_real(0.5, 50.0);
    u_station.origin_value = 64'h0000_0123_FFFF_0000 + 64'(random_range(0, 32'hE000));
    u_station.origin_at = random_real(0.0, 25.0);
    u_clk_core.enable = 1;
    u_clk_pkt.enable = 1;
    u_clk_ts.enable = 1;
    u_clk_ring.enable = 1;
    u_clk_scan.enable = 1;
    rst_n = 0;
    #(random_real(200.0, 300.0));
    release_with_request(start_access);
  endtask

  // wait for the ring, read the build and the link state
  task automatic bring_up();
    logic [31:0] data;
    int status;
    realtime deadline;
    start_clocks();
    repeat (8)
      @(posedge clk_ring);
    u_ring.read(REG_ID, data, status);
    if (status != ST_OK || data != BLOCK_ID_VALUE)
      fail($sformatf("ID: status %0d, %h", status, data));
    if (first_access)
      u_ring.read_expect(REG_SCRATCH, 0, 32'hFFFF_FFFF, "SCRATCH after the write at the release of rst_n");
    u_ring.read_ok(REG_BUILD, data);
    if (data[3:0] < 3 || data[3:0] > 5) begin
      fail($sformatf("BUILD reads %h", data));
      finish_run();
    end
    channels = data[3:0];
    note($sformatf("BUILD: %0d channels", channels));
    deadline = $realtime + 20000.0;
    do begin
      u_ring.read_ok(REG_LINK_STATUS, data);
      if ($realtime > deadline) begin
        fail($sformatf("LINK_STATUS stays %h after rst_n", data));
        break;
      end
    end while (data[4:0] != 5'b00110);
    strobe_blocked = 0;
  endtask

  // write the shared and channel configuration of the case
  task automatic configure();
    u_ring.write_ok(REG_SAMPLE_PERIOD, config_word[0]);
    u_ring.write_ok(REG_LOOP_CFG, config_word[1]);
    u_ring.write_ok(REG_DUMP_CFG, config_word[2]);
    for (int k = 0; k < int'(channels); k++)
      for (int r = 0; r < 5; r++)
        u_ring.write_ok(reg_channel(k, r), config_word[3 + 5 * k + r]);
    u_ring.read_expect(REG_LOOP_CFG, config_word[1], 32'hFFFF, "LOOP_CFG");
    u_ring.read_expect(reg_channel(channels - 1, 4), config_word[3 + 5 * (channels - 1) + 4],
                       32'hFFFF, "STREAM_ID");
  endtask

  function automatic logic [31:0] all_channels();
    return (32'h1 << channels) - 1;
  endfunction

  // enable channels and start their streams after the required 2 us
  task automatic enable_and_start(logic [31:0] mask, logic [31:0] enable_value);
    u_ring.write_ok(REG_CH_ENABLE, enable_value);
    #2000.0;
    for (int k = 0; k < int'(channels); k++)
      if (mask[k])
        start_session(k, sample_count);
  endtask

  function automatic bit streams_done();
    for (int k = 0; k < int'(channels); k++)
      if (stream_on[k] && (committed[k] < sample_limit[k] || !session_complete(k)))
        return 0;
    return 1;
  endfunction

  // wait until every running stream is sent and its records are in
  task automatic wait_streams(realtime timeout_ns, string what);
    realtime deadline = $realtime + timeout_ns;
    while (!streams_done()) begin
      if ($realtime > deadline) begin
        for (int k = 0; k < int'(channels); k++)
          if (stream_on[k])
            note($sformatf("channel %0d: %0d of %0d samples sent, %0d records of %0d",
                           k, committed[k], sample_limit[k], record_next[k],
                           records_below(k, committed[k])));
        note($sformatf("source: packet of channel %0d at beat %0d of %0d, tvalid %b tready %b",
                       u_source.is_stream ? u_source.packet_channel : -1, u_source.beat_index,
                       u_source.beat_data.size(), pkt_in_tvalid, pkt_in_tready));
        fail($sformatf("%s: streams not finished in time", what));
        break;
      end
      #500.0;
    end
  endtask

  // wait until the records of one channel's committed samples are in
  task automatic wait_session(int k, realtime timeout_ns);
    realtime deadline = $realtime + timeout_ns;
    while (!session_complete(k)) begin
      if ($realtime > deadline) begin
        fail($sformatf("channel %0d: %0d records of %0d after %0d samples", k, record_next[k],
                       records_below(k, committed[k]), committed[k]));
        break;
      end
      #200.0;
    end
  endtask

  task automatic expect_counters(logic [31:0] malformed, logic [31:0] unknown,
                                 logic [31:0] disabled);
    u_ring.read_expect(REG_DROP_MALFORMED, malformed, 32'hFFFF_FFFF, "DROP_MALFORMED");
    u_ring.read_expect(REG_DROP_UNKNOWN, unknown, 32'hFFFF_FFFF, "DROP_UNKNOWN");
    u_ring.read_expect(REG_DROP_DISABLED, disabled, 32'hFFFF_FFFF, "DROP_DISABLED");
  endtask

  // copy the performance counters at one core cycle and read them
  task automatic perf_snapshot(output logic [31:0] cycles, output logic [31:0] issued,
                               input bit read_samples);
    u_ring.write_ok(REG_PERF_SNAP, 32'h1);
    u_ring.read_ok(REG_PERF_CYCLES, cycles);
    issued = 0;
    if (read_samples)
      u_ring.read_ok(REG_PERF_SAMPLES, issued);
  endtask

  function automatic int unsigned samples_left();
    int unsigned least = 32'hFFFF_FFFF;
    for (int k = 0; k < int'(channels); k++)
      if (stream_on[k] && sample_limit[k] - committed[k] < least)
        least = sample_limit[k] - committed[k];
    return least;
  endfunction

  function automatic int unsigned samples_least();
    int unsigned least = 32'hFFFF_FFFF;
    for (int k = 0; k < int'(channels); k++)
      if (stream_on[k] && committed[k] < least)
        least = committed[k];
    return least;
  endfunction

  // measure the sustained rate between two snapshots; the second is
  // repeated until the window spans whole five-cycle slot rounds, so the
  // slot phase at either end does not bias the figure
  task automatic measure_rate(int unsigned active, output real msps);
    logic [31:0] cycles_a;
    logic [31:0] samples_a;
    logic [31:0] cycles_b;
    logic [31:0] samples_b;
    longint unsigned span;
    longint unsigned count;
    int tries = 0;
    bit aligned = 0;
    msps = 0.0;
    while (samples_least() < 256)
      #500.0;
    perf_snapshot(cycles_a, samples_a, 1);
    while (samples_left() > sample_count / 4)
      #1000.0;
    while (!aligned && samples_left() > 48) begin
      perf_snapshot(cycles_b, samples_b, 0);
      tries++;
      aligned = (cycles_b - cycles_a) % 5 == 0;
      if (!aligned)
        #(random_real(0.0, 200.0));
    end
    if (!aligned) begin
      fail("no snapshot window of whole slot rounds before the streams ended");
      perf_snapshot(cycles_b, samples_b, 0);
    end
    u_ring.read_ok(REG_PERF_SAMPLES, samples_b);
    span = cycles_b - cycles_a;
    count = samples_b - samples_a;
    msps = real'(count) * 1000.0 / (real'(span) * core_period_ns);
    note($sformatf("rate window: %0d core cycles, %0d samples, %0d snapshots", span, count,
                   tries + 1));
    if (count > span * active / 5)
      fail($sformatf("%0d samples issued in %0d cycles to %0d channels", count, span, active));
  endtask

  // workload: every channel at full rate

  bit holds_done;

  // Hold one record at the egress with tready low while later dumps arrive.
  // The record number modulo 4 is its slot in the record store, so each hold
  // aims at a chosen slot. The hold stays below the 64-sample epoch spacing,
  // so no channel adds more than one record to the store meanwhile.
  task automatic hold_record(int slot, realtime hold_ns);
    int unsigned target;
    realtime deadline;
    target = u_sink.records + 1;
    target = target + (4 + slot - target % 4) % 4;
    u_sink.stall_at_record = target;
    deadline = $realtime + 60000.0;
    while (!u_sink.stalling && $realtime < deadline)
      @(negedge clk_pkt);
    if (!u_sink.stalling) begin
      u_sink.stall_at_record = -1;
      fail($sformatf("no record %0d to hold at the egress", target));
      return;
    end

    // the record must be offered without waiting for tready
    deadline = $realtime + 30000.0;
    while (!pkt_out_tvalid && $realtime < deadline)
      @(posedge early_pkt);
    if (!pkt_out_tvalid)
      fail("pkt_out_tvalid stays low while tready is low and records are due");
    note($sformatf("record %0d held at the egress for %.0f ns", target, hold_ns));
    #(hold_ns);
    u_sink.release_stall = 1;
    while (u_sink.stalling)
      @(negedge clk_pkt);
  endtask

  task automatic hold_sequence(int count);
    for (int i = 0; i < count && samples_left() > 1200; i++) begin
      #(random_real(2000.0, 8000.0));
      hold_record((2 + i) % 4, 12000.0 / real'(channels));
    end
    holds_done = 1;
  endtask

  // idle workload: the same configuration and streams with every channel
  // disabled, for the idle power figure

  function automatic bit streams_pending();
    for (int k = 0; k < int'(channels); k++)
      if (stream_on[k] && next_sample[k] < sample_limit[k])
        return 1;
    return 0;
  endfunction

  // Start one stream packet per slot. The slot matches the rate at which
  // enabled channels take samples (one per channel every five core cycles),
  // because the ingress drops packets of disabled channels at line rate.
  task automatic pace_streams();
    realtime slot_ns = real'(packet_size[0]) * 5.0 * core_period_ns / real'(channels);
    realtime start_at = $realtime;
    int unsigned slot = 0;
    while (streams_pending()) begin
      u_source.hold_new = 0;
      wait (u_source.loaded);
      u_source.hold_new = 1;
      slot++;
      if (start_at + slot * slot_ns > $realtime)
        #(start_at + slot * slot_ns - $realtime);
    end
  endtask

  // With quiet set, no packet is sent, for as long as the paced streams take.
  task automatic run_idle_workload(bit quiet);
    real end_ns = 0.0;
    logic [31:0] cycles;
    logic [31:0] issued;
    int unsigned packets = 0;
    realtime deadline;
    void'($value$plusargs("end_ns=%f", end_ns));
    if (quiet) begin
      note($sformatf("idle workload: %0d channels disabled, no packets", channels));
      u_ring.write_ok(REG_CH_ENABLE, 32'h0);
      #2000.0;
      #(real'((sample_count + packet_size[0] - 1) / packet_size[0]) * real'(packet_size[0]) * 5.0 *
        core_period_ns);
      perf_snapshot(cycles, issued, 1);
      if (issued != 0)
        fail($sformatf("PERF_SAMPLES %0d with every channel disabled", issued));
      expect_counters(0, 0, 0);
      if (u_source.beats != 0 || u_sink.frames != 0)
        fail($sformatf("%0d beats and %0d record frames in the quiet idle run", u_source.beats,
                       u_sink.frames));
      expect_gates(3'b000, 3'b111, "at the end of the quiet idle run");
      if (end_ns > 0.0 && $realtime > end_ns)
        fail($sformatf("idle run already at %.3f ns, past +end_ns=%.3f", $realtime, end_ns));
      else if (end_ns > 0.0)
        #(end_ns - $realtime);
      else
        #20000.0;
      finish_run();
      return;
    end
    note($sformatf("idle workload: %0d channels disabled, streams at the full rate", channels));
    u_source.hold_new = 1;
    enable_and_start(all_channels(), 32'h0);
    pace_streams();

    // wait for the last beat of every stream
    deadline = $realtime + 20000.0;
    while (samples_least() < sample_count && $realtime < deadline)
      #500.0;
    if (samples_least() < sample_count)
      fail($sformatf("idle: %0d of %0d samples sent", samples_least(), sample_count));

    // every packet is dropped and no channel runs
    perf_snapshot(cycles, issued, 1);
    if (issued != 0)
      fail($sformatf("PERF_SAMPLES %0d with every channel disabled", issued));
    foreach (u_source.packets_sent[k])
      packets += u_source.packets_sent[k];
    expect_counters(0, 0, packets);
    u_ring.read_expect(REG_RECORD_DROPS, 0, 32'hFFFF, "RECORD_DROPS");
    for (int k = 0; k < int'(channels); k++)
      u_ring.read_expect(reg_hist_wptr(k), 0, 32'hFFFF_FFFF, "HIST_WPTR");
    if (u_sink.frames != 0)
      fail($sformatf("%0d record frames with every channel disabled", u_sink.frames));
    note($sformatf("idle: %0d packets dropped", packets));
    expect_gates(3'b000, 3'b111, "at the end of the idle run");

    // end with the plain workload when its length is given (+end_ns)
    if (end_ns > 0.0 && $realtime > end_ns)
      fail($sformatf("idle run already at %.3f ns, past +end_ns=%.3f", $realtime, end_ns));
    else if (end_ns > 0.0)
      #(end_ns - $realtime);
    else
      #20000.0;
    finish_run();
  endtask

  task automatic run_workload();
    real msps;
    int unsigned active;
    logic [31:0] mask;
    int unsigned order;
    int unsigned idle = 0;
    void'($value$plusargs("idle=%d", idle));
    order = 1;
    void'($value$plusargs("burst=%d", order));
    burst = order;
    order = PKT_SAMPLES;
    void'($value$plusargs("size=%d", order));
    foreach (packet_size[k])
      packet_size[k] = order;
    load_cases();
    bring_up();
    configure();
    if (idle != 0) begin
      run_idle_workload(idle == 2);
      return;
    end
    check_age_bound = 1;

    // Short packets carry fewer samples per beat, so run only as many
    // channels as the 62.5 Mbeat/s link can feed at 15 MS/s each.
    active = int'($floor(62.5 * real'(order) / real'((order + 5) / 2) / 15.0));
    if (active > channels)
      active = channels;
    mask = (32'h1 << active) - 1;
    note($sformatf("workload: %0d of %0d channels, %0d packet(s) per stream per turn", active,
                   channels, burst));
    enable_and_start(mask, mask);
    fork
      hold_sequence(8);
    join_none
    measure_rate(active, msps);
    $display("FIGURE msps %.4f", msps);
    if (msps < 15.0 * active)
      fail($sformatf("sustained rate %.4f MS/s below %0d MS/s", msps, 15 * active));
    wait_streams(150000.0, "workload");
    wait (holds_done);
    #20000.0;
    for (int k = 0; k < int'(active); k++)
      if (record_next[k] != record_count[k])
        fail($sformatf("channel %0d: %0d records of %0d", k, record_next[k], record_count[k]));
    expect_counters(0, 0, 0);
    u_ring.read_expect(REG_RECORD_DROPS, 0, 32'hFFFF, "RECORD_DROPS");
    for (int k = 0; k < int'(channels); k++) begin
      int unsigned written = k < int'(active) ? record_count[k] : 0;
      u_ring.read_expect(reg_hist_wptr(k), {8'h0, 8'(written), 7'h0, 9'(written)},
                         32'hFFFF_FFFF, "HIST_WPTR");
      if (k < int'(active))
        check_history(k, 0);
    end
    if (records_paired == 0 || records_no_pair == 0)
      fail($sformatf("pairing not exercised: %0d paired, %0d without pair", records_paired,
                     records_no_pair));
    finish_run();
  endtask

  // ladder: channel 0 alone through the long ladder case (+cases=tests/cases/ladder)
  task automatic run_ladder();
    realtime span_ns;
    load_cases();
    bring_up();
    configure();
    span_ns = real'(sample_count) * 5.0 * core_period_ns * 1.2;
    note($sformatf("ladder: %0d samples of channel 0, %0d records", sample_count, record_count[0]));
    enable_and_start(32'h1, 32'h1);
    wait_streams(span_ns, "ladder");
    #5000.0;
    if (record_next[0] != record_count[0])
      fail($sformatf("channel 0: %0d records of %0d", record_next[0], record_count[0]));
    for (int k = 0; k < int'(record_next[0]); k++)
      note($sformatf("STAT ladder record %0d range %h", k, expected[0][9 * k + 4]));
    u_ring.read_expect(REG_RECORD_DROPS, 0, 32'hFFFF, "RECORD_DROPS");
    finish_run();
  endtask

  // ring: register map, ring protocol and key protection

  task automatic check_reset_values();
    logic [31:0] data;
    int status;
    u_ring.read_expect(REG_SCRATCH, 0, 32'hFFFF_FFFF, "SCRATCH");
    u_ring.read_expect(REG_CH_ENABLE, 0, 32'hFFFF_FFFF, "CH_ENABLE");
    u_ring.read_expect(REG_SAMPLE_PERIOD, 32'h2AAAAB, 32'hFFFF_FFFF, "SAMPLE_PERIOD");
    u_ring.read_expect(REG_LOOP_CFG, 32'h4A62, 32'hFFFF_FFFF, "LOOP_CFG");
    u_ring.read_expect(REG_DUMP_CFG, 4, 32'hFFFF_FFFF, "DUMP_CFG");
    u_ring.read_expect(REG_LINK_STATUS, 6, 32'hFFFF_FFFF, "LINK_STATUS");
    expect_counters(0, 0, 0);
    for (int d = 0; d < 3; d++) begin
      u_ring.read_expect(reg_reset(d, 0), RESET_ID_VALUE, 32'hFFFF_FFFF, "RST_ID");
      u_ring.read_expect(reg_reset(d, 1), 0, 32'hFFFF_FFFF, "RST_CTRL");
      u_ring.read_expect(reg_reset(d, 2), 0, 32'hFFFF_FFFF, "RST_STATUS");
      u_ring.read_expect(reg_reset(d, 3), RESET_MIN_CYCLES, 32'hFFFF_FFFF, "RST_LENGTH");
    end
    for (int k = 0; k < int'(channels); k++) begin
      u_ring.read_expect(reg_channel(k, 0), 0, 32'hFFFF_FFFF, "CAR_RATE");
      u_ring.read_expect(reg_channel(k, 1), 0, 32'hFFFF_FFFF, "CODE_RATE");
      u_ring.read_expect(reg_channel(k, 2), 0, 32'hFFFF_FFFF, "TONE_RATE");
      u_ring.read_expect(reg_channel(k, 3), 32'h03FF0001, 32'hFFFF_FFFF, "CODE_CFG");
      u_ring.read_expect(reg_channel(k, 4), k, 32'hFFFF_FFFF, "STREAM_ID");
      u_ring.read_expect(reg_hist_wptr(k), 0, 32'hFFFF_FFFF, "HIST_WPTR");
    end
    u_ring.read_expect(REG_PERF_CYCLES, 0, 32'hFFFF_FFFF, "PERF_CYCLES");
    u_ring.read_expect(REG_PERF_SAMPLES, 0, 32'hFFFF_FFFF, "PERF_SAMPLES");
    u_ring.read_expect(REG_RECORD_DROPS, 0, 32'hFFFF_FFFF, "RECORD_DROPS");
    u_ring.read_expect(REG_HIST_ADDR, 0, 32'hFFFF_FFFF, "HIST_ADDR");
    u_ring.read(REG_HIST_DATA, data, status);
    if (status != ST_OK)
      fail($sformatf("HIST_DATA: status %0d", status));
  endtask

  // partial and full writes against a byte-wise model
  task automatic check_byte_enables(logic [15:0] address, logic [31:0] mask, string name);
    logic [31:0] model;
    logic [31:0] data;
    logic [31:0] value;
    logic [3:0] enables;
    logic [31:0] unused;
    int status;
    u_ring.read_ok(address, model);
    for (int i = 0; i < 10; i++) begin
      value = random32();
      enables = (i == 0) ? 4'hF : 4'(random_range(0, 15));
      u_ring.access(1, enables, address, value, status, unused);
      if (status != ST_OK)
        fail($sformatf("%s write: status %0d", name, status));
      for (int b = 0; b < 4; b++)
        if (enables[b])
          model[8 * b +: 8] = value[8 * b +: 8];
      model = model & mask;
      u_ring.read_ok(address, data);
      if (data != model)
        fail($sformatf("%s after write %h with enables %b: %h, expected %h", name, value,
                       enables, data, model));
    end
  endtask

  task automatic check_unmapped();
    logic [15:0] addresses [$];
    logic [31:0] data;
    int status;
    addresses = '{16'h000B, 16'h000F, 16'h001C, 16'h00FF, 16'h0105, 16'h010F, 16'h0150,
                  16'h01FF, 16'h0204, 16'h020F, 16'h021F, 16'h0222, 16'h0300, 16'h1002,
                  16'h8000, 16'hFFFF};
    if (channels < 5) begin
      addresses.push_back(reg_channel(channels, 0));
      addresses.push_back(reg_hist_wptr(channels));
    end
    foreach (addresses[i]) begin
      u_ring.read(addresses[i], data, status);
      if (status != ST_UNMAPPED || data != 0)
        fail($sformatf("read of unmapped %h: status %0d data %h", addresses[i], status, data));
    end
    u_ring.write_ok(REG_SCRATCH, 32'h5A5A_0F0F);
    foreach (addresses[i]) begin
      u_ring.write(addresses[i], 32'hFFFF_FFFF, status);
      if (status != ST_OK)
        fail($sformatf("write of unmapped %h: status %0d", addresses[i], status));
    end
    u_ring.read_expect(REG_SCRATCH, 32'h5A5A_0F0F, 32'hFFFF_FFFF, "SCRATCH after unmapped writes");
    u_ring.write_ok(REG_ID, 32'h0);
    u_ring.write_ok(REG_BUILD, 32'h0);
    u_ring.write_ok(REG_LINK_STATUS, 32'hFFFF_FFFF);
    u_ring.write_ok(REG_DROP_UNKNOWN, 32'hFFFF_FFFF);
    u_ring.write_ok(reg_reset(1, 0), 32'h0);
    u_ring.write_ok(reg_reset(1, 2), 32'hFFFF_FFFF);
    u_ring.read_expect(REG_ID, BLOCK_ID_VALUE, 32'hFFFF_FFFF, "ID after write");
    u_ring.read_expect(REG_BUILD, channels, 32'hFFFF_FFFF, "BUILD after write");
    u_ring.read_expect(REG_LINK_STATUS, 6, 32'hFFFF_FFFF, "LINK_STATUS after write");
    u_ring.read_expect(REG_DROP_UNKNOWN, 0, 32'hFFFF_FFFF, "DROP_UNKNOWN after write");
    u_ring.read_expect(reg_reset(1, 0), RESET_ID_VALUE, 32'hFFFF_FFFF, "RST_ID after write");
    u_ring.read_expect(reg_reset(1, 2), 0, 32'hFFFF_FFFF, "RST_STATUS after write");
  endtask

  // send one frame from another node and find it on ring_out
  task automatic check_passing(logic [15:0] w0, logic [15:0] w1, logic [15:0] w2,
                               logic [15:0] w3, logic [15:0] out0);
    longint unsigned sent_at;
    realtime deadline;
    bit found = 0;
    u_ring.send_frame(w0, w1, w2, w3);
    sent_at = u_ring.last_sent_cycle;
    deadline = $realtime + 2000.0;
    while (!found && $realtime < deadline) begin
      @(posedge early_ring);
      #0.01;
      for (int i = 0; i < u_ring.frame_word.size(); i++)
        if (u_ring.frame_word[i] == {w3, w2, w1, out0}) begin
          // the first word left at most two cycles after it arrived
          if (u_ring.frame_cycle[i] > sent_at - 1)
            fail($sformatf("ring: frame %h passed %0d cycles late", w0,
                           u_ring.frame_cycle[i] - (sent_at - 3)));
          u_ring.frame_word.delete(i);
          u_ring.frame_cycle.delete(i);
          found = 1;
          break;
        end
    end
    if (!found) begin
      fail($sformatf("ring: frame %h %h %h %h did not pass as %h", w0, w1, w2, w3, out0));
      foreach (u_ring.frame_word[i])
        note($sformatf("ring_out frame %h at cycle %0d (sent %0d)", u_ring.frame_word[i],
                       u_ring.frame_cycle[i], sent_at));
    end
  endtask

  task automatic check_ring_protocol();
    logic [15:0] loose [$];
    logic [31:0] data;
    int status;
    realtime deadline;
    bit found;
    u_ring.write_ok(REG_SCRATCH, 32'h5A5A_0F0F);
    u_ring.keep_foreign = 1;
    u_ring.frame_word.delete();
    u_ring.loose_word.delete();

    // requests for other nodes leave with the hop count decremented
    check_passing(16'h1F03, REG_SCRATCH, 16'hDEAD, 16'hBEEF, 16'h1F02);
    check_passing(16'h2001, REG_ID, 16'h0000, 16'h0000, 16'h2000);
    check_passing(16'h13FF, 16'h0123, 16'h4567, 16'h89AB, 16'h13FE);
    u_ring.read_expect(REG_SCRATCH, 32'h5A5A_0F0F, 32'hFFFF_FFFF, "SCRATCH after passing write");

    // responses of other nodes pass unchanged
    check_passing(16'h9000, 16'h0002, 16'h0000, 16'h0000, 16'h9000);
    check_passing(16'hA200, 16'h0777, 16'h0000, 16'h0000, 16'hA200);
    check_passing(16'hA000, 16'h0001, 16'h1234, 16'h5678, 16'hA000);
    check_passing(16'h9100, 16'h0205, 16'h0000, 16'h0000, 16'h9100);

    // words outside frames pass unchanged
    loose = '{16'hC0DE};
    u_ring.send_words(loose, 0);
    loose = '{16'h0042, 16'h1F00};
    u_ring.send_words(loose, 0);
    repeat (6)
      @(posedge early_ring);
    #0.01;
    if (u_ring.loose_word.size() != 3 || u_ring.loose_word[0] != 16'hC0DE ||
        u_ring.loose_word[1] != 16'h0042 || u_ring.loose_word[2] != 16'h1F00)
      fail($sformatf("ring: %0d loose words passed", u_ring.loose_word.size()));
    u_ring.loose_word.delete();

    // a passing frame that arrives while a response waits is held and sent whole
    for (int i = 0; i < 4; i++) begin
      longint unsigned mark = u_ring.last_sent_cycle;
      fork
        begin
          logic [31:0] value;
          u_ring.read(i[0] ? REG_PERF_CYCLES : REG_SCRATCH, value, status);
          if (status != ST_OK)
            fail($sformatf("ring: read beside a passing frame, status %0d", status));
        end
        begin
          wait (u_ring.last_sent_cycle != mark);
          repeat (i)
            @(negedge clk_ring);
          u_ring.send_frame(16'h2005, 16'h0100 + 16'(i), 16'h0000, 16'h0000);
        end
      join
      deadline = $realtime + 2000.0;
      found = 0;
      while (!found && $realtime < deadline) begin
        @(posedge early_ring);
        #0.01;
        for (int j = 0; j < u_ring.frame_word.size(); j++)
          if (u_ring.frame_word[j] == {16'h0000, 16'h0000, 16'h0100 + 16'(i), 16'h2004}) begin
            u_ring.frame_word.delete(j);
            u_ring.frame_cycle.delete(j);
            found = 1;
            break;
          end
      end
      if (!found)
        fail($sformatf("ring: frame passing beside a response %0d was lost", i));
    end
    if (u_ring.frame_word.size() != 0)
      fail($sformatf("ring: %0d unexpected frames", u_ring.frame_word.size()));
    u_ring.keep_foreign = 0;
  endtask

  task automatic reset_status(int domain, output logic [31:0] status_word);
    u_ring.read_ok(reg_reset(domain, 2), status_word);
  endtask

  // wait until BUSY of a domain is 0
  task automatic wait_not_busy(int domain, realtime timeout_ns);
    logic [31:0] status_word;
    realtime deadline = $realtime + timeout_ns;
    do begin
      reset_status(domain, status_word);
      if ($realtime > deadline) begin
        fail($sformatf("reset domain %0d: BUSY stays 1", domain));
        break;
      end
    end while (status_word[0]);
  endtask

  // writes that must not command a reset
  task automatic check_key_protection(int domain);
    logic [31:0] previous;
    logic [31:0] current;
    logic [31:0] unused;
    logic [31:0] key;
    int status;
    int bit_index;
    reset_status(domain, previous);
    for (int i = 0; i < 12; i++) begin
      logic [3:0] enables = 4'hF;
      case (i)
        0: key = random32() | 32'h1;
        1, 2, 3: begin
          bit_index = random_range(0, 31);
          key = RESET_KEY ^ (32'h1 << bit_index);
        end
        4: key = 32'h0;
        5: key = 32'hFFFF_FFFF;
        6: begin
          key = RESET_KEY;
          enables = 4'h3;
        end
        7: begin
          key = RESET_KEY;
          enables = 4'hC;
        end
        8: begin
          key = RESET_KEY;
          enables = 4'h7;
        end
        9: begin
          key = RESET_KEY;
          enables = 4'hE;
        end
        10: key = {RESET_KEY[15:0], RESET_KEY[31:16]};
        default: begin
          key = RESET_KEY;
          enables = 4'h0;
        end
      endcase
      if (key == RESET_KEY && enables == 4'hF)
        key = ~key;
      u_ring.access(1, enables, reg_reset(domain, 1), key, status, unused);
      if (status != ST_OK)
        fail($sformatf("RST_CTRL write: status %0d", status));
    end
    // the key at other addresses
    u_ring.write_ok(reg_reset(domain, 2), RESET_KEY);
    u_ring.write_ok(reg_reset(domain, 0), RESET_KEY);
    reset_status(domain, current);
    if (current != previous)
      fail($sformatf("domain %0d: STATUS %h after rejected writes, was %h", domain, current,
                     previous));
  endtask

  // a command, then one during BUSY; BUSY must cover the length after the last
  task automatic check_command_timing(int domain, int unsigned length);
    logic [31:0] previous;
    logic [31:0] status_word;
    logic [31:0] data;
    longint unsigned last_at;
    int status;
    reset_status(domain, previous);
    u_ring.write_ok(reg_reset(domain, 3), length);
    u_ring.write_ok(reg_reset(domain, 1), RESET_KEY);
    reset_status(domain, status_word);
    if (!status_word[0])
      fail($sformatf("domain %0d: BUSY 0 right after a command", domain));
    if (domain == DOM_CORE) begin
      u_ring.read(REG_PERF_CYCLES, data, status);
      if (status != ST_CORE_RESET || data != 0)
        fail($sformatf("core-side read during core reset: status %0d data %h", status, data));
      u_ring.read_expect(REG_LINK_STATUS, 1, 1, "LINK_STATUS core in reset");
    end
    repeat (length / 2)
      @(posedge clk_ring);
    u_ring.write_ok(reg_reset(domain, 1), RESET_KEY);
    last_at = u_ring.cycle;
    do begin
      reset_status(domain, status_word);
      if (u_ring.cycle + 4 < last_at + length && !status_word[0])
        fail($sformatf("domain %0d: BUSY fell %0d cycles after the repeated command", domain,
                       u_ring.cycle - last_at));
    end while (status_word[0] && u_ring.cycle < last_at + length + 2000);
    if (status_word[0])
      fail($sformatf("domain %0d: BUSY stays 1", domain));
    if (domain == DOM_CORE && u_ring.cycle > last_at + length + 40)
      fail($sformatf("core reset: BUSY fell %0d cycles after the repeated command",
                     u_ring.cycle - last_at));
    if (status_word[31:16] != previous[31:16] + 2)
      fail($sformatf("domain %0d: COUNT %0d after two commands, was %0d", domain,
                     status_word[31:16], previous[31:16]));
    u_ring.write_ok(reg_reset(domain, 3), RESET_MIN_CYCLES);
  endtask

  // COUNT of the time-domain reset up to its saturation
  task automatic check_count_saturation(int unsigned commands);
    logic [31:0] status_word;
    logic [31:0] previous;
    int unsigned want;
    int unsigned ceiling = 16'hFFFF;
    void'($value$plusargs("saturate_ceiling=%d", ceiling));
    reset_status(DOM_TS, previous);
    for (int unsigned i = 0; i < commands; i++) begin
      u_ring.write_ok(reg_reset(DOM_TS, 1), RESET_KEY);
      if (i % 8192 == 8191)
        note($sformatf("%0d commands sent", i + 1));
    end
    wait_not_busy(DOM_TS, 20000.0);
    reset_status(DOM_TS, status_word);
    want = previous[31:16] + commands;
    if (want > ceiling)
      want = ceiling;
    if (status_word[31:16] != want)
      fail($sformatf("COUNT %0d after %0d commands from %0d", status_word[31:16], commands,
                     previous[31:16]));
    note($sformatf("COUNT %0d after %0d commands", status_word[31:16], commands));
  endtask

  // RST_LENGTH of one domain: full and byte writes with every bit, and the clamp
  task automatic check_reset_length(int d);
    logic [15:0] address = reg_reset(d, 3);
    logic [31:0] unused;
    int status;
    u_ring.write_ok(address, 32'h0000_0003);
    u_ring.read_expect(address, RESET_MIN_CYCLES, 32'hFFFF_FFFF, "RST_LENGTH clamp");
    u_ring.write_ok(address, 32'h0001_2345);
    u_ring.read_expect(address, 32'h2345, 32'hFFFF_FFFF, "RST_LENGTH");
    u_ring.write_ok(address, 32'hFFFF_DCBA);
    u_ring.read_expect(address, 32'hDCBA, 32'hFFFF_FFFF, "RST_LENGTH");
    u_ring.write_ok(address, 32'h0000_0009);
    u_ring.read_expect(address, 32'h0009, 32'hFFFF_FFFF, "RST_LENGTH above the minimum");
    u_ring.write_ok(address, 32'h0000_0100);
    u_ring.access(1, 4'h1, address, 32'h0000_0003, status, unused);
    u_ring.read_expect(address, 32'h0103, 32'hFFFF_FFFF, "RST_LENGTH low byte");
    u_ring.access(1, 4'h2, address, 32'h0000_5A00, status, unused);
    u_ring.read_expect(address, 32'h5A03, 32'hFFFF_FFFF, "RST_LENGTH high byte");
    u_ring.access(1, 4'h2, address, 32'h0000_0000, status, unused);
    u_ring.read_expect(address, RESET_MIN_CYCLES, 32'hFFFF_FFFF, "RST_LENGTH byte clamp");
    u_ring.write_ok(address, 32'h0000_0007);
    u_ring.read_expect(address, RESET_MIN_CYCLES, 32'hFFFF_FFFF, "RST_LENGTH clamp");
  endtask

  // Shift mode holds every asynchronous reset inactive. scan_clk is held low
  // throughout, so no chain shifts and the state of every domain must
  // survive an rst_n pulse.
  task automatic check_shift_mode_reset();
    logic [31:0] cycles_a;
    logic [31:0] cycles_b;
    logic [31:0] issued;
    logic [31:0] words [$];
    realtime deadline;
    u_ring.write_ok(REG_SCRATCH, 32'hC0FF_EE17);
    u_ring.write_ok(REG_LOOP_CFG, 32'h0000_3579);
    u_ring.write_ok(REG_HIST_ADDR, 32'h0000_2105);

    // count one unknown packet in the packet domain
    words = '{32'h1030_0005, 32'h0001_0E0E, 32'h0, 32'h0, 32'h1234_5678};
    u_source.inject(words);
    deadline = $realtime + 20000.0;
    while (u_source.specials_sent == 0 && $realtime < deadline)
      @(negedge clk_pkt);
    #2000.0;
    u_ring.read_expect(REG_DROP_UNKNOWN, 1, 32'hFFFF_FFFF, "DROP_UNKNOWN before shift mode");
    perf_snapshot(cycles_a, issued, 0);

    // enter shift mode with scan_clk stopped, pulse rst_n, leave
    fork
      u_clk_scan.stop(3000.0);
    join_none
    wait (u_clk_scan.stopped);
    #100.0;
    scan_mode = 1;
    #100.0;
    scan_en = 1;
    #300.0;
    rst_n = 0;
    #400.0;
    rst_n = 1;
    #300.0;

    // Drop scan_en well before scan_mode. The test muxes can pass one more
    // edge of a running clock as they switch back, and with scan_en still
    // high that edge would shift every chain and open every clock gate.
    scan_en = 0;
    #100.0;
    scan_mode = 0;
    note("rst_n pulsed in shift mode");
    wait (!u_clk_scan.stopped);

    #2000.0;
    wait_links(20000.0);
    u_ring.read_expect(REG_SCRATCH, 32'hC0FF_EE17, 32'hFFFF_FFFF, "SCRATCH after shift mode");
    u_ring.read_expect(REG_LOOP_CFG, 32'h0000_3579, 32'hFFFF_FFFF, "LOOP_CFG after shift mode");
    u_ring.read_expect(REG_HIST_ADDR, 32'h0000_2105, 32'hFFFF_FFFF, "HIST_ADDR after shift mode");
    u_ring.read_expect(REG_DROP_UNKNOWN, 1, 32'hFFFF_FFFF, "DROP_UNKNOWN after shift mode");
    perf_snapshot(cycles_b, issued, 0);
    if (cycles_b <= cycles_a)
      fail($sformatf("PERF_CYCLES %0d after shift mode, %0d before", cycles_b, cycles_a));
    u_ring.write_ok(REG_LOOP_CFG, 32'h0000_4A62);
    u_ring.write_ok(REG_HIST_ADDR, 32'h0);
  endtask

  task automatic run_ring();
    logic [31:0] data;
    logic [31:0] cycles_a;
    logic [31:0] samples_a;
    int unsigned saturate;
    bring_up();
    note("ring: reset values");
    check_reset_values();
    note("ring: unmapped addresses and read-only registers");
    check_unmapped();
    note("ring: byte enables");
    check_byte_enables(REG_SCRATCH, 32'hFFFF_FFFF, "SCRATCH");
    check_byte_enables(REG_SAMPLE_PERIOD, 32'h00FF_FFFF, "SAMPLE_PERIOD");
    check_byte_enables(REG_LOOP_CFG, 32'h0000_FFFF, "LOOP_CFG");
    check_byte_enables(REG_DUMP_CFG, 32'h0000_000F, "DUMP_CFG");
    check_byte_enables(REG_HIST_ADDR, 32'h0000_F1FF, "HIST_ADDR");
    for (int k = 0; k < int'(channels); k++) begin
      check_byte_enables(reg_channel(k, 0), 32'hFFFF_FFFF, "CAR_RATE");
      check_byte_enables(reg_channel(k, 3), 32'h03FF_03FF, "CODE_CFG");
      check_byte_enables(reg_channel(k, 4), 32'h0000_FFFF, "STREAM_ID");
    end
    u_ring.write_ok(REG_CH_ENABLE, 32'hFFFF_FFFF);
    u_ring.read_expect(REG_CH_ENABLE, all_channels(), 32'hFFFF_FFFF, "CH_ENABLE");
    u_ring.write_ok(REG_CH_ENABLE, 32'h0);
    for (int d = 0; d < 3; d++)
      check_reset_length(d);
    note("ring: passing frames");
    check_ring_protocol();
    note("ring: key protection");
    for (int d = 0; d < 3; d++)
      check_key_protection(d);
    note("ring: commands while BUSY");
    check_command_timing(DOM_TS, 120);
    check_command_timing(DOM_PKT, 120);
    check_command_timing(DOM_CORE, 120);
    perf_snapshot(cycles_a, samples_a, 1);
    if (cycles_a == 0 || cycles_a > 100000)
      fail($sformatf("PERF_CYCLES %0d after a core reset", cycles_a));
    note("ring: rst_n in shift mode");
    check_shift_mode_reset();
    saturate = 200;
    void'($value$plusargs("saturate=%d", saturate));
    note($sformatf("ring: %0d commands for COUNT", saturate));
    check_count_saturation(saturate);
    u_ring.read_expect(REG_ID, BLOCK_ID_VALUE, 32'hFFFF_FFFF, "ID at the end");
    finish_run();
  endtask

  // steps of the stop, reset and drop runs

  logic [31:0] enable_shadow = 0;

  int unsigned gated_off [MAX_CHANNELS];
  int unsigned gated_on [MAX_CHANNELS];

  task automatic set_enable(int k, bit on);
    if (on) begin
      enable_shadow = enable_shadow | (32'h1 << k);
      gated_on[k]++;
    end else begin
      enable_shadow = enable_shadow & ~(32'h1 << k);
      gated_off[k]++;
    end
    u_ring.write_ok(REG_CH_ENABLE, enable_shadow);
  endtask

  // address and expected word of the i-th newest word of one history memory
  function automatic logic [8:0] history_address(logic [31:0] pointers, bit tone, int unsigned i);
    if (tone)
      return 9'((32'(pointers[23:16]) - 1 - i) % 256);
    return 9'((32'(pointers[8:0]) - 1 - i) % 512);
  endfunction

  function automatic logic [31:0] history_want(int k, bit tone, int unsigned i);
    return tone ? newest_tone(k, i) : newest_prompt(k, i);
  endfunction

  function automatic string memory_name(bit tone);
    if (tone)
      return "tone";
    return "prompt";
  endfunction

  task automatic read_history(int k, bit tone, int unsigned address, output logic [31:0] data);
    u_ring.write_ok(REG_HIST_ADDR, {16'h0, 3'(k), tone, 3'b000, 9'(address)});
    u_ring.read_ok(REG_HIST_DATA, data);
  endtask

  // compare the newest history words with the newest records; with
  // lenient set, the newest word may also belong to the next expected dump
  task automatic check_history(int k, bit lenient);
    logic [31:0] pointers;
    logic [31:0] prompt [2];
    logic [31:0] tone [2];
    logic [31:0] next_prompt;
    logic [31:0] next_tone;
    int unsigned r = record_next[k];
    bit plain;
    bit shifted;
    u_ring.read_ok(reg_hist_wptr(k), pointers);
    if (recent_count[k] < 2 || r < 2)
      return;
    for (int i = 0; i < 2; i++) begin
      read_history(k, 0, (pointers[8:0] - 1 - i) % 512, prompt[i]);
      read_history(k, 1, (pointers[23:16] - 1 - i) % 256, tone[i]);
    end
    plain = prompt[0] == newest_prompt(k, 0) && prompt[1] == newest_prompt(k, 1) &&
            tone[0] == newest_tone(k, 0) && tone[1] == newest_tone(k, 1);
    shifted = 0;
    if (lenient && r < record_count[k]) begin
      next_prompt = expected[k][9 * r + 5];
      next_tone = {expected[k][9 * r + 4][15:0], expected[k][9 * r + 7][15:0]};
      shifted = prompt[0] == next_prompt && prompt[1] == newest_prompt(k, 0) &&
                tone[0] == next_tone && tone[1] == newest_tone(k, 0);
    end
    if (!plain && !shifted)
      fail($sformatf("channel %0d history at %h: prompt %h %h tone %h %h, records %h %h / %h %h",
                     k, pointers, prompt[0], prompt[1], tone[0], tone[1], newest_prompt(k, 0),
                     newest_prompt(k, 1), newest_tone(k, 0), newest_tone(k, 1)));
  endtask

  // open a window in which the time domain is reset and random strobes are held
  function automatic void time_window_open();
    open_time_window();
  endfunction

  function automatic void time_window_close();
    close_time_window();
  endfunction

  // A pulse through a release must give records that pair with its one epoch
  function automatic void report_release(int window, string name);
    if (release_paired[window] == 0) begin
      fail($sformatf("strobe case %s: no record paired with the epoch at the release", name));
      return;
    end
    note($sformatf("strobe case %s: %0d records paired with the epoch at %h", name,
                   release_paired[window], release_edge[release_low[window]]));
  endfunction

  // wait until the block reports both link domains running and released
  task automatic wait_links(realtime timeout_ns);
    logic [31:0] data;
    realtime deadline = $realtime + timeout_ns;
    do begin
      u_ring.read_ok(REG_LINK_STATUS, data);
      if ($realtime > deadline) begin
        fail($sformatf("LINK_STATUS stays %h", data));
        break;
      end
    end while (data[4:0] != 5'b00110);
  endtask

  // root gate status: LINK_STATUS[5] engine, [6] history, [7] ingress storage

  realtime record_end_at;
  // the interface's 320 ns, in ring cycles
  localparam int ENGINE_HOLD_READ_CYCLES = 8;
  localparam int GATE_ENGINE = 0;
  localparam int GATE_HISTORY = 1;
  localparam int GATE_STORAGE = 2;
  bit gate_seen [3] = '{1, 1, 1};
  int unsigned gate_closes [3];
  int unsigned gate_opens [3];
  int unsigned gate_reads;

  always @(posedge early_pkt)
    if (pkt_out_tvalid && pkt_out_tready && pkt_out_tlast)
      record_end_at = $realtime + 0.1;

  function automatic string gate_name(int g);
    return g == GATE_ENGINE ? "engine" : g == GATE_HISTORY ? "history" : "storage";
  endfunction

  // read LINK_STATUS and count the closes and opens of each gate seen
  task automatic read_gates(output logic [31:0] data);
    u_ring.read_ok(REG_LINK_STATUS, data);
    gate_reads++;
    for (int g = 0; g < 3; g++) begin
      if (gate_seen[g] && !data[5 + g])
        gate_closes[g]++;
      if (!gate_seen[g] && data[5 + g])
        gate_opens[g]++;
      gate_seen[g] = data[5 + g];
    end
  endtask

  // compare LINK_STATUS[7:5] with want where mask is set
  function automatic void check_gates(logic [31:0] data, logic [2:0] want, logic [2:0] mask,
                                      string what);
    for (int g = 0; g < 3; g++)
      if (mask[g] && data[5 + g] != want[g])
        fail($sformatf("LINK_STATUS[%0d] (%s clock) reads %0d %s", 5 + g, gate_name(g),
                       data[5 + g], what));
  endfunction

  task automatic expect_gates(logic [2:0] want, logic [2:0] mask, string what);
    logic [31:0] data;
    read_gates(data);
    check_gates(data, want, mask, what);
  endtask

  // reads of a held packet domain, and those that showed the storage clock on
  int unsigned held_reads;
  int unsigned held_storage_open;

  // A read that shows the packet domain held must show the storage clock
  // enabled, except the first such read of each hold.
  task automatic check_held_read(logic [31:0] data, inout int unsigned hold_reads, input string what);
    if (!data[3])
      return;
    hold_reads++;
    held_reads++;
    if (data[7])
      held_storage_open++;
    else if (hold_reads > 1)
      fail($sformatf("LINK_STATUS %h: storage clock disabled in read %0d of the packet domain held %s",
                     data, hold_reads, what));
  endtask

  function automatic string gate_stat(int g);
    return $sformatf("STAT %s gate closes %0d, opens %0d, in %0d reads of LINK_STATUS[%0d]",
                     gate_name(g), gate_closes[g], gate_opens[g], gate_reads, 5 + g);
  endfunction

  // Every gate must read closed in reads that start 3 us after both the
  // disable of the last channel and the last record. Records still in
  // flight move the second time, so wait until none has come for 4 us.
  task automatic await_gates_closed(realtime disabled_at, string what);
    realtime quiet_from;
    realtime deadline = $realtime + 60000.0;
    do begin
      quiet_from = record_end_at > disabled_at ? record_end_at : disabled_at;
      if ($realtime < quiet_from + 4000.0)
        #(quiet_from + 4000.0 - $realtime);
    end while ((record_end_at > disabled_at ? record_end_at : disabled_at) != quiet_from &&
               $realtime < deadline);
    expect_gates(3'b000, 3'b111, what);
  endtask

  // Enable channels and read the gates in a request that starts 6 ring
  // cycles after the response. That is past 200 ns for the engine and
  // history gates and past the fifth clk_pkt edge after the change for the
  // storage gate, so all three must read 1.
  task automatic enable_and_read_gates(logic [31:0] mask, string what);
    logic [31:0] data;
    for (int k = 0; k < int'(channels); k++)
      if (mask[k] && !enable_shadow[k])
        gated_on[k]++;
    enable_shadow = mask;
    u_ring.write_ok(REG_CH_ENABLE, mask);
    u_ring.send_not_before = u_ring.response_cycle + 6;
    read_gates(data);
    u_ring.send_not_before = 0;
    check_gates(data, 3'b111, 3'b111, {"240 ns after ", what});
  endtask

  // Disable every channel and return the time of the write response. When
  // this clears the last bit, the engine clock runs on for the drain, the
  // channel hold and then its own, so LINK_STATUS[5] and [6] must still read
  // 1 in a request that starts 6 ring cycles (240 ns) after the response.
  // That read samples the bit about 14 core cycles before the earliest close
  // and 2 after the close that the drain and channel hold alone would give.
  // It starts well past the fifth clk_pkt edge after the change, so [7] must
  // read 1 if an ingress packet is held open across the write (storage_want
  // 1) and 0 if none is (storage_want 0).
  task automatic disable_all(output realtime disabled_at, input int storage_want = -1);
    bit clears_last = 0;
    logic [31:0] data;
    longint unsigned response_at;
    for (int k = 0; k < int'(channels); k++)
      if (enable_shadow[k]) begin
        gated_off[k]++;
        clears_last = 1;
      end
    enable_shadow = 0;
    u_ring.write_ok(REG_CH_ENABLE, 32'h0);
    disabled_at = $realtime;
    if (!clears_last)
      return;
    response_at = u_ring.response_cycle;
    u_ring.send_not_before = response_at + 6;
    read_gates(data);
    u_ring.send_not_before = 0;
    if (u_ring.request_cycle > response_at + ENGINE_HOLD_READ_CYCLES)
      fail($sformatf("LINK_STATUS read %0d ring cycles after the disable, too late for the hold",
                     u_ring.request_cycle - response_at));
    else
      check_gates(data, 3'b011, 3'b011,
                  $sformatf("%.0f ns after the write that cleared the last CH_ENABLE bit",
                            real'(u_ring.request_cycle - response_at) * u_clk_ring.period_ns));
    if (storage_want >= 0)
      check_gates(data, {storage_want[0], 2'b00}, 3'b100,
                  storage_want != 0 ? "after the last disable with an ingress packet open"
                                    : "after the last disable with no ingress packet open");
  endtask

  // stop every stream at its next packet boundary and wait for the source
  task automatic quiet_streams();
    realtime deadline = $realtime + 20000.0;
    for (int k = 0; k < int'(channels); k++)
      sample_limit[k] = next_sample[k];
    while (!u_source.idle() && $realtime < deadline)
      @(negedge clk_pkt);
  endtask

  // stop and restart statistics

  int unsigned stop_quarter [3][4];
  int unsigned pkt_stop_beat [12];
  int unsigned pkt_stop_word [10];
  int unsigned pkt_stop_idle;
  int unsigned ring_stop_request [4];
  int unsigned ring_stop_response [4];
  int unsigned ring_stop_idle;
  int unsigned ring_out_words;
  real pkt_release_least_ns = 1.0e9;
  real pkt_release_most_ns = 0.0;
  int unsigned pkt_releases;
  real ts_release_least_ns = 1.0e9;
  real ts_release_most_ns = 0.0;
  int unsigned ts_releases;

  always @(u_clk_pkt.losses)
    link_losses = u_clk_pkt.losses;

  function automatic int quarter_of(realtime at);
    return int'($floor(core_phase(at) * 4.0 / u_clk_core.period_ns)) % 4;
  endfunction

  // count the words of the ring frame on ring_out
  always @(posedge early_ring)
    ring_out_words = ring_out_valid ? (ring_out_sof ? 1 : ring_out_words + 1) : 0;

  // the phase of each stop in the clk_core period and in the transfers
  always @(posedge u_clk_pkt.stopped) begin
    stop_quarter[0][quarter_of(u_clk_pkt.stop_from_at)]++;
    if (u_source.loaded && u_source.beat_index > 0)
      pkt_stop_beat[u_source.beat_index < 11 ? u_source.beat_index : 11]++;
    if (u_sink.frame.size() > 0)
      pkt_stop_word[u_sink.frame.size() < 9 ? u_sink.frame.size() : 9]++;
    if (!(u_source.loaded && u_source.beat_index > 0) && u_sink.frame.size() == 0)
      pkt_stop_idle++;
  end

  always @(posedge u_clk_ts.stopped)
    stop_quarter[1][quarter_of(u_clk_ts.stop_from_at)]++;

  always @(posedge u_clk_ring.stopped) begin
    stop_quarter[2][quarter_of(u_clk_ring.stop_from_at)]++;
    if (ring_in_valid)
      ring_stop_request[u_ring.sending_word % 4]++;
    else if (ring_out_valid)
      ring_stop_response[(ring_out_words + 3) % 4]++;
    else
      ring_stop_idle++;
  end

  // time from the return of clk_pkt after a loss to pkt_in_tready
  always @(u_clk_pkt.losses) begin
    realtime returned_at;
    real after_ns;
    wait (!u_clk_pkt.stopped);
    returned_at = u_clk_pkt.last_rise_at;
    fork
      wait (pkt_in_tready);
      #(20000.0);
    join_any
    disable fork;
    if (pkt_in_tready) begin
      after_ns = $realtime - returned_at;
      pkt_releases++;
      pkt_release_least_ns = after_ns < pkt_release_least_ns ? after_ns : pkt_release_least_ns;
      pkt_release_most_ns = after_ns > pkt_release_most_ns ? after_ns : pkt_release_most_ns;
    end
  end

  function automatic string counts_text(int unsigned counts [], int first);
    string text = "";
    foreach (counts[i])
      text = {text, $sformatf(" %0d:%0d", first + i, counts[i])};
    return text;
  endfunction

  task automatic report_stops();
    string names [3] = '{"clk_pkt", "clk_ts", "clk_ring"};
    int unsigned stops [3];
    int unsigned losses [3];
    real least [3][2];
    real most [3][2];
    int unsigned quarters [];
    stops = '{u_clk_pkt.losses + u_clk_pkt.pauses, u_clk_ts.losses + u_clk_ts.pauses,
              u_clk_ring.losses + u_clk_ring.pauses};
    losses = '{u_clk_pkt.losses, u_clk_ts.losses, u_clk_ring.losses};
    least = '{'{u_clk_pkt.pause_least_ns, u_clk_pkt.loss_least_ns},
              '{u_clk_ts.pause_least_ns, u_clk_ts.loss_least_ns},
              '{u_clk_ring.pause_least_ns, u_clk_ring.loss_least_ns}};
    most = '{'{u_clk_pkt.pause_most_ns, u_clk_pkt.loss_most_ns},
             '{u_clk_ts.pause_most_ns, u_clk_ts.loss_most_ns},
             '{u_clk_ring.pause_most_ns, u_clk_ring.loss_most_ns}};
    for (int c = 0; c < 3; c++) begin
      $display("STAT %s stops %0d", names[c], stops[c]);
      $display("STAT %s pauses %0d, gaps %.1f to %.1f ns, below the 213 ns threshold", names[c],
               stops[c] - losses[c], least[c][0], most[c][0]);
      $display("STAT %s losses %0d, gaps %.1f to %.1f ns, above the 213 ns threshold", names[c],
               losses[c], least[c][1], most[c][1]);
      quarters = new[4];
      foreach (quarters[q])
        quarters[q] = stop_quarter[c][q];
      $display("STAT %s last edge by quarter of the clk_core period:%s", names[c],
               counts_text(quarters, 1));
    end
    $display("STAT clk_pkt stops inside an ingress packet, by beats taken:%s",
             counts_text(pkt_stop_beat, 0));
    $display("STAT clk_pkt stops inside a record frame, by words taken:%s",
             counts_text(pkt_stop_word, 0));
    $display("STAT clk_pkt stops between transfers %0d", pkt_stop_idle);
    $display("STAT clk_ring stops inside a request frame, by word sent:%s",
             counts_text(ring_stop_request, 0));
    $display("STAT clk_ring stops inside a response frame, by word received:%s",
             counts_text(ring_stop_response, 0));
    $display("STAT clk_ring stops between frames %0d", ring_stop_idle);
    $display("STAT clk_pkt restarts %0d, pkt_in_tready back %.1f to %.1f ns after clk_pkt returned",
             pkt_releases, pkt_release_least_ns, pkt_release_most_ns);
    $display("STAT clk_ts restarts %0d, LINK_STATUS shows the time domain released %.1f to %.1f ns after clk_ts returned",
             ts_releases, ts_release_least_ns, ts_release_most_ns);
    $display("STAT records matched %0d, after a clk_pkt loss %0d, lost %0d, duplicated %0d",
             records_matched, records_after_restart, records_lost, records_duplicated);
    for (int k = 0; k < int'(channels); k++)
      $display("STAT channel %0d gated off %0d times, on %0d times", k, gated_off[k], gated_on[k]);
    for (int g = 0; g < 3; g++)
      $display("%s", gate_stat(g));
    $display("STAT storage gate read 1 in %0d of %0d reads that show the packet domain held",
             held_storage_open, held_reads);
    $display("STAT history reads while idle %0d, matched %0d", idle_history_reads,
             idle_history_matched);
    $display("STAT history reads stepped across the gate close %0d, matched %0d, requests %0d to %0d ring cycles after the write response, clk_ring paused 0 to %0d core periods",
             sweep_reads, sweep_matched, sweep_first, sweep_last, SWEEP_PAUSES - 1);
  endtask

  // stop_restart: clocks stop and return while channels are gated

  // one stop of clk_pkt (0), clk_ts (1) or clk_ring (2)
  task automatic stop_clock(int which, bit loss, bit near);
    real half;
    real low_ns;
    half = (which == 0) ? 8.0 : (which == 1) ? 12.5 : 20.0;
    if (loss)
      low_ns = near ? random_real(300.0, 450.0) : random_real(300.0, 3000.0);
    else
      low_ns = random_real((50.0 - half > half) ? 50.0 - half : half, 150.0 - half);
    case (which)
      0: u_clk_pkt.stop(low_ns);
      1: begin
        realtime returned_at;
        logic [31:0] data;
        if (loss)
          time_window_open();
        u_clk_ts.stop(low_ns);
        returned_at = u_clk_ts.last_rise_at;
        if (loss) begin
          // poll the release of the time domain
          do
            u_ring.read_ok(REG_LINK_STATUS, data);
          while ((data[4] || !data[2]) && $realtime < returned_at + 4000.0);
          if (!data[4] && data[2]) begin
            ts_releases++;
            if ($realtime - returned_at < ts_release_least_ns)
              ts_release_least_ns = $realtime - returned_at;
            if ($realtime - returned_at > ts_release_most_ns)
              ts_release_most_ns = $realtime - returned_at;
          end
          if ($realtime < returned_at + 4000.0)
            #(returned_at + 4000.0 - $realtime);
          time_window_close();
        end
      end
      default: u_clk_ring.stop(low_ns);
    endcase
  endtask

  // a pause of 200 ns with both packet ports idle at a boundary
  task automatic pause_at_boundary();
    realtime deadline = $realtime + 20000.0;
    u_source.hold_new = 1;
    while (u_source.loaded && $realtime < deadline)
      @(negedge clk_pkt);
    u_sink.stall_at_word = 0;
    while (!u_sink.stalling && $realtime < deadline)
      @(negedge clk_pkt);
    @(negedge clk_pkt);
    u_clk_pkt.stop(200.0 - 8.0);
    note("clk_pkt paused for 200 ns at a packet and record boundary");
    u_sink.stall_at_word = -1;
    u_sink.release_stall = 1;
    u_source.hold_new = 0;
  endtask

  // Wait for the clk_pkt edge after which an ingress packet has taken a
  // number of beats (aim 1 to 9) or a record frame a number of words (aim 11
  // to 17), so that the stop that follows falls in that cycle of the
  // transfer.
  task automatic aim_pkt_stop(int aim);
    realtime deadline = $realtime + 20000.0;
    forever begin
      @(posedge early_pkt);
      #0.01;
      if ($realtime > deadline) begin
        note($sformatf("clk_pkt stop aimed at %0d not reached", aim));
        break;
      end
      if (aim < 10 && u_source.loaded && u_source.beat_index == aim && pkt_in_tvalid &&
          pkt_in_tready && !pkt_in_tlast)
        break;
      if (aim > 10 && u_sink.frame.size() == aim - 10 && pkt_out_tvalid && pkt_out_tready &&
          !pkt_out_tlast)
        break;
    end
  endtask

  task automatic stop_sequence(int which, int count, realtime span_ns);
    for (int i = 0; i < count; i++) begin
      #(random_real(0.4, 1.0) * span_ns / count);
      if (which == 0 && i == 6) begin
        pause_at_boundary();
      end else begin
        if (which == 0 && i < 17)
          aim_pkt_stop(i < 6 ? i + 1 : i < 10 ? i : i + 1);
        stop_clock(which, i % 2 == 1, i % 6 == 3);
      end
    end
  endtask

  // disable a channel; aimed at the prompt-history write of an epoch dump
  task automatic disable_aimed(int k);
    int unsigned target = record_count[k];
    int unsigned n_target;
    realtime deadline;
    real sample_ns;
    for (int i = 0; i < int'(record_count[k]); i++)
      if (expected[k][9 * i + 8] >= next_sample[k] + 48) begin
        target = i;
        break;
      end
    if (target == 0 || target >= record_count[k]) begin
      disable_clean(k);
      return;
    end
    n_target = expected[k][9 * target + 8];
    sample_limit[k] = ((n_target / PKT_SAMPLES) + 1) * PKT_SAMPLES;
    deadline = $realtime + 100000.0;
    while (record_next[k] < target && $realtime < deadline)
      #50.0;
    if (last_latch_valid[k] && record_next[k] == target) begin
      realtime latch_at;
      realtime write_at;
      sample_ns = real'(sample_period()) / 1048576.0 * 25.0;
      latch_at = u_station.origin_at + real'(last_latch[k] - u_station.origin_value) * 25.0;
      write_at = latch_at + real'(n_target - last_latch_sample[k]) * sample_ns - 60.0 +
                 random_real(-150.0, 50.0) - 8.0 * 40.0;
      if (write_at > $realtime)
        #(write_at - $realtime);
    end
    session_truncated[k] = 1;
    set_enable(k, 0);
    stream_on[k] = 0;
    note($sformatf("channel %0d disabled near the dump of sample %0d", k, n_target));
    #5000.0;
    close_session(k);
    check_history(k, 1);
  endtask

  // history write window

  // The cycle of a history write is not visible at the ports, so the bench
  // brackets it. The stream ends with the epoch sample of one record, so the
  // channel starves after it and its dump and prompt write follow the issue
  // of that sample by a fixed number of cycles. Whether the record comes
  // shows whether the disable reached the core after the issue. A search
  // over the advance of the last beat's commit on the disable request finds
  // the boundary, and the final disables are aimed 3, 5 and 7 core cycles
  // past it, inside the 11 cycles from the epoch sample to its dump.
  localparam int WINDOW_RECORD = 2;
  realtime window_sof_at;
  int unsigned window_takes;
  int unsigned window_tries;

  always @(posedge ring_in_sof)
    window_sof_at = $realtime;

  // one try: returns the measured advance in ns and whether the record came
  task automatic window_try(int k, real lead_ns, output real lead_seen, output bit taken);
    int unsigned n = expected[k][9 * WINDOW_RECORD + 8];
    int unsigned last_first = (n / PKT_SAMPLES) * PKT_SAMPLES;
    int last_beat = (4 + int'(n - last_first + 1) + 1) / 2 - 1;
    int unsigned pointers;
    logic [31:0] data;
    realtime deadline;
    realtime commit_at;
    realtime start_at;
    set_enable(k, 1);
    #2000.0;

    // send the stream up to the epoch sample and hold its last beat
    u_source.hold_new = 0;
    start_session(k, n + 1);
    session_truncated[k] = 1;
    deadline = $realtime + 60000.0;
    wait (next_sample[k] >= last_first);
    u_source.hold_new = 1;
    while (u_source.loaded && $realtime < deadline)
      @(negedge clk_pkt);
    u_source.stream_hold_beat = last_beat;
    u_source.hold_new = 0;
    while (!(u_source.loaded && u_source.beat_index == last_beat && !u_source.pending) &&
           $realtime < deadline)
      @(negedge clk_pkt);
    u_source.hold_new = 1;
    wait_session(k, 20000.0);
    #2000.0;
    u_ring.read_ok(reg_hist_wptr(k), pointers);

    // disable at a fixed time and release the beat lead_ns ahead of its request
    @(negedge clk_ring);
    start_at = $realtime;
    fork
      begin
        #(1200.0);
        set_enable(k, 0);
      end
      begin
        #(1200.0 + 20.0 - lead_ns);
        u_source.release_hold = 1;
        while (u_source.loaded)
          @(posedge early_pkt);
        commit_at = $realtime + 0.1;
      end
    join
    lead_seen = window_sof_at - commit_at;
    stream_on[k] = 0;
    #6000.0;
    taken = record_next[k] > WINDOW_RECORD;
    u_ring.read_ok(reg_hist_wptr(k), data);
    if (data[8:0] != 9'(pointers[8:0] + 32'(taken)))
      fail($sformatf("channel %0d: HIST_WPTR %h after %0d record(s), was %h", k, data,
                     32'(taken), pointers));
    close_session(k);
    check_history(k, 0);
    window_tries++;
    u_source.hold_new = 0;
  endtask

  // Advances are bracketed as measured, since the release waits for a clk_pkt
  // edge and the request for a clk_ring edge. Each request is corrected by
  // the last difference between the advance asked for and the one seen.
  task automatic window_search(int k);
    real early_ns = 1200.0;
    real late_ns = -800.0;
    real correction = 0.0;
    real middle;
    real seen;
    bit taken;
    note($sformatf("channel %0d: search for the write window of record %0d", k, WINDOW_RECORD));
    enable_shadow = 0;
    for (int i = 0; i < 12 && early_ns - late_ns > 16.0; i++) begin
      middle = (early_ns + late_ns) / 2.0;
      window_try(k, middle + correction, seen, taken);
      correction += middle - seen;
      note($sformatf("STAT window try lead %.1f ns record %0d", seen, taken));
      if (taken && seen < early_ns)
        early_ns = seen;
      if (!taken && seen > late_ns)
        late_ns = seen;
    end
    note($sformatf("STAT window boundary between leads %.1f and %.1f ns", late_ns, early_ns));
    for (int i = 0; i < 3; i++) begin
      middle = early_ns + (3 + 2 * i) * core_period_ns;
      window_try(k, middle + correction, seen, taken);
      correction += middle - seen;
      note($sformatf("STAT window final lead %.1f ns, %.1f core cycles past the boundary, record %0d",
                     seen, (seen - early_ns) / core_period_ns, taken));
      window_takes += taken;
    end
    if (window_takes == 0)
      fail("no disable of the write window came after the epoch sample");
    note($sformatf("STAT window disables %0d of 3 after the epoch sample, %0d tries in all",
                   window_takes, window_tries));
  endtask

  // disable a channel once its stream is idle and its records are in
  task automatic disable_clean(int k);
    realtime deadline = $realtime + 60000.0;
    stream_on[k] = 0;
    while (u_source.loaded && u_source.is_stream && u_source.packet_channel == k &&
           $realtime < deadline)
      #100.0;
    wait_session(k, 60000.0);
    set_enable(k, 0);
    note($sformatf("channel %0d disabled after %0d samples", k, committed[k]));
    close_session(k);
    check_history(k, 0);
  endtask

  task automatic restart_channel(int k, int unsigned limit);
    #(random_real(1000.0, 4000.0));
    set_enable(k, 1);
    #2000.0;
    start_session(k, limit);
    note($sformatf("channel %0d enabled, stream from sample 0 to %0d", k, limit));
  endtask

  task automatic gate_sequence(int k);
    #(20000.0 + 22000.0 * k + random_real(0.0, 5000.0));
    disable_aimed(k);
    restart_channel(k, 1024 + random_range(0, 15));
    wait_streams_of(k, 150000.0);
    disable_clean(k);
    restart_channel(k, 512 + random_range(0, 15));
  endtask

  task automatic wait_streams_of(int k, realtime timeout_ns);
    realtime deadline = $realtime + timeout_ns;
    while (committed[k] < sample_limit[k] || !session_complete(k)) begin
      if ($realtime > deadline) begin
        fail($sformatf("channel %0d: stream not finished in time", k));
        break;
      end
      #500.0;
    end
  endtask

  // ring traffic that keeps running through the stops
  task automatic ring_traffic(realtime span_ns);
    realtime deadline = $realtime + span_ns;
    logic [31:0] value;
    logic [31:0] data;
    while ($realtime < deadline) begin
      #(random_real(2000.0, 6000.0));
      value = random32();
      u_ring.write_ok(REG_SCRATCH, value);
      u_ring.read_ok(REG_SCRATCH, data);
      if (data != value)
        fail($sformatf("SCRATCH %h after writing %h", data, value));
    end
  endtask

  // idle part of the stop_restart runs

  int unsigned idle_history_reads;
  int unsigned idle_history_matched;
  bit idle_traffic_on;
  bit idle_traffic_done;

  function automatic int unsigned packets_sent_total();
    int unsigned total = 0;
    foreach (u_source.packets_sent[k])
      total += u_source.packets_sent[k];
    return total;
  endfunction

  // Packets of every stream while its channel is disabled, one per slot of
  // the workload's rate. The ingress drops them, so their commits are not
  // counted (stream_void). The sessions start and end in the calling
  // process: Verilator 5.046 stops with an internal error (V3Localize,
  // "AstVarRef not under function") on a loop inside a task started by
  // fork...join_none when it builds with --trace-saif, as the idle power
  // check does.
  function automatic void idle_traffic_begin();
    idle_traffic_on = 1;
    idle_traffic_done = 0;
    for (int k = 0; k < int'(channels); k++) begin
      start_session(k, sample_count);
      stream_void[k] = 1;
    end
  endfunction

  task automatic idle_traffic();
    realtime slot_ns = real'(PKT_SAMPLES) * 5.0 * core_period_ns / real'(channels);
    while (idle_traffic_on) begin
      u_source.hold_new = 0;
      wait (u_source.loaded || !idle_traffic_on);
      u_source.hold_new = 1;
      #(slot_ns);
    end
    idle_traffic_done = 1;
  endtask

  task automatic idle_traffic_end();
    idle_traffic_on = 0;
    wait (idle_traffic_done);
    for (int k = 0; k < int'(channels); k++)
      stream_on[k] = 0;
    u_source.hold_new = 0;
  endtask

  // read the newest prompt and tone words of every channel and compare them
  // with the newest records
  task automatic idle_history();
    logic [31:0] pointers;
    logic [31:0] data;
    logic [31:0] want;
    for (int k = 0; k < int'(channels); k++) begin
      u_ring.read_ok(reg_hist_wptr(k), pointers);
      for (int t = 0; t < 2; t++)
        for (int unsigned i = 0; i < 2 && i < recent_count[k]; i++) begin
          read_history(k, t[0], history_address(pointers, t[0], i), data);
          want = history_want(k, t[0], i);
          idle_history_reads++;
          if (data == want)
            idle_history_matched++;
          else
            fail($sformatf("channel %0d %s word %0d while idle: %h, expected %h", k,
                           memory_name(t[0]), i, data, want));
        end
    end
  endtask

  // clk_pkt and clk_ts stopped while every channel is idle and packets of
  // disabled streams arrive. A pause leaves every gate closed. A loss opens
  // the engine and history gates for the drain and the release only, so
  // they read closed 1.6 us into the loss, and the hold enables the storage
  // clock, which reads 1 in every read that shows the hold but its first.
  task automatic idle_stops();
    realtime quiet_at;
    realtime stop_at;
    realtime read_at;
    realtime deadline;
    logic [31:0] data;
    logic [31:0] pointers [MAX_CHANNELS];
    int unsigned sent_at_loss = 0;
    int unsigned hold_reads;
    int unsigned releases;
    string name;
    disable_all(quiet_at, 0);
    await_gates_closed(quiet_at, "before the idle stops");
    for (int k = 0; k < int'(channels); k++)
      u_ring.read_ok(reg_hist_wptr(k), pointers[k]);

    // packets of disabled streams through the stops
    idle_traffic_begin();
    fork
      idle_traffic();
    join_none
    #2000.0;
    expect_gates(3'b000, 3'b111, "with packets of disabled streams arriving");

    for (int which = 0; which < 2; which++) begin
      name = which == 0 ? "clk_pkt" : "clk_ts";
      if (which == 0)
        u_clk_pkt.stop(100.0 - 8.0);
      else
        u_clk_ts.stop(100.0 - 12.5);
      expect_gates(3'b000, 3'b111, {"after a 100 ns pause of ", name, " while idle"});
      if (which == 1)
        time_window_open();
      hold_reads = 0;
      releases = pkt_releases;
      fork
        if (which == 0)
          u_clk_pkt.stop(3000.0);
        else
          u_clk_ts.stop(3000.0);
        begin
          if (which == 0) begin
            wait (u_clk_pkt.stopped);
            stop_at = u_clk_pkt.stop_from_at;
            sent_at_loss = packets_sent_total();
          end else begin
            wait (u_clk_ts.stopped);
            stop_at = u_clk_ts.stop_from_at;
          end

          // reads from 0.4 us into the loss, the last at 2.2 us
          for (int r = 0; r < 4; r++) begin
            if (stop_at + 400.0 + 600.0 * r > $realtime)
              #(stop_at + 400.0 + 600.0 * r - $realtime);
            read_at = $realtime;
            read_gates(data);
            if (which == 0)
              check_held_read(data, hold_reads, "during an idle loss of clk_pkt");
            else
              check_gates(data, 3'b000, 3'b100, "during an idle loss of clk_ts");
            if (read_at > stop_at + 1599.0) begin
              if (!data[3 + which])
                fail($sformatf("LINK_STATUS %h %.1f us into a loss of %s while idle", data,
                               (read_at - stop_at) / 1000.0, name));
              check_gates(data, 3'b000, 3'b011, $sformatf("%.1f us into a loss of %s while idle",
                                                         (read_at - stop_at) / 1000.0, name));
            end
          end
        end
      join
      if (which == 0 && hold_reads < 2)
        fail($sformatf("%0d reads showed the packet domain held during the idle loss", hold_reads));
      wait_links(20000.0);
      if (which == 0) begin
        // the storage clock stays off once pkt_in_tready is back
        deadline = $realtime + 20000.0;
        while (pkt_releases == releases && $realtime < deadline)
          @(posedge early_pkt);
        expect_gates(3'b000, 3'b100, "after the restart of clk_pkt while idle");
      end
      if (which == 1)
        time_window_close();
      note($sformatf("%s stopped for 3 us while idle", name));
      quiet_at = $realtime;
      await_gates_closed(quiet_at, {"after a restart of ", name, " while idle"});
    end

    // history readback while idle, with the history clock off before and after
    idle_history();
    expect_gates(3'b000, 3'b111, "after the history reads while idle");

    // every packet since the loss restart dropped and counted
    idle_traffic_end();
    deadline = $realtime + 20000.0;
    while (!u_source.idle() && $realtime < deadline)
      @(negedge clk_pkt);
    #1000.0;
    note($sformatf("%0d packets of disabled streams since the idle loss of clk_pkt",
                   packets_sent_total() - sent_at_loss));
    expect_counters(0, 0, packets_sent_total() - sent_at_loss);
    for (int k = 0; k < int'(channels); k++)
      u_ring.read_expect(reg_hist_wptr(k), pointers[k], 32'hFFFF_FFFF, "HIST_WPTR after the idle stops");
  endtask

  // History reads stepped across the close of the history gate. Each try
  // enables one channel with no packet or record in flight, writes
  // HIST_ADDR and clears the enable again. The HIST_DATA request then starts
  // 2 to 15 ring cycles after the write response, with clk_ring paused for
  // 0, 1 or 2 core periods before it. The CH_ENABLE change and the request
  // cross into the core from edges of the same ring clock, so a pause moves
  // the request by exactly that many core cycles against the close and a
  // ring cycle moves it by three. The 42 tries reach the core in 42
  // consecutive core cycles. The gate closes about 41 core cycles after the
  // write response. The interface does not fix how long a core-side request
  // takes from its first word into the core, so the span is placed to keep
  // at least 12 core cycles on either side of the close for any delay from
  // 9 to 20 core cycles.
  localparam int SWEEP_FIRST = 2;
  localparam int SWEEP_RING_STEPS = 14;
  localparam int SWEEP_PAUSES = 3;
  int unsigned sweep_reads;
  int unsigned sweep_matched;
  int unsigned sweep_first;
  int unsigned sweep_last;

  task automatic history_sweep();
    logic [31:0] pointers [MAX_CHANNELS];
    logic [31:0] data;
    logic [31:0] want;
    logic [8:0] address;
    longint unsigned response_at;
    longint unsigned offset;
    realtime disabled_at;
    int status = ST_OK;
    int k;
    bit tone;
    int unsigned i;
    int j;
    for (int c = 0; c < int'(channels); c++)
      u_ring.read_ok(reg_hist_wptr(c), pointers[c]);
    sweep_first = SWEEP_FIRST;
    sweep_last = SWEEP_FIRST;
    for (int step = 0; step < SWEEP_RING_STEPS && status != ST_TIMEOUT; step++)
      for (int pause = 0; pause < SWEEP_PAUSES && status != ST_TIMEOUT; pause++) begin
        j = step * SWEEP_PAUSES + pause;
        k = j % int'(channels);
        tone = 1'((j / int'(channels)) % 2);
        i = (recent_count[k] > 1) ? (j / (2 * int'(channels))) % 2 : 0;
        address = history_address(pointers[k], tone, i);
        want = history_want(k, tone, i);

        // enable, select the word, clear the last enable bit
        set_enable(k, 1);
        u_ring.write_ok(REG_HIST_ADDR, {16'h0, 3'(k), tone, 3'b000, address});
        set_enable(k, 0);
        response_at = u_ring.response_cycle;
        disabled_at = $realtime;

        // stretch one low phase of clk_ring, then the timed read
        if (pause > 0)
          u_clk_ring.stop(u_clk_ring.period_ns / 2.0 + real'(pause) * core_period_ns);
        u_ring.send_not_before = response_at + 64'(SWEEP_FIRST + step);
        u_ring.read(REG_HIST_DATA, data, status);
        u_ring.send_not_before = 0;
        offset = u_ring.request_cycle - response_at;
        sweep_reads++;
        if (offset != 64'(SWEEP_FIRST + step))
          fail($sformatf("history read across the gate close started %0d ring cycles after the write response, not %0d",
                         offset, SWEEP_FIRST + step));
        sweep_last = SWEEP_FIRST + step;
        if (status == ST_OK && data == want)
          sweep_matched++;
        else
          fail($sformatf("channel %0d %s word at %h, %0d ring cycles and %0d core periods after the disable: status %0d, %h, expected %h",
                         k, memory_name(tone), address, offset, pause, status, data,
                         want));
      end
    note($sformatf("%0d history reads across the history gate's close", sweep_reads));
    await_gates_closed(disabled_at, "after the history reads across the gate close");
  endtask

  task automatic run_stop_restart();
    load_cases();
    bring_up();
    configure();
    u_sink.ready_percent = 90;
    window_search(2);
    enable_shadow = all_channels();
    enable_and_start(all_channels(), all_channels());
    // Start the channels' gate sequences as branches of their own, up to
    // MAX_CHANNELS. With a fork...join_none that captures a loop variable,
    // the bench top stays out of Verilator's root class, and its process is
    // then compiled with optimization for half an hour in every build.
    fork
      stop_sequence(0, 22, 200000.0);
      stop_sequence(1, 22, 200000.0);
      stop_sequence(2, 22, 200000.0);
      ring_traffic(220000.0);
      gate_sequence(0);
      gate_sequence(1);
      if (channels > 2)
        gate_sequence(2);
      if (channels > 3)
        gate_sequence(3);
      if (channels > 4)
        gate_sequence(4);
    join
    note($sformatf("stops: clk_pkt %0d lost %0d paused, clk_ts %0d lost %0d paused, clk_ring %0d lost %0d paused",
                   u_clk_pkt.losses, u_clk_pkt.pauses, u_clk_ts.losses, u_clk_ts.pauses,
                   u_clk_ring.losses, u_clk_ring.pauses));
    wait_streams(150000.0, "stop_restart");
    #10000.0;
    for (int k = 0; k < int'(channels); k++)
      close_session(k);
    idle_stops();
    history_sweep();
    report_stops();
    u_ring.read_expect(REG_RECORD_DROPS, 0, 32'hFFFF, "RECORD_DROPS");
    if (u_clk_pkt.losses + u_clk_pkt.pauses < 20 || u_clk_ts.losses + u_clk_ts.pauses < 20 ||
        u_clk_ring.losses + u_clk_ring.pauses < 20)
      fail("fewer than 20 stops of a clock");
    finish_run();
  endtask

  // resets: commanded resets alone and together, mid-traffic

  function automatic string when_text(bit flag, string text);
    return flag ? text : "";
  endfunction

  // a packet of an unknown stream whose tail is itself a packet of stream k;
  // the source stalls before its fourth beat
  function automatic void inject_trap(int k);
    logic [31:0] words [$];
    words.push_back({4'h1, 4'h0, 2'b00, 2'b11, 4'h0, 16'd20});
    words.push_back(32'h0000_0EEE);
    words.push_back(32'h0);
    words.push_back(32'h0);
    words.push_back(32'h7FFF_7FFF);
    words.push_back(32'h8001_8001);
    words.push_back({4'h1, 4'h0, 2'b00, 2'b11, 4'h0, 16'd14});
    words.push_back({16'h0, stream_id(k)});
    words.push_back(session_t0[k][63:32]);
    words.push_back(session_t0[k][31:0]);
    for (int i = 0; i < 10; i++)
      words.push_back(random32());
    u_source.inject(words, -1, 8'hFF, 3);
  endfunction

  task automatic wait_trap_held(realtime timeout_ns);
    realtime deadline = $realtime + timeout_ns;
    while (!(u_source.loaded && !u_source.is_stream && u_source.hold_beat == 3 &&
             u_source.beat_index == 3 && !u_source.pending)) begin
      if ($realtime > deadline) begin
        fail("source never reached the stalled beat");
        break;
      end
      @(negedge clk_pkt);
    end
  endtask

  task automatic stall_record_frame(realtime timeout_ns);
    realtime deadline = $realtime + timeout_ns;
    u_sink.stall_at_word = random_range(1, 7);
    while (!u_sink.stalling && $realtime < deadline)
      @(negedge clk_pkt);
    if (!u_sink.stalling)
      fail("no record frame to stall");
  endtask

  task automatic check_count(int domain, logic [31:0] previous, int unsigned commands);
    logic [31:0] status_word;
    reset_status(domain, status_word);
    if (status_word[31:16] != previous[31:16] + commands || status_word[0])
      fail($sformatf("domain %0d: STATUS %h after %0d command(s), was %h", domain, status_word,
                     commands, previous));
  endtask

  // first-cycle accesses after a reset

  // Release rst_n at a falling edge of clk_ring with a write of SCRATCH on
  // ring_in, so that the first rising edge after the release takes its first
  // word. The ring node is still in reset at that edge, so the write must get
  // no response and change nothing. Its later words that arrive once the node
  // is out of reset pass as words outside frames. With zero-delay flops the
  // node already takes the word at the edge that releases its synchronizer,
  // so a simulation passes three words where silicon passes two.
  task automatic release_with_request(output string outcome);
    logic [15:0] words [4];
    int passed;
    @(negedge clk_ring);
    rst_n = 1;
    outputs_live = 1;
    note("rst_n released");
    outcome = "none";
    if (!first_access)
      return;
    words = '{{4'h1, 4'hF, 8'h00}, REG_SCRATCH, FIRST_WRITE[31:16], FIRST_WRITE[15:0]};
    u_ring.lock = 1;
    u_ring.frame_word.delete();
    u_ring.frame_cycle.delete();
    u_ring.loose_word.delete();
    u_ring.send_frame(words[0], words[1], words[2], words[3], 1);
    repeat (16)
      @(posedge clk_ring);
    #0.01;

    // check what came back
    passed = u_ring.loose_word.size();
    if (u_ring.frame_word.size() != 0)
      fail($sformatf("ring request in the first cycle after rst_n answered with %h",
                     u_ring.frame_word[0][0]));
    if (passed > 3)
      fail($sformatf("%0d loose words after the request at the release of rst_n", passed));
    for (int i = 0; i < passed && i < 3; i++)
      if (u_ring.loose_word[i] != words[4 - passed + i])
        fail($sformatf("loose word %h after the request at the release of rst_n, expected %h",
                       u_ring.loose_word[i], words[4 - passed + i]));
    if (u_ring.frame_word.size() != 0)
      outcome = "ring request answered";
    else
      outcome = $sformatf("ring request not taken, %0d of its words passed", passed);
    u_ring.frame_word.delete();
    u_ring.frame_cycle.delete();
    u_ring.loose_word.delete();
    u_ring.lock = 0;
  endtask

  // A core-side read whose first word meets the first clk_ring edge after a
  // core pulse. It is answered with status 0, or with 1 while the ring side
  // still sees the core in reset, and PERF_CYCLES reads 0 either way.
  task automatic read_after_pulse(longint unsigned response_at, int unsigned length,
                                  output string outcome);
    logic [31:0] data;
    int status;
    outcome = "none";
    if (!first_access)
      return;
    u_ring.send_not_before = response_at + length + 1;
    u_ring.read(REG_PERF_CYCLES, data, status);
    u_ring.send_not_before = 0;
    if (u_ring.request_cycle != response_at + length + 1)
      fail($sformatf("core-side read started %0d ring cycles after the core pulse, not in the first",
                     u_ring.request_cycle - response_at - length));
    if (!((status == ST_OK || status == ST_CORE_RESET) && data == 0))
      fail($sformatf("core-side read right after the core pulse: status %0d data %h", status, data));
    outcome = $sformatf("ring read answered with status %0d", status);
  endtask

  // pkt_in_tready through a pkt reset. The port closes before the domain is
  // held and stays closed for at least RST_LENGTH (20 clk_pkt cycles), so a
  // beat that waits from the fourth edge of the closed spell on, or from a
  // time at which the domain is known to be in reset, is offered in the
  // first clk_pkt cycle after the release. While watched, every spell of 8
  // edges or more must have such a beat, taken at the edge that opens it.
  localparam int SPELL_LEAST = 8;
  localparam int OFFER_LAG = 4;
  bit pkt_watch = 0;
  bit pkt_watch_cut = 0;
  realtime watch_from = 0.0;
  realtime offer_deadline = 0.0;
  realtime spell_since = 0.0;
  realtime valid_since = 0.0;
  int unsigned spell_edges = 0;
  int unsigned spell_longest = 0;
  int unsigned saved_gap = 0;

  always @(posedge early_pkt) begin
    realtime limit;
    if (!pkt_in_tready) begin
      if (spell_edges == 0)
        spell_since = $realtime;
      spell_edges++;
      if (!pkt_in_tvalid)
        valid_since = 0.0;
      else if (valid_since == 0.0)
        valid_since = $realtime;

      // offer the tail of a stalled packet once two closed edges show the cut
      if (pkt_watch_cut && spell_edges == 2 && spell_since >= watch_from) begin
        u_source.release_hold = 1;
        pkt_watch_cut = 0;
      end
    end else begin
      if (pkt_watch && spell_edges >= SPELL_LEAST) begin
        limit = (spell_since > watch_from ? spell_since : watch_from) +
                OFFER_LAG * u_clk_pkt.period_ns;
        if (offer_deadline > limit)
          limit = offer_deadline;
        if (spell_edges > spell_longest)
          spell_longest = spell_edges;
        if (!pkt_in_tvalid || valid_since == 0.0 || valid_since > limit)
          fail($sformatf("pkt_in_tready closed for %0d edges without a beat waiting from %.1f ns",
                         spell_edges, limit));
      end
      spell_edges = 0;
      valid_since = 0.0;
    end
  end

  task automatic pkt_watch_start(bit cut);
    spell_longest = 0;
    offer_deadline = 0.0;
    if (!first_access)
      return;
    saved_gap = u_source.gap_percent;
    u_source.gap_percent = 0;
    watch_from = $realtime;
    pkt_watch_cut = cut;
    pkt_watch = 1;
  endtask

  // end the watch at the first edge with the port open after the restart
  task automatic pkt_watch_end(output string outcome);
    realtime deadline = $realtime + 20000.0;
    outcome = "none";
    if (!pkt_watch)
      return;
    while (!pkt_in_tready && $realtime < deadline)
      @(posedge early_pkt);
    @(posedge early_pkt);
    pkt_watch = 0;
    pkt_watch_cut = 0;
    u_source.gap_percent = saved_gap;
    if (real'(spell_longest) < RESET_MIN_CYCLES * u_clk_ring.period_ns / u_clk_pkt.period_ns)
      fail($sformatf("pkt_in_tready closed for %0d edges at most through a pkt reset", spell_longest));
    outcome = "packet held off and taken";
  endtask

  // Hold ts_tx_epoch high from a reset command until the time domain is seen
  // released, and 16 edges more. The first edge after the release cannot be
  // seen at the ports, and is taken to lie within the first 8 of them. The
  // whole pulse is one epoch, timed at that edge.
  task automatic train_start();
    if (!first_access || !pulse_case_on("release"))
      return;
    note("strobe case release: ts_tx_epoch high through the release of the time domain");
    u_station.hold_edges = 0;
    u_station.hold = 1;
  endtask

  task automatic train_stop(output string outcome);
    outcome = "none";
    if (!u_station.hold)
      return;
    wait_links(40000.0);
    release_seen();
    repeat (2 * RELEASE_MARGIN_EDGES)
      @(posedge clk_ts);
    u_station.hold = 0;
    note($sformatf("ts strobe high at %0d edges through the release, the last at %h",
                   u_station.hold_edges, u_station.hold_last));
    outcome = "ts strobe at every edge through the release";
  endtask

  task automatic reset_packet_domain(bit cut_frame, bit cut_packet);
    logic [31:0] previous;
    string access;
    int unsigned open_edges = 0;
    realtime deadline;
    int unsigned pads = padded_frames;
    int k = random_range(0, channels - 1);
    note($sformatf("pkt reset%s%s", when_text(cut_frame, ", record frame stalled"),
                   when_text(cut_packet, ", ingress packet stalled")));
    reset_status(DOM_PKT, previous);
    pad_allowed_until = 1.0e12;

    // stall a record frame first, because a stalled ingress starves the channels
    if (cut_frame)
      stall_record_frame(30000.0);
    if (cut_packet) begin
      inject_trap(k);
      wait_trap_held(30000.0);
    end
    #(random_real(0.0, cut_frame ? 500.0 : 2000.0));

    // Let the storage drain behind the stalled packet, so that the port stays
    // open until the quiesce and its first closed spell is the cut.
    deadline = $realtime + 20000.0;
    while (cut_packet && open_edges < 32 && $realtime < deadline) begin
      @(posedge early_pkt);
      open_edges = pkt_in_tready ? open_edges + 1 : 0;
    end
    pkt_watch_start(cut_packet);
    u_ring.write_ok(reg_reset(DOM_PKT, 1), RESET_KEY);
    // hold the stall past the 256-cycle quiesce limit, so the frame is cut
    if (cut_frame) begin
      #(random_real(4400.0, 6000.0));
      u_sink.release_stall = 1;
    end
    wait_not_busy(DOM_PKT, 40000.0);
    pkt_watch_end(access);
    if (cut_packet && !first_access)
      u_source.release_hold = 1;
    check_count(DOM_PKT, previous, 1);
    note($sformatf("STAT reset pkt alone, %0d ring cycles, mid-traffic%s%s; first cycle: %s",
                   RESET_MIN_CYCLES, when_text(cut_frame, ", record frame cut"),
                   when_text(cut_packet, ", ingress packet cut"), access));
    #3000.0;
    pad_allowed_until = $realtime + 2000.0;
    if (cut_frame && padded_frames != pads + 1)
      fail($sformatf("%0d padded frames after a cut record frame", padded_frames - pads));
    if (!cut_frame && padded_frames != pads)
      fail("padded frame after a pkt reset at a record boundary");
  endtask

  // The random strobes stay blocked for 16 us after the pulse through the
  // release, so that records whose receive times follow it pair with its
  // epoch.
  task automatic reset_time_domain();
    logic [31:0] previous;
    string access;
    int window;
    note("ts reset");
    reset_status(DOM_TS, previous);
    time_window_open();
    window = clear_start_ts.size() - 1;
    #(random_real(0.0, 2000.0));
    u_ring.write_ok(reg_reset(DOM_TS, 1), RESET_KEY);
    train_start();
    wait_not_busy(DOM_TS, 40000.0);
    train_stop(access);
    check_count(DOM_TS, previous, 1);
    note($sformatf("STAT reset ts alone, %0d ring cycles, mid-traffic; first cycle: %s",
                   RESET_MIN_CYCLES, access));
    #1000.0;
    time_window_close();
    if (access != "none") begin
      strobe_blocked = 1;
      #16000.0;
      strobe_blocked = 0;
      report_release(window, "release");
    end
  endtask

  // core reset, alone or with pkt and ts; the streams start again after it
  task automatic reset_core_domain(bit together, bit long_pulse, bit cut_frame, bit cut_packet);
    logic [31:0] previous [3];
    logic [31:0] data;
    logic [31:0] cycles;
    logic [31:0] issued;
    int status;
    int unsigned length = long_pulse ? 100 : RESET_MIN_CYCLES;
    longint unsigned response_at;
    realtime released_at;
    string access;
    string pkt_access;
    string ts_access;
    logic [31:0] words [$];
    int k = random_range(0, channels - 1);
    note($sformatf("core reset%s, %0d ring cycles%s%s", when_text(together, " with pkt and ts"),
                   length, when_text(cut_frame, ", record frame stalled"),
                   when_text(cut_packet, ", ingress packet stalled")));
    for (int d = 0; d < 3; d++)
      reset_status(d, previous[d]);
    if (long_pulse)
      u_ring.write_ok(reg_reset(DOM_CORE, 3), length);

    // stall a record frame, then bring the ingress to a boundary or stall it
    // inside a trap packet
    pad_allowed_until = 1.0e12;
    if (cut_frame)
      stall_record_frame(30000.0);
    if (cut_packet) begin
      inject_trap(k);
      wait_trap_held(30000.0);
      u_source.hold_new = 1;
    end else begin
      u_source.hold_new = 1;
      while (u_source.loaded)
        @(negedge clk_pkt);
    end
    time_window_open();
    #(random_real(0.0, cut_frame ? 500.0 : 2000.0));

    // The pkt and ts commands go first, so that all three domains are in
    // reset when the core pulse ends and a read can follow it at once.
    if (together) begin
      u_ring.write_ok(reg_reset(DOM_PKT, 1), RESET_KEY);
      u_ring.write_ok(reg_reset(DOM_TS, 1), RESET_KEY);
      train_start();
    end
    u_ring.write_ok(reg_reset(DOM_CORE, 1), RESET_KEY);
    response_at = u_ring.response_cycle;
    for (int c = 0; c < int'(channels); c++) begin
      stream_on[c] = 0;
      stream_void[c] = 1;
      session_truncated[c] = 1;
    end

    // offer a packet of an unknown stream from the core pulse on
    if (together && first_access) begin
      pkt_watch_start(0);
      offer_deadline = $realtime + length * u_clk_ring.period_ns;
      words = '{32'h1030_0005, 32'h0000_0E0F, 32'h0, 32'h0, 32'h0003_0003};
      u_source.inject(words);
      u_source.hold_new = 0;
    end
    if (long_pulse) begin
      u_ring.read(REG_PERF_CYCLES, data, status);
      if (status != ST_CORE_RESET || data != 0)
        fail($sformatf("core-side read in core reset: status %0d data %h", status, data));
      u_ring.read_expect(REG_LINK_STATUS, 32'h79, 32'h79, "LINK_STATUS in core reset");
      reset_status(DOM_CORE, data);
      if (!data[0])
        fail("core reset: BUSY 0 during the pulse");
    end
    read_after_pulse(response_at, length, access);
    if (cut_frame) begin
      #(random_real(500.0, 1500.0));
      u_sink.release_stall = 1;
    end
    wait_not_busy(DOM_CORE, 40000.0);
    released_at = $realtime;
    if (together) begin
      wait_not_busy(DOM_PKT, 40000.0);
      wait_not_busy(DOM_TS, 40000.0);
    end
    wait_links(40000.0);
    check_count(DOM_CORE, previous[0], 1);
    if (together) begin
      check_count(DOM_PKT, previous[1], 1);
      check_count(DOM_TS, previous[2], 1);
      pkt_watch_end(pkt_access);
      train_stop(ts_access);
      access = {access, "; ", pkt_access, "; ", ts_access};
    end
    note($sformatf("STAT reset core%s, %0d ring cycles; first cycle: %s",
                   when_text(together, " with pkt and ts"), length, access));
    if (long_pulse)
      u_ring.write_ok(reg_reset(DOM_CORE, 3), RESET_MIN_CYCLES);

    // the stalled packet ends and is discarded, then every stream restarts
    if (cut_packet)
      u_source.release_hold = 1;
    while (u_source.loaded)
      @(negedge clk_pkt);
    #1000.0;
    if (together && first_access)
      u_ring.read_expect(REG_DROP_UNKNOWN, 1, 32'hFFFF, "DROP_UNKNOWN after the resets together");
    for (int c = 0; c < int'(channels); c++)
      close_session(c);
    time_window_close();
    pad_allowed_until = $realtime + 3000.0;
    perf_snapshot(cycles, issued, 1);
    if (cycles == 0 || real'(cycles) * core_period_ns > $realtime - released_at + 2000.0)
      fail($sformatf("PERF_CYCLES %0d, %.0f ns after the core reset", cycles,
                     $realtime - released_at));
    if (issued != 0)
      fail($sformatf("PERF_SAMPLES %0d before any stream restarted", issued));
    u_source.hold_new = 0;
    for (int c = 0; c < int'(channels); c++)
      start_session(c, 1024 + random_range(0, 15));
  endtask

  // Read the newest prompt and tone words of channel k at the write
  // pointers given and compare them with its newest records. No reset
  // writes a history memory, so the words stay those of the last dumps.
  task automatic check_newest_history(int k, logic [31:0] pointers, string what);
    logic [31:0] data;
    logic [31:0] want;
    int unsigned matched = 0;
    for (int t = 0; t < 2; t++) begin
      read_history(k, t[0], history_address(pointers, t[0], 0), data);
      want = history_want(k, t[0], 0);
      if (data == want)
        matched++;
      else
        fail($sformatf("channel %0d newest %s word %s: %h, expected %h", k, memory_name(t[0]),
                       what, data, want));
    end
    note($sformatf("STAT history read %s: %0d of 2 words matched", what, matched));
  endtask

  // Each reset while every gate is closed, with an access in the first cycle
  // after it and a history read once the gates are closed again. The pkt
  // reset is held long enough to enable a channel in the hold and offer a
  // packet of its stream 2 us after that, which waits through the closed
  // spell of pkt_in_tready and must give its records. The ts reset has
  // strobes through its release, the core pulse a core-side read right
  // after it, and rst_n a ring request and a packet of a disabled stream.
  localparam int PKT_HOLD_CYCLES = 200;

  task automatic resets_gates_closed();
    realtime quiet_at;
    realtime enabled_at;
    realtime deadline;
    logic [31:0] previous;
    logic [31:0] data;
    logic [31:0] pointers;
    logic [31:0] words [$];
    longint unsigned response_at;
    string access;
    string ring_access;
    int unsigned hold_reads = 0;
    int k = random_range(0, channels - 1);
    int unsigned limit = ((expected[k][8] / PKT_SAMPLES) + 1) * PKT_SAMPLES;
    disable_all(quiet_at, 0);
    await_gates_closed(quiet_at, "before the resets with the gates closed");

    // pkt reset, held for PKT_HOLD_CYCLES ring cycles
    u_ring.write_ok(reg_reset(DOM_PKT, 3), PKT_HOLD_CYCLES);
    expect_gates(3'b000, 3'b111, "before the pkt reset with the gates closed");
    reset_status(DOM_PKT, previous);
    pkt_watch_start(0);
    u_ring.write_ok(reg_reset(DOM_PKT, 1), RESET_KEY);
    deadline = $realtime + 20000.0;
    do begin
      read_gates(data);
      check_held_read(data, hold_reads, "by a pkt reset with the gates closed");
    end while (!data[3] && $realtime < deadline);
    if (!data[3])
      fail("LINK_STATUS[3] never showed the hold of the pkt reset");

    // enable channel k in the hold, then read through the hold for 2 us
    gated_on[k]++;
    enable_shadow = 32'h1 << k;
    u_ring.write_ok(REG_CH_ENABLE, enable_shadow);
    enabled_at = $realtime;
    while ($realtime < enabled_at + 2000.0 && data[3]) begin
      read_gates(data);
      check_held_read(data, hold_reads, "by a pkt reset with a channel enabled in the hold");
    end
    if ($realtime < enabled_at + 2000.0)
      #(enabled_at + 2000.0 - $realtime);
    if (first_access) begin
      start_session(k, limit);
      offer_deadline = $realtime + 2.0 * u_clk_pkt.period_ns + 1.0;
    end
    read_gates(data);
    check_held_read(data, hold_reads, "with a packet waiting");
    if (!data[3])
      fail("the hold of the pkt reset ended before the packet was offered");
    if (hold_reads < 2)
      fail($sformatf("%0d reads showed the hold of the pkt reset", hold_reads));
    wait_not_busy(DOM_PKT, 40000.0);
    pkt_watch_end(access);
    if (!first_access)
      start_session(k, limit);
    check_count(DOM_PKT, previous, 1);
    expect_gates(3'b111, 3'b111, "after the pkt restart with a channel enabled");
    u_ring.write_ok(reg_reset(DOM_PKT, 3), RESET_MIN_CYCLES);

    // the records of that packet's stream, then every gate closed again
    wait_streams_of(k, 60000.0);
    stream_on[k] = 0;
    disable_all(quiet_at, 0);
    close_session(k);
    await_gates_closed(quiet_at, "after a pkt reset with the gates closed");
    u_ring.read_ok(reg_hist_wptr(k), pointers);
    check_newest_history(k, pointers, "after the pkt reset with the gates closed");
    u_ring.read_expect(REG_DROP_DISABLED, 0, 32'hFFFF, "DROP_DISABLED after the pkt reset");
    note($sformatf("STAT reset pkt with the gates closed, %0d ring cycles, channel enabled in the hold; first cycle: %s",
                   PKT_HOLD_CYCLES, access));

    // ts reset, with strobes through the release
    expect_gates(3'b000, 3'b111, "before the ts reset with the gates closed");
    time_window_open();
    reset_status(DOM_TS, previous);
    u_ring.write_ok(reg_reset(DOM_TS, 1), RESET_KEY);
    train_start();
    wait_not_busy(DOM_TS, 40000.0);
    train_stop(access);
    check_count(DOM_TS, previous, 1);
    time_window_close();
    note({"STAT reset ts with the gates closed; first cycle: ", access});
    await_gates_closed($realtime, "after a ts reset with the gates closed");
    check_newest_history(k, pointers, "after the ts reset with the gates closed");

    // core reset at its minimum length, a core-side read right after it
    expect_gates(3'b000, 3'b111, "before the core reset with the gates closed");
    reset_status(DOM_CORE, previous);
    u_ring.write_ok(reg_reset(DOM_CORE, 1), RESET_KEY);
    response_at = u_ring.response_cycle;
    read_after_pulse(response_at, RESET_MIN_CYCLES, access);
    wait_not_busy(DOM_CORE, 40000.0);
    wait_links(40000.0);
    check_count(DOM_CORE, previous, 1);
    note({"STAT reset core with the gates closed; first cycle: ", access});
    await_gates_closed($realtime, "after a core reset with the gates closed");
    check_newest_history(k, pointers, "after the core reset with the gates closed");

    // rst_n for 4 clk_ring cycles, with a packet of channel 0's reset stream waiting
    expect_gates(3'b000, 3'b111, "before rst_n with the gates closed");
    pkt_watch_start(0);
    @(negedge clk_ring);
    rst_n = 0;
    if (first_access) begin
      words = '{32'h1030_0005, 32'h0000_0000, 32'h0, 32'h0, 32'h0004_0004};
      u_source.inject(words);
    end
    repeat (3)
      @(negedge clk_ring);
    release_with_request(ring_access);
    repeat (4)
      @(posedge clk_ring);
    u_ring.read_expect(REG_ID, BLOCK_ID_VALUE, 32'hFFFF_FFFF, "ID after rst_n");
    if (first_access)
      u_ring.read_expect(REG_SCRATCH, 0, 32'hFFFF_FFFF, "SCRATCH after the write at the release of rst_n");
    wait_links(40000.0);
    pkt_watch_end(access);
    enable_shadow = 0;
    await_gates_closed($realtime, "after rst_n with the gates closed");
    u_ring.read_expect(REG_LINK_STATUS, 6, 32'hFFFF_FFFF, "LINK_STATUS after rst_n");
    if (first_access)
      u_ring.read_expect(REG_DROP_DISABLED, 1, 32'hFFFF, "DROP_DISABLED after rst_n");
    note({"STAT reset rst_n for 160 ns with the gates closed; first cycle: ", ring_access, "; ", access});
    check_newest_history(k, pointers, "after rst_n with the gates closed");
  endtask

  task automatic traffic_gap();
    u_sink.ready_percent = random_range(60, 100);
    u_source.gap_percent = random_range(0, 10);
    #(random_real(8000.0, 20000.0));
  endtask

  task automatic run_resets();
    load_cases();
    bring_up();
    note({"STAT reset rst_n at the start of the run; first cycle: ", start_access});
    configure();
    enable_shadow = all_channels();
    enable_and_start(all_channels(), all_channels());
    traffic_gap();
    reset_packet_domain(0, 0);
    traffic_gap();
    reset_time_domain();
    traffic_gap();
    reset_packet_domain(1, 0);
    traffic_gap();
    reset_packet_domain(0, 1);
    traffic_gap();
    reset_core_domain(0, 1, 0, 0);
    traffic_gap();
    reset_core_domain(0, 0, 1, 1);
    traffic_gap();
    reset_packet_domain(1, 1);
    traffic_gap();
    reset_core_domain(1, 0, 1, 0);
    traffic_gap();
    reset_races();
    wait_streams(150000.0, "resets");
    #5000.0;
    for (int c = 0; c < int'(channels); c++)
      close_session(c);
    u_ring.read_expect(REG_RECORD_DROPS, 0, 32'hFFFF, "RECORD_DROPS");
    resets_gates_closed();
    finish_run();
  endtask

  // disable_midtraffic: one channel disabled while its stream keeps coming

  task automatic measure_window(realtime span_ns, output real msps);
    logic [31:0] cycles_a;
    logic [31:0] samples_a;
    logic [31:0] cycles_b;
    logic [31:0] samples_b;
    int tries = 0;
    perf_snapshot(cycles_a, samples_a, 1);
    #(span_ns);
    do begin
      perf_snapshot(cycles_b, samples_b, 0);
      tries++;
      if ((cycles_b - cycles_a) % 5 != 0)
        #(random_real(0.0, 200.0));
    end while ((cycles_b - cycles_a) % 5 != 0 && tries < 40);
    u_ring.read_ok(REG_PERF_SAMPLES, samples_b);
    msps = real'(samples_b - samples_a) * 1000.0 / (real'(cycles_b - cycles_a) * core_period_ns);
    if ((cycles_b - cycles_a) % 5 != 0)
      fail("no snapshot window of whole slot rounds");
  endtask

  task automatic run_disable_midtraffic();
    int c;
    int unsigned sent_at_disable;
    int unsigned dropped;
    int unsigned after;
    real msps;
    realtime deadline;
    load_cases();
    bring_up();
    configure();
    enable_shadow = all_channels();
    enable_and_start(all_channels(), all_channels());
    while (samples_least() < 1024)
      #1000.0;
    c = random_range(0, channels - 1);
    session_truncated[c] = 1;
    set_enable(c, 0);
    sent_at_disable = u_source.packets_sent[c];
    note($sformatf("channel %0d disabled while its stream keeps coming", c));
    #5000.0;
    measure_window(80000.0, msps);
    note($sformatf("rate of the other channels: %.4f MS/s", msps));
    if (msps < 15.0 * (channels - 1))
      fail($sformatf("the other channels lost rate: %.4f MS/s", msps));

    // the disabled stream runs to its end; then every stream is idle
    deadline = $realtime + 200000.0;
    for (int k = 0; k < int'(channels); k++)
      while ((committed[k] < sample_limit[k] || (k != c && !session_complete(k))) &&
             $realtime < deadline)
        #1000.0;
    #5000.0;
    stream_on[c] = 0;
    close_session(c);
    after = u_source.packets_sent[c] - sent_at_disable;
    u_ring.read_ok(REG_DROP_DISABLED, dropped);
    note($sformatf("DROP_DISABLED %0d, %0d packets sent after the disable", dropped, after));
    if (dropped > after || dropped + 2 < after)
      fail($sformatf("DROP_DISABLED %0d for %0d packets sent after the disable", dropped, after));
    u_ring.read_expect(REG_DROP_MALFORMED, 0, 32'hFFFF_FFFF, "DROP_MALFORMED");
    u_ring.read_expect(REG_DROP_UNKNOWN, 0, 32'hFFFF_FFFF, "DROP_UNKNOWN");

    // enable it again by the rules and check a fresh stream
    for (int k = 0; k < int'(channels); k++)
      close_session(k);
    set_enable(c, 1);
    #2000.0;
    start_session(c, 1024 + random_range(0, 15));
    wait_streams_of(c, 120000.0);
    u_ring.read_expect(REG_DROP_DISABLED, dropped, 32'hFFFF_FFFF, "DROP_DISABLED after enable");
    engine_cycles();
    first_beats();
    for (int g = 0; g < 3; g++)
      note(gate_stat(g));
    u_ring.read_expect(REG_RECORD_DROPS, 0, 32'hFFFF, "RECORD_DROPS");
    disable_tail_cases();
    drain_bound_cases();
    drain_hold_cases();
    finish_run();
  endtask

  // Every channel is disabled in mid-traffic and enabled again, so the root
  // gates close and open. The first disable comes as the last packets are
  // committed, so samples are still queued and the channels drain them with
  // every record, and a packet of an unknown stream is held open across it,
  // which keeps the storage clock enabled up to its tlast. The second comes once
  // every sample has been issued, with dumps and records still in flight, so
  // no record may be lost. The second enable is written while a packet of a
  // disabled stream is held open. Its first beat came before the change, so
  // it is dropped and counted, and the stream starts again after it.
  task automatic engine_cycles();
    realtime disabled_at;
    realtime deadline;
    logic [31:0] drops_before;
    logic [31:0] words [$];
    int j;
    disable_all(disabled_at, 0);
    await_gates_closed(disabled_at, "with every channel disabled and idle");
    for (int round = 0; round < 3; round++) begin
      if (round == 1) begin
        j = random_range(0, channels - 1);
        u_ring.read_ok(REG_DROP_DISABLED, drops_before);
        u_source.stream_hold_beat = 3;
        start_session(j, PKT_SAMPLES);
        wait_stream_held(30000.0);
      end
      enable_and_read_gates(all_channels(), "an enable of every channel");
      if (round == 1) begin
        u_source.release_hold = 1;
        await_source_idle();
        u_source.hold_new = 0;
        #1000.0;
        u_ring.read_expect(REG_DROP_DISABLED, drops_before + 1, 32'hFFFF,
                           "DROP_DISABLED after a packet open across the enable");
        note($sformatf("packet of channel %0d open across the enable of every channel, dropped", j));
      end
      #2000.0;
      for (int k = 0; k < int'(channels); k++)
        start_session(k, round < 2 ? 4096 : 640 + random_range(0, 15));
      note("every channel enabled, streams from sample 0");
      if (round == 2)
        break;
      #(random_real(8000.0, 16000.0));
      quiet_streams();
      if (round == 0) begin
        u_ring.read_ok(REG_DROP_UNKNOWN, drops_before);
        words = '{32'h1030_0014, 32'h0000_0EEE};
        for (int w = 2; w < 20; w++)
          words.push_back(random32());
        u_source.inject(words, -1, 8'hFF, 3);
        wait_trap_held(30000.0);
      end
      if (round == 1)
        #3000.0;
      for (int k = 0; k < int'(channels); k++)
        stream_on[k] = 0;
      disable_all(disabled_at, round == 0 ? 1 : 0);
      if (round == 0)
        note("every channel disabled, samples queued, a packet of an unknown stream open");
      else
        note("every channel disabled, records in flight");
      if (round == 0) begin
        // the storage clock closes at the edge after the tlast
        #1000.0;
        expect_gates(3'b100, 3'b100, "with a packet of an unknown stream still open");
        u_source.release_hold = 1;
        deadline = $realtime + 20000.0;
        while (u_source.loaded && $realtime < deadline)
          @(posedge early_pkt);
        repeat (2)
          @(posedge early_pkt);
        expect_gates(3'b000, 3'b100, "after the tlast of the packet open across the disable");
        #1000.0;
        u_ring.read_expect(REG_DROP_UNKNOWN, drops_before + 1, 32'hFFFF,
                           "DROP_UNKNOWN after the packet open across the disable");
      end
      await_gates_closed(disabled_at, "with every channel disabled and every record sent");
      for (int k = 0; k < int'(channels); k++) begin
        close_session(k);
        check_history(k, 0);
      end
    end
    wait_streams(120000.0, "engine gate");
    #5000.0;
    for (int k = 0; k < int'(channels); k++)
      close_session(k);
  endtask

  // wait until the source holds the next stream packet before its beat 3
  task automatic wait_stream_held(realtime timeout_ns);
    realtime deadline = $realtime + timeout_ns;
    while (!(u_source.loaded && u_source.is_stream && u_source.beat_index == 3 &&
             !u_source.pending)) begin
      if ($realtime > deadline) begin
        fail("source never reached the stalled beat of the stream packet");
        break;
      end
      @(negedge clk_pkt);
    end
  endtask

  // First beats after an enable. From every channel disabled and the
  // storage clock read off, one channel is enabled and the first beat of a
  // packet of its stream is taken at clk_pkt edge n after the clk_ring edge
  // at which CH_ENABLE takes the write (edge 1 is the first clk_pkt edge
  // after it). Edges 1 to 3 must drop the packet and count it in
  // DROP_DISABLED, edge 4 may do either, and edges 5 and 6 must take it. A
  // dropped packet is sent again before the rest of the stream, so the
  // records come bit for bit in every try. Neither clock stops here, so the
  // edges follow from the clock periods.
  localparam int FIRST_BEAT_EDGES = 6;

  task automatic first_beat_try(int k, int n);
    int unsigned limit = ((expected[k][8] / PKT_SAMPLES) + 1) * PKT_SAMPLES;
    logic [31:0] drops_before;
    logic [31:0] drops_after;
    realtime change_at;
    realtime first_edge_at;
    realtime release_at;
    realtime disabled_at;
    realtime deadline;
    int taken_edge = 0;
    int unsigned drops;
    string verdict;
    expect_gates(3'b000, 3'b100, $sformatf("before the enable for a first beat at edge %0d", n));
    u_ring.read_ok(REG_DROP_DISABLED, drops_before);
    u_source.hold_new = 1;
    start_session(k, limit);
    gated_on[k]++;
    enable_shadow = 32'h1 << k;
    fork
      u_ring.write_ok(REG_CH_ENABLE, enable_shadow);
      begin
        // the fourth ring edge after the first word takes the new value
        @(posedge ring_in_sof);
        @(posedge clk_ring);
        change_at = $realtime + 4.0 * u_clk_ring.period_ns;
        first_edge_at = u_clk_pkt.last_rise_at;
        while (first_edge_at <= change_at)
          first_edge_at += u_clk_pkt.period_ns;

        // load the packet at the falling edge before edge n, and no other
        release_at = first_edge_at + (real'(n) - 1.75) * u_clk_pkt.period_ns;
        #(release_at - $realtime);
        u_source.hold_new = 0;
        @(negedge clk_pkt);
        #1.0;
        u_source.hold_new = 1;

        // the source was idle, so the first beat taken is the packet's first
        deadline = $realtime + 2000.0;
        while ($realtime < deadline) begin
          @(posedge early_pkt);
          if (pkt_in_tvalid && pkt_in_tready) begin
            taken_edge = int'(($realtime + 0.1 - first_edge_at) / u_clk_pkt.period_ns) + 1;
            break;
          end
        end
      end
    join
    if (taken_edge != n)
      fail($sformatf("first beat aimed at clk_pkt edge %0d after the CH_ENABLE change taken at edge %0d",
                     n, taken_edge));

    // the drop count, then the gates with a channel enabled
    await_source_idle();
    #1000.0;
    u_ring.read_ok(REG_DROP_DISABLED, drops_after);
    drops = drops_after - drops_before;
    if (drops > 1 || (n <= 3 && drops != 1) || (n >= 5 && drops != 0))
      fail($sformatf("DROP_DISABLED %0d higher after a first beat at clk_pkt edge %0d after the enable",
                     drops, taken_edge));
    expect_gates(3'b111, 3'b111, $sformatf("after an enable with a first beat at edge %0d", n));
    verdict = drops == 1 ? "dropped" : "taken";
    note($sformatf("STAT first beat at clk_pkt edge %0d after the CH_ENABLE change, channel %0d: %s, DROP_DISABLED %0d higher",
                   taken_edge, k, verdict, drops));

    // the stream, sent again from its first packet if that was dropped
    if (drops == 1)
      start_session(k, limit);
    u_source.hold_new = 0;
    wait_streams_of(k, 60000.0);
    stream_on[k] = 0;
    disable_all(disabled_at, 0);
    close_session(k);
    await_gates_closed(disabled_at, $sformatf("after the try with a first beat at edge %0d", n));
  endtask

  task automatic first_beats();
    realtime disabled_at;
    disable_all(disabled_at, 0);
    await_gates_closed(disabled_at, "before the first-beat tries");
    for (int n = 1; n <= FIRST_BEAT_EDGES; n++)
      first_beat_try((n - 1) % int'(channels), n);
  endtask

  // malformed: drops of each kind between good packets

  function automatic void packet_words(ref logic [31:0] words [$], input logic [3:0] kind,
                                       logic [1:0] tsf, int unsigned size_field,
                                       logic [31:0] stream, int unsigned count);
    words.delete();
    words.push_back({kind, 4'h0, 2'b00, tsf, 4'h0, 16'(size_field)});
    words.push_back(stream);
    words.push_back(32'h0000_0123);
    words.push_back(random32());
    while (words.size() < count)
      words.push_back(random32());
  endfunction

  task automatic run_malformed();
    logic [31:0] words [$];
    int unsigned malformed = 0;
    int unsigned unknown = 0;
    int unsigned kinds = 20;
    load_cases();
    bring_up();
    configure();
    enable_and_start(all_channels(), all_channels());
    for (int k = 0; k < int'(channels); k++)
      sample_limit[k] = 1536 - 5 * (k % 2);
    #10000.0;
    for (int i = 0; i < int'(kinds); i++) begin
      logic [31:0] stream = {16'h0, stream_id(random_range(0, channels - 1))};
      int keep_beat = -1;
      logic [7:0] keep_value = 8'hFF;
      bit is_unknown = 0;
      case (i)
        0: packet_words(words, 4'h1, 2'b11, 4, stream, 4);
        1: packet_words(words, 4'h1, 2'b11, 21, stream, 21);
        2: packet_words(words, 4'h1, 2'b11, 40, stream, 40);
        3: packet_words(words, 4'h1, 2'b11, 0, stream, 20);
        4: packet_words(words, 4'h1, 2'b11, 20, stream, 18);
        5: packet_words(words, 4'h1, 2'b11, 12, stream, 14);
        6: begin
          packet_words(words, 4'h1, 2'b11, 19, stream, 19);
          keep_beat = 9;
          keep_value = 8'hFF;
        end
        7: begin
          packet_words(words, 4'h1, 2'b11, 20, stream, 20);
          keep_beat = 9;
          keep_value = 8'h0F;
        end
        8: packet_words(words, 4'h0, 2'b11, 20, stream, 20);
        9: packet_words(words, 4'h2, 2'b11, 20, stream, 20);
        10: packet_words(words, 4'hF, 2'b11, 8, stream, 8);
        11: packet_words(words, 4'h1, 2'b00, 20, stream, 20);
        12: packet_words(words, 4'h1, 2'b10, 13, stream, 13);
        13: begin
          packet_words(words, 4'h1, 2'b11, 20, stream, 20);
          keep_beat = 1;
          keep_value = 8'h0F;
        end
        14: begin
          packet_words(words, 4'h1, 2'b11, 15, stream, 15);
          keep_beat = 3;
          keep_value = 8'h00;
        end
        15: packet_words(words, 4'h1, 2'b11, 30, stream, 30);
        16: begin
          packet_words(words, 4'h1, 2'b11, 20, 32'h0000_0999, 20);
          is_unknown = 1;
        end
        17: begin
          packet_words(words, 4'h1, 2'b11, 5, 32'h0000_FFFF, 5);
          is_unknown = 1;
        end
        18: begin
          packet_words(words, 4'h1, 2'b11, 11, 32'h0000_0000, 11);
          is_unknown = 1;
        end
        default: begin
          packet_words(words, 4'h1, 2'b11, 20,
                       channels < 5 ? {16'h0, stream_id(4)} : 32'h0000_0ABC, 20);
          is_unknown = 1;
        end
      endcase
      u_source.inject(words, keep_beat, keep_value, -1);
      if (is_unknown)
        unknown++;
      else
        malformed++;
      #(random_real(1500.0, 4000.0));
    end
    wait_streams(150000.0, "malformed");
    expect_counters(malformed, unknown, 0);
    note($sformatf("%0d malformed and %0d unknown packets dropped", malformed, unknown));
    u_ring.read_expect(REG_RECORD_DROPS, 0, 32'hFFFF, "RECORD_DROPS");
    finish_run();
  endtask

  // link_cases: directed cases of the stop and restart findings

  realtime ready_fell_at;
  realtime valid_fell_at;
  real reset_after_ns;
  real reset_after_least = 1.0e9;
  real reset_after_most = 0.0;
  int case_errors;

  // note when a packet port last fell
  always @(negedge pkt_in_tready)
    ready_fell_at = $realtime;

  always @(negedge pkt_out_tvalid)
    valid_fell_at = $realtime;

  function automatic void case_start(int number, int finding, string text);
    case_errors = errors;
    note($sformatf("case %0d, finding %0d: %s", number, finding, text));
  endfunction

  function automatic void case_end(int number, int finding);
    if (errors == case_errors)
      note($sformatf("case %0d, finding %0d: pass", number, finding));
    else
      note($sformatf("case %0d, finding %0d: ERROR, %0d errors", number, finding,
                     errors - case_errors));
  endfunction

  // phase of a time within the clk_core period
  function automatic real core_phase(realtime at);
    real offset = at - u_clk_core.last_rise_at;
    return offset - u_clk_core.period_ns * $floor(offset / u_clk_core.period_ns);
  endfunction

  // A loss must reset the packet domain after 16 core cycles without an
  // edge and no later than 273 ns after the last edge, inside the front
  // end's 300 ns.
  function automatic void check_reset_time(string port, real after_ns);
    reset_after_ns = after_ns;
    if (after_ns < reset_after_least)
      reset_after_least = after_ns;
    if (after_ns > reset_after_most)
      reset_after_most = after_ns;
    if (after_ns <= 16.0 * core_period_ns || after_ns > 273.0)
      fail($sformatf("%s fell %.1f ns after the last clk_pkt edge, outside %.1f to 273 ns",
                     port, after_ns, 16.0 * core_period_ns));
  endfunction

  // Stop clk_pkt after the coming edge so that the next rising edge follows
  // it by gap_ns, and return at the early sample of that edge. Only a reset
  // moves a port of the stopped domain, so a pause must leave both packet
  // ports as they were and a loss must have reset them.
  task automatic stop_link(real gap_ns);
    realtime last_edge;
    bit loss = gap_ns >= 300.0;
    bit ready_was;
    bit valid_was;
    fork
      u_clk_pkt.stop(gap_ns - u_clk_pkt.period_ns / 2.0);
    join_none
    @(negedge clk_pkt);
    last_edge = u_clk_pkt.last_rise_at;
    ready_was = pkt_in_tready;
    valid_was = pkt_out_tvalid;
    @(posedge early_pkt);
    if (!loss) begin
      if (pkt_in_tready != ready_was || pkt_out_tvalid != valid_was)
        fail($sformatf("%.1f ns pause: pkt_in_tready %b to %b, pkt_out_tvalid %b to %b", gap_ns,
                       ready_was, pkt_in_tready, valid_was, pkt_out_tvalid));
      return;
    end
    if (pkt_in_tready || pkt_out_tvalid)
      fail($sformatf("%.1f ns loss: pkt_in_tready %b, pkt_out_tvalid %b when clk_pkt returns",
                     gap_ns, pkt_in_tready, pkt_out_tvalid));
    if (ready_was && !pkt_in_tready)
      check_reset_time("pkt_in_tready", ready_fell_at - last_edge);
    if (valid_was && !pkt_out_tvalid)
      check_reset_time("pkt_out_tvalid", valid_fell_at - last_edge);
  endtask

  // Count the edges from the return of clk_pkt until pkt_in_tready rises.
  // A restart needs 16 edges in a row, so neither port may open earlier.
  task automatic await_restart(output int edges);
    realtime deadline = $realtime + 30000.0;
    edges = 1;
    while (!pkt_in_tready && $realtime < deadline) begin
      if (pkt_out_tvalid && edges <= 16)
        fail($sformatf("pkt_out_tvalid high at edge %0d after clk_pkt returned", edges));
      @(posedge early_pkt);
      edges++;
    end
    if (!pkt_in_tready)
      fail("pkt_in_tready still low 30 us after clk_pkt returned");
    else if (edges <= 16)
      fail($sformatf("pkt_in_tready high at edge %0d after clk_pkt returned", edges));
    else
      note($sformatf("restart at edge %0d after clk_pkt returned", edges));
  endtask

  // Stall the next stream packet before one of its beats. Returns at an
  // early sample with the packet open and pkt_in_tready high, which stays
  // high after the coming edge because no beat is offered.
  task automatic stall_ingress(int beat);
    realtime deadline = $realtime + 20000.0;
    u_source.stream_hold_beat = beat;
    do
      @(posedge early_pkt);
    while (!(u_source.loaded && u_source.is_stream && u_source.hold_beat == beat &&
             u_source.beat_index == beat && !pkt_in_tvalid && pkt_in_tready) &&
           $realtime < deadline);
    if ($realtime >= deadline)
      fail($sformatf("no stream packet stalled before beat %0d with pkt_in_tready high", beat));
  endtask

  // stall the record receiver before one word of a frame, with that word offered
  task automatic stall_egress(int word);
    realtime deadline = $realtime + 20000.0;
    u_sink.stall_at_word = word;
    do
      @(posedge early_pkt);
    while (!(u_sink.stalling && pkt_out_tvalid) && $realtime < deadline);
    if ($realtime >= deadline)
      fail($sformatf("no record frame stalled before word %0d", word));
  endtask

  // Wait for an early sample at which the ingress takes the last beat of a
  // stream packet. With full set, the storage must first have refused a
  // beat, so that committed packets are waiting in it.
  task automatic await_commit(bit full);
    realtime deadline = $realtime + 20000.0;
    bit refused = 0;
    forever begin
      @(posedge early_pkt);
      if (pkt_in_tvalid && !pkt_in_tready)
        refused = 1;
      if (pkt_in_tvalid && pkt_in_tready && pkt_in_tlast && u_source.is_stream &&
          (refused || !full))
        break;
      if ($realtime > deadline) begin
        fail("no packet committed into full ingress storage");
        break;
      end
    end
  endtask

  // wait for an early sample at which the receiver takes the last word of a record
  task automatic await_record_end();
    realtime deadline = $realtime + 20000.0;
    do
      @(posedge early_pkt);
    while (!(pkt_out_tvalid && pkt_out_tready && pkt_out_tlast) && $realtime < deadline);
    if ($realtime >= deadline)
      fail("no record taken");
  endtask

  task automatic await_source_idle();
    realtime deadline = $realtime + 20000.0;
    u_source.hold_new = 1;
    while (u_source.loaded && $realtime < deadline)
      @(posedge early_pkt);
    if (u_source.loaded)
      fail("source did not finish its packet");
  endtask

  // wait until every sample committed so far has its records
  task automatic settle(realtime timeout_ns);
    int unsigned mark [MAX_CHANNELS];
    realtime deadline = $realtime + timeout_ns;
    for (int k = 0; k < int'(channels); k++)
      mark[k] = committed[k];
    for (int k = 0; k < int'(channels); k++)
      while (record_next[k] < records_below(k, mark[k])) begin
        if ($realtime > deadline) begin
          fail($sformatf("channel %0d: %0d records of %0d after %0d samples", k, record_next[k],
                         records_below(k, mark[k]), mark[k]));
          break;
        end
        #200.0;
      end
  endtask

  // With the source idle, PERF_SAMPLES must reach the committed samples
  // and never pass them.
  task automatic check_issued(realtime timeout_ns);
    logic [31:0] cycles;
    logic [31:0] issued;
    logic [31:0] sent = 0;
    realtime deadline = $realtime + timeout_ns;
    for (int k = 0; k < int'(channels); k++)
      sent += committed[k];
    do begin
      perf_snapshot(cycles, issued, 1);
      if (issued < sent)
        #1000.0;
    end while (issued < sent && $realtime < deadline);
    if (issued != sent)
      fail($sformatf("PERF_SAMPLES %0d for %0d committed samples", issued, sent));
  endtask

  task automatic case_commit_loss();
    int edges;
    case_start(1, 1, "clk_pkt lost at the edge that commits a packet into full storage, back after 300 ns");
    await_commit(1);
    stop_link(300.0);
    await_restart(edges);
    settle(40000.0);
    case_end(1, 1);
  endtask

  task automatic case_resend();
    int edges;
    case_start(2, 2, "clk_pkt lost inside a packet and a record frame, both sent again after 300 ns");
    stall_egress(3);
    stall_ingress(4);
    stop_link(300.0);
    u_source.release_hold = 1;
    u_sink.release_stall = 1;
    await_restart(edges);
    settle(40000.0);
    u_ring.read_expect(REG_DROP_MALFORMED, 0, 32'hFFFF, "DROP_MALFORMED after the resend");
    case_end(2, 2);
  endtask

  task automatic case_pause_after_loss();
    int edges;
    case_start(3, 3, "150 ns pauses at edge 8 of a restart and after the first record acknowledged");
    stall_egress(5);
    stop_link(300.0);
    u_sink.release_stall = 1;
    repeat (7)
      @(posedge early_pkt);
    stop_link(150.0);
    await_restart(edges);
    await_record_end();
    stop_link(150.0);
    settle(40000.0);
    case_end(3, 3);
  endtask

  task automatic case_record_end_loss();
    int edges;
    case_start(4, 4, "clk_pkt lost at the edge that takes the last word of a record");
    stall_egress(7);
    u_sink.release_stall = 1;
    await_record_end();
    stop_link(300.0);
    await_restart(edges);
    settle(40000.0);
    case_end(4, 4);
  endtask

  // The quiesce closes the idle ingress first. The stalled record frame
  // then finishes at once, so its acknowledge count crosses just before
  // the packet side reports quiesced.
  task automatic case_record_end_quiesce();
    logic [31:0] previous;
    realtime deadline;
    case_start(5, 4, "pkt reset command, the last word of a record taken as the quiesce closes the ingress");
    stall_egress(7);
    await_source_idle();
    deadline = $realtime + 20000.0;
    while (!pkt_in_tready && $realtime < deadline)
      @(posedge early_pkt);
    reset_status(DOM_PKT, previous);
    fork
      u_ring.write_ok(reg_reset(DOM_PKT, 1), RESET_KEY);
      begin
        deadline = $realtime + 20000.0;
        do
          @(posedge early_pkt);
        while (pkt_in_tready && $realtime < deadline);
        u_sink.release_stall = 1;
        await_record_end();
      end
    join
    wait_not_busy(DOM_PKT, 40000.0);
    check_count(DOM_PKT, previous, 1);
    u_source.hold_new = 0;
    settle(40000.0);
    case_end(5, 4);
  endtask

  task automatic case_drain_release();
    int edges;
    case_start(6, 5, "clk_pkt lost one edge after a commit into full storage, then every committed sample counted once");
    await_commit(1);
    @(posedge early_pkt);
    stop_link(300.0);
    await_restart(edges);
    await_source_idle();
    check_issued(20000.0);
    u_source.hold_new = 0;
    settle(40000.0);
    case_end(6, 5);
  endtask

  // The second restart follows a loss with nothing committed, so it sets
  // the reference edge count. Each later loss comes one edge earlier than
  // the previous one, through the release step.
  task automatic case_release_loss();
    int reference;
    int edges;
    case_start(7, 6, "clk_pkt lost again at each of the 12 edges before a restart completes");
    stall_egress(2);
    await_source_idle();
    stop_link(300.0);
    u_sink.release_stall = 1;
    await_restart(edges);
    stop_link(300.0);
    await_restart(reference);
    stop_link(300.0);
    for (int k = 1; k <= 12; k++) begin
      for (int edge_count = 1; edge_count < reference - k; edge_count++) begin
        if ((pkt_in_tready || pkt_out_tvalid) && edge_count <= 16)
          fail($sformatf("packet port open at edge %0d after clk_pkt returned", edge_count));
        @(posedge early_pkt);
      end
      stop_link(300.0);
    end
    await_restart(edges);
    u_source.hold_new = 0;
    settle(40000.0);
    case_end(7, 6);
  endtask

  // The write response of a pkt reset command is held on the ring by a
  // clk_ring stop after its first word. The stop ends RELEASE_AIM_NS after
  // clk_pkt returns from a loss, so that the command reaches the core in
  // the release step of the restart; each try comes one core cycle later.
  localparam real RELEASE_AIM_NS = 170.0;

  task automatic case_release_command();
    logic [31:0] previous;
    realtime ring_fall;
    realtime resume_at;
    realtime deadline;
    case_start(8, 6, "pkt reset commands reaching the core at eight times in the release step after a loss");
    await_source_idle();
    for (int i = 0; i < 8; i++) begin
      reset_status(DOM_PKT, previous);
      fork
        u_ring.write_ok(reg_reset(DOM_PKT, 1), RESET_KEY);
        begin
          deadline = $realtime + 20000.0;
          do
            @(posedge early_ring);
          while (!(ring_out_valid && ring_out_sof && ring_out_data[15:12] == 4'h9) &&
                 $realtime < deadline);
          ring_fall = $realtime + 0.1 + u_clk_ring.period_ns / 2.0;
          @(posedge early_pkt);
          resume_at = $realtime + 0.1 + 300.0 + RELEASE_AIM_NS + i * u_clk_core.period_ns;
          fork
            u_clk_ring.stop(resume_at - ring_fall);
          join_none
          stop_link(300.0);
        end
      join
      wait_not_busy(DOM_PKT, 40000.0);
      check_count(DOM_PKT, previous, 1);
    end
    u_source.hold_new = 0;
    settle(40000.0);
    case_end(8, 6);
  endtask

  task automatic case_commit_quiesce();
    logic [31:0] previous;
    int edges = 0;
    realtime deadline;
    case_start(9, 7, "pkt reset command, the last beat of a packet taken at the first edge the quiesce leaves open");
    stall_ingress((PKT_SAMPLES + 5) / 2 - 1);
    reset_status(DOM_PKT, previous);
    fork
      u_ring.write_ok(reg_reset(DOM_PKT, 1), RESET_KEY);
      begin
        deadline = $realtime + 20000.0;
        do
          @(posedge early_pkt);
        while (pkt_in_tready && $realtime < deadline);
        u_source.release_hold = 1;
        do begin
          @(posedge early_pkt);
          edges++;
        end while (!(pkt_in_tvalid && pkt_in_tready && pkt_in_tlast) && $realtime < deadline);
        note($sformatf("last beat taken at edge %0d after the quiesce closed the ingress", edges));
      end
    join
    wait_not_busy(DOM_PKT, 40000.0);
    check_count(DOM_PKT, previous, 1);
    settle(40000.0);
    case_end(9, 7);
  endtask

  task automatic case_pause();
    case_start(10, 8, "150 ns pause inside a packet and a record frame");
    stall_egress(5);
    stall_ingress(4);
    stop_link(150.0);
    u_source.release_hold = 1;
    u_sink.release_stall = 1;
    settle(40000.0);
    u_ring.read_expect(REG_DROP_MALFORMED, 0, 32'hFFFF, "DROP_MALFORMED after the pause");
    case_end(10, 8);
  endtask

  task automatic case_loss_phases();
    int edges;
    real quarter = u_clk_core.period_ns / 4.0;
    real phase;
    realtime deadline;
    case_start(11, 8, "300 ns losses with the last edge in each quarter of the clk_core period");
    for (int i = 0; i < 4; i++) begin
      stall_ingress(3 + i);
      deadline = $realtime + 2000.0;
      phase = core_phase($realtime + 0.1);
      while ((phase < i * quarter || phase >= (i + 1) * quarter) && $realtime < deadline) begin
        @(posedge early_pkt);
        phase = core_phase($realtime + 0.1);
      end
      reset_after_ns = 0.0;
      stop_link(300.0);
      u_source.release_hold = 1;
      note($sformatf("last edge %.2f ns into the clk_core period, ports reset after %.1f ns",
                     phase, reset_after_ns));
      await_restart(edges);
    end
    settle(40000.0);
    case_end(11, 8);
  endtask

  task automatic case_pause_phases();
    real period = u_clk_core.period_ns;
    real offset;
    real gap;
    case_start(12, 9, "150 ns pauses returning at eight phases of the clk_core period");
    stall_ingress(5);
    for (int i = 0; i < 8; i++) begin
      offset = $realtime + 0.1 + 150.0 - u_clk_core.last_rise_at - i * period / 8.0;
      gap = 150.0 - (offset - period * $floor(offset / period));
      stop_link(gap);
      repeat (24)
        @(posedge early_pkt);
    end
    u_source.release_hold = 1;
    settle(40000.0);
    case_end(12, 9);
  endtask

  // A loss while the quiesce of a pkt reset command waits for a packet
  // stalled before its last beat. The link-loss rules then apply, so the
  // packet is sent again from its header and committed once.
  task automatic case_command_loss();
    logic [31:0] previous;
    realtime deadline;
    int edges;
    case_start(13, 1, "clk_pkt lost while a pkt reset command waits for the last beat of a packet");
    stall_ingress((PKT_SAMPLES + 5) / 2 - 1);
    reset_status(DOM_PKT, previous);
    fork
      u_ring.write_ok(reg_reset(DOM_PKT, 1), RESET_KEY);
      begin
        deadline = $realtime + 20000.0;
        do
          @(posedge early_pkt);
        while (pkt_in_tready && $realtime < deadline);
        stop_link(300.0);
        u_source.release_hold = 1;
        await_restart(edges);
      end
    join
    wait_not_busy(DOM_PKT, 40000.0);
    check_count(DOM_PKT, previous, 1);
    settle(40000.0);
    u_ring.read_expect(REG_DROP_MALFORMED, 0, 32'hFFFF, "DROP_MALFORMED after the loss");
    case_end(13, 1);
  endtask

  // strobe cases: transmit-epoch pulses placed around the receive time of a
  // coming record, which must pair with the pulse's one epoch

  localparam real STROBE_PAUSE_NS = 100.0;
  localparam real STROBE_LOSS_NS = 400.0;
  int strobe_errors;

  function automatic void strobe_case_start(string name, string text);
    strobe_errors = errors;
    note($sformatf("strobe case %s: %s", name, text));
  endfunction

  function automatic void strobe_case_end(string name);
    if (errors == strobe_errors)
      note($sformatf("strobe case %s: pass", name));
    else
      note($sformatf("strobe case %s: ERROR, %0d errors", name, errors - strobe_errors));
  endfunction

  // receive time of sample n of a running session, also before its packet is built
  function automatic longint unsigned receive_ahead(int k, int unsigned n);
    int unsigned first = (n / packet_size[k]) * packet_size[k];
    longint unsigned period = {40'h0, sample_period()};
    longint unsigned offset = longint'(n) - longint'(first);
    return session_t0[k] + ((period * longint'(first)) >> 20) + ((period * offset) >> 20);
  endfunction

  // the coming record with the earliest receive time at least lead ticks ahead
  function automatic bit strobe_target(longint unsigned lead, output int channel,
                                       output int unsigned index,
                                       output longint unsigned receive);
    channel = -1;
    index = 0;
    receive = 0;
    for (int k = 0; k < int'(channels); k++) begin
      if (!stream_on[k] || !session_t0_set[k])
        continue;
      for (int i = int'(record_next[k]); i < int'(record_count[k]); i++) begin
        int unsigned n = expected[k][9 * i + 8];
        longint unsigned r;
        if (n >= sample_limit[k])
          break;
        r = receive_ahead(k, n);
        if (r < ts_now + lead)
          continue;
        if (channel < 0 || r < receive) begin
          channel = k;
          index = i;
          receive = r;
        end
        break;
      end
    end
    return channel >= 0;
  endfunction

  // Play levels from start_before ticks ahead of a coming record's receive
  // time, with clk_ts paused after the high edge pause_edge of them if it is
  // 0 or more. The record must pair with the epoch epoch_before ticks ahead
  // of its receive time, and latch later than latch_after ticks after it.
  task automatic strobe_pattern(string name, string text, bit levels [$], int start_before,
                                int epoch_before, int latch_after, int pause_edge);
    int k;
    int unsigned index;
    longint unsigned receive;
    longint unsigned epoch;
    int key;
    realtime deadline;
    if (!pulse_case_on(name))
      return;
    strobe_case_start(name, text);
    if (!strobe_target(longint'(start_before) + 40, k, index, receive)) begin
      fail($sformatf("strobe case %s: no coming record to aim at", name));
      strobe_case_end(name);
      return;
    end
    epoch = receive - longint'(epoch_before);
    note($sformatf("strobe case %s: channel %0d record %0d, receive time %h, pattern from %h",
                   name, k, index, receive, receive - longint'(start_before)));
    u_station.script_from = receive - longint'(start_before);
    u_station.script_level = levels;

    // pause after one high edge of the pattern
    if (pause_edge >= 0) begin
      while (ts_now < u_station.script_from + longint'(pause_edge))
        @(posedge clk_ts);
      note($sformatf("strobe case %s: clk_ts paused for %.0f ns after the edge at %h", name,
                     STROBE_PAUSE_NS, ts_now));
      u_clk_ts.stop(STROBE_PAUSE_NS - 12.5);
    end

    // the record must pair with the pulse's first edge
    deadline = $realtime + real'(receive - ts_now) * 25.0 + 200000.0;
    while (record_next[k] <= index && $realtime < deadline)
      #200.0;
    key = k * MAX_RECORDS + int'(index);
    if (record_next[k] <= index)
      fail($sformatf("strobe case %s: channel %0d record %0d not received", name, k, index));
    else if (!record_epoch.exists(key) || record_epoch[key] != epoch)
      fail($sformatf("strobe case %s: channel %0d record %0d paired with %h, not the epoch at %h",
                     name, k, index, record_epoch.exists(key) ? record_epoch[key] : 64'h0,
                     epoch));
    else if (record_latch[key] <= receive + longint'(latch_after))
      fail($sformatf("strobe case %s: latch %h not after the pattern", name, record_latch[key]));
    strobe_case_end(name);
  endtask

  // Hold the strobe high through a clk_ts loss (cut set: rising two edges
  // before the stop) or from the first edge after it, until the time domain
  // is seen released and 16 edges more. Records whose receive times follow
  // the pulse must pair with its one epoch at the first edge after the
  // release.
  task automatic strobe_release(string name, string text, bit cut);
    int window;
    logic [31:0] data;
    realtime deadline;
    longint unsigned last;
    if (!pulse_case_on(name))
      return;
    strobe_case_start(name, text);
    @(negedge clk_ts);
    if (cut) begin
      u_station.hold = 1;
      repeat (2)
        @(posedge clk_ts);
      note($sformatf("strobe case %s: strobe high from %h", name, ts_now - 1));
    end
    time_window_open();
    window = clear_start_ts.size() - 1;
    fork
      u_clk_ts.stop(STROBE_LOSS_NS - 12.5);
    join_none
    wait (u_clk_ts.stopped);
    u_station.hold_edges = 0;
    u_station.hold = 1;
    wait (!u_clk_ts.stopped);
    note($sformatf("strobe case %s: clk_ts back after %.1f ns, strobe high at %h", name,
                   u_clk_ts.last_gap_ns, ts_now));

    // release, then 16 more edges
    deadline = $realtime + 20000.0;
    do
      u_ring.read_ok(REG_LINK_STATUS, data);
    while ((data[4] || !data[2]) && $realtime < deadline);
    if (data[4] || !data[2])
      fail($sformatf("strobe case %s: LINK_STATUS stays %h after clk_ts returned", name, data));
    release_seen();
    repeat (2 * RELEASE_MARGIN_EDGES)
      @(posedge clk_ts);
    u_station.hold = 0;
    last = u_station.hold_last;
    note($sformatf("strobe case %s: strobe high at %0d edges after the return, the last at %h",
                   name, u_station.hold_edges, last));
    #1000.0;
    time_window_close();
    strobe_blocked = 1;

    // wait for a record whose receive time follows the pulse
    deadline = $realtime + 300000.0;
    while (receive_latest <= last && $realtime < deadline)
      #500.0;
    if (receive_latest <= last)
      fail($sformatf("strobe case %s: no record with a receive time after %h", name, last));
    report_release(window, name);
    strobe_case_end(name);
  endtask

  // The cases run on fresh sessions, whose receive times trail the station
  // time by little, so that a coming record is soon found and received.
  task automatic strobe_cases();
    bit levels [$];
    bit any = 0;
    for (int i = 4; i < PULSE_CASES; i++)
      any = any | pulse_case_on(PULSE_CASE_NAMES[i]);
    if (!any)
      return;
    u_ring.write_ok(REG_CH_ENABLE, 32'h0);
    #1000.0;
    enable_and_start(all_channels(), all_channels());
    strobe_blocked = 1;
    for (int k = 0; k < int'(channels); k++)
      while (record_next[k] < 1)
        #500.0;

    // one pulse of each length, ending two ticks before the receive time; a
    // four-cycle pulse after the receive time follows the one-cycle pulse
    levels = '{1, 0, 0, 0, 0, 0, 0, 0, 0, 0, 1, 1, 1, 1};
    strobe_pattern("length1", "a one-cycle strobe, then a four-cycle strobe between receive time and latch",
                   levels, 2, 2, 11, -1);
    for (int cycles = 2; cycles <= 4; cycles++) begin
      levels.delete();
      repeat (cycles)
        levels.push_back(1);
      strobe_pattern($sformatf("length%0d", cycles),
                     $sformatf("a strobe of %0d cycles before the receive time", cycles), levels,
                     cycles + 1, cycles + 1, 0, -1);
    end

    // two pulses one low cycle apart
    levels = '{1, 1, 1, 0, 1, 1};
    strobe_pattern("apart", "strobes of three and two cycles, one low cycle apart", levels, 7, 3,
                   0, -1);

    // a pulse across a clk_ts pause
    levels = '{1, 1, 1, 1};
    strobe_pattern("ts_pause", "a strobe high on both sides of a 100 ns clk_ts pause", levels, 24,
                   24, 0, 1);

    // pulses through a clk_ts loss
    strobe_release("ts_loss", "a strobe high through a 400 ns clk_ts loss and the release", 1);
    strobe_release("ts_restart", "a strobe that rises at the first clk_ts edge after a 400 ns loss",
                   0);
    strobe_blocked = 0;

    // end every stream at its next packet, with every record in
    for (int k = 0; k < int'(channels); k++)
      sample_limit[k] = next_sample[k];
    wait_streams(60000.0, "strobe cases");
    #5000.0;
    for (int k = 0; k < int'(channels); k++)
      close_session(k);
  endtask

  // Two packets per stream and turn leave a second packet of one channel
  // waiting in the ingress storage, so a drain can outlast a 300 ns loss.
  task automatic run_link_cases();
    burst = 2;
    load_cases();
    bring_up();
    configure();
    enable_and_start(all_channels(), all_channels());
    for (int k = 0; k < int'(channels); k++)
      while (record_next[k] < 2)
        #500.0;
    case_commit_loss();
    case_resend();
    case_pause_after_loss();
    case_record_end_loss();
    case_record_end_quiesce();
    case_drain_release();
    case_release_loss();
    case_release_command();
    case_commit_quiesce();
    case_pause();
    case_loss_phases();
    case_pause_phases();
    case_command_loss();
    note($sformatf("losses: ports reset %.1f to %.1f ns after the last clk_pkt edge",
                   reset_after_least, reset_after_most));

    // end every stream at its next packet and count every sample once
    for (int k = 0; k < int'(channels); k++)
      sample_limit[k] = next_sample[k];
    wait_streams(60000.0, "link_cases");
    #5000.0;
    for (int k = 0; k < int'(channels); k++)
      close_session(k);
    expect_counters(0, 0, 0);
    u_ring.read_expect(REG_RECORD_DROPS, 0, 32'hFFFF, "RECORD_DROPS");
    check_issued(20000.0);
    strobe_cases();
    u_ring.read_expect(REG_RECORD_DROPS, 0, 32'hFFFF, "RECORD_DROPS after the strobe cases");
    finish_run();
  endtask

  // disable_tail: each channel is disabled in the first ring cycles after
  // the tlast of its stream's last packet, whose second half holds a code
  // epoch, so the samples of that packet are still queued when the core sees
  // the disable. Every record of the committed samples must come. Odd
  // channels are enabled again at once, while they still drain, and then
  // start a fresh stream from sample 0.

  task automatic disable_after_tlast(int k, bit enable_again);
    int unsigned target = record_count[k];
    int unsigned n = 0;
    int unsigned edges;
    realtime deadline;
    realtime tlast_at;
    realtime write_at;
    for (int i = 0; i < int'(record_count[k]); i++) begin
      n = expected[k][9 * i + 8];
      if (n >= next_sample[k] + 2 * PKT_SAMPLES && n % PKT_SAMPLES >= PKT_SAMPLES / 2) begin
        target = i;
        break;
      end
    end
    if (target >= record_count[k]) begin
      fail($sformatf("channel %0d: no epoch late in a packet after sample %0d", k, next_sample[k]));
      return;
    end

    // end the stream with the packet of the epoch sample
    sample_limit[k] = (n / PKT_SAMPLES + 1) * PKT_SAMPLES;
    deadline = $realtime + 100000.0;
    while (committed[k] < sample_limit[k] && $realtime < deadline)
      @(posedge clk_pkt);
    if (committed[k] < sample_limit[k]) begin
      fail($sformatf("channel %0d: stream not committed up to sample %0d", k, sample_limit[k]));
      return;
    end
    tlast_at = $realtime;
    stream_on[k] = 0;

    // write the disable from one of the next three ring cycles
    edges = random_range(0, 2);
    repeat (edges)
      @(posedge clk_ring);
    write_at = $realtime;
    set_enable(k, 0);
    note($sformatf("channel %0d: CH_ENABLE write from %.0f ns after the tlast of sample %0d, epoch sample %0d (record %0d)",
                   k, write_at - tlast_at, sample_limit[k] - 1, n, target));
    if (enable_again) begin
      set_enable(k, 1);
      note($sformatf("channel %0d enabled again while it drains", k));
    end

    // every record of the committed samples comes, none is dropped
    deadline = $realtime + 10000.0;
    while (!session_complete(k) && $realtime < deadline)
      #100.0;
    if (record_next[k] > target)
      note($sformatf("channel %0d: record %0d of epoch sample %0d in by %.0f ns after the tlast",
                     k, target, n, $realtime - tlast_at));
    close_session(k);
    u_ring.read_expect(REG_RECORD_DROPS, 0, 32'hFFFF, "RECORD_DROPS");
    if (enable_again) begin
      #2000.0;
      start_session(k, 512 + random_range(0, 15));
      note($sformatf("channel %0d: fresh stream from sample 0 to %0d", k, sample_limit[k]));
    end
  endtask

  task automatic disable_tail_cases();
    note("disable after the tlast of each stream's last packet");
    enable_shadow = all_channels();
    enable_and_start(all_channels(), all_channels());
    for (int k = 0; k < int'(channels); k++)
      while (record_next[k] < 1)
        #500.0;
    for (int k = 0; k < int'(channels); k++)
      disable_after_tlast(k, k % 2);

    // the fresh streams end with every record in
    wait_streams(150000.0, "disable_tail");
    #5000.0;
    for (int k = 0; k < int'(channels); k++)
      close_session(k);
    u_ring.read_expect(REG_RECORD_DROPS, 0, 32'hFFFF, "RECORD_DROPS");
  endtask

  task automatic run_disable_tail();
    load_cases();
    bring_up();
    configure();
    disable_tail_cases();
    expect_counters(0, 0, 0);
    finish_run();
  endtask

  // Drains at the bound. Channel 0 takes eight packets back to back and is
  // disabled just after the eighth tlast, with about three packets still
  // queued. A configuration write, the engine clock and a pkt restart are
  // then timed from the last word of the disable's write response.

  localparam int DRAIN_CORE_CYCLES = 1200;
  localparam int unsigned DRAIN_SAMPLES = 8 * PKT_SAMPLES;
  localparam real DISABLE_LAG_NS = 64.0;
  localparam int POLL_MARGIN_CYCLES = 64;
  localparam int HOLD_SETTLE_CYCLES = 25;
  localparam int DRAIN_HOLD_CYCLES = 450;
  localparam logic [31:0] EPOCH_CODE_CFG = 32'h0001_003F;
  localparam logic [31:0] LONG_CODE_CFG = 32'h0001_03FF;

  // The record of the code epoch at sample 127 under the first
  // configuration below, from the drain case of the case files
  logic [31:0] epoch_record [9];

  // the bound in ring cycles, rounded up to a whole cycle
  function automatic longint unsigned drain_bound_cycles();
    return longint'($ceil(real'(DRAIN_CORE_CYCLES) * core_period_ns / u_clk_ring.period_ns));
  endfunction

  // the first clk_ring edge at or after a time, and when it comes
  function automatic longint unsigned ring_cycle_from(realtime at, output realtime edge_at);
    longint unsigned c = u_ring.cycle;
    edge_at = u_clk_ring.last_rise_at;
    // The ring controller counts an edge 0.1 ns before it comes.
    if (early_ring && !clk_ring)
      edge_at += u_clk_ring.period_ns;
    while (edge_at < at) begin
      c++;
      edge_at += u_clk_ring.period_ns;
    end
    return c;
  endfunction

  function automatic void check_request_at(longint unsigned want, string what);
    if (u_ring.request_cycle != want)
      fail($sformatf("%s started at ring cycle %0d, not %0d", what, u_ring.request_cycle, want));
  endfunction

  function automatic string after_response(longint unsigned cycle, longint unsigned response_at);
    return $sformatf("%0d ring cycles (%.2f us) after the disable's response", cycle - response_at,
                     real'(cycle - response_at) * u_clk_ring.period_ns / 1000.0);
  endfunction

  // Enable channel 0, send its packets (eight unless told) as the ingress
  // takes them and write the disable from the ring edge nearest
  // DISABLE_LAG_NS after the last tlast
  task automatic drain_burst(output longint unsigned response_at,
                             input int unsigned samples = DRAIN_SAMPLES);
    realtime deadline;
    realtime tlast_at;
    realtime write_at;
    longint unsigned target;
    set_enable(0, 1);
    #2100.0;
    start_session(0, samples);
    deadline = $realtime + 20000.0;
    while (committed[0] < samples && $realtime < deadline)
      @(posedge clk_pkt);
    tlast_at = $realtime;
    stream_on[0] = 0;
    if (committed[0] < samples)
      fail($sformatf("channel 0: %0d of %0d samples committed", committed[0], samples));

    target = ring_cycle_from(tlast_at + DISABLE_LAG_NS - u_clk_ring.period_ns / 2.0, write_at);
    u_ring.send_not_before = target;
    set_enable(0, 0);
    u_ring.send_not_before = 0;
    response_at = u_ring.response_cycle;
    check_request_at(target, "CH_ENABLE write after the last tlast");
    note($sformatf("drain bound: channel 0 disabled in a request that starts %.1f ns after the tlast of packet %0d",
                   write_at - tlast_at, (samples + PKT_SAMPLES - 1) / PKT_SAMPLES));
  endtask

  // Write the configuration of the drain case, whose first code epoch is at
  // sample 127, and expect its one record
  task automatic drain_epoch_config();
    config_word[0] = 32'h0010_0000;
    config_word[1] = 32'h0000_4A62;
    config_word[2] = 32'h0000_0004;
    config_word[3] = 32'h0;
    config_word[4] = 32'h8000_0000;
    config_word[5] = 32'h0001_2345;
    config_word[6] = EPOCH_CODE_CFG;
    epoch_record = '{default: 'x};
    $readmemh({case_dir, "/drain/expect_0.hex"}, epoch_record);
    if (epoch_record[0][31:24] !== 8'hD1 || epoch_record[8] !== 32'd127)
      fail($sformatf("cannot read the drain case's record from %s/drain/expect_0.hex", case_dir));
    record_count[0] = 1;
    foreach (epoch_record[i])
      expected[0][i] = epoch_record[i];
    u_ring.write_ok(REG_SAMPLE_PERIOD, config_word[0]);
    u_ring.write_ok(REG_LOOP_CFG, config_word[1]);
    u_ring.write_ok(REG_DUMP_CFG, config_word[2]);
    for (int r = 0; r < 5; r++)
      u_ring.write_ok(reg_channel(0, r), config_word[3 + r]);
  endtask

  // The record of the epoch at the drain's last sample must come from the
  // old configuration. With +early_config=1 the write comes at 64 sample
  // periods and 64 core cycles instead, which is too early for this drain.
  task automatic drain_config_write(bit early_config);
    longint unsigned response_at;
    longint unsigned wait_cycles;
    logic [31:0] cycles;
    logic [31:0] baseline;
    logic [31:0] final_count;
    real early_ns;
    note("drain bound: configuration write at the bound after a drain with a code epoch");
    drain_epoch_config();
    perf_snapshot(cycles, baseline, 1);
    drain_burst(response_at);

    // write a code length that has no epoch at sample 127
    wait_cycles = drain_bound_cycles();
    if (early_config) begin
      early_ns = 64.0 * real'(config_word[0][23:0]) / 1048576.0 * u_clk_ts.period_ns +
                 64.0 * core_period_ns;
      wait_cycles = longint'($ceil(early_ns / u_clk_ring.period_ns));
    end
    u_ring.send_not_before = response_at + wait_cycles;
    u_ring.write_ok(reg_channel(0, 3), LONG_CODE_CFG);
    u_ring.send_not_before = 0;
    check_request_at(response_at + wait_cycles, "CODE_CFG write");
    note($sformatf("drain bound: CODE_CFG %h written in a request that starts %s", LONG_CODE_CFG,
                   after_response(u_ring.request_cycle, response_at)));

    // the record, every sample, no drop
    wait_session(0, 10000.0);
    close_session(0);
    perf_snapshot(cycles, final_count, 1);
    if (final_count - baseline != DRAIN_SAMPLES)
      fail($sformatf("PERF_SAMPLES grew by %0d over a drain of %0d samples", final_count - baseline,
                     DRAIN_SAMPLES));
    u_ring.read_expect(REG_RECORD_DROPS, 0, 32'hFFFF, "RECORD_DROPS");
  endtask

  // LINK_STATUS[5] must read 0 in a read that starts at the bound. The
  // polls before it show when the drain's last sample issued and when the
  // engine clock stopped.
  task automatic drain_status_bound();
    longint unsigned response_at;
    longint unsigned bound;
    longint unsigned poll_end;
    longint unsigned snap_at = 0;
    longint unsigned previous_snap = 0;
    longint unsigned previous_read;
    longint unsigned check_at;
    realtime record_edge_at;
    logic [31:0] data;
    logic [31:0] cycles;
    logic [31:0] baseline;
    logic [31:0] issued;
    bit first = 1;
    bit closed = 0;
    note("drain bound: LINK_STATUS[5] after a drain with no code epoch");

    // about 4M samples per epoch
    config_word[0] = 32'h002A_AAAB;
    config_word[4] = 32'h0010_0000;
    config_word[6] = LONG_CODE_CFG;
    record_count[0] = 0;
    timestamp_margin = 400;
    u_ring.write_ok(REG_SAMPLE_PERIOD, config_word[0]);
    u_ring.write_ok(reg_channel(0, 1), config_word[4]);
    u_ring.read_expect(reg_channel(0, 3), LONG_CODE_CFG, 32'hFFFF_FFFF, "CODE_CFG");
    perf_snapshot(cycles, baseline, 1);
    drain_burst(response_at);
    bound = drain_bound_cycles();
    poll_end = response_at + bound - POLL_MARGIN_CYCLES;

    // poll the issue count
    do begin
      previous_snap = snap_at;
      u_ring.write_ok(REG_PERF_SNAP, 32'h1);
      snap_at = u_ring.request_cycle;
      u_ring.read_ok(REG_PERF_SAMPLES, issued);
      if (first)
        note($sformatf("drain bound: %0d of %0d samples issued at a snapshot requested %s",
                       issued - baseline, DRAIN_SAMPLES, after_response(snap_at, response_at)));
      first = 0;
    end while (issued - baseline < DRAIN_SAMPLES && u_ring.cycle < poll_end);
    if (issued - baseline == DRAIN_SAMPLES && previous_snap > 0)
      note($sformatf("drain bound: last sample issued between snapshots requested %0d and %0d ring cycles (%.2f us) after the disable's response",
                     previous_snap - response_at, snap_at - response_at,
                     real'(snap_at - response_at) * u_clk_ring.period_ns / 1000.0));

    // poll the engine clock
    while (!closed && u_ring.cycle < poll_end) begin
      previous_read = u_ring.request_cycle;
      read_gates(data);
      closed = !data[5];
    end
    if (closed)
      note($sformatf("drain bound: LINK_STATUS[5] first reads 0 in a request that starts %s, 1 in the one at %0d",
                     after_response(u_ring.request_cycle, response_at),
                     previous_read - response_at));
    else
      note("drain bound: LINK_STATUS[5] reads 1 in every poll before the bound");

    // the read at the bound, and 3 us after the last record
    check_at = ring_cycle_from(record_end_at + 3000.0, record_edge_at);
    if (check_at < response_at + bound)
      check_at = response_at + bound;
    u_ring.send_not_before = check_at;
    read_gates(data);
    u_ring.send_not_before = 0;
    check_request_at(check_at, "LINK_STATUS read at the bound");
    check_gates(data, 3'b000, 3'b111,
                {"in a read that starts ", after_response(u_ring.request_cycle, response_at)});
    perf_snapshot(cycles, issued, 1);
    if (issued - baseline != DRAIN_SAMPLES)
      fail($sformatf("PERF_SAMPLES grew by %0d over a drain of %0d samples", issued - baseline,
                     DRAIN_SAMPLES));
    close_session(0);
  endtask

  // A commanded pkt reset meets the drain. Every sample committed before the
  // disable must issue, and LINK_STATUS[5] must read 0 while the domain is
  // held, 1 us after the hold began and 16 us after the disable, and again
  // after the restart.
  task automatic drain_pkt_restart();
    longint unsigned response_at;
    longint unsigned check_at;
    longint unsigned previous_read;
    logic [31:0] previous;
    logic [31:0] data;
    logic [31:0] cycles;
    logic [31:0] baseline;
    logic [31:0] issued;
    int unsigned hold_reads = 0;
    bit held = 0;
    bit closed = 0;
    note("drain bound: commanded pkt reset during a drain");
    u_ring.write_ok(reg_reset(DOM_PKT, 3), DRAIN_HOLD_CYCLES);
    reset_status(DOM_PKT, previous);
    perf_snapshot(cycles, baseline, 1);
    drain_burst(response_at);
    u_ring.write_ok(reg_reset(DOM_PKT, 1), RESET_KEY);
    note($sformatf("drain bound: pkt reset commanded in a request that starts %s",
                   after_response(u_ring.request_cycle, response_at)));
    perf_snapshot(cycles, issued, 1);
    note($sformatf("drain bound: %0d of %0d samples issued at the snapshot after the command",
                   issued - baseline, DRAIN_SAMPLES));

    // The hold began before the response of the first read that shows it.
    check_at = response_at + drain_bound_cycles();
    while (!held && u_ring.cycle < check_at) begin
      read_gates(data);
      check_held_read(data, hold_reads, "during a drain");
      held = data[3];
    end
    if (!held)
      fail("LINK_STATUS[3] never showed the hold of the pkt reset during the drain");
    else
      note($sformatf("drain bound: LINK_STATUS[3] shows the hold in a request that starts %s",
                     after_response(u_ring.request_cycle, response_at)));
    if (u_ring.response_cycle + HOLD_SETTLE_CYCLES > check_at)
      check_at = u_ring.response_cycle + HOLD_SETTLE_CYCLES;

    // poll the engine clock through the hold
    while (!closed && u_ring.cycle + POLL_MARGIN_CYCLES < check_at) begin
      previous_read = u_ring.request_cycle;
      read_gates(data);
      check_held_read(data, hold_reads, "during a drain");
      closed = !data[5];
    end
    if (closed)
      note($sformatf("drain bound: LINK_STATUS[5] first reads 0 in a request that starts %s, 1 in the one at %0d, held %0d",
                     after_response(u_ring.request_cycle, response_at),
                     previous_read - response_at, data[3]));

    // the read under the hold rule
    u_ring.send_not_before = check_at;
    read_gates(data);
    u_ring.send_not_before = 0;
    check_request_at(check_at, "LINK_STATUS read in the hold");
    check_held_read(data, hold_reads, "at the bound");
    if (!data[3])
      fail($sformatf("LINK_STATUS %h: the hold of %0d ring cycles ended before the read that starts %s",
                     data, DRAIN_HOLD_CYCLES, after_response(u_ring.request_cycle, response_at)));
    else
      check_gates(data, 3'b000, 3'b011,
                  {"with the packet domain held, in a read that starts ",
                   after_response(u_ring.request_cycle, response_at)});

    // the restart, then every gate closed
    wait_not_busy(DOM_PKT, 40000.0);
    check_count(DOM_PKT, previous, 1);
    note($sformatf("drain bound: BUSY of the pkt reset reads 0 in a request that starts %s",
                   after_response(u_ring.request_cycle, response_at)));
    #4000.0;
    if (pkt_in_tready !== 1'b1)
      fail("pkt_in_tready low 4 us after the pkt restart");
    expect_gates(3'b000, 3'b111, "4 us after the pkt restart that met the drain");
    perf_snapshot(cycles, issued, 1);
    if (issued - baseline != DRAIN_SAMPLES)
      fail($sformatf("PERF_SAMPLES grew by %0d over a drain of %0d samples cut by a pkt restart",
                     issued - baseline, DRAIN_SAMPLES));
    close_session(0);
    u_ring.read_expect(REG_RECORD_DROPS, 0, 32'hFFFF, "RECORD_DROPS");
    u_ring.write_ok(reg_reset(DOM_PKT, 3), RESET_MIN_CYCLES);
    timestamp_margin = 200;
  endtask

  // The shared registers may change only at the bound after the last disable.
  task automatic drain_bound_cases();
    int early_config = 0;
    realtime disabled_at;
    void'($value$plusargs("early_config=%d", early_config));
    if (enable_shadow != 0) begin
      disable_all(disabled_at, 0);
      #(disabled_at + real'(drain_bound_cycles() + 1) * u_clk_ring.period_ns - $realtime);
    end
    drain_config_write(early_config != 0);
    drain_status_bound();
    drain_pkt_restart();
  endtask

  task automatic run_drain_bound();
    load_cases();
    bring_up();
    drain_bound_cases();
    drain_hold_cases();
    expect_counters(0, 0, 0);
    finish_run();
  endtask

  // Drain hold. Channel 0 takes seven packets, is disabled just after the
  // seventh tlast and is enabled again at once, while its queued samples
  // still issue. Its new run's first packet comes 2 us after the enable's
  // response, as the front end may send it, and must wait at the head of
  // the ingress storage until the drain ends. Under the drain case's
  // configuration the drain's 112 samples hold no code epoch, and a new run
  // that starts from the configuration has one record, the drain case's, at
  // its own sample 127. A run continued from the drain would reach that
  // epoch at its sample 15.
  task automatic drain_hold_enable();
    localparam int unsigned SHORT_SAMPLES = DRAIN_SAMPLES - PKT_SAMPLES;
    longint unsigned response_at;
    longint unsigned started_at;
    longint unsigned snap_at;
    logic [31:0] cycles;
    logic [31:0] baseline;
    logic [31:0] issued;
    realtime edge_at;
    realtime disabled_at;
    realtime deadline;
    note("drain hold: enabled again during the drain, a new run 2 us later");
    perf_snapshot(cycles, baseline, 1);
    drain_burst(response_at, SHORT_SAMPLES);
    set_enable(0, 1);
    close_session(0);
    note($sformatf("drain hold: enable written in a request that starts %s",
                   after_response(u_ring.request_cycle, response_at)));
    #2000.0;
    start_session(0, DRAIN_SAMPLES);
    started_at = ring_cycle_from($realtime, edge_at);

    // The case reaches the hold only if the drain still issues when the new
    // run's first packet arrives, which a snapshot requested as it is
    // offered shows.
    u_ring.write_ok(REG_PERF_SNAP, 32'h1);
    snap_at = u_ring.request_cycle;
    u_ring.read_ok(REG_PERF_SAMPLES, issued);
    note($sformatf("drain hold: new run from %s; %0d of %0d drain samples issued at a snapshot requested %s",
                   after_response(started_at, response_at), issued - baseline, SHORT_SAMPLES,
                   after_response(snap_at, response_at)));
    if (issued - baseline >= SHORT_SAMPLES)
      fail("the drain had issued every sample when the new run began, so the case does not reach the hold");

    // every record of the new run, and every sample of both
    deadline = $realtime + 20000.0;
    while (committed[0] < DRAIN_SAMPLES && $realtime < deadline)
      @(posedge clk_pkt);
    if (committed[0] < DRAIN_SAMPLES)
      fail($sformatf("channel 0: %0d of %0d samples of the new run committed", committed[0],
                     DRAIN_SAMPLES));
    wait_session(0, 10000.0);
    close_session(0);
    set_enable(0, 0);
    disabled_at = $realtime;
    #(real'(drain_bound_cycles()) * u_clk_ring.period_ns);
    perf_snapshot(cycles, issued, 1);
    if (issued - baseline != SHORT_SAMPLES + DRAIN_SAMPLES)
      fail($sformatf("PERF_SAMPLES grew by %0d over a drain of %0d samples and a new run of %0d",
                     issued - baseline, SHORT_SAMPLES, DRAIN_SAMPLES));
    u_ring.read_expect(REG_RECORD_DROPS, 0, 32'hFFFF, "RECORD_DROPS");
    await_gates_closed(disabled_at, "after the drain hold");
  endtask

  // The configuration is written at the bound after the last disable.
  task automatic drain_hold_cases();
    realtime disabled_at;
    if (enable_shadow != 0) begin
      disable_all(disabled_at, 0);
      #(disabled_at + real'(drain_bound_cycles() + 1) * u_clk_ring.period_ns - $realtime);
    end
    drain_epoch_config();
    drain_hold_enable();
  endtask

  task automatic run_drain_hold();
    load_cases();
    bring_up();
    drain_hold_cases();
    expect_counters(0, 0, 0);
    finish_run();
  endtask

  // Core resets whose pulse starts RACE_LEAD_NS before a clk_pkt edge at
  // which a record word and an ingress beat are offered. The front end sees
  // the packet outputs through the output budget meanwhile.

  localparam real RACE_LEAD_NS = 3.0;
  localparam int unsigned RACE_SAMPLES = 272;
  realtime race_stall_at;
  realtime race_offer_at;

  function automatic realtime ring_edge_at(longint unsigned cycle);
    return u_clk_ring.last_rise_at + real'(cycle - u_ring.cycle) * u_clk_ring.period_ns;
  endfunction

  function automatic bit race_edge(realtime at);
    real offset = at + RACE_LEAD_NS - u_clk_pkt.last_rise_at;
    offset = offset - u_clk_pkt.period_ns * $floor(offset / u_clk_pkt.period_ns);
    return offset < 0.5 || offset > u_clk_pkt.period_ns - 0.5;
  endfunction

  // Stretch one low phase of clk_pkt, a pause of 16 to 24 ns, so that a
  // clk_pkt edge follows every other clk_ring edge by RACE_LEAD_NS
  task automatic align_pkt_phase();
    real fall_at;
    real offset;
    @(posedge clk_pkt);
    fall_at = $realtime + u_clk_pkt.period_ns / 2.0;
    offset = u_clk_ring.last_rise_at + RACE_LEAD_NS - fall_at;
    offset = offset - 8.0 * $floor(offset / 8.0);
    u_clk_pkt.stop(8.0 + offset);
  endtask

  task automatic race_core_reset(int stall_word, int hold_beat, int unsigned latency);
    logic [31:0] previous;
    longint unsigned request;
    realtime pulse_at;
    realtime deadline;
    note($sformatf("core reset aimed at a clk_pkt edge: record word %0d, ingress beat %0d",
                   stall_word + 2, hold_beat));
    reset_status(DOM_CORE, previous);
    pad_allowed_until = 1.0e12;

    // stall a record frame after stall_word words
    u_sink.stall_at_word = stall_word;
    deadline = $realtime + 60000.0;
    while (!u_sink.stalling && $realtime < deadline)
      @(negedge clk_pkt);
    if (!u_sink.stalling) begin
      fail("reset race: no record frame to stall");
      u_sink.stall_at_word = -1;
      return;
    end

    // hold the next stream packet before hold_beat
    u_source.stream_hold_beat = hold_beat;
    deadline = $realtime + 20000.0;
    while (!(u_source.loaded && u_source.is_stream && u_source.hold_beat == hold_beat &&
             u_source.beat_index == hold_beat && !u_source.pending) && $realtime < deadline)
      @(negedge clk_pkt);
    u_source.hold_new = 1;
    if (u_source.hold_beat != hold_beat)
      fail($sformatf("reset race: no stream packet held before beat %0d", hold_beat));

    // choose the request so that the pulse starts just before a clk_pkt edge
    @(negedge clk_ring);
    request = u_ring.cycle + 4;
    while (!race_edge(ring_edge_at(request + latency)))
      request++;
    pulse_at = ring_edge_at(request + latency);
    race_stall_at = pulse_at - 45.0;
    race_offer_at = pulse_at - 13.0;
    note($sformatf("core pulse planned at %.1f ns, clk_pkt edge %.1f ns after it", pulse_at,
                   RACE_LEAD_NS));
    u_ring.send_not_before = request;
    time_window_open();
    fork
      begin
        #(race_stall_at - $realtime);
        u_sink.release_stall = 1;
      end
      begin
        #(race_offer_at - $realtime);
        u_source.release_hold = 1;
      end
      u_ring.write_ok(reg_reset(DOM_CORE, 1), RESET_KEY);
    join
    u_ring.send_not_before = 0;
    if (u_ring.request_cycle != request)
      fail($sformatf("reset race: request at ring cycle %0d, planned %0d", u_ring.request_cycle,
                     request));
    for (int c = 0; c < int'(channels); c++) begin
      stream_on[c] = 0;
      stream_void[c] = 1;
      session_truncated[c] = 1;
    end

    wait_not_busy(DOM_CORE, 40000.0);
    wait_links(40000.0);
    check_count(DOM_CORE, previous, 1);

    // the cut packet ends, then every stream restarts
    deadline = $realtime + 20000.0;
    while (u_source.loaded && $realtime < deadline)
      @(negedge clk_pkt);
    #1000.0;
    for (int c = 0; c < int'(channels); c++)
      close_session(c);
    time_window_close();
    pad_allowed_until = $realtime + 3000.0;
    u_source.hold_new = 0;
    for (int c = 0; c < int'(channels); c++)
      start_session(c, RACE_SAMPLES);
  endtask

  // Two aimed core resets on running streams: a record word and a packet's
  // tlast at the aimed edge, then a record word and a packet's header. The
  // second stalls a record of the streams that the first one restarts.
  task automatic reset_races();
    int unsigned latency;
    int unsigned pads = padded_frames;
    u_sink.ready_percent = 100;
    u_source.gap_percent = 0;
    align_pkt_phase();
    far_ports = 1;
    far_padded = 0;
    note($sformatf("reset race: the front end sees the packet outputs %.1f ns late", PORT_DELAY_NS));

    // measure the write latency, since the pulse starts at the clk_ring edge
    // that takes the last response word
    u_ring.write_ok(REG_SCRATCH, 32'h0000_5A5A);
    latency = u_ring.response_cycle - u_ring.request_cycle;
    race_core_reset(2, 9, latency);
    race_core_reset(5, 0, latency);
    wait_streams(100000.0, "reset race");
    note($sformatf("reset race: far receiver %0d records, %0d padded frames", far_records,
                   far_padded));
    if (far_padded != padded_frames - pads)
      fail($sformatf("far receiver: %0d padded frames, %0d at the port", far_padded,
                     padded_frames - pads));
    expect_counters(0, 0, 0);
    far_ports = 0;
  endtask

  task automatic run_reset_race();
    load_cases();
    bring_up();
    configure();
    enable_shadow = all_channels();
    enable_and_start(all_channels(), all_channels());
    reset_races();
    #5000.0;
    for (int c = 0; c < int'(channels); c++)
      close_session(c);
    u_ring.read_expect(REG_RECORD_DROPS, 0, 32'hFFFF, "RECORD_DROPS");
    finish_run();
  endtask

  // run selection

  initial begin
    $timeformat(-9, 1, " ns", 12);
    if (!$value$plusargs("test=%s", test_name))
      test_name = "workload";
    seed = 1;
    void'($value$plusargs("seed=%d", seed));
    if (!$value$plusargs("period_ns=%f", core_period_ns))
      core_period_ns = 13.333;
    if (!$value$plusargs("cases=%s", case_dir))
      case_dir = "tests/cases";
    void'($value$plusargs("first_access=%d", first_access));
    void'($value$plusargs("pulse_case=%s", pulse_case));
    seed_random(seed);
    if (!pulse_case_known())
      fail($sformatf("unknown strobe case %s", pulse_case));
    u_station.pulse_longest = pulse_case_on("random") ? 4 : 1;
    if (u_station.pulse_longest > 1)
      note("strobe case random: ts_tx_epoch pulses of 1 to 4 cycles, 1 to 3 us apart");
    note($sformatf("test %s, seed %0d, clk_core period %.3f ns", test_name, seed,
                   core_period_ns));
    case (test_name)
      "workload": run_workload();
      "ring": run_ring();
      "stop_restart": run_stop_restart();
      "resets": run_resets();
      "disable_midtraffic": run_disable_midtraffic();
      "malformed": run_malformed();
      "link_cases": run_link_cases();
      "disable_tail": run_disable_tail();
      "reset_race": run_reset_race();
      "drain_bound": run_drain_bound();
      "drain_hold": run_drain_hold();
      "ladder": run_ladder();
      default: begin
        fail($sformatf("unknown test %s", test_name));
        finish_run();
      end
    endcase
  end

  // stop a run that hangs
  initial begin
    watchdog_ns = 2.0e6;
    void'($value$plusargs("watchdog_ns=%f", watchdog_ns));
    #(watchdog_ns);
    if (!finished) begin
      fail($sformatf("watchdog: run not finished after %.0f ns", watchdog_ns));
      $display("BENCH FAIL: watchdog");
      $finish;
    end
  end

endmodule
