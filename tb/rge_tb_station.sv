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
  int unsigned strobes = 0;

  // a strobe at every edge while train is set
  bit train = 0;
  longint unsigned train_first = 0;
  longint unsigned train_last = 0;
  int unsigned train_edges = 0;

  initial begin
    ts_time = 0;
    ts_tx_epoch = 0;
  end

  // drive the value of the coming edge just before it
  always @(posedge early) begin
    realtime edge_at;
    longint unsigned ticks;
    edge_at = $realtime + 0.1;
    ticks = longint'((edge_at - origin_at) * 1000.0) / 25000;
    ts_time = origin_value + ticks;
    ts_now = origin_value + ticks;
    ts_tx_epoch = 0;
    if (train) begin
      ts_tx_epoch = 1;
      strobe_value.push_back(ts_now);
      strobes++;
      if (train_edges == 0)
        train_first = ts_now;
      train_last = ts_now;
      train_edges++;
    end else if (!strobe_blocked && edge_at >= next_strobe_at) begin
      ts_tx_epoch = 1;
      strobe_value.push_back(ts_now);
      strobes++;
      next_strobe_at = edge_at + random_real(strobe_min_ns, strobe_max_ns);
    end
  end

endmodule
