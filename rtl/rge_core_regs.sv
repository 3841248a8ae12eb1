// Core-side register responder
module rge_core_regs #(
  parameter int CHANNELS = 4
) (
  input  logic                      clk,
  input  logic                      rst_n,

  input  logic                      core_req_r,
  input  logic [15:0]               core_addr,
  input  logic                      core_we,
  input  logic [15:0]               core_wdata,
  input  logic [1:0]                core_be,
  output logic                      core_ack_c,
  output logic [31:0]               core_rdata,
  output logic                      core_unmapped_c,

  input  logic                      sample_issued,
  input  logic [15:0]               record_drops,
  input  logic [CHANNELS-1:0][8:0]  prompt_wptr,
  input  logic [CHANNELS-1:0][7:0]  tone_wptr,

  output logic [CHANNELS-1:0]       prompt_rd_req,
  output logic [CHANNELS-1:0]       tone_rd_req,
  output logic [8:0]                hist_rd_addr,
  output logic                      hist_read_start_c,
  input  logic [CHANNELS-1:0]       prompt_rd_valid,
  input  logic [CHANNELS-1:0][31:0] prompt_rd_data,
  input  logic [CHANNELS-1:0]       tone_rd_valid,
  input  logic [CHANNELS-1:0][31:0] tone_rd_data
);

  localparam logic [15:0] ADDR_PERF_SNAP = 16'h200;
  localparam logic [15:0] ADDR_PERF_CYCLES = 16'h201;
  localparam logic [15:0] ADDR_PERF_SAMPLES = 16'h202;
  localparam logic [15:0] ADDR_RECORD_DROPS = 16'h203;
  localparam logic [15:0] ADDR_HIST_ADDR = 16'h220;
  localparam logic [15:0] ADDR_HIST_DATA = 16'h221;

  logic        req_sync;
  logic        access;
  logic        perf_snap;
  logic [31:0] cycle_count;
  logic [31:0] sample_count;
  logic [31:0] perf_cycles;
  logic [31:0] perf_samples;
  logic        hist_busy;
  logic        hist_start;
  logic [CHANNELS-1:0] prompt_wait;
  logic [CHANNELS-1:0] tone_wait;

  logic [15:0] hist_addr;
  logic [8:0]  hist_word;
  logic        hist_memory;
  logic [2:0]  hist_chan;
  logic        hist_chan_ok;

  logic        wptr_hit;
  logic [3:0]  wptr_index;

  logic [31:0] read_data;
  logic        read_mapped;
  logic        hist_valid;
  logic [31:0] hist_data;

  rge_sync #(.WIDTH(1)) u_sync_req (
    .clk(clk),
    .rst_n(rst_n),
    .d(core_req_r),
    .q(req_sync)
  );

  // Take a new request only after the previous one has been released
  assign access = req_sync && !core_ack_c && !hist_busy;

  // Snapshot the counters on any write to PERF_SNAP
  assign perf_snap = access && core_we && (core_addr == ADDR_PERF_SNAP);

  // Count cycles and issued samples here on the free root, because the
  // dispatcher's clock stops while every channel is disabled.
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      cycle_count <= '0;
      sample_count <= '0;
      perf_cycles <= '0;
      perf_samples <= '0;
    end else begin
      cycle_count <= cycle_count + 32'd1;
      sample_count <= sample_count + 32'(sample_issued);
      if (perf_snap) begin
        perf_cycles <= cycle_count;
        perf_samples <= sample_count;
      end
    end
  end

  // Write the history address byte by byte
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      hist_addr <= 16'd0;
    end else if (access && core_we && (core_addr == ADDR_HIST_ADDR)) begin
      if (core_be[0]) begin
        hist_addr[7:0] <= core_wdata[7:0];
      end
      if (core_be[1]) begin
        hist_addr[15:8] <= core_wdata[15:8] & 8'hF1;
      end
    end
  end

  assign hist_word = hist_addr[8:0];
  assign hist_memory = hist_addr[12];
  assign hist_chan = hist_addr[15:13];

  assign hist_chan_ok = (32'(hist_chan) < CHANNELS);

  // Select the read data
  assign wptr_hit = (core_addr[15:4] == 12'h021) && (32'(core_addr[3:0]) < CHANNELS);
  assign wptr_index = core_addr[3:0];

  always_comb begin
    read_data = 32'd0;
    read_mapped = 1'b1;
    if (wptr_hit) begin
      for (int k = 0; k < CHANNELS; k++) begin
        if (wptr_index == 4'(k)) begin
          read_data = {8'd0, tone_wptr[k], 7'd0, prompt_wptr[k]};
        end
      end
    end else begin
      case (core_addr)
        ADDR_PERF_SNAP: read_data = 32'd0;
        ADDR_PERF_CYCLES: read_data = perf_cycles;
        ADDR_PERF_SAMPLES: read_data = perf_samples;
        ADDR_RECORD_DROPS: read_data = {16'd0, record_drops};
        ADDR_HIST_ADDR: read_data = {16'd0, hist_addr};
        default: read_mapped = 1'b0;
      endcase
    end
  end

  // Request a history word from the addressed memory
  assign hist_rd_addr = hist_word;
  assign hist_start = access && !core_we && (core_addr == ADDR_HIST_DATA) && hist_chan_ok;

  // Open the history clock at the edge that registers the request
  assign hist_read_start_c = hist_start;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      hist_busy <= 1'b0;
      prompt_wait <= '0;
      tone_wait <= '0;
      prompt_rd_req <= '0;
      tone_rd_req <= '0;
    end else begin
      prompt_rd_req <= '0;
      tone_rd_req <= '0;
      if (hist_start) begin
        hist_busy <= 1'b1;
        for (int k = 0; k < CHANNELS; k++) begin
          prompt_rd_req[k] <= (hist_chan == 3'(k)) && !hist_memory;
          tone_rd_req[k] <= (hist_chan == 3'(k)) && hist_memory;
          prompt_wait[k] <= (hist_chan == 3'(k)) && !hist_memory;
          tone_wait[k] <= (hist_chan == 3'(k)) && hist_memory;
        end
      end else if (hist_valid) begin
        hist_busy <= 1'b0;
        prompt_wait <= '0;
        tone_wait <= '0;
      end
    end
  end

  always_comb begin
    hist_valid = 1'b0;
    hist_data = 32'd0;
    for (int k = 0; k < CHANNELS; k++) begin
      if (prompt_wait[k] && prompt_rd_valid[k]) begin
        hist_valid = 1'b1;
        hist_data = prompt_rd_data[k];
      end
      if (tone_wait[k] && tone_rd_valid[k]) begin
        hist_valid = 1'b1;
        hist_data = tone_rd_data[k];
      end
    end
  end

  // Acknowledge and hold the answer until the request falls
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      core_ack_c <= 1'b0;
      core_rdata <= 32'd0;
      core_unmapped_c <= 1'b0;
    end else if (hist_busy) begin
      if (hist_valid) begin
        core_ack_c <= 1'b1;
        core_rdata <= hist_data;
        core_unmapped_c <= 1'b0;
      end
    end else if (access) begin
      core_ack_c <= !hist_start;
      core_rdata <= core_we ? 32'd0 : read_data;
      core_unmapped_c <= !core_we && !read_mapped && (core_addr != ADDR_HIST_DATA);
    end else if (!req_sync) begin
      core_ack_c <= 1'b0;
    end
  end

endmodule
