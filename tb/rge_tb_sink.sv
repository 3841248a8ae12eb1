// Packet front end: record receiver
`timescale 1ns/1ps
module rge_tb_sink (
  input  logic        clk_pkt,
  input  logic        early,
  input  int unsigned losses,
  input  logic [31:0] tdata,
  input  logic        tvalid,
  input  logic        tlast,
  output logic        tready
);
  import rge_tb_pkg::*;

  logic [31:0] frame [$];
  logic [31:0] last_frame [$];
  int unsigned ready_percent = 100;
  bit hold = 0;
  int stall_at_word = -1;
  int stall_at_record = -1;
  bit stalling = 0;
  bit release_stall = 0;
  int unsigned frames = 0;
  int unsigned records = 0;
  int unsigned cut_by_loss = 0;
  int unsigned seen_losses = 0;
  bit waiting = 0;
  logic [31:0] waiting_data;
  bit waiting_last;

  initial tready = 0;

  function automatic void finish_frame();
    logic [31:0] word [8];
    frames++;
    if (frame.size() == 8) begin
      records++;
      foreach (word[i])
        word[i] = frame[i];
      check_record(word);
    end else if (frame.size() == 9) begin
      padded_frames++;
      if ($realtime > pad_allowed_until)
        fail("pkt_out: nine-word frame without a commanded reset");
      if (frame[8] != 0)
        fail($sformatf("pkt_out: padded frame ends in %h", frame[8]));
    end else begin
      fail($sformatf("pkt_out: frame of %0d words", frame.size()));
    end
    last_frame = frame;
    frame.delete();
  endfunction

  // take the word at the coming edge
  always @(posedge early) begin
    bit quiet;
    quiet = losses == seen_losses && $realtime > pad_allowed_until;
    if (waiting && quiet && (!tvalid || tdata !== waiting_data || tlast !== waiting_last))
      fail("pkt_out: word withdrawn or changed before it was taken");
    waiting = outputs_live && tvalid && !tready;
    waiting_data = tdata;
    waiting_last = tlast;
    if (outputs_live && tvalid && tready) begin
      if ($isunknown({tdata, tlast}))
        fail("pkt_out: unknown data");
      frame.push_back(tdata);
      if (tlast)
        finish_frame();
      else if (frame.size() >= 9) begin
        fail("pkt_out: no tlast by the ninth word");
        frame.delete();
      end
    end
  end

  // drop a partial frame on a link loss, then set tready
  always @(negedge clk_pkt) begin
    if (losses != seen_losses) begin
      seen_losses = losses;
      waiting = 0;
      if (frame.size() > 0) begin
        cut_by_loss++;
        frame.delete();
      end
    end
    if (stall_at_word >= 0 && frame.size() == stall_at_word && !stalling) begin
      stalling = 1;
      stall_at_word = -1;
    end
    if (stall_at_record >= 0 && records == stall_at_record && frame.size() == 0 && !stalling) begin
      stalling = 1;
      stall_at_record = -1;
    end
    if (stalling && release_stall) begin
      stalling = 0;
      release_stall = 0;
    end
    if (hold || stalling)
      tready = 0;
    else if (ready_percent >= 100)
      tready = 1;
    else
      tready = random_range(0, 99) < ready_percent;
  end

endmodule
