// Record builder and record store
module rge_record_build
  import rge_pkg::*;
#(
  parameter int CHANNELS = 4,
  parameter int STORE_DEPTH = 8,
  localparam int SLOT_BITS = $clog2(STORE_DEPTH),
  localparam int COUNT_BITS = SLOT_BITS + 1
) (
  input  logic                            clk,
  input  logic                            rst_n,

  // channel dumps
  input  logic [CHANNELS-1:0]             dump_valid,
  /* verilator lint_off UNUSEDSIGNAL */
  input  rge_dump_t [CHANNELS-1:0]        dump,
  /* verilator lint_on UNUSEDSIGNAL */

  // tracking loop
  input  logic                            car_step_valid,
  input  logic [2:0]                      car_step_chan,
  input  logic [31:0]                     car_step_out,

  // range resolver
  input  logic                            range_valid,
  input  logic [2:0]                      range_chan,
  input  logic [31:0]                     range_r,
  input  logic [15:0]                     range_pl,

  // time domain
  output logic                            ts_req_c,
  output logic [23:0]                     ts_req_time24,
  input  logic                            ts_ack_t,
  input  logic [63:0]                     ts_rx_time,
  input  logic [31:0]                     ts_delay,
  input  logic [15:0]                     ts_age,
  input  logic                            ts_no_pair,

  // restart sequencer
  input  logic                            ts_freeze_c,
  input  logic                            ts_held_c,
  output logic                            ts_drained_c,
  input  logic                            pkt_freeze_c,

  // record crossing
  output logic [COUNT_BITS-1:0]           rec_count_gray_c,
  output logic [STORE_DEPTH-1:0][7:0][31:0] rec_store_c,
  input  logic [COUNT_BITS-1:0]           rec_ack_gray_p,
  output logic [COUNT_BITS-1:0]           rec_ack_bin_c,

  // status
  output logic [15:0]                     record_drops,
  output logic                            unit_busy
);

  // per channel progress
  logic [CHANNELS-1:0]       waiting;
  logic [CHANNELS-1:0]       owns;
  logic [CHANNELS-1:0][SLOT_BITS-1:0] slot_of;
  logic [CHANNELS-1:0]       need_car;
  logic [CHANNELS-1:0]       need_range;
  logic [CHANNELS-1:0]       need_time;
  logic [CHANNELS-1:0]       complete;
  logic [7:0]                car_open;
  logic [7:0]                range_open;
  logic [7:0][SLOT_BITS-1:0] slot_any;

  // store pointers
  logic [COUNT_BITS-1:0]     alloc_ptr;
  logic [COUNT_BITS-1:0]     pub_ptr;
  logic [COUNT_BITS-1:0]     pub_ptr_next;
  logic [COUNT_BITS-1:0]     ack_ptr;
  logic [STORE_DEPTH-1:0]    done;
  logic                      store_full;
  logic                      publish;

  // slot allocation
  logic [CHANNELS-1:0]       alloc_cands;
  logic                      alloc_hit;
  logic [2:0]                alloc_chan;
  logic [1:0]                alloc_ladder;
  logic [15:0]               alloc_seq;
  logic [31:0]               alloc_prompt;
  logic                      alloc;

  // field arrivals
  logic                      car_hit;
  logic                      range_hit;

  // time requests
  logic [CHANNELS-1:0]       time_cands;
  logic                      time_hit;
  logic [2:0]                time_chan;
  logic [23:0]               time_t24;
  logic                      ts_blocked;
  logic                      outstanding;
  logic [2:0]                req_chan;
  logic                      request;
  logic                      ack_sync;
  logic                      ack_prev;
  logic                      ack_new;
  logic                      time_write;
  logic                      time_answer;
  logic [2:0]                time_write_chan;
  logic [SLOT_BITS-1:0]      time_slot;

  // synchronized acknowledge count
  logic [COUNT_BITS-1:0]     ack_gray_sync;
  logic [COUNT_BITS-1:0]     ack_bin_sync;

  assign car_open = 8'(owns & need_car);
  assign range_open = 8'(owns & need_range);
  assign slot_any = (8 * SLOT_BITS)'(slot_of);

  // pick the lowest channel with a new dump
  assign alloc_cands = (waiting | dump_valid) & ~owns;

  always_comb begin
    alloc_hit = 1'b0;
    alloc_chan = '0;
    alloc_ladder = '0;
    alloc_seq = '0;
    alloc_prompt = '0;
    for (int k = CHANNELS - 1; k >= 0; k--) begin
      if (alloc_cands[k]) begin
        alloc_hit = 1'b1;
        alloc_chan = 3'(k);
        alloc_ladder = dump[k].ladder;
        alloc_seq = dump[k].seq;
        alloc_prompt = {dump[k].pi, dump[k].pq};
      end
    end
  end

  // A record takes its slot at the dump, so the store counts records that are
  // still being built as well as those waiting for the egress.
  assign store_full = ((alloc_ptr - ack_ptr) == COUNT_BITS'(STORE_DEPTH));
  assign alloc = alloc_hit && !store_full;

  // match returning fields to their records
  assign car_hit = car_step_valid && car_open[car_step_chan];
  assign range_hit = range_valid && range_open[range_chan];

  // pick the lowest channel waiting for its time
  assign time_cands = owns & need_time;

  always_comb begin
    time_hit = 1'b0;
    time_chan = '0;
    time_t24 = '0;
    for (int k = CHANNELS - 1; k >= 0; k--) begin
      if (time_cands[k]) begin
        time_hit = 1'b1;
        time_chan = 3'(k);
        time_t24 = dump[k].time24;
      end
    end
  end

  // synchronize the time answer toggle
  rge_sync #(
    .WIDTH (1)
  ) u_ack_sync (
    .clk   (clk),
    .rst_n (rst_n),
    .d     (ts_ack_t),
    .q     (ack_sync)
  );

  assign ack_new = ack_sync ^ ack_prev;
  assign ts_blocked = ts_freeze_c || ts_held_c;

  // An outstanding request is given up at the freeze, because the time domain
  // may have lost its clock and will be reset before it could answer.
  always_comb begin
    time_write = 1'b0;
    time_answer = 1'b0;
    time_write_chan = req_chan;
    if (outstanding) begin
      if (ack_new) begin
        time_write = 1'b1;
        time_answer = 1'b1;
      end else if (ts_freeze_c) begin
        time_write = 1'b1;
      end
    end else if (time_hit && ts_blocked) begin
      time_write = 1'b1;
      time_write_chan = time_chan;
    end
  end

  assign request = !outstanding && time_hit && !ts_blocked;
  assign time_slot = slot_any[time_write_chan];

  // request the time of one epoch at a time
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      ts_req_c <= 1'b0;
      outstanding <= 1'b0;
      req_chan <= '0;
      ack_prev <= 1'b0;
      ts_drained_c <= 1'b0;
    end else begin
      ack_prev <= ack_sync;
      ts_drained_c <= ts_freeze_c && !outstanding;
      if (ts_held_c) begin
        ts_req_c <= 1'b0;
      end else if (request) begin
        ts_req_c <= !ts_req_c;
      end
      if (request) begin
        req_chan <= time_chan;
        outstanding <= 1'b1;
      end else if (time_write) begin
        outstanding <= 1'b0;
      end
    end
  end

  always_ff @(posedge clk) begin
    if (request) begin
      ts_req_time24 <= time_t24;
    end
  end

  // track the fields of each channel's record
  for (genvar k = 0; k < CHANNELS; k++) begin : g_chan
    assign complete[k] = owns[k] && !need_car[k] && !need_range[k] && !need_time[k];

    always_ff @(posedge clk or negedge rst_n) begin
      if (!rst_n) begin
        waiting[k] <= 1'b0;
        owns[k] <= 1'b0;
        slot_of[k] <= '0;
        need_car[k] <= 1'b0;
        need_range[k] <= 1'b0;
        need_time[k] <= 1'b0;
      end else begin
        if (alloc_hit && (alloc_chan == 3'(k))) begin
          waiting[k] <= 1'b0;
        end else if (dump_valid[k]) begin
          waiting[k] <= 1'b1;
        end

        if (alloc && (alloc_chan == 3'(k))) begin
          owns[k] <= 1'b1;
          slot_of[k] <= alloc_ptr[SLOT_BITS-1:0];
          need_car[k] <= 1'b1;
          need_range[k] <= 1'b1;
          need_time[k] <= 1'b1;
        end else begin
          if (complete[k]) begin
            owns[k] <= 1'b0;
          end
          if (car_hit && (car_step_chan == 3'(k))) begin
            need_car[k] <= 1'b0;
          end
          if (range_hit && (range_chan == 3'(k))) begin
            need_range[k] <= 1'b0;
          end
          if (time_write && (time_write_chan == 3'(k))) begin
            need_time[k] <= 1'b0;
          end
        end
      end
    end
  end

  // publish complete records in slot order
  assign publish = done[pub_ptr[SLOT_BITS-1:0]];
  assign pub_ptr_next = pub_ptr + COUNT_BITS'(publish);

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      alloc_ptr <= '0;
      pub_ptr <= '0;
      done <= '0;
      rec_count_gray_c <= '0;
      record_drops <= '0;
    end else begin
      if (alloc) begin
        alloc_ptr <= alloc_ptr + COUNT_BITS'(1);
      end
      if (alloc_hit && store_full && (record_drops != 16'hFFFF)) begin
        record_drops <= record_drops + 16'd1;
      end

      for (int s = 0; s < STORE_DEPTH; s++) begin
        if (publish && (pub_ptr[SLOT_BITS-1:0] == SLOT_BITS'(s))) begin
          done[s] <= 1'b0;
        end
      end
      for (int k = 0; k < CHANNELS; k++) begin
        if (complete[k]) begin
          done[slot_of[k]] <= 1'b1;
        end
      end

      pub_ptr <= pub_ptr_next;
      rec_count_gray_c <= pub_ptr_next ^ (pub_ptr_next >> 1);
    end
  end

  // take the acknowledge count unless the packet side is frozen
  rge_sync #(
    .WIDTH (COUNT_BITS)
  ) u_rec_ack_sync (
    .clk   (clk),
    .rst_n (rst_n),
    .d     (rec_ack_gray_p),
    .q     (ack_gray_sync)
  );

  always_comb begin
    ack_bin_sync[COUNT_BITS-1] = ack_gray_sync[COUNT_BITS-1];
    for (int i = COUNT_BITS - 2; i >= 0; i--) begin
      ack_bin_sync[i] = ack_bin_sync[i+1] ^ ack_gray_sync[i];
    end
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      ack_ptr <= '0;
    end else if (!pkt_freeze_c) begin
      ack_ptr <= ack_bin_sync;
    end
  end

  assign rec_ack_bin_c = ack_ptr;

  // report unfinished work to the engine clock gate
  assign unit_busy = (|waiting)
              || (|owns)
              || (|done)
              || outstanding
              || (alloc_ptr != ack_ptr);

  // write the record fields into their slots
  for (genvar s = 0; s < STORE_DEPTH; s++) begin : g_slot
    logic [2:0]  st_chan;
    logic [1:0]  st_ladder;
    logic [15:0] st_seq;
    logic        st_invalid;
    logic        st_no_pair;
    logic [63:0] st_rx_time;
    logic [31:0] st_delay;
    logic [31:0] st_range;
    logic [31:0] st_prompt;
    logic [31:0] st_car_step;
    logic [15:0] st_age;
    logic [15:0] st_pl;

    always_ff @(posedge clk) begin
      if (alloc && (alloc_ptr[SLOT_BITS-1:0] == SLOT_BITS'(s))) begin
        st_chan <= alloc_chan;
        st_ladder <= alloc_ladder;
        st_seq <= alloc_seq;
        st_prompt <= alloc_prompt;
      end
      if (car_hit && (slot_any[car_step_chan] == SLOT_BITS'(s))) begin
        st_car_step <= car_step_out;
      end
      if (range_hit && (slot_any[range_chan] == SLOT_BITS'(s))) begin
        st_range <= range_r;
        st_pl <= range_pl;
      end
      if (time_write && (time_slot == SLOT_BITS'(s))) begin
        st_invalid <= !time_answer;
        st_no_pair <= !time_answer || ts_no_pair;
        st_rx_time <= time_answer ? ts_rx_time : 64'd0;
        st_delay <= time_answer ? ts_delay : 32'd0;
        st_age <= time_answer ? ts_age : 16'd0;
      end
    end

    assign rec_store_c[s][0] = {RECORD_MARK, st_chan, st_invalid, st_no_pair, st_ladder, 1'b0, st_seq};
    assign rec_store_c[s][1] = st_rx_time[63:32];
    assign rec_store_c[s][2] = st_rx_time[31:0];
    assign rec_store_c[s][3] = st_delay;
    assign rec_store_c[s][4] = st_range;
    assign rec_store_c[s][5] = st_prompt;
    assign rec_store_c[s][6] = st_car_step;
    assign rec_store_c[s][7] = {st_age, st_pl};
  end

endmodule
