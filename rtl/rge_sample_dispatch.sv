// Sample dispatcher
module rge_sample_dispatch
  import rge_pkg::*;
#(
  parameter int CHANNELS = 4
) (
  input  logic                            clk,
  input  logic [CHANNELS-1:0]             clk_chan,
  input  logic                            rst_n,

  // ingress FIFO, core side
  input  logic                            fifo_pkt_avail_c,
  input  logic [3:0]                      fifo_commit_count_c,
  input  logic [3:0]                      fifo_done_count_c,
  input  logic [63:0]                     fifo_rdata_c,
  output logic                            fifo_pop_c,
  output logic                            fifo_pkt_done_c,

  // configuration
  input  logic [CHANNELS-1:0]             chan_enable_c,
  output logic [CHANNELS-1:0]             chan_active_c,
  input  logic [23:0]                     sample_period,

  // channels
  output logic [CHANNELS-1:0]             smp_valid,
  output logic [CHANNELS-1:0][31:0]       smp_data,
  output logic [CHANNELS-1:0][23:0]       smp_time,
  output logic [CHANNELS-1:0]             chan_start,

  // loop load interlock
  input  logic [CHANNELS-1:0]             step_pending,
  input  logic [CHANNELS-1:0]             dump_valid,
  /* verilator lint_off UNUSEDSIGNAL */
  input  rge_dump_t [CHANNELS-1:0]        dump,
  /* verilator lint_on UNUSEDSIGNAL */

  // restart sequencer and engine clock
  input  logic                            pkt_freeze_c,
  output logic                            pkt_drained_c,
  output logic                            unit_busy
);

  typedef enum logic [1:0] {
    BEAT_DESC,
    BEAT_TIME,
    BEAT_SAMPLES
  } beat_kind_t;

  // Cycles after a disable in which committed packets still count into the
  // drain, so that a commit that reached the core after the disable is in
  localparam logic [1:0] DRAIN_WINDOW = 2'd3;

  // Cycles without an issue before a drain ends while the channel is enabled
  // again, so that the last dump and its loop step come before the restart
  localparam logic [4:0] DRAIN_QUIET = 5'd31;

  logic [CHANNELS-1:0] enable_c;
  logic [CHANNELS-1:0] live;
  logic [CHANNELS-1:0] draining;
  logic [CHANNELS-1:0] backlog;
  logic [CHANNELS-1:0] routing;
  logic [7:0]          live_any;
  logic [7:0]          draining_any;
  logic [7:0]          backlog_any;
  logic [7:0]          ring_room_any;
  logic [7:0]          queue_room_any;
  logic [CHANNELS-1:0] ring_room;
  logic [CHANNELS-1:0] queue_room;
  logic [CHANNELS-1:0] ring_push;
  logic [CHANNELS-1:0] queue_write;

  logic [SLOTS-1:0]    slot;

  logic                pop_busy;
  logic [3:0]          pop_left;
  logic                pop_first;
  logic                pop_next;
  logic                stage_free;
  logic [4:0]          desc_samples;

  logic                beat_valid;
  logic [63:0]         beat;
  logic                beat_take;
  beat_kind_t          beat_kind;
  logic [2:0]          beat_chan;
  logic                desc_hold;
  logic                desc_drop;

  logic [2:0]          pkt_chan;
  logic [4:0]          pkt_left;
  logic                pkt_drop;
  logic                write_two;

  logic [CHANNELS-1:0]       prep;
  logic [CHANNELS-1:0]       ahead;
  logic [CHANNELS-1:0][23:0] head_times;
  logic [CHANNELS-1:0][4:0]  head_counts;
  logic [CHANNELS-1:0][3:0]  indexes;
  logic [CHANNELS-1:0][27:0] offsets;
  logic [23:0]         ahead_head_time;
  logic [4:0]          ahead_head_count;
  logic [3:0]          ahead_index;
  logic [27:0]         ahead_offset;
  logic                ahead_last;
  logic                prep_last;
  logic [23:0]         issue_time;
  logic [3:0]          index_next;
  logic [27:0]         offset_next;

  assign enable_c = chan_enable_c;

  // rotate the slot
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      slot <= SLOTS'(1);
    end else begin
      slot <= {slot[SLOTS-2:0], slot[SLOTS-1]};
    end
  end

  // widen per-channel flags for a 3-bit channel index
  assign live_any = 8'(live);
  assign draining_any = 8'(draining);
  assign backlog_any = 8'(backlog);
  assign ring_room_any = 8'(ring_room);
  assign queue_room_any = 8'(queue_room);

  // pop beats from the FIFO
  assign stage_free = !beat_valid || beat_take;
  assign desc_samples = fifo_rdata_c[8:4];

  assign pop_first = !pop_busy && fifo_pkt_avail_c && stage_free;
  assign pop_next = pop_busy && stage_free;
  assign fifo_pop_c = pop_first || pop_next;
  assign fifo_pkt_done_c = pop_next && (pop_left == 4'd1);

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      pop_busy <= 1'b0;
      pop_left <= '0;
    end else begin
      if (pop_first) begin
        pop_busy <= 1'b1;
        pop_left <= 4'd1 + 4'((desc_samples + 5'd1) >> 1);
      end else if (pop_next) begin
        pop_left <= pop_left - 4'd1;
        if (pop_left == 4'd1) begin
          pop_busy <= 1'b0;
        end
      end
    end
  end

  // hold one beat
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      beat_valid <= 1'b0;
    end else if (fifo_pop_c) begin
      beat_valid <= 1'b1;
    end else if (beat_take) begin
      beat_valid <= 1'b0;
    end
  end

  always_ff @(posedge clk) begin
    if (fifo_pop_c) begin
      beat <= fifo_rdata_c;
    end
  end

  // Route the held beat. A draining channel takes the packets committed
  // before its disable, and the next one of its stream waits at the head
  // until the drain ends. Packets of a stopped channel are dropped.
  assign beat_chan = beat[2:0];
  assign desc_hold = draining_any[beat_chan] && !backlog_any[beat_chan];
  assign desc_drop = !live_any[beat_chan];
  assign write_two = (pkt_left != 5'd1);

  always_comb begin
    beat_take = 1'b0;
    unique case (beat_kind)
      BEAT_DESC: begin
        beat_take = beat_valid && !desc_hold && (desc_drop || ring_room_any[beat_chan]);
      end
      BEAT_TIME: begin
        beat_take = beat_valid;
      end
      BEAT_SAMPLES: begin
        beat_take = beat_valid && (pkt_drop || queue_room_any[pkt_chan]);
      end
      default: begin
        beat_take = 1'b0;
      end
    endcase
  end

  for (genvar k = 0; k < CHANNELS; k++) begin : g_route
    assign ring_push[k] = beat_valid && (beat_kind == BEAT_TIME) && !pkt_drop
                          && (pkt_chan == 3'(k));
    assign queue_write[k] = beat_valid && (beat_kind == BEAT_SAMPLES) && !pkt_drop
                            && queue_room[k] && (pkt_chan == 3'(k));
    assign routing[k] = (beat_kind != BEAT_DESC) && !pkt_drop && (pkt_chan == 3'(k));
  end

  // track the packet in the held beat
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      beat_kind <= BEAT_DESC;
      pkt_chan <= '0;
      pkt_left <= '0;
      pkt_drop <= 1'b0;
    end else if (beat_take) begin
      unique case (beat_kind)
        BEAT_DESC: begin
          beat_kind <= BEAT_TIME;
          pkt_chan <= beat_chan;
          pkt_left <= beat[8:4];
          pkt_drop <= desc_drop;
        end
        BEAT_TIME: begin
          beat_kind <= BEAT_SAMPLES;
        end
        BEAT_SAMPLES: begin
          if (write_two) begin
            pkt_left <= pkt_left - 5'd2;
          end else begin
            pkt_left <= pkt_left - 5'd1;
          end
          if (pkt_left <= 5'd2) begin
            beat_kind <= BEAT_DESC;
          end
        end
        default: begin
          beat_kind <= BEAT_DESC;
        end
      endcase
    end
  end

  // Each channel is prepared in its own cycle, two cycles before its slot, so
  // one adder pair serves all channels: the sample time
  // T + ((j * SAMPLE_PERIOD) >> 20) and the next j. The result is registered
  // and used in the following cycle, when the issue is decided.
  always_comb begin
    ahead_head_time = '0;
    ahead_head_count = '0;
    ahead_index = '0;
    ahead_offset = '0;
    for (int k = 0; k < CHANNELS; k++) begin
      ahead_head_time = ahead_head_time | ({24{ahead[k]}} & head_times[k]);
      ahead_head_count = ahead_head_count | ({5{ahead[k]}} & head_counts[k]);
      ahead_index = ahead_index | ({4{ahead[k]}} & indexes[k]);
      ahead_offset = ahead_offset | ({28{ahead[k]}} & offsets[k]);
    end
  end

  assign ahead_last = ({1'b0, ahead_index} == (ahead_head_count - 5'd1));

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      prep_last <= 1'b0;
    end else begin
      prep_last <= ahead_last;
    end
  end

  always_ff @(posedge clk) begin
    issue_time <= ahead_head_time + 24'(ahead_offset[27:20]);
    index_next <= ahead_last ? 4'd0 : ahead_index + 4'd1;
    offset_next <= ahead_last ? 28'd0 : ahead_offset + 28'(sample_period);
  end

  // per-channel queue, timestamp ring and issue
  for (genvar k = 0; k < CHANNELS; k++) begin : g_chan
    localparam int PREP_SLOT = (k + SLOTS - 1) % SLOTS;
    localparam int AHEAD_SLOT = (k + SLOTS - 2) % SLOTS;

    logic [15:0][63:0] entry;
    logic [15:0]       entry_two;
    logic [15:0]       entry_valid;
    logic [15:0]       ready;
    logic              upper;
    logic              head_pop;
    logic [5:0]        fill;
    logic [1:0]        fill_add;

    logic [23:0] ring_time [3];
    logic [4:0]  ring_count [3];
    logic [1:0]  ring_wr;
    logic [1:0]  ring_rd;
    logic [1:0]  ring_used;
    logic        ring_pop;
    logic [23:0] head_time;
    logic [4:0]  head_count;

    logic        running;
    logic [3:0]  index;
    logic [27:0] offset;
    logic        issue;
    logic        start;
    logic        block;
    logic        clear;

    logic [3:0]  mark;
    logic [1:0]  window;
    logic        follow;
    logic        passed;
    logic        active;
    logic        stopping;
    logic [4:0]  quiet;
    logic        drained;

    logic [7:0]  prev_time;
    logic [1:0]  since_epoch;
    logic [1:0]  since_base;
    logic        armed;

    logic        valid_out;
    logic        start_out;
    logic [23:0] time_out;
    logic [31:0] data_out;

    assign ring_room[k] = (ring_used != 2'd3);
    assign queue_room[k] = !(&entry_valid);
    assign fill_add = queue_write[k] ? (write_two ? 2'd2 : 2'd1) : 2'd0;

    // The queue holds beats and moves each one a place towards the head in
    // every cycle that has a free place ahead of it. A beat enters at the tail
    // and the head is read in place, so no entry needs a read multiplexer.
    assign head_pop = issue && (upper || !entry_two[0]);

    assign ready[0] = head_pop || !entry_valid[0];

    for (genvar i = 1; i < 16; i++) begin : g_ready
      assign ready[i] = ready[i-1] || !entry_valid[i];
    end

    // Count the packets that the FIFO had committed at the disable. The mark
    // follows the commit count while the channel runs and for a few cycles
    // after the disable, and the backlog is cleared once the FIFO has
    // finished the packet at the mark. Packets finish one at a time and each
    // takes three pops or more, so the done count meets the mark exactly.
    assign follow = (enable_c[k] && !stopping) || (window != 2'd0);

    always_ff @(posedge clk_chan[k] or negedge rst_n) begin
      if (!rst_n) begin
        window <= '0;
        mark <= '0;
        passed <= 1'b1;
      end else begin
        if (enable_c[k] && !stopping) begin
          window <= DRAIN_WINDOW;
        end else if (window != 2'd0) begin
          window <= window - 2'd1;
        end
        if (follow) begin
          mark <= fifo_commit_count_c;
          passed <= 1'b0;
        end else if (fifo_done_count_c == mark) begin
          passed <= 1'b1;
        end
      end
    end

    // The channel stays active from its enable until every sample that was
    // committed before the disable has been issued. An enable written during
    // the drain lets the drain finish, and the channel then restarts.
    assign drained = !follow
                  && passed
                  && !routing[k]
                  && !(|entry_valid)
                  && (ring_used == 2'd0)
                  && (!enable_c[k] || (quiet == 5'd0));

    always_ff @(posedge clk_chan[k] or negedge rst_n) begin
      if (!rst_n) begin
        active <= 1'b0;
        stopping <= 1'b0;
        quiet <= '0;
      end else begin
        active <= enable_c[k] || (active && !drained);
        stopping <= active && (stopping || !enable_c[k]) && !drained;
        if (issue) begin
          quiet <= DRAIN_QUIET;
        end else if (quiet != 5'd0) begin
          quiet <= quiet - 5'd1;
        end
      end
    end

    assign live[k] = enable_c[k] || active;
    assign draining[k] = active && (stopping || !enable_c[k]);
    assign backlog[k] = !passed;
    assign chan_active_c[k] = active;
    assign clear = !live[k] || (stopping && drained);

    always_ff @(posedge clk_chan[k] or negedge rst_n) begin
      if (!rst_n) begin
        entry_valid <= '0;
      end else if (clear) begin
        entry_valid <= '0;
      end else begin
        for (int i = 0; i < 15; i++) begin
          entry_valid[i] <= entry_valid[i+1] || (entry_valid[i] && !ready[i]);
        end
        entry_valid[15] <= queue_write[k] || (entry_valid[15] && !ready[14]);
      end
    end

    for (genvar i = 0; i < 15; i++) begin : g_move
      always_ff @(posedge clk_chan[k]) begin
        if (entry_valid[i+1] && ready[i]) begin
          entry[i] <= entry[i+1];
          entry_two[i] <= entry_two[i+1];
        end
      end
    end

    always_ff @(posedge clk_chan[k]) begin
      if (queue_write[k]) begin
        entry[15] <= beat;
        entry_two[15] <= write_two;
      end
    end

    // write the timestamp ring
    always_ff @(posedge clk_chan[k]) begin
      if (ring_push[k]) begin
        ring_time[ring_wr] <= beat[55:32];
        ring_count[ring_wr] <= pkt_left;
      end
    end

    assign head_time = ring_time[ring_rd];
    assign head_count = ring_count[ring_rd];
    assign head_times[k] = head_time;
    assign head_counts[k] = head_count;
    assign indexes[k] = index;
    assign offsets[k] = offset;
    assign prep[k] = slot[PREP_SLOT];
    assign ahead[k] = slot[AHEAD_SLOT];

    // decide the issue one cycle ahead of the slot
    assign block = armed && (since_epoch == 2'd3) && step_pending[k];
    assign issue = prep[k] && live[k] && running && entry_valid[0] && !block;
    assign ring_pop = issue && prep_last;
    assign start = slot[AHEAD_SLOT] && live[k] && !running && (ring_used != 2'd0)
                   && entry_valid[0] && (fill >= {1'b0, head_count});

    always_ff @(posedge clk_chan[k] or negedge rst_n) begin
      if (!rst_n) begin
        upper <= 1'b0;
        fill <= '0;
        ring_wr <= '0;
        ring_rd <= '0;
        ring_used <= '0;
        running <= 1'b0;
        index <= '0;
        offset <= '0;
      end else if (clear) begin
        upper <= 1'b0;
        fill <= '0;
        ring_wr <= '0;
        ring_rd <= '0;
        ring_used <= '0;
        running <= 1'b0;
        index <= '0;
        offset <= '0;
      end else begin
        fill <= fill + 6'(fill_add) - 6'(issue);

        if (ring_push[k]) begin
          ring_wr <= (ring_wr == 2'd2) ? 2'd0 : ring_wr + 2'd1;
        end
        if (ring_pop) begin
          ring_rd <= (ring_rd == 2'd2) ? 2'd0 : ring_rd + 2'd1;
        end
        ring_used <= ring_used + 2'(ring_push[k]) - 2'(ring_pop);

        if (start) begin
          running <= 1'b1;
        end

        if (issue) begin
          upper <= !head_pop;
          index <= index_next;
          offset <= offset_next;
        end
      end
    end

    // register the channel outputs
    always_ff @(posedge clk_chan[k] or negedge rst_n) begin
      if (!rst_n) begin
        valid_out <= 1'b0;
        start_out <= 1'b0;
        time_out <= '0;
        prev_time <= '0;
      end else begin
        valid_out <= issue;
        start_out <= start;
        if (issue) begin
          time_out <= issue_time;
          prev_time <= time_out[7:0];
        end
      end
    end

    always_ff @(posedge clk_chan[k]) begin
      if (issue) begin
        data_out <= upper ? entry[0][63:32] : entry[0][31:0];
      end
    end

    assign smp_valid[k] = valid_out;
    assign chan_start[k] = start_out;
    assign smp_time[k] = time_out;
    assign smp_data[k] = data_out;

    // Find the epoch sample among the last two issued. Samples of a stream
    // are at least one tick apart, so the low 8 bits of their times differ.
    always_comb begin
      if (dump[k].time24[7:0] == smp_time[k][7:0]) begin
        since_base = 2'd0;
      end else if (dump[k].time24[7:0] == prev_time) begin
        since_base = 2'd1;
      end else begin
        since_base = 2'd2;
      end
    end

    // count samples issued since the epoch sample
    always_ff @(posedge clk_chan[k] or negedge rst_n) begin
      if (!rst_n) begin
        since_epoch <= 2'd3;
        armed <= 1'b0;
      end else if (clear) begin
        since_epoch <= 2'd3;
        armed <= 1'b0;
      end else if (dump_valid[k]) begin
        since_epoch <= since_base + 2'(issue);
        armed <= 1'b1;
      end else begin
        if (issue && (since_epoch != 2'd3)) begin
          since_epoch <= since_epoch + 2'd1;
        end
        if ((since_epoch == 2'd3) && !step_pending[k]) begin
          armed <= 1'b0;
        end
      end
    end
  end

  // report the drain to the restart sequencer
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      pkt_drained_c <= 1'b0;
    end else begin
      pkt_drained_c <= pkt_freeze_c && !fifo_pkt_avail_c && !pop_busy && !beat_valid;
    end
  end

  // report a packet in progress to the engine clock gate
  assign unit_busy = pop_busy || beat_valid;

endmodule
