// Ring-side register block
module rge_regs
  import rge_pkg::*;
#(
  parameter int CHANNELS = 4
) (
  input  logic                      clk,
  input  logic                      rst_n,

  input  logic                      reg_wr,
  input  logic                      reg_rd,
  input  logic [15:0]               reg_addr,
  input  logic [31:0]               reg_wdata,
  input  logic [3:0]                reg_be,
  input  logic                      resp_sent,
  output logic [31:0]               reg_rdata,
  output logic [1:0]                reg_status,
  output logic                      reg_done,

  output logic [CHANNELS-1:0]       chan_enable_r,
  output logic [23:0]               sample_period,
  output logic [15:0]               loop_cfg,
  output logic [3:0]                dump_shift,
  output logic [CHANNELS-1:0][31:0] car_rate,
  output logic [CHANNELS-1:0][31:0] code_rate,
  output logic [CHANNELS-1:0][31:0] tone_rate,
  output logic [CHANNELS-1:0][31:0] code_cfg,
  output logic [CHANNELS-1:0][15:0] stream_id,

  input  logic [15:0]               drop_malformed_gray,
  input  logic [15:0]               drop_unknown_gray,
  input  logic [15:0]               drop_disabled_gray,
  input  logic                      core_in_reset_r,
  input  logic                      pkt_running_c,
  input  logic                      ts_running_c,
  input  logic                      pkt_held_c,
  input  logic                      ts_held_c,
  input  logic                      engine_clock_en_c,
  input  logic                      hist_clock_en_c,
  input  logic                      store_clock_en_p,

  output logic                      cmd_core_rst_r,
  output logic                      cmd_pkt_req_r,
  output logic                      cmd_ts_req_r,
  input  logic                      cmd_pkt_busy_r,
  input  logic                      cmd_ts_busy_r,

  output logic                      core_req_r,
  output logic [15:0]               core_addr,
  output logic                      core_we,
  output logic [15:0]               core_wdata,
  output logic [1:0]                core_be,
  input  logic                      core_ack_c,
  input  logic [31:0]               core_rdata,
  input  logic                      core_unmapped_c
);

  localparam logic [1:0] STATUS_OK = 2'd0;
  localparam logic [1:0] STATUS_CORE_RESET = 2'd1;
  localparam logic [1:0] STATUS_UNMAPPED = 2'd2;

  localparam logic [15:0] ADDR_ID = 16'h000;
  localparam logic [15:0] ADDR_BUILD = 16'h001;
  localparam logic [15:0] ADDR_SCRATCH = 16'h002;
  localparam logic [15:0] ADDR_CH_ENABLE = 16'h003;
  localparam logic [15:0] ADDR_SAMPLE_PERIOD = 16'h004;
  localparam logic [15:0] ADDR_LOOP_CFG = 16'h005;
  localparam logic [15:0] ADDR_DUMP_CFG = 16'h006;
  localparam logic [15:0] ADDR_LINK_STATUS = 16'h007;
  localparam logic [15:0] ADDR_DROP_MALFORMED = 16'h008;
  localparam logic [15:0] ADDR_DROP_UNKNOWN = 16'h009;
  localparam logic [15:0] ADDR_DROP_DISABLED = 16'h00A;

  localparam int DOMAINS = 3;

  logic [31:0] scratch;

  logic        reset_hit;
  logic [1:0]  reset_domain;
  logic [1:0]  reset_field;
  logic        chan_hit;
  logic [2:0]  chan_index;
  logic [3:0]  chan_field;
  logic        core_hit;

  logic [DOMAINS-1:0]       reset_ctrl_wr;
  logic [DOMAINS-1:0]       reset_length_wr;
  logic [DOMAINS-1:0]       reset_out;
  logic [DOMAINS-1:0]       reset_busy;
  logic [DOMAINS-1:0]       reset_domain_busy;
  logic [DOMAINS-1:0][15:0] reset_count;
  logic [DOMAINS-1:0][15:0] reset_length;

  logic [15:0] drop_malformed_sync;
  logic [15:0] drop_unknown_sync;
  logic [15:0] drop_disabled_sync;
  logic [15:0] drop_malformed;
  logic [15:0] drop_unknown;
  logic [15:0] drop_disabled;
  logic [6:0]  link_sync;

  logic [31:0] read_data;
  logic        read_mapped;

  logic        core_pending;
  logic        core_ack_sync;

  // Merge a write into a register byte by byte
  function automatic logic [31:0] merge(input logic [31:0] old_value, input logic [31:0] data, input logic [3:0] enables);
    logic [31:0] value;
    value = old_value;
    for (int b = 0; b < 4; b++) begin
      if (enables[b]) begin
        value[8*b +: 8] = data[8*b +: 8];
      end
    end
    return value;
  endfunction

  // Convert a Gray count to binary
  function automatic logic [15:0] gray_to_binary(input logic [15:0] gray);
    logic [15:0] binary;
    binary[15] = gray[15];
    for (int i = 14; i >= 0; i--) begin
      binary[i] = binary[i+1] ^ gray[i];
    end
    return binary;
  endfunction

  // Decode the address
  assign reset_hit = (reg_addr[15:4] == 12'h001) && (reg_addr[3:2] != 2'd3);
  assign reset_domain = reg_addr[3:2];
  assign reset_field = reg_addr[1:0];
  assign chan_hit = (reg_addr[15:7] == 9'd2) && (32'(reg_addr[6:4]) < CHANNELS) && (reg_addr[3:0] <= 4'd4);
  assign chan_index = reg_addr[6:4];
  assign chan_field = reg_addr[3:0];
  assign core_hit = (reg_addr >= 16'h0200);

  // Write the shared registers
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      scratch <= 32'd0;
      chan_enable_r <= '0;
      sample_period <= 24'h2AAAAB;
      loop_cfg <= 16'h4A62;
      dump_shift <= 4'd4;
    end else if (reg_wr) begin
      case (reg_addr)
        ADDR_SCRATCH: scratch <= merge(scratch, reg_wdata, reg_be);
        ADDR_CH_ENABLE: chan_enable_r <= CHANNELS'(merge(32'(chan_enable_r), reg_wdata, reg_be));
        ADDR_SAMPLE_PERIOD: sample_period <= 24'(merge(32'(sample_period), reg_wdata, reg_be));
        ADDR_LOOP_CFG: loop_cfg <= 16'(merge(32'(loop_cfg), reg_wdata, reg_be));
        ADDR_DUMP_CFG: dump_shift <= 4'(merge(32'(dump_shift), reg_wdata, reg_be));
        default: ;
      endcase
    end
  end

  // Write the channel registers
  for (genvar k = 0; k < CHANNELS; k++) begin : g_chan_regs
    logic chan_wr;

    assign chan_wr = reg_wr && chan_hit && (chan_index == 3'(k));

    always_ff @(posedge clk or negedge rst_n) begin
      if (!rst_n) begin
        car_rate[k] <= 32'd0;
        code_rate[k] <= 32'd0;
        tone_rate[k] <= 32'd0;
        code_cfg[k] <= 32'h03FF0001;
        stream_id[k] <= 16'(k);
      end else if (chan_wr) begin
        case (chan_field)
          4'd0: car_rate[k] <= merge(car_rate[k], reg_wdata, reg_be);
          4'd1: code_rate[k] <= merge(code_rate[k], reg_wdata, reg_be);
          4'd2: tone_rate[k] <= merge(tone_rate[k], reg_wdata, reg_be);
          4'd3: code_cfg[k] <= merge(code_cfg[k], reg_wdata, reg_be) & 32'h03FF03FF;
          4'd4: stream_id[k] <= 16'(merge(32'(stream_id[k]), reg_wdata, reg_be));
          default: ;
        endcase
      end
    end
  end

  // Run the commanded resets of core, pkt and ts
  assign reset_domain_busy = {cmd_ts_busy_r, cmd_pkt_busy_r, 1'b0};

  for (genvar d = 0; d < DOMAINS; d++) begin : g_reset
    assign reset_ctrl_wr[d] = reg_wr && reset_hit && (reset_domain == 2'(d)) && (reset_field == 2'd1);
    assign reset_length_wr[d] = reg_wr && reset_hit && (reset_domain == 2'(d)) && (reset_field == 2'd3);

    rge_reset_cmd u_reset_cmd (
      .clk(clk),
      .rst_n(rst_n),
      .ctrl_wr(reset_ctrl_wr[d]),
      .length_wr(reset_length_wr[d]),
      .wdata(reg_wdata),
      .be(reg_be),
      .resp_sent(resp_sent),
      .domain_busy(reset_domain_busy[d]),
      .reset_out(reset_out[d]),
      .busy(reset_busy[d]),
      .count(reset_count[d]),
      .length(reset_length[d])
    );
  end

  assign cmd_core_rst_r = reset_out[0];
  assign cmd_pkt_req_r = reset_out[1];
  assign cmd_ts_req_r = reset_out[2];

  // Synchronize the drop counters and link status
  rge_sync #(.WIDTH(16)) u_sync_drop_malformed (
    .clk(clk),
    .rst_n(rst_n),
    .d(drop_malformed_gray),
    .q(drop_malformed_sync)
  );

  rge_sync #(.WIDTH(16)) u_sync_drop_unknown (
    .clk(clk),
    .rst_n(rst_n),
    .d(drop_unknown_gray),
    .q(drop_unknown_sync)
  );

  rge_sync #(.WIDTH(16)) u_sync_drop_disabled (
    .clk(clk),
    .rst_n(rst_n),
    .d(drop_disabled_gray),
    .q(drop_disabled_sync)
  );

  assign drop_malformed = gray_to_binary(drop_malformed_sync);
  assign drop_unknown = gray_to_binary(drop_unknown_sync);
  assign drop_disabled = gray_to_binary(drop_disabled_sync);

  // Status levels from the core and the pkt domain, the gate enables among them
  rge_sync #(.WIDTH(7)) u_sync_link (
    .clk(clk),
    .rst_n(rst_n),
    .d({store_clock_en_p, hist_clock_en_c, engine_clock_en_c, ts_held_c, pkt_held_c, ts_running_c, pkt_running_c}),
    .q(link_sync)
  );

  // Select the read data of a ring-side register
  always_comb begin
    read_data = 32'd0;
    read_mapped = 1'b1;
    if (reset_hit) begin
      case (reset_field)
        2'd0: read_data = RST_ID;
        2'd2: read_data = {reset_count[reset_domain], 15'd0, reset_busy[reset_domain]};
        2'd3: read_data = {16'd0, reset_length[reset_domain]};
        default: read_data = 32'd0;
      endcase
    end else if (chan_hit) begin
      for (int k = 0; k < CHANNELS; k++) begin
        if (chan_index == 3'(k)) begin
          case (chan_field)
            4'd0: read_data = car_rate[k];
            4'd1: read_data = code_rate[k];
            4'd2: read_data = tone_rate[k];
            4'd3: read_data = code_cfg[k];
            default: read_data = {16'd0, stream_id[k]};
          endcase
        end
      end
    end else begin
      case (reg_addr)
        ADDR_ID: read_data = BLOCK_ID;
        ADDR_BUILD: read_data = 32'(CHANNELS);
        ADDR_SCRATCH: read_data = scratch;
        ADDR_CH_ENABLE: read_data = 32'(chan_enable_r);
        ADDR_SAMPLE_PERIOD: read_data = 32'(sample_period);
        ADDR_LOOP_CFG: read_data = 32'(loop_cfg);
        ADDR_DUMP_CFG: read_data = 32'(dump_shift);
        ADDR_LINK_STATUS: read_data = {24'd0, link_sync, core_in_reset_r};
        ADDR_DROP_MALFORMED: read_data = 32'(drop_malformed);
        ADDR_DROP_UNKNOWN: read_data = 32'(drop_unknown);
        ADDR_DROP_DISABLED: read_data = 32'(drop_disabled);
        default: read_mapped = 1'b0;
      endcase
    end
  end

  // Pass core-side accesses through a four-phase handshake
  assign core_addr = reg_addr;
  assign core_wdata = reg_wdata[15:0];
  assign core_be = reg_be[1:0];

  rge_sync #(.WIDTH(1)) u_sync_core_ack (
    .clk(clk),
    .rst_n(rst_n),
    .d(core_ack_c),
    .q(core_ack_sync)
  );

  // Answer every access once
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      reg_done <= 1'b0;
      reg_rdata <= 32'd0;
      reg_status <= STATUS_OK;
      core_pending <= 1'b0;
      core_req_r <= 1'b0;
      core_we <= 1'b0;
    end else begin
      reg_done <= 1'b0;
      if ((reg_wr || reg_rd) && core_hit) begin
        core_we <= reg_wr;
        if (core_in_reset_r) begin
          reg_done <= 1'b1;
          reg_rdata <= 32'd0;
          reg_status <= STATUS_CORE_RESET;
        end else begin
          core_pending <= 1'b1;
        end
      end else if (reg_wr || reg_rd) begin
        reg_done <= 1'b1;
        reg_rdata <= (reg_rd && read_mapped) ? read_data : 32'd0;
        reg_status <= (reg_rd && !read_mapped) ? STATUS_UNMAPPED : STATUS_OK;
      end else if (core_pending && core_in_reset_r) begin
        // Abandon the access, because the core reset has cleared the other side
        core_pending <= 1'b0;
        core_req_r <= 1'b0;
        reg_done <= 1'b1;
        reg_rdata <= 32'd0;
        reg_status <= STATUS_CORE_RESET;
      end else if (core_pending && core_req_r && core_ack_sync) begin
        core_pending <= 1'b0;
        core_req_r <= 1'b0;
        reg_done <= 1'b1;
        reg_rdata <= (core_we || core_unmapped_c) ? 32'd0 : core_rdata;
        reg_status <= (!core_we && core_unmapped_c) ? STATUS_UNMAPPED : STATUS_OK;
      end else if (core_pending && !core_ack_sync) begin
        core_req_r <= 1'b1;
      end
    end
  end

endmodule
