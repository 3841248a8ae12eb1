// Packet front end: ingress stream source
`timescale 1ns/1ps
module rge_tb_source (
  input  logic        clk_pkt,
  input  logic        early,
  input  int unsigned losses,
  output logic [63:0] tdata,
  output logic [7:0]  tkeep,
  output logic        tvalid,
  output logic        tlast,
  input  logic        tready
);
  import rge_tb_pkg::*;

  // packet in progress
  logic [63:0] beat_data [$];
  logic [7:0] beat_keep [$];
  int beat_index = 0;
  int hold_beat = -1;
  bit loaded = 0;
  bit is_stream = 0;
  int packet_channel;
  int unsigned packet_session;
  int unsigned packet_samples;
  realtime packet_started_at;

  // injected packets
  logic [31:0] special_words [$];
  int special_size [$];
  int special_keep_beat [$];
  logic [7:0] special_keep_value [$];
  int special_hold [$];

  // scheduler and controls
  int turn = 0;
  int unsigned turn_count = 0;
  int unsigned count_field [MAX_CHANNELS];
  int unsigned gap_percent = 0;
  bit hold_new = 0;
  bit release_hold = 0;
  int stream_hold_beat = -1;
  int unsigned seen_losses = 0;
  int unsigned packets_sent [MAX_CHANNELS];
  int unsigned specials_sent = 0;
  int unsigned resends = 0;
  int unsigned beats = 0;
  bit pending = 0;

  initial begin
    tdata = 0;
    tkeep = 0;
    tvalid = 0;
    tlast = 0;
    foreach (packets_sent[k]) begin
      packets_sent[k] = 0;
      count_field[k] = 0;
    end
  end

  // queue a packet of free form; hold stalls before that beat until release_hold,
  // as stream_hold_beat does for the next stream packet
  function automatic void inject(logic [31:0] words [$], int keep_beat = -1,
                                 logic [7:0] keep_value = 8'hFF, int hold = -1);
    foreach (words[i])
      special_words.push_back(words[i]);
    special_size.push_back(words.size());
    special_keep_beat.push_back(keep_beat);
    special_keep_value.push_back(keep_value);
    special_hold.push_back(hold);
  endfunction

  function automatic bit idle();
    return !loaded && special_size.size() == 0;
  endfunction

  function automatic void load_words(logic [31:0] words [$], int keep_beat, logic [7:0] keep_value);
    int count = words.size();
    beat_data.delete();
    beat_keep.delete();
    for (int j = 0; 2 * j < count; j++) begin
      logic [31:0] high = (2 * j + 1 < count) ? words[2 * j + 1] : 32'h0;
      beat_data.push_back({high, words[2 * j]});
      beat_keep.push_back((2 * j + 1 < count) ? 8'hFF : 8'h0F);
      if (j == keep_beat)
        beat_keep[j] = keep_value;
    end
    beat_index = 0;
    loaded = 1;
    packet_started_at = $realtime;
  endfunction

  function automatic bit stream_ready(int k);
    return stream_on[k] && next_sample[k] < sample_limit[k];
  endfunction

  // pick the next packet: injected ones first, then the stream order
  function automatic void load_next();
    logic [31:0] words [$];
    if (special_size.size() > 0) begin
      int count = special_size.pop_front();
      words.delete();
      repeat (count)
        words.push_back(special_words.pop_front());
      load_words(words, special_keep_beat.pop_front(), special_keep_value.pop_front());
      hold_beat = special_hold.pop_front();
      is_stream = 0;
      return;
    end
    for (int tries = 0; tries <= int'(channels); tries++) begin
      if (stream_ready(turn) && turn_count < burst) begin
        packet_channel = turn;
        packet_session = session[turn];
        packet_samples = build_packet(turn, words, count_field[turn]);
        count_field[turn] = (count_field[turn] + 1) % 16;
        load_words(words, -1, 8'hFF);
        hold_beat = stream_hold_beat;
        stream_hold_beat = -1;
        is_stream = 1;
        turn_count++;
        return;
      end
      turn = (turn + 1) % int'(channels);
      turn_count = 0;
    end
  endfunction

  // take the beat at the coming edge
  always @(posedge early) begin
    if (tvalid && tready) begin
      pending = 0;
      beats++;
      beat_index++;
      if (tlast) begin
        loaded = 0;
        if (is_stream) begin
          packets_sent[packet_channel]++;
          commit_packet(packet_channel, packet_session, packet_samples);
        end else begin
          specials_sent++;
        end
      end
    end
  end

  // present the next beat
  always @(negedge clk_pkt) begin
    bit offered;
    if (losses != seen_losses) begin
      seen_losses = losses;
      if (loaded && beat_index > 0) begin
        beat_index = 0;
        resends++;
      end
    end
    offered = pending;
    if (!loaded && !hold_new)
      load_next();
    if (loaded && hold_beat >= 0 && beat_index == hold_beat) begin
      if (release_hold) begin
        hold_beat = -1;
        release_hold = 0;
      end
    end
    if (!loaded || (!offered && hold_beat >= 0 && beat_index == hold_beat)) begin
      tvalid = 0;
      tlast = 0;
    end else if (!offered && gap_percent > 0 && random_range(0, 99) < gap_percent) begin
      tvalid = 0;
      tlast = 0;
    end else begin
      tdata = beat_data[beat_index];
      tkeep = beat_keep[beat_index];
      tlast = beat_index == beat_data.size() - 1;
      tvalid = 1;
      pending = 1;
    end
  end

endmodule
