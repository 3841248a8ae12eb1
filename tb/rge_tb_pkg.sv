// Tsavorite-RGE testbench state and scoreboard
`timescale 1ns/1ps
package rge_tb_pkg;

  localparam int MAX_CHANNELS = 5;
  localparam int MAX_SAMPLES = 1 << 20;
  localparam int MAX_RECORDS = 1024;
  localparam int PKT_SAMPLES = 16;

  // register map
  localparam logic [15:0] REG_ID = 16'h000;
  localparam logic [15:0] REG_BUILD = 16'h001;
  localparam logic [15:0] REG_SCRATCH = 16'h002;
  localparam logic [15:0] REG_CH_ENABLE = 16'h003;
  localparam logic [15:0] REG_SAMPLE_PERIOD = 16'h004;
  localparam logic [15:0] REG_LOOP_CFG = 16'h005;
  localparam logic [15:0] REG_DUMP_CFG = 16'h006;
  localparam logic [15:0] REG_LINK_STATUS = 16'h007;
  localparam logic [15:0] REG_DROP_MALFORMED = 16'h008;
  localparam logic [15:0] REG_DROP_UNKNOWN = 16'h009;
  localparam logic [15:0] REG_DROP_DISABLED = 16'h00A;
  localparam logic [15:0] REG_PERF_SNAP = 16'h200;
  localparam logic [15:0] REG_PERF_CYCLES = 16'h201;
  localparam logic [15:0] REG_PERF_SAMPLES = 16'h202;
  localparam logic [15:0] REG_RECORD_DROPS = 16'h203;
  localparam logic [15:0] REG_HIST_ADDR = 16'h220;
  localparam logic [15:0] REG_HIST_DATA = 16'h221;

  localparam logic [31:0] BLOCK_ID_VALUE = 32'h52474531;
  localparam logic [31:0] RESET_ID_VALUE = 32'h52535401;
  localparam logic [31:0] RESET_KEY = 32'h50495045;
  localparam int RESET_MIN_CYCLES = 8;

  // ring status codes
  localparam int ST_OK = 0;
  localparam int ST_CORE_RESET = 1;
  localparam int ST_UNMAPPED = 2;
  localparam int ST_TIMEOUT = 15;

  // reset domains
  localparam int DOM_CORE = 0;
  localparam int DOM_PKT = 1;
  localparam int DOM_TS = 2;

  function automatic logic [15:0] reg_reset(int domain, int offset);
    return 16'(16'h010 + 4 * domain + offset);
  endfunction

  function automatic logic [15:0] reg_channel(int channel, int offset);
    return 16'(16'h100 + 16 * channel + offset);
  endfunction

  function automatic logic [15:0] reg_hist_wptr(int channel);
    return 16'(16'h210 + channel);
  endfunction

  // run-wide settings
  int unsigned channels = 4;
  real core_period_ns = 13.333;
  int errors;
  bit finished;

  // outputs are judged only once rst_n has been released
  bit outputs_live;

  function automatic void fail(string text);
    errors++;
    $display("[%t] ERROR %s", $realtime, text);
  endfunction

  function automatic void note(string text);
    $display("[%t] %s", $realtime, text);
  endfunction

  // pseudo-random numbers, xorshift64
  longint unsigned rng_state = 64'h243F6A8885A308D3;

  function automatic void seed_random(int unsigned seed);
    rng_state = 64'h9E3779B97F4A7C15 ^ ({32'h0, seed} * 64'hBF58476D1CE4E5B9);
    if (rng_state == 0)
      rng_state = 1;
    repeat (8) void'(random32());
    seed_pulse_random(seed);
  endfunction

  function automatic int unsigned random32();
    rng_state = rng_state ^ (rng_state << 13);
    rng_state = rng_state ^ (rng_state >> 7);
    rng_state = rng_state ^ (rng_state << 17);
    return rng_state[63:32];
  endfunction

  function automatic int unsigned random_range(int unsigned low, int unsigned high);
    if (high <= low)
      return low;
    return low + random32() % (high - low + 1);
  endfunction

  function automatic real random_real(real low, real high);
    return low + (high - low) * (real'(random32()) / 4294967296.0);
  endfunction

  // Pulse lengths come from a generator of their own, so that the other
  // draws of a run stay as they were with one-cycle strobes.
  longint unsigned pulse_rng_state = 64'h13198A2E03707344;

  function automatic void seed_pulse_random(int unsigned seed);
    pulse_rng_state = 64'hA4093822299F31D0 ^ ({32'h0, seed} * 64'h94D049BB133111EB);
    if (pulse_rng_state == 0)
      pulse_rng_state = 1;
  endfunction

  function automatic int unsigned pulse_random(int unsigned low, int unsigned high);
    pulse_rng_state = pulse_rng_state ^ (pulse_rng_state << 13);
    pulse_rng_state = pulse_rng_state ^ (pulse_rng_state >> 7);
    pulse_rng_state = pulse_rng_state ^ (pulse_rng_state << 17);
    if (high <= low)
      return low;
    return low + pulse_rng_state[63:32] % (high - low + 1);
  endfunction

  // case files
  logic [31:0] config_word [28];
  int unsigned sample_count;
  int unsigned record_count [MAX_CHANNELS];
  logic [31:0] samples [MAX_CHANNELS][MAX_SAMPLES];
  logic [31:0] expected [MAX_CHANNELS][MAX_RECORDS * 9];

  function automatic logic [23:0] sample_period();
    return config_word[0][23:0];
  endfunction

  function automatic logic [15:0] stream_id(int channel);
    return config_word[3 + 5 * channel + 4][15:0];
  endfunction

  // station time as seen at the latest clk_ts edge
  longint unsigned ts_now;

  // transmit epochs driven, one per pulse at its first high edge, and the
  // windows in which the time domain was reset
  longint unsigned epoch_value [$];
  longint unsigned clear_start_ts [$];
  longint unsigned clear_end_ts [$];
  realtime clear_start_at [$];
  realtime clear_end_at [$];
  bit strobe_blocked = 1;
  bit strobe_high = 0;
  bit window_open = 0;

  // A pulse that is high through the release of the time domain is one epoch
  // at the first edge after the release, which the ports do not show. Each
  // window keeps the high edges that may be that edge, up to a limit a little
  // after the release is seen, and narrows them as records pair with them.
  localparam int RELEASE_MARGIN_EDGES = 8;
  longint unsigned release_edge [$];
  int release_first [$];
  int release_last [$];
  int release_low [$];
  bit release_fixed [$];
  bit release_capped [$];
  longint unsigned release_limit [$];
  int unsigned release_paired [$];

  // strobe cases: which run (+pulse_case), and the pairing of each record
  string pulse_case = "all";
  longint unsigned record_epoch [int];
  longint unsigned record_latch [int];
  longint unsigned receive_latest = 0;

  // windows after commanded resets in which a padded record frame is allowed
  realtime pad_allowed_until;
  int unsigned padded_frames;

  // stream state of the front end, per channel
  bit stream_on [MAX_CHANNELS];
  bit stream_void [MAX_CHANNELS];
  int unsigned session [MAX_CHANNELS];
  int unsigned next_sample [MAX_CHANNELS];
  int unsigned sample_limit [MAX_CHANNELS];
  int unsigned committed [MAX_CHANNELS];
  longint unsigned session_t0 [MAX_CHANNELS];
  bit session_t0_set [MAX_CHANNELS];
  // per packet of the current session, keyed by channel * 65536 + packet
  longint unsigned packet_time [int];
  int unsigned packet_first [int];
  longint unsigned packet_accept_ts [int];
  realtime packet_accept_at [int];
  int unsigned sample_packet [MAX_CHANNELS][MAX_SAMPLES];
  // samples per packet of each stream, 1 to 16
  int unsigned packet_size [MAX_CHANNELS] = '{default: PKT_SAMPLES};
  int unsigned packets_built [MAX_CHANNELS];
  int unsigned packets_accepted [MAX_CHANNELS];
  int unsigned packets_committed [MAX_CHANNELS];
  int unsigned burst = 1;
  longint unsigned timestamp_margin = 200;

  // scoreboard, per channel
  int unsigned record_next [MAX_CHANNELS];
  int unsigned records_seen [MAX_CHANNELS];
  bit session_truncated [MAX_CHANNELS];
  bit check_age_bound;
  int unsigned age_max;
  int unsigned records_invalid;
  int unsigned records_no_pair;
  int unsigned records_paired;

  // record statistics for the stop and restart report
  int unsigned records_matched;
  int unsigned records_lost;
  int unsigned records_duplicated;
  int unsigned records_after_restart;
  int unsigned link_losses;
  int unsigned losses_at_record [MAX_CHANNELS];

  // latest records of each channel, for history readback and aiming
  logic [31:0] recent_prompt [MAX_CHANNELS][8];
  logic [31:0] recent_tone [MAX_CHANNELS][8];
  int unsigned recent_count [MAX_CHANNELS];
  longint unsigned last_latch [MAX_CHANNELS];
  int unsigned last_latch_sample [MAX_CHANNELS];
  bit last_latch_valid [MAX_CHANNELS];

  // count expected records whose epoch sample lies below a sample count
  function automatic int unsigned records_below(int channel, int unsigned limit);
    int unsigned count = 0;
    for (int i = 0; i < int'(record_count[channel]); i++)
      if (expected[channel][9 * i + 8] < limit)
        count++;
    return count;
  endfunction

  // start a new session of a stream from sample 0
  function automatic void start_session(int channel, int unsigned limit);
    session[channel]++;
    next_sample[channel] = 0;
    sample_limit[channel] = limit;
    committed[channel] = 0;
    session_t0_set[channel] = 0;
    packets_built[channel] = 0;
    packets_accepted[channel] = 0;
    record_next[channel] = 0;
    session_truncated[channel] = 0;
    last_latch_valid[channel] = 0;
    stream_void[channel] = 0;
    stream_on[channel] = 1;
  endfunction

  // the i-th newest record of a channel, from 0
  function automatic logic [31:0] newest_prompt(int channel, int unsigned i);
    return recent_prompt[channel][(recent_count[channel] - 1 - i) % 8];
  endfunction

  function automatic logic [31:0] newest_tone(int channel, int unsigned i);
    return recent_tone[channel][(recent_count[channel] - 1 - i) % 8];
  endfunction

  // close a session: every record of the committed samples must be in
  function automatic void close_session(int channel);
    int unsigned want;
    want = records_below(channel, committed[channel]);
    if (!session_truncated[channel] && record_next[channel] < want)
      records_lost += want - record_next[channel];
    if (!session_truncated[channel] && record_next[channel] != want)
      fail($sformatf("channel %0d session %0d: %0d records received, %0d expected from %0d samples",
                     channel, session[channel], record_next[channel], want, committed[channel]));
    if (session_truncated[channel] && record_next[channel] > want)
      fail($sformatf("channel %0d session %0d: %0d records for %0d samples", channel,
                     session[channel], record_next[channel], committed[channel]));
  endfunction

  function automatic bit session_complete(int channel);
    return record_next[channel] >= records_below(channel, committed[channel]);
  endfunction

  // receive time of sample n of the current session
  function automatic longint unsigned receive_time(int channel, int unsigned n);
    int unsigned p = sample_packet[channel][n];
    longint unsigned offset;
    offset = ({40'h0, sample_period()} * longint'(n - packet_first[channel * 65536 + p])) >> 20;
    return packet_time[channel * 65536 + p] + offset;
  endfunction

  // build the words of a stream packet; returns the number of samples
  function automatic int unsigned build_packet(int channel, ref logic [31:0] words [$],
                                               input int unsigned count_field);
    int unsigned first = next_sample[channel];
    int unsigned n = sample_limit[channel] - first;
    longint unsigned t;
    if (n > packet_size[channel])
      n = packet_size[channel];
    if (!session_t0_set[channel]) begin
      session_t0[channel] = ts_now - timestamp_margin;
      session_t0_set[channel] = 1;
    end
    t = session_t0[channel] + (({40'h0, sample_period()} * longint'(first)) >> 20);
    words.delete();
    words.push_back({4'h1, 4'h0, 2'b00, 2'b11, 4'(count_field), 16'(4 + n)});
    words.push_back({16'h0, stream_id(channel)});
    words.push_back(t[63:32]);
    words.push_back(t[31:0]);
    for (int unsigned i = 0; i < n; i++)
      words.push_back(samples[channel][first + i]);
    packet_time[channel * 65536 + packets_built[channel]] = t;
    packet_first[channel * 65536 + packets_built[channel]] = first;
    for (int unsigned i = first; i < first + n; i++)
      sample_packet[channel][i] = packets_built[channel];
    packets_built[channel]++;
    next_sample[channel] = first + n;
    return n;
  endfunction

  // note the tlast of a stream packet
  function automatic void commit_packet(int channel, int unsigned packet_session, int unsigned n);
    if (packet_session != session[channel] || stream_void[channel])
      return;
    committed[channel] += n;
    packets_committed[channel]++;
    packet_accept_ts[channel * 65536 + packets_accepted[channel]] = ts_now;
    packet_accept_at[channel * 65536 + packets_accepted[channel]] = $realtime;
    packets_accepted[channel]++;
  endfunction

  // whether a window of time-domain reset overlaps an interval
  function automatic bit time_reset_overlaps(realtime from_at, realtime to_at);
    for (int i = 0; i < clear_start_at.size(); i++) begin
      realtime stop_at = (i < clear_end_at.size()) ? clear_end_at[i] : $realtime + 1.0e9;
      if (clear_start_at[i] <= to_at && stop_at >= from_at)
        return 1;
    end
    return 0;
  endfunction

  localparam int PULSE_CASES = 12;
  localparam string PULSE_CASE_NAMES [PULSE_CASES] = '{
    "all", "none", "random", "release", "length1", "length2", "length3", "length4", "apart",
    "ts_pause", "ts_loss", "ts_restart"};

  function automatic bit pulse_case_on(string name);
    return pulse_case == "all" || pulse_case == name;
  endfunction

  function automatic bit pulse_case_known();
    foreach (PULSE_CASE_NAMES[i])
      if (pulse_case == PULSE_CASE_NAMES[i])
        return 1;
    return 0;
  endfunction

  // time-domain reset windows, each with the edges that may carry its release epoch
  function automatic void open_time_window();
    strobe_blocked = 1;
    window_open = 1;
    clear_start_ts.push_back(ts_now);
    clear_start_at.push_back($realtime);
    release_first.push_back(release_edge.size());
    release_last.push_back(release_edge.size() - 1);
    release_low.push_back(release_edge.size());
    release_fixed.push_back(0);
    release_capped.push_back(0);
    release_limit.push_back(0);
    release_paired.push_back(0);
  endfunction

  // the release has been seen, so the first edge after it lies within the margin
  function automatic void release_seen();
    int w = clear_start_ts.size() - 1;
    if (!window_open || release_capped[w])
      return;
    release_capped[w] = 1;
    release_limit[w] = ts_now + longint'(RELEASE_MARGIN_EDGES);
  endfunction

  function automatic void close_time_window();
    int w = clear_start_ts.size() - 1;
    if (!release_capped[w]) begin
      release_capped[w] = 1;
      release_limit[w] = ts_now;
    end
    clear_end_ts.push_back(ts_now);
    clear_end_at.push_back($realtime);
    window_open = 0;
    strobe_blocked = 0;
  endfunction

  // Take the strobe level of one clk_ts edge. A pulse is one epoch at its
  // first high edge, and a single low edge ends it. A clock pause changes
  // nothing here, so a pulse high on both sides of it stays one epoch.
  function automatic void strobe_edge(longint unsigned value, bit level);
    int w = clear_start_ts.size() - 1;
    bit running = !window_open || (release_capped[w] && value > release_limit[w]);
    if (level && !strobe_high && running)
      epoch_value.push_back(value);
    if (level && !running) begin
      release_edge.push_back(value);
      release_last[w] = release_edge.size() - 1;
    end
    strobe_high = level;
  endfunction

  // Whether a record's pairing fits one history generation (-1 for the
  // epochs before the first reset). The four latest epochs before the latch
  // are the plain epochs of the generation, then its release epoch, which is
  // older than all of them. With apply set, a release epoch not yet known is
  // narrowed to what the record shows.
  function automatic bit pairing_fits(longint unsigned latch, longint unsigned receive,
                                      int generation, bit no_pair, logic [31:0] delay,
                                      bit apply);
    longint unsigned low_bound = 0;
    longint unsigned high_bound = 64'hFFFF_FFFF_FFFF_FFFF;
    longint unsigned paired;
    int taken = 0;
    int low;
    int high;
    int j;
    bit growing;
    if (generation >= 0)
      low_bound = clear_start_ts[generation];
    if (generation + 1 < clear_start_ts.size())
      high_bound = clear_start_ts[generation + 1];
    for (int i = epoch_value.size() - 1; i >= 0 && taken < 4; i--) begin
      longint unsigned v = epoch_value[i];
      if (v >= latch || v > high_bound)
        continue;
      if (generation >= 0 && v <= low_bound)
        break;
      taken++;
      if (v <= receive)
        return !no_pair && delay == 32'(receive - v);
    end
    if (taken == 4 || generation < 0)
      return no_pair && delay == 0;

    // the release epoch of this generation, if the strobe was high through it
    growing = window_open && generation == clear_start_ts.size() - 1 &&
              !(release_capped[generation] && ts_now >= release_limit[generation]);
    low = release_low[generation];
    high = release_fixed[generation] ? low : release_last[generation];
    if (release_last[generation] < release_first[generation] && !growing)
      return no_pair && delay == 0;
    if (no_pair) begin
      if (delay != 0)
        return 0;
      j = low;
      while (j <= high && release_edge[j] <= receive)
        j++;
      if (j > high && (release_fixed[generation] || !growing))
        return 0;
      if (apply && !release_fixed[generation])
        release_low[generation] = j;
      return 1;
    end
    paired = receive - 64'(delay);
    for (j = low; j <= high; j++)
      if (release_edge[j] == paired) begin
        if (apply) begin
          release_low[generation] = j;
          release_fixed[generation] = 1;
          release_paired[generation]++;
        end
        return 1;
      end
    return 0;
  endfunction

  // the pairing that a generation gives, as text for an error line
  function automatic string pairing_text(longint unsigned latch, longint unsigned receive,
                                         int generation);
    longint unsigned low_bound = 0;
    longint unsigned high_bound = 64'hFFFF_FFFF_FFFF_FFFF;
    int taken = 0;
    int low;
    int high;
    if (generation >= 0)
      low_bound = clear_start_ts[generation];
    if (generation + 1 < clear_start_ts.size())
      high_bound = clear_start_ts[generation + 1];
    for (int i = epoch_value.size() - 1; i >= 0 && taken < 4; i--) begin
      longint unsigned v = epoch_value[i];
      if (v >= latch || v > high_bound)
        continue;
      if (generation >= 0 && v <= low_bound)
        break;
      taken++;
      if (v <= receive)
        return $sformatf("NO_PAIR=0 delay %h (epoch %h)", 32'(receive - v), v);
    end
    if (taken == 4 || generation < 0 || release_last[generation] < release_first[generation])
      return "NO_PAIR=1 delay 00000000";
    low = release_low[generation];
    high = release_fixed[generation] ? low : release_last[generation];
    if (low > high || release_edge[low] > receive)
      return "NO_PAIR=1 delay 00000000 (the release epoch follows the receive time)";
    if (release_edge[high] <= receive)
      return $sformatf("the release epoch at one of the edges %h to %h", release_edge[low],
                       release_edge[high]);
    return $sformatf("the release epoch at one of the edges %h to %h, or NO_PAIR=1 if it follows the receive time",
                     release_edge[low], release_edge[high]);
  endfunction

  // check the time fields of a record
  function automatic void check_time(int channel, int unsigned n, int unsigned index,
                                     logic [31:0] word [8]);
    bit invalid = word[0][20];
    bit no_pair = word[0][19];
    longint unsigned receive = {word[1], word[2]};
    longint unsigned want = receive_time(channel, n);
    int unsigned p = sample_packet[channel][n];
    int unsigned age = word[7][31:16];
    longint unsigned latch = receive + age;
    realtime accept_at = packet_accept_at[channel * 65536 + p];
    int generation;
    bit fits_new;
    bit fits_old;
    int key;
    string tag = $sformatf("channel %0d record %0d (sample %0d)", channel, index, n);

    if (invalid) begin
      records_invalid++;
      if (!time_reset_overlaps(accept_at, $realtime))
        fail($sformatf("%s: TS_INVALID with clk_ts running", tag));
      if (word[1] != 0 || word[2] != 0 || word[3] != 0 || age != 0)
        fail($sformatf("%s: TS_INVALID with time fields %h %h %h age %0d", tag, word[1],
                       word[2], word[3], age));
      return;
    end

    if (receive != want)
      fail($sformatf("%s: receive time %h, expected %h", tag, receive, want));
    if (age > age_max)
      age_max = age;
    if (check_age_bound && age > 400)
      fail($sformatf("%s: age %0d ticks over 400", tag, age));
    if (age == 16'hFFFF)
      return;
    if (latch < packet_accept_ts[channel * 65536 + p] || latch > ts_now)
      fail($sformatf("%s: latch time %h outside %h to %h", tag, latch,
                     packet_accept_ts[channel * 65536 + p], ts_now));

    // find the history generations that can hold this latch; one that
    // ends after it may still have held the old epochs
    generation = -1;
    for (int i = 0; i < clear_start_ts.size(); i++)
      if (clear_start_ts[i] < latch)
        generation = i;
    fits_new = pairing_fits(latch, receive, generation, no_pair, word[3], 0);
    fits_old = generation >= 0 &&
               (generation >= clear_end_ts.size() || latch <= clear_end_ts[generation]) &&
               pairing_fits(latch, receive, generation - 1, no_pair, word[3], 0);
    if (fits_new && !fits_old)
      void'(pairing_fits(latch, receive, generation, no_pair, word[3], 1));
    if (fits_old && !fits_new)
      void'(pairing_fits(latch, receive, generation - 1, no_pair, word[3], 1));
    if (!fits_new && !fits_old) begin
      fail($sformatf("%s: pairing NO_PAIR=%0d delay %h, expected %s (receive %h, latch %h)",
                     tag, no_pair, word[3], pairing_text(latch, receive, generation), receive,
                     latch));
      for (int i = epoch_value.size() - 1; i >= 0 && i >= epoch_value.size() - 6; i--)
        note($sformatf("  transmit epoch at %h", epoch_value[i]));
      for (int i = clear_start_ts.size() - 1; i >= 0 && i >= clear_start_ts.size() - 3; i--)
        note($sformatf("  time domain reset from %h to %h", clear_start_ts[i],
                       i < clear_end_ts.size() ? clear_end_ts[i] : 64'h0));
    end

    // note what the record paired with, for the strobe cases
    key = channel * MAX_RECORDS + int'(index);
    record_epoch[key] = no_pair ? 64'h0 : receive - 64'(word[3]);
    record_latch[key] = latch;
    if (receive > receive_latest)
      receive_latest = receive;
    if (no_pair)
      records_no_pair++;
    else
      records_paired++;
  endfunction

  // check one record frame against the expected records of its channel
  function automatic void check_record(logic [31:0] word [8]);
    int channel = int'(word[0][23:21]);
    int unsigned index;
    int unsigned n;
    logic [31:0] masked;
    bit bad = 0;

    if (word[0][31:24] != 8'hD1) begin
      fail($sformatf("record marker %h", word[0][31:24]));
      return;
    end
    if (channel >= int'(channels)) begin
      fail($sformatf("record of channel %0d", channel));
      return;
    end
    index = record_next[channel];
    records_seen[channel]++;
    if (word[0][15:0] < 16'(index))
      records_duplicated++;
    if (losses_at_record[channel] != link_losses)
      records_after_restart++;
    losses_at_record[channel] = link_losses;
    if (index >= record_count[channel]) begin
      fail($sformatf("channel %0d: extra record seq %0d", channel, word[0][15:0]));
      return;
    end
    n = expected[channel][9 * index + 8];
    if (n >= committed[channel]) begin
      fail($sformatf("channel %0d: record %0d for sample %0d, only %0d samples sent", channel,
                     index, n, committed[channel]));
      return;
    end
    masked = word[0] & ~32'h0018_0000;
    if (masked != expected[channel][9 * index])
      bad = 1;
    for (int w = 4; w < 7; w++)
      if (word[w] != expected[channel][9 * index + w])
        bad = 1;
    if (word[7][15:0] != expected[channel][9 * index + 7][15:0])
      bad = 1;
    if (!bad)
      records_matched++;
    if (bad) begin
      fail($sformatf("channel %0d record %0d: got %h %h %h %h %h, expected %h %h %h %h %h",
                     channel, index, word[0], word[4], word[5], word[6], word[7][15:0],
                     expected[channel][9 * index], expected[channel][9 * index + 4],
                     expected[channel][9 * index + 5], expected[channel][9 * index + 6],
                     expected[channel][9 * index + 7][15:0]));
    end
    check_time(channel, n, index, word);
    record_next[channel] = index + 1;
    recent_prompt[channel][recent_count[channel] % 8] = word[5];
    recent_tone[channel][recent_count[channel] % 8] = {word[4][15:0], word[7][15:0]};
    recent_count[channel]++;
    last_latch_valid[channel] = !word[0][20] && word[7][31:16] != 16'hFFFF;
    last_latch[channel] = {word[1], word[2]} + 64'(word[7][31:16]);
    last_latch_sample[channel] = n;
  endfunction

endpackage
