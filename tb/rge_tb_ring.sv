// Register ring controller and monitor
`timescale 1ns/1ps
module rge_tb_ring (
  input  logic        clk_ring,
  input  logic        early,
  output logic [15:0] ring_in_data,
  output logic        ring_in_valid,
  output logic        ring_in_sof,
  input  logic [15:0] ring_out_data,
  input  logic        ring_out_valid,
  input  logic        ring_out_sof
);
  import rge_tb_pkg::*;

  localparam int IDLE_CYCLES = 4;
  localparam int TIMEOUT_CYCLES = 3000;

  // words seen on ring_out: data, sof and the ring cycle
  logic [15:0] out_data [$];
  bit out_sof [$];
  longint unsigned out_cycle [$];

  // whole frames seen on ring_out
  logic [3:0][15:0] frame_word [$];
  longint unsigned frame_cycle [$];
  logic [15:0] loose_word [$];

  longint unsigned cycle = 0;
  longint unsigned last_sent_cycle = 0;
  longint unsigned send_not_before = 0;
  bit lock = 0;
  bit keep_foreign = 0;
  int unsigned accesses = 0;
  longint unsigned response_cycle = 0;
  longint unsigned request_cycle = 0;
  int sending_word = 0;

  logic [3:0][15:0] assembling;
  int assembled = -1;
  longint unsigned assembling_cycle;

  initial begin
    ring_in_data = 0;
    ring_in_valid = 0;
    ring_in_sof = 0;
  end

  // collect words and frames from ring_out
  always @(posedge early) begin
    cycle++;
    if (!outputs_live) begin
      assembled = -1;
    end else if (ring_out_valid) begin
      out_data.push_back(ring_out_data);
      out_sof.push_back(ring_out_sof);
      out_cycle.push_back(cycle);
      if (ring_out_sof) begin
        if (assembled >= 0)
          fail($sformatf("ring_out: frame cut after %0d words", assembled));
        assembling[0] = ring_out_data;
        assembled = 1;
        assembling_cycle = cycle;
      end else if (assembled > 0) begin
        assembling[assembled] = ring_out_data;
        assembled++;
      end else begin
        loose_word.push_back(ring_out_data);
      end
      if (assembled == 4) begin
        frame_word.push_back(assembling);
        frame_cycle.push_back(assembling_cycle);
        assembled = -1;
      end
    end else if (assembled > 0) begin
      fail($sformatf("ring_out: gap inside a frame after %0d words", assembled));
      assembled = -1;
    end
  end

  // Send words on ring_in, one per cycle; sof marks the first word of a frame.
  // at_once drives the first word now, at a falling edge that the caller has
  // waited for, without the idle gap.
  task automatic send_words(logic [15:0] data [$], bit first_is_sof, bit at_once = 0);
    if (!at_once) begin
      @(negedge clk_ring);
      while (cycle < last_sent_cycle + IDLE_CYCLES || cycle + 1 < send_not_before)
        @(negedge clk_ring);
    end
    request_cycle = cycle + 1;
    for (int i = 0; i < data.size(); i++) begin
      if (i > 0)
        @(negedge clk_ring);
      ring_in_data = data[i];
      sending_word = i;
      ring_in_valid = 1;
      ring_in_sof = first_is_sof && i == 0;
    end
    @(negedge clk_ring);
    ring_in_data = 0;
    ring_in_valid = 0;
    ring_in_sof = 0;
    last_sent_cycle = cycle;
  endtask

  task automatic send_frame(logic [15:0] w0, logic [15:0] w1, logic [15:0] w2, logic [15:0] w3,
                            bit at_once = 0);
    logic [15:0] data [$];
    data = '{w0, w1, w2, w3};
    send_words(data, 1, at_once);
  endtask

  // one request with hop count 0 and its response
  task automatic access(int opcode, logic [3:0] enables, logic [15:0] address,
                        logic [31:0] wdata, output int status, output logic [31:0] rdata);
    int start;
    longint unsigned sent_at;
    bit found = 0;
    while (lock)
      @(posedge early);
    lock = 1;
    accesses++;
    send_frame({4'(opcode), enables, 8'h00}, address, wdata[31:16], wdata[15:0]);
    sent_at = cycle;
    start = frame_word.size();
    status = ST_TIMEOUT;
    rdata = 0;
    while (!found) begin
      for (int i = 0; i < frame_word.size(); i++) begin
        if (frame_word[i][0][15:12] == 4'(opcode + 8) && frame_word[i][1] == address &&
            frame_word[i][0][7:0] == 0) begin
          status = int'(frame_word[i][0][11:8]);
          rdata = {frame_word[i][2], frame_word[i][3]};
          response_cycle = frame_cycle[i] + 3;
          frame_word.delete(i);
          frame_cycle.delete(i);
          found = 1;
          break;
        end
      end
      if (!found) begin
        if (cycle > sent_at + TIMEOUT_CYCLES) begin
          fail($sformatf("ring: no response to opcode %0d at %h", opcode, address));
          break;
        end
        @(posedge early);
        #0.01;
      end
    end
    if (!keep_foreign) begin
      frame_word.delete();
      frame_cycle.delete();
      loose_word.delete();
    end
    lock = 0;
  endtask

  task automatic write(logic [15:0] address, logic [31:0] data, output int status);
    logic [31:0] unused;
    access(1, 4'hF, address, data, status, unused);
  endtask

  task automatic read(logic [15:0] address, output logic [31:0] data, output int status);
    access(2, 4'h0, address, 32'h0, status, data);
  endtask

  // write and expect status 0
  task automatic write_ok(logic [15:0] address, logic [31:0] data);
    int status;
    write(address, data, status);
    if (status != ST_OK)
      fail($sformatf("ring write %h: status %0d", address, status));
  endtask

  // read and expect status 0
  task automatic read_ok(logic [15:0] address, output logic [31:0] data);
    int status;
    read(address, data, status);
    if (status != ST_OK)
      fail($sformatf("ring read %h: status %0d", address, status));
  endtask

  // read and compare under a mask
  task automatic read_expect(logic [15:0] address, logic [31:0] want, logic [31:0] mask,
                             string name);
    logic [31:0] data;
    read_ok(address, data);
    if ((data & mask) != (want & mask))
      fail($sformatf("%s (%h): read %h, expected %h", name, address, data, want));
  endtask

endmodule
