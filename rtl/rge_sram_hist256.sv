// Tone history memory
module rge_sram_hist256 (
  input  logic        clk_hist,
  input  logic        rst_core_n,
  input  logic        scan_en,
  input  logic        chan_clock_en,
  input  logic        wr_req,
  input  logic [31:0] wr_data,
  input  logic        rd_req,
  input  logic [7:0]  rd_addr,
  output logic        rd_valid,
  output logic [31:0] rd_data,
  output logic [7:0]  wptr
);

  logic        chan_clock_en_q;
  logic        wr_accept;
  logic        rd_pending;
  logic [7:0]  rd_addr_q;
  logic        access;
  logic        access_write;
  logic [7:0]  access_addr;
  logic [31:0] access_data;
  logic        read_issued;
  logic        clk_sram;
  logic [31:0] dout;

  // The channel's request flop holds its value while the channel gate is
  // closed, so take it only after an edge that the gate passed.
  always_ff @(posedge clk_hist or negedge rst_core_n) begin
    if (!rst_core_n) begin
      chan_clock_en_q <= 1'b0;
    end else begin
      chan_clock_en_q <= chan_clock_en;
    end
  end

  assign wr_accept = wr_req & chan_clock_en_q;

  // hold a readback until the port is free
  always_ff @(posedge clk_hist or negedge rst_core_n) begin
    if (!rst_core_n) begin
      rd_pending <= 1'b0;
    end else if (rd_req) begin
      rd_pending <= 1'b1;
    end else if (!wr_accept) begin
      rd_pending <= 1'b0;
    end
  end

  always_ff @(posedge clk_hist) begin
    if (rd_req) begin
      rd_addr_q <= rd_addr;
    end
  end

  // port 0: writes first, readback second
  always_ff @(posedge clk_hist or negedge rst_core_n) begin
    if (!rst_core_n) begin
      access <= 1'b0;
      access_write <= 1'b0;
      wptr <= '0;
    end else begin
      access <= wr_accept | rd_pending;
      access_write <= wr_accept;
      if (wr_accept) begin
        wptr <= wptr + 8'd1;
      end
    end
  end

  always_ff @(posedge clk_hist) begin
    if (wr_accept) begin
      access_addr <= wptr;
      access_data <= wr_data;
    end else if (rd_pending) begin
      access_addr <= rd_addr_q;
    end
  end

  // clock the macro only in access cycles
  rge_clock_gate u_clk_gate (
    .clk(clk_hist),
    .en(access),
    .test_en(scan_en),
    .gclk(clk_sram)
  );

  sky130_sram_1kbyte_1rw1r_32x256_8 u_sram (
    .clk0(clk_sram),
    .csb0(~access),
    .web0(~access_write),
    .wmask0(4'hF),
    .addr0(access_addr),
    .din0(access_data),
    .dout0(dout),
    .clk1(1'b0),
    .csb1(1'b1),
    .addr1(8'd0),
    .dout1()
  );

  // Read data leaves the macro after the falling edge, so capture it at the
  // next rising edge.
  always_ff @(posedge clk_hist or negedge rst_core_n) begin
    if (!rst_core_n) begin
      read_issued <= 1'b0;
      rd_valid <= 1'b0;
    end else begin
      read_issued <= access & ~access_write;
      rd_valid <= read_issued;
    end
  end

  always_ff @(posedge clk_hist) begin
    if (read_issued) begin
      rd_data <= dout;
    end
  end

endmodule
