// Testbench clock source with stops
`timescale 1ns/1ps
module rge_tb_clock (
  output logic clk,
  output logic early
);

  // early rises this long before every rising edge of clk; a gap between
  // rising edges of LOSS_NS or more counts as a loss
  localparam real LEAD_NS = 0.1;
  localparam real LOSS_NS = 300.0;

  real period_ns = 10.0;
  real phase_ns = 0.0;
  bit enable = 0;
  real stop_low_ns = 0.0;
  int unsigned losses = 0;
  int unsigned pauses = 0;
  int unsigned edges = 0;
  bit stopped = 0;
  realtime last_fall_at = 0.0;
  realtime last_rise_at = 0.0;
  realtime stop_from_at = 0.0;
  real last_gap_ns = 0.0;
  real pause_least_ns = 1.0e9;
  real pause_most_ns = 0.0;
  real loss_least_ns = 1.0e9;
  real loss_most_ns = 0.0;

  // request one stop: clk stays low for low_ns after its next falling edge
  task automatic stop(real low_ns);
    wait (stop_low_ns == 0.0);
    stop_low_ns = low_ns;
    wait (stop_low_ns == 0.0);
    wait (!stopped);
  endtask

  initial begin
    real high_ns;
    real low_ns;
    clk = 0;
    early = 0;
    wait (enable);
    #(phase_ns);
    forever begin
      high_ns = period_ns / 2.0;
      low_ns = period_ns - high_ns;
      early = 1;
      #(LEAD_NS);
      clk = 1;
      edges++;
      if (stopped) begin
        last_gap_ns = $realtime - stop_from_at;
        if (last_gap_ns >= LOSS_NS) begin
          loss_least_ns = last_gap_ns < loss_least_ns ? last_gap_ns : loss_least_ns;
          loss_most_ns = last_gap_ns > loss_most_ns ? last_gap_ns : loss_most_ns;
        end else begin
          pause_least_ns = last_gap_ns < pause_least_ns ? last_gap_ns : pause_least_ns;
          pause_most_ns = last_gap_ns > pause_most_ns ? last_gap_ns : pause_most_ns;
        end
      end
      last_rise_at = $realtime;
      stopped = 0;
      #(high_ns - LEAD_NS);
      early = 0;
      if (stop_low_ns > 0.0) begin
        low_ns = stop_low_ns;
        stop_from_at = last_rise_at;
        stopped = 1;
        if (high_ns + low_ns >= LOSS_NS)
          losses++;
        else
          pauses++;
      end
      #(LEAD_NS);
      clk = 0;
      last_fall_at = $realtime;
      if (stopped)
        stop_low_ns = 0.0;
      #(low_ns - LEAD_NS);
    end
  end

endmodule
