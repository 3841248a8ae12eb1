// Tone phase and range resolver
module rge_range_resolve #(
  parameter int CHANNELS = 4
) (
  input  logic                              clk,
  input  logic                              rst_n,
  input  logic [CHANNELS-1:0]               dump_valid,
  // Only the tone dumps and the ladder index are used here.
  /* verilator lint_off UNUSEDSIGNAL */
  input  rge_pkg::rge_dump_t [CHANNELS-1:0] dump,
  /* verilator lint_on UNUSEDSIGNAL */
  input  logic [CHANNELS-1:0]               chan_start,
  output logic                              range_valid,
  output logic [2:0]                        range_chan,
  output logic [31:0]                       range_r,
  output logic [15:0]                       range_pm,
  output logic [15:0]                       range_pl,
  output logic [CHANNELS-1:0]               tone_wr_req,
  output logic [31:0]                       tone_wr_data,
  output logic                              unit_busy
);

  localparam int LAST_STEP = 13;

  logic [CHANNELS-1:0] pending;
  logic                grant_valid;
  logic                above_valid;
  logic [2:0]          grant_above;
  logic [2:0]          grant_first;
  logic [2:0]          grant;
  logic [2:0]          last_grant;

  logic                busy;
  logic                load;
  logic                ladder_phase;
  logic                finish;
  logic [CHANNELS-1:0] restart;
  logic [CHANNELS-1:0] first_dump;
  logic [2:0]          chan;
  logic [3:0]          step;

  logic signed [15:0]  in_cos;
  logic signed [15:0]  in_sin;
  logic signed [17:0]  x;
  logic signed [17:0]  y;
  logic        [15:0]  z;
  logic signed [17:0]  x_shift;
  logic signed [17:0]  y_shift;
  logic        [15:0]  angle;
  logic                toward;
  logic signed [17:0]  x_next;
  logic signed [17:0]  y_next;
  logic        [15:0]  z_next;
  logic        [15:0]  major_phase;

  logic [CHANNELS-1:0][31:0] range_state;
  logic [1:0]          ladder;
  // Only the upper half of the old R is used.
  /* verilator lint_off UNUSEDSIGNAL */
  logic [31:0]         r_old;
  /* verilator lint_on UNUSEDSIGNAL */
  logic [31:0]         r_major;
  logic [11:0]         r_known;
  logic [15:0]         virtual_phase;
  logic [3:0]          r_digit;
  logic [31:0]         r_new;

  // Pick the next pending channel after the last one served
  always_comb begin
    above_valid = 1'b0;
    grant_above = '0;
    grant_first = '0;
    for (int k = CHANNELS - 1; k >= 0; k--) begin
      if (pending[k] && 3'(k) > last_grant) begin
        above_valid = 1'b1;
        grant_above = 3'(k);
      end
      if (pending[k]) begin
        grant_first = 3'(k);
      end
    end
  end

  assign grant_valid = |pending;
  assign grant = above_valid ? grant_above : grant_first;

  // Note each dump until its channel is served. The tone dumps are read in
  // place: a channel holds its dump until its next epoch sample, at least
  // 320 cycles later, and a dump is served in 32 cycles, so every waiting
  // channel is done within 160 cycles.
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      pending <= '0;
      last_grant <= '0;
    end else begin
      for (int k = 0; k < CHANNELS; k++) begin
        if (dump_valid[k]) begin
          pending[k] <= 1'b1;
        end else if (!busy && grant_valid && grant == 3'(k)) begin
          pending[k] <= 1'b0;
        end
      end
      if (!busy && grant_valid) begin
        last_grant <= grant;
      end
    end
  end

  // Sequence the two CORDIC runs of a dump
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      busy <= 1'b0;
      load <= 1'b0;
      ladder_phase <= 1'b0;
      finish <= 1'b0;
      step <= '0;
    end else if (!busy) begin
      busy <= grant_valid;
      load <= grant_valid;
      ladder_phase <= 1'b0;
    end else if (load) begin
      load <= 1'b0;
      step <= '0;
    end else if (finish) begin
      busy <= 1'b0;
      finish <= 1'b0;
    end else begin
      step <= step + 4'd1;
      if (step == 4'(LAST_STEP)) begin
        load <= !ladder_phase;
        finish <= ladder_phase;
        ladder_phase <= 1'b1;
      end
    end
  end

  always_ff @(posedge clk) begin
    if (!busy && grant_valid) begin
      chan <= grant;
    end
  end

  // Select the tone pair of the current run, major first
  assign in_cos = ladder_phase ? dump[chan].lc : dump[chan].mc;
  assign in_sin = ladder_phase ? dump[chan].ls : dump[chan].ms;

  // CORDIC angles atan(2^-i) in 2^-16 cycles
  always_comb begin
    case (step)
      4'd0: angle = 16'd8192;
      4'd1: angle = 16'd4836;
      4'd2: angle = 16'd2555;
      4'd3: angle = 16'd1297;
      4'd4: angle = 16'd651;
      4'd5: angle = 16'd326;
      4'd6: angle = 16'd163;
      4'd7: angle = 16'd81;
      4'd8: angle = 16'd41;
      4'd9: angle = 16'd20;
      4'd10: angle = 16'd10;
      4'd11: angle = 16'd5;
      4'd12: angle = 16'd3;
      4'd13: angle = 16'd1;
      default: angle = 16'd0;
    endcase
  end

  // Rotate towards y = 0, one step per cycle
  assign x_shift = x >>> step;
  assign y_shift = y >>> step;

  // Add or subtract with one adder each, by inverting the operand
  assign toward = y[17];
  assign x_next = x + (y_shift ^ {18{toward}}) + 18'(toward);
  assign y_next = y + (x_shift ^ {18{~toward}}) + {17'd0, ~toward};
  assign z_next = z + (angle ^ {16{toward}}) + 16'(toward);

  always_ff @(posedge clk) begin
    if (load) begin
      if (in_cos[15]) begin
        x <= -18'(in_cos);
        y <= -18'(in_sin);
        z <= 16'h8000;
      end else begin
        x <= 18'(in_cos);
        y <= 18'(in_sin);
        z <= '0;
      end
    end else if (busy && !finish) begin
      x <= x_next;
      y <= y_next;
      z <= z_next;
    end
  end

  always_ff @(posedge clk) begin
    if (busy && !load && !ladder_phase && step == 4'(LAST_STEP)) begin
      major_phase <= z_next;
    end
  end

  // Resolve the next range digit from the ladder phase
  assign ladder = dump[chan].ladder;

  always_comb begin
    r_old = '0;
    for (int k = 0; k < CHANNELS; k++) begin
      if (chan == 3'(k) && !first_dump[k]) begin
        r_old = range_state[k];
      end
    end
  end

  assign r_major = {r_old[31:16], major_phase};

  always_comb begin
    case (ladder)
      2'd0: r_known = r_major[15:4];
      2'd1: r_known = r_major[19:8];
      2'd2: r_known = r_major[23:12];
      default: r_known = r_major[27:16];
    endcase
  end

  // The major minus the ladder phase is the phase of the virtual tone
  assign virtual_phase = major_phase - z;
  assign r_digit = 4'((virtual_phase - {4'd0, r_known} + 16'h0800) >> 12);

  always_comb begin
    r_new = r_major;
    case (ladder)
      2'd0: r_new[19:16] = r_digit;
      2'd1: r_new[23:20] = r_digit;
      2'd2: r_new[27:24] = r_digit;
      default: r_new[31:28] = r_digit;
    endcase
  end

  // Resolve the first dump after a start from R = 0. A dump still waiting
  // when its channel restarts belongs to the old run and uses the old R.
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      restart <= '0;
      first_dump <= '0;
    end else begin
      for (int k = 0; k < CHANNELS; k++) begin
        if (chan_start[k]) begin
          restart[k] <= 1'b1;
        end else if (dump_valid[k]) begin
          restart[k] <= 1'b0;
        end
        if (dump_valid[k]) begin
          first_dump[k] <= restart[k];
        end
      end
    end
  end

  // Store R
  always_ff @(posedge clk) begin
    for (int k = 0; k < CHANNELS; k++) begin
      if (finish && chan == 3'(k)) begin
        range_state[k] <= r_new;
      end
    end
  end

  // Report the range and write the tone history
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      range_valid <= 1'b0;
      tone_wr_req <= '0;
    end else begin
      range_valid <= finish;
      for (int k = 0; k < CHANNELS; k++) begin
        tone_wr_req[k] <= finish && chan == 3'(k);
      end
    end
  end

  always_ff @(posedge clk) begin
    if (finish) begin
      range_chan <= chan;
      range_r <= r_new;
      range_pl <= z;
    end
  end

  // report a job in flight to the engine clock gate
  assign unit_busy = (|pending) || busy || range_valid || (|tone_wr_req);

  assign range_pm = range_r[15:0];
  assign tone_wr_data = {range_pm, range_pl};

endmodule
