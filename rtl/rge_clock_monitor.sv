// Clock monitor
module rge_clock_monitor (
  input  logic clk_watch,
  input  logic clk_core,
  input  logic rst_n,
  input  logic rst_core_n,
  input  logic scan_mode,
  output logic rst_watch_n,
  output logic lost_c,
  output logic running_c
);

  localparam int GAP_LAST = 15;
  localparam int ROW_BREAK = 8;
  localparam int ROW_EDGES = 16;

  logic toggle;
  logic toggle_c;
  logic toggle_seen;
  logic change;
  logic [3:0] gap;
  logic [4:0] row;

  // Reset the toggle with rst_n alone, so that a hold it triggers cannot stop it.
  rge_reset_sync u_watch_rst (
    .clk(clk_watch),
    .arst_n(rst_n),
    .scan_mode(scan_mode),
    .rst_n_out(rst_watch_n)
  );

  // divide by two in the watched domain
  always_ff @(posedge clk_watch or negedge rst_watch_n) begin
    if (!rst_watch_n) begin
      toggle <= 1'b0;
    end else begin
      toggle <= ~toggle;
    end
  end

  rge_sync #(.WIDTH(1)) u_toggle_sync (
    .clk(clk_core),
    .rst_n(rst_core_n),
    .d(toggle),
    .q(toggle_c)
  );

  always_ff @(posedge clk_core or negedge rst_core_n) begin
    if (!rst_core_n) begin
      toggle_seen <= 1'b0;
    end else begin
      toggle_seen <= toggle_c;
    end
  end

  assign change = toggle_c ^ toggle_seen;

  // count core cycles without a toggle change
  always_ff @(posedge clk_core or negedge rst_core_n) begin
    if (!rst_core_n) begin
      gap <= '0;
    end else if (change) begin
      gap <= '0;
    end else if (gap != 4'(GAP_LAST)) begin
      gap <= gap + 4'd1;
    end
  end

  // count changes in a row, broken by half a loss gap
  always_ff @(posedge clk_core or negedge rst_core_n) begin
    if (!rst_core_n) begin
      row <= '0;
    end else if (!change && gap >= 4'(ROW_BREAK)) begin
      row <= '0;
    end else if (change && row != 5'(ROW_EDGES)) begin
      row <= row + 5'd1;
    end
  end

  // Keep the running flag in a register of its own, equal to row == 16,
  // because it also leaves for the ring domain's synchronizer, which must
  // not see the glitches of a decode.
  always_ff @(posedge clk_core or negedge rst_core_n) begin
    if (!rst_core_n) begin
      running_c <= 1'b0;
    end else if (!change && gap >= 4'(ROW_BREAK)) begin
      running_c <= 1'b0;
    end else if (change && row == 5'(ROW_EDGES - 1)) begin
      running_c <= 1'b1;
    end
  end

  running_matches_row: assert property (@(posedge clk_core) disable iff (!rst_core_n)
    running_c == (row == 5'(ROW_EDGES)));

  // declare a loss on the sixteenth cycle without a change
  always_ff @(posedge clk_core or negedge rst_core_n) begin
    if (!rst_core_n) begin
      lost_c <= 1'b0;
    end else if (!change && gap == 4'(GAP_LAST)) begin
      lost_c <= 1'b1;
    end else if (running_c) begin
      lost_c <= 1'b0;
    end
  end

endmodule
