// Station time and transmit-epoch source
`timescale 1ns/1ps
module rge_tb_station (
  input  logic        clk_ts,
  input  logic        early,
  output logic [63:0] ts_time,
  output logic        ts_tx_epoch
);
  import rge_tb_pkg::*;

  localparam real TICK_NS = 25.0;

  longint unsigned origin_value = 64'h0000_0123_FFFF_F000;
  realtime origin_at = 0.0;
  realtime next_strobe_at = 0.0;
  real strobe_min_ns = 1000.0;
  real strobe_max_ns = 3000.0;

  // random pulses of 1 to pulse_longest cycles
  int unsigned pulse_longest = 4;
  int unsigned pulse_left = 0;
  int unsigned pulses_by_length [4];

  // directed levels, from the edge with value script_from on
  bit script_level [$];
  longint unsigned script_from = 0;

  // high at every edge while hold is set
  bit hold = 0;
  int unsigned hold_edges = 0;
  longint unsigned hold_last = 0;

  initial begin
    ts_time = 0;
    ts_tx_epoch = 0;
    foreach (pulses_by_length[i])
      pulses_by_length[i] = 0;
  end

  function automatic string pulse_counts();
    return $sformatf("%0d of 1 cycle, %0d of 2, %0d of 3, %0d of 4", pulses_by_length[0],
                     pulses_by_length[1], pulses_by_length[2], pulses_by_length[3]);
  endfunction

  // drive the value of the coming edge just before it
  always @(posedge early) begin
    realtime edge_at;
    longint unsigned ticks;
    bit level;
    edge_at = $realtime + 0.1;
    ticks = longint'((edge_at - origin_at) * 1000.0) / 25000;
    ts_time = origin_value + ticks;
    ts_now = origin_value + ticks;
    level = 0;
    if (script_level.size() > 0 && ts_now >= script_from) begin
      level = script_level.pop_front();
    end else if (hold) begin
      level = 1;
      hold_edges++;
      hold_last = ts_now;
    end else if (strobe_blocked) begin
      pulse_left = 0;
    end else begin
      if (pulse_left == 0 && edge_at >= next_strobe_at) begin
        pulse_left = pulse_random(1, pulse_longest);
        pulses_by_length[pulse_left - 1]++;
        next_strobe_at = edge_at + random_real(strobe_min_ns, strobe_max_ns);
      end
      if (pulse_left > 0) begin
        level = 1;
        pulse_left--;
      end
    end
    ts_tx_epoch = level;
    strobe_edge(ts_now, level);
  end

endmodule
