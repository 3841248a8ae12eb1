// Shared carrier and code tracking loop
module rge_track_loop #(
  parameter int CHANNELS = 4
) (
  input  logic                               clk,
  input  logic                               rst_n,
  input  logic [CHANNELS-1:0]                dump_valid,
  // Only the correlator dumps are used here.
  /* verilator lint_off UNUSEDSIGNAL */
  input  rge_pkg::rge_dump_t [CHANNELS-1:0]  dump,
  /* verilator lint_on UNUSEDSIGNAL */
  input  logic [CHANNELS-1:0][31:0]          car_rate,
  input  logic [CHANNELS-1:0][31:0]          code_rate,
  input  logic [15:0]                        loop_cfg,
  input  logic [CHANNELS-1:0]                chan_start,
  output logic [CHANNELS-1:0]                step_load,
  output logic [CHANNELS-1:0][31:0]          car_step_new,
  output logic [CHANNELS-1:0][31:0]          code_step_new,
  output logic [CHANNELS-1:0]                step_pending,
  output logic                               car_step_valid,
  output logic [2:0]                         car_step_chan,
  output logic [31:0]                        car_step_out,
  output logic                               unit_busy
);

  // Cycles from dump_valid to step_load; the specification allows up to 12
  localparam int LATENCY = 6;

  logic [3:0] gain_integral;
  logic [3:0] gain_proportional;
  logic [3:0] gain_code;
  logic [3:0] aiding_shift;

  logic               select_valid;
  logic [2:0]         select_chan;
  logic signed [15:0] select_ei;
  logic signed [15:0] select_eq;
  logic signed [15:0] select_pi;
  logic signed [15:0] select_pq;
  logic signed [15:0] select_li;
  logic signed [15:0] select_lq;
  logic signed [16:0] diff_i;
  logic signed [16:0] diff_q;

  logic [5:1]         valid;
  logic [2:0]         chan [5:1];

  logic signed [15:0] operand_pi;
  logic signed [15:0] operand_pq;
  logic signed [16:0] operand_di;
  logic signed [16:0] operand_dq;
  // Only the upper half of PI*PQ is used.
  /* verilator lint_off UNUSEDSIGNAL */
  logic signed [31:0] product_c;
  /* verilator lint_on UNUSEDSIGNAL */
  // Only bits [32:16] of the code discriminator are used.
  /* verilator lint_off UNUSEDSIGNAL */
  logic signed [32:0] product_e;
  /* verilator lint_on UNUSEDSIGNAL */

  logic [CHANNELS-1:0]       restart;
  logic [CHANNELS-1:0]       first_dump;
  logic [CHANNELS-1:0][31:0] car_freq;
  logic signed [15:0] d_car;
  logic        [31:0] freq_old;
  logic        [31:0] freq_new;
  logic        [31:0] freq_sum;
  logic        [31:0] proportional;
  logic        [31:0] code_shift;
  logic        [31:0] deviation;
  logic        [31:0] car_dev;
  logic        [31:0] car_aid;
  logic        [31:0] code_part;
  logic        [31:0] car_step;
  logic        [31:0] code_step;
  logic        [31:0] car_step_q;
  logic        [31:0] code_step_q;

  assign gain_integral = loop_cfg[3:0];
  assign gain_proportional = loop_cfg[7:4];
  assign gain_code = loop_cfg[11:8];
  assign aiding_shift = loop_cfg[15:12];

  // Take the dump of the one channel that presents it
  always_comb begin
    select_valid = 1'b0;
    select_chan = '0;
    select_ei = '0;
    select_eq = '0;
    select_pi = '0;
    select_pq = '0;
    select_li = '0;
    select_lq = '0;
    for (int k = 0; k < CHANNELS; k++) begin
      if (dump_valid[k]) begin
        select_valid = 1'b1;
        select_chan = 3'(k);
        select_ei = dump[k].ei;
        select_eq = dump[k].eq;
        select_pi = dump[k].pi;
        select_pq = dump[k].pq;
        select_li = dump[k].li;
        select_lq = dump[k].lq;
      end
    end
  end

  // Form E - L in stage 0 and saturate it in stage 1
  assign diff_i = 17'(select_ei) - 17'(select_li);
  assign diff_q = 17'(select_eq) - 17'(select_lq);

  function automatic logic signed [15:0] sat16(input logic signed [16:0] value);
    if (value[16] == value[15]) begin
      sat16 = value[15:0];
    end else begin
      sat16 = {value[16], {15{value[15]}}};
    end
  endfunction

  always_ff @(posedge clk) begin
    operand_pi <= select_pi;
    operand_pq <= select_pq;
    operand_di <= diff_i;
    operand_dq <= diff_q;
  end

  // Track the dump through the stages
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      valid <= '0;
    end else begin
      valid <= {valid[4:1], select_valid};
    end
  end

  always_ff @(posedge clk) begin
    chan[1] <= select_chan;
    for (int s = 2; s <= 5; s++) begin
      chan[s] <= chan[s-1];
    end
  end

  // Discriminator products, stages 1 and 2
  rge_multiplier #(
    .A_WIDTH(16),
    .B_WIDTH(16)
  ) u_carrier (
    .clk    (clk),
    .a      (operand_pi),
    .b      (operand_pq),
    .product(product_c)
  );

  rge_multiplier #(
    .A_WIDTH(16),
    .B_WIDTH(16),
    .TERMS  (2)
  ) u_code (
    .clk    (clk),
    .a      ({sat16(operand_dq), sat16(operand_di)}),
    .b      ({operand_pq, operand_pi}),
    .product(product_e)
  );

  // Start each channel's first dump from car_freq = 0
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

  // Update the carrier frequency, stage 3
  assign d_car = product_c[31:16];
  assign freq_new = freq_old + (32'(d_car) << gain_integral);

  always_comb begin
    freq_old = '0;
    for (int k = 0; k < CHANNELS; k++) begin
      if (chan[3] == 3'(k) && !first_dump[k]) begin
        freq_old = car_freq[k];
      end
    end
  end

  always_ff @(posedge clk) begin
    for (int k = 0; k < CHANNELS; k++) begin
      if (valid[3] && chan[3] == 3'(k)) begin
        car_freq[k] <= freq_new;
      end
    end
  end

  always_ff @(posedge clk) begin
    freq_sum <= freq_new;
    proportional <= 32'(d_car) << gain_proportional;
    code_shift <= 32'($signed(product_e[32:16])) << gain_code;
  end

  // Carrier deviation, its aiding share and the code correction, stage 4
  assign deviation = freq_sum + proportional;

  always_ff @(posedge clk) begin
    car_dev <= deviation;
    car_aid <= 32'($signed(deviation) >>> aiding_shift);
    code_part <= code_rate[chan[4]] + code_shift;
  end

  // New steps, stage 5
  assign car_step = car_rate[chan[5]] + car_dev;
  assign code_step = code_part + car_aid;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      step_load <= '0;
      car_step_valid <= 1'b0;
    end else begin
      for (int k = 0; k < CHANNELS; k++) begin
        step_load[k] <= valid[5] && chan[5] == 3'(k);
      end
      car_step_valid <= valid[5];
    end
  end

  always_ff @(posedge clk) begin
    if (valid[5]) begin
      car_step_chan <= chan[5];
      car_step_q <= car_step;
      code_step_q <= code_step;
    end
  end

  // Share the step registers, since step_load names the channel
  assign car_step_out = car_step_q;
  always_comb begin
    for (int k = 0; k < CHANNELS; k++) begin
      car_step_new[k] = car_step_q;
      code_step_new[k] = code_step_q;
    end
  end

  // Mark a channel from its dump until its step_load
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      step_pending <= '0;
    end else begin
      for (int k = 0; k < CHANNELS; k++) begin
        if (dump_valid[k]) begin
          step_pending[k] <= 1'b1;
        end else if (valid[5] && chan[5] == 3'(k)) begin
          step_pending[k] <= 1'b0;
        end
      end
    end
  end

  // report a dump in flight to the engine clock gate
  assign unit_busy = (|valid) || (|step_pending) || (|step_load) || car_step_valid;

  // Check the loop latency and the dump spacing. The checks sample rst_n
  // only to switch themselves off.
  /* verilator lint_off SYNCASYNCNET */
  for (genvar k = 0; k < CHANNELS; k++) begin : g_check
    latency_check : assert property (
      @(posedge clk) disable iff (!rst_n)
      step_load[k] == $past(dump_valid[k], LATENCY)
    );
    spacing_check : assert property (
      @(posedge clk) disable iff (!rst_n)
      !dump_valid[k] || !step_pending[k]
    );
  end

  one_dump_check : assert property (
    @(posedge clk) disable iff (!rst_n)
    (dump_valid & (dump_valid - 1'b1)) == '0
  );
  /* verilator lint_on SYNCASYNCNET */

endmodule
